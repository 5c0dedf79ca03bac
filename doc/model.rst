Reference model
===============

The reference model in ``model/`` computes, for a stream of candidate beats, the jet beats that Charoite-JPS must send, bit-exactly to the specification (Charoite-JPS specification). It works one region-event at a time: framing and the drop count past 32 candidates, the patch sums and the density, the table index and the pair scale of each candidate, the pair distances of the fill, the working-set load with the initial nearest neighbours, and the merge loop with select, winner-take-all merge, refresh, neighbour update, repairs and jets. Each jet carries its constituent count and leading-constituent pT, and is then subtracted, multiplied by the response factor of its eta bin, rounded, saturated and packed into its beat. A jet whose rounded product exceeds 0xFFFF is flagged as clipped, and the number of clipped jets is the model's SATURATED count (release 1.1). With every factor at unity, which is the default, bits 41:0 of each beat are the base revision's. Every tie rule of the specification is followed as written, including the reserved code 0xFFFF and the limit of a beam code to 0xFFFE.

The model does not describe the handshakes, the store slots, the contention for the table port, the AHB port, the resets, the jet FIFO or the OVERRUN count. Its cycle figure is the one the budget predicts from the event's repairs, not a cycle-accurate account of the RTL.

Use
---

``make cases`` regenerates the vectors in ``tests/cases/`` and then the list of first steps (below), and ``make model-test`` runs the self-test and fails if the committed vectors or the list differ from what the generators now write. ``python3 -m model.charoite_model FILE.cand.hex`` prints the events, jets, repairs, predicted cycles and clipped jets of any candidate file, under the factors of ``--factors FILE`` if given, and the SATURATED count of the whole file. Generation is deterministic and takes well under a second.

Every vector file is readable by ``$readmemh``. It opens with a ``//`` line that names the generator, followed by the record count as the first record and then one hex record a line.

.. list-table::
   :header-rows: 1

   * - file
     - records
   * - ``table.hex``
     - 256 entries of 32 bits (8 digits), entry n on line n after the count
   * - ``NAME.cand.hex``
     - candidate beats of 65 bits (17 digits), bit 64 ``s_cand_tlast`` and bits 63:0 ``s_cand_tdata``
   * - ``NAME.jets.hex``
     - the expected jet beats in order, 65 bits, bit 64 ``m_jet_tlast`` and bits 63:0 ``m_jet_tdata``
   * - ``NAME.factors.hex``
     - the sixteen response factors of a case run with factors other than unity, 12 bits (3 digits), bin k on line k after the count
   * - ``NAME.clipped.hex``
     - one record a jet in the order of ``NAME.jets.hex``, 65 bits, bit 64 ``m_jet_tlast`` and bit 0 set when the jet's calibrated pT was clipped (release 1.1)
   * - ``NAME.SET.factors.hex``, ``NAME.SET.jets.hex``, ``NAME.SET.clipped.hex``
     - a further factor set of a case and the jets and clip flags that it gives, for runs that change the factors while jets are in flight
   * - ``NAME.info.txt``
     - plain text for readers, not for the bench: per event the candidate count, dropped count, density, jet count, repairs, predicted cycles, clipped jets, the repairs of each step and each jet before and after subtraction, and the case's clipped jets in a last line ``saturated N``
   * - ``first_jet_events.txt``
     - not a vector file: written by ``model/first_steps.py`` from every ``NAME.cand.hex`` in the folder, those of ``tb/make_stress.py`` included. Each event of at most 32 candidates is clustered under its case's own table (``NAME.table.hex`` where the folder holds one, else ``table.hex``), and an event whose first step declares a jet is listed as a line ``event N`` followed by its N beats, bits 38:0, one a line in hex. An event that two cases hold with different first steps is left out. A ``//`` line gives the count. The bench's first-jet timing check reads it (Charoite-JPS verification, First-jet timing)

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - events
   * - ``workload``
     - 20 events of 20 to 32 candidates, with two or three hard jets (25 GeV plus a falling spectrum of mean 50 GeV) and pileup of mean 2 GeV spread across the patches
   * - ``dr1_stale_pointer``
     - A 100 GeV at (0, 0), B 10 GeV 0.8 away in eta, C 8 GeV 0.35 from B and 1.12 from A, with three soft candidates, in three orders and positions
   * - ``dr8_equal_codes``
     - a neighbour update and a select decided by the lower index at equal codes, a symmetric star, two lattices of equal candidates, a pair distance equal to the beam code and two candidates of equal pT
   * - ``dr12_full_scale``
     - five and 32 candidates at pT 65,535 that merge and saturate, 32 in separate patches (density 65,535, every jet clamped to 0), and a jet across four patches under full-scale pileup
   * - ``dr4_pileup``
     - six events that alternate between a density of 4 to 12 GeV a patch and none, each with a 185 GeV jet across three or four patches
   * - ``single_zero_pt``
     - one candidate of pT 0, two soft candidates far outside R, two of pT 0, and one of pT 0 beside a 30 GeV candidate
   * - ``framing``
     - 40 beats (8 hard beats dropped), 1 beat, 32 beats and 33 beats
   * - ``worst_repairs``
     - the two constructed events of the last section
   * - ``calibration``
     - four events of eight isolated jets at the sixteen bins' 32 edge codes, some with a soft neighbour merged in, and four workload events, under random factors (set ``unity`` at unity)
   * - ``calibration_limits``
     - factor 0 in the even bins and 0xFFF in the odd ones, with jets at random codes of every bin and eight 5 TeV jets that saturate
   * - ``calibration_clip``
     - jets on either side of the clip under unity, 0x200, 0x9F6 and 0xFFF, with rounded products of 0xFFFE, exactly 0xFFFF (from ``s * F + 512`` as high as 2^26 - 2) and above, jets above 0xFFFF under factor 0, and jets whose ``s * F + 512`` is a single one in each of bits 26 to 32 under 0x200, 0x379, 0x801 and 0xBC0. 12 of its 23 jets are clipped.
   * - ``factor_write``
     - sixteen events of eight jets each in one bin, under two factor sets (set ``after``), for factor writes that meet jets in flight
   * - ``random``
     - 40 seeded events of 1 to 36 beats with pT, eta, phi and type over their full ranges and random values in the ignored bits

Saturation count
----------------

A bench compares SATURATED with the clip flags of the jets that the block has sent since the last core reset. Their sum modulo 2^32 is the count after traffic has drained, and ``saturated_count`` in the model gives the same for a list of events. Runs that read SATURATED while jets are in flight bound the value by the interface's rule (Charoite-JPS interface, Saturation count). The case ``calibration_clip`` gives 4, 2, 2, 1, 2 and 1 clipped jets in its six events, and among the other cases ``dr12_full_scale`` gives 4, ``calibration_limits`` 8 and ``random`` 26. The rest give none, and ``worst_repairs`` sends two jets at exactly 0xFFFF under unity that are not clipped.

Inverse-pT table
----------------

The table is built for R = 0.4 with a scale constant K = 2^55, in GeV^-2. Each index stands for the range of 21-bit pT values that map to it, and its representative pT is the middle of that range (index n below 16 is exactly n counts of 0.25 GeV). With the angle unit u = pi/720, an entry holds:

- the beam code, the distance code of the integer part of K / pT^2,
- the pair scale, K u^2 / (pT^2 R^2) rounded to the nearest value of the pair-scale format.

Both are on the scale of the distance value, so that ``dr2 * S`` compared with the beam code is the anti-kt comparison of min(1/pT^2) dR^2 / R^2 with 1/pT^2. Entry 0 (pT 0) holds 0xFFFF in both fields, and entries 152 to 255 repeat entry 151. Neither code rises with the index.

K = 2^55 keeps every candidate from 0.25 GeV to 16 TeV in range. The beam code of 0.25 GeV is 2^59 (code 0xC800), well below the format's limit of 2^73, and the widest pair of two 0.25 GeV candidates gives a distance of about 2^67. At 16 TeV the pair scale is about 2^14 and the beam code about 2^27, both with their full ten fraction bits. Only a merged pT of 65.5 TeV or more (index 128 on) takes the smallest pair scale, 0x0000, while its beam code still falls, so such a jet clusters within a radius narrower than R. The full-scale case shows this, where 32 candidates at 16 TeV end in two jets.

The self-test checks that the model's distances for random pairs of ordinary candidates agree with floating-point anti-kt distances of the representative pT to within 2^-9, the truncation of the code and the rounding of the pair scale. It also checks that hand-made events and every workload event cluster exactly as floating-point anti-kt with winner-take-all recombination does.

Cycle prediction
----------------

The predicted cycles of an event of n candidates add the step formulas of the specification's Cycle budget end to end, without the 26 cycles to the event's ready and without the overlap of fill and load:

- fill, over the tiles of ceil(n / 4) column groups, ceil(16 / LANES) lane cycles for each off-diagonal tile and ceil(6 / LANES) for each diagonal tile, plus 2,
- working-set load, n + 4,
- each merge step, 14 + ceil(32 / LANES) cycles, or r + 8 when its r repairs need more,
- each jet step, 6 cycles without repairs and r + 8 with r repairs,
- output of the last jet, 12, an allowance of the model's own and not the budget's term (4 cycles, and 6 in the final revision).

With four lanes and 32 candidates the fill is 130 and the load 36 cycles, as in the budget. The repairs of a merge step are the candidates that pointed at the loser. The winner's own new row minimum comes from the lane results and is not counted.

Worst cases
-----------

The constructed events place hubs of falling pT (from 65,535 counts, a ratio of 0.55 or 0.6 from one to the next) on a spiral around a group of satellites. The hubs leave one at a time as jets, and nearly every remaining candidate points at the hub that leaves, so each such step repairs almost all of them. The first event's satellites have pT 0 and give the most repairs. The second event's satellites are soft and merge in 22-cycle steps after the hubs have gone, which gives the most cycles.

.. list-table::
   :header-rows: 1

   * - event
     - repairs
     - 3 lanes
     - 4 lanes
     - 5 lanes
     - 6 lanes
   * - ``worst_repairs`` 0, 22 hubs and 10 satellites of pT 0
     - 438
     - 910
     - 854
     - 854
     - 818
   * - ``worst_repairs`` 1, 16 hubs and 16 satellites of 0.25 GeV
     - 358
     - 1,099
     - 998
     - 983
     - 932
   * - ``workload``, largest of its 20 events
     - 96
     - 812
     - 711
     - 696
     - 645

With four lanes every event stays within 1,050 cycles, and the model's bound for 32 candidates is 1,035. The budget's worst case from the last beat, with the overlap, the ready latency and the output that the design has, is 1,049 in the final revision and 1,047 in the base. With three lanes a merge step takes 25 cycles, the model's bound rises to 1,139 and the second constructed event predicts 1,099.
