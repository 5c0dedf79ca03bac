Charoite-JPS specification
==========================

Charoite-JPS is the anti-kt jet clustering and pileup subtraction engine of the Level-1 trigger correlator. It takes one region-event of up to 32 particle candidates on a 64-bit AXI4-Stream, clusters the candidates into anti-kt jets with winner-take-all recombination, subtracts the event's pileup density times each jet's area, scales the result by a response factor chosen by the jet's eta, and streams the jets to the sorter. The chip carries 54 engines that take bunch crossings in turn, so each engine receives a region-event every 1,080 core cycles and must cluster it within 1,050. From release 1.4 the core clock is 880 MHz, and the chip carries 49 engines that receive a region-event every 1,078 cycles (Timing at 880 MHz).

The design has two revisions in one outline. The base revision sends the subtracted pT alone. The final revision, the final drop, adds jet calibration: every jet carries its constituent count and its leading constituent's pT, and its subtracted pT is multiplied by one of sixteen response factors. Items that only the final revision has are marked (final) below.

Release 1.0 is the final revision. Release 1.1 is the final revision plus the SATURATED register, which counts the jets whose calibrated pT was clipped, and is made as a functional ECO on release 1.0's routed layout. Items new in release 1.1 are marked (release 1.1). Release 1.2 is release 1.1 with one change to the AHB bridge, which raises no request to the core while it is in fabric reset. It is made as a metal-only change, from spare cells of release 1.1's layout, on release 1.1's routed layout, and items new in it are marked (release 1.2). Release 1.3 has release 1.2's function and ports in every cycle and gates each memory clock by the memory's own enables to save power. It is laid out in full from its RTL in the base revision's floorplan, and items new in it are marked (release 1.3). The base revision does not change. Release 2.0 has release 1.4.1's RTL, function, ports and speed grade in a compact outline of at most 21,400 um2 (Floorplan, Compact outline), for the chip's next floorplan, while release 1.4.1 keeps the frozen outline for the current one. Release 2.2 has release 2.0's floorplan and release 2.1's ports, with one change to the AHB bridge, which keeps the core-reset flag out of the registers that hold the request for the core and lets it enter one register at the last edge of a data phase (Reset). It is laid out anew from its RTL.

The block also carries the regionizer's 640-bit candidate broadcast from its west edge to its east edge in exactly two core cycles, and is configured over a 32-bit AHB-Lite port on the fabric clock. The ports, transfers and register map are in the interface description (Charoite-JPS interface). This document gives the function, the number formats, the algorithm and its timing, the floorplan and the clocking.

Block diagram
-------------

.. code-block:: text

   s_cand --> cand_ingress --> cand_store (2 x 128x64) --> pair_fill --> dist_lane x LANES --> pair_matrix (8 x 64x64)
                 |     \                                                        ^                    |
                 |      patch_accum --> median_sort (density per slot)          |                    v
                 v                                     \               merge_ctrl (working set, select, merge, repair)
             invpt_table (256x32) <-------------------------------------------------/        |
                 ^                                        \                                  v
   AHB --> ahb_bridge (hclk) <==> cfg_regs (clk)           `------------------------> jet_subtract --> m_jet
   bcast_in --> bcast_pipe (2 stages) --> bcast_out

Every unit runs on the core clock `clk` except the AHB side of `ahb_bridge`, which runs on `hclk`.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - candidate ingress
     - ``cand_ingress``
     - skid buffer, event framing, table lookup of each candidate's pair scale, store writes, drop count
   * - candidate store
     - ``cand_store``
     - two 128x64 banks by candidate parity, eight event slots, slot states, queue of ready events
   * - patch accumulator
     - ``patch_accum``
     - pT sums over the 4x8 eta-phi grid of the event being received
   * - median unit
     - ``median_sort``
     - copies the 32 sums at the event's last beat, sorts them, keeps the density of each store slot
   * - fill
     - ``pair_fill``
     - reads an event's candidates from the store and computes every pair distance, tile by tile, into the matrix
   * - distance lanes
     - ``dist_lane`` (``LANES`` copies)
     - delta-R squared times the smaller pair scale, to a distance code, pipelined
   * - matrix
     - ``pair_matrix``
     - eight 64x64 banks, write scheduling, row reads, row-minimum tree
   * - merge controller
     - ``merge_ctrl``
     - working set in flops, global minimum, merge or jet, refresh, neighbour update, repairs, cycle deadline
   * - subtraction unit
     - ``jet_subtract``
     - density times area subtracted, clamped at zero, response factor applied (final), clip flag (release 1.1), jet FIFO, AXI4-Stream master
   * - inverse-pT table
     - ``invpt_table``
     - one 256x32 single-port memory shared by ingress, merge controller and AHB
   * - AHB bridge
     - ``ahb_bridge``
     - AHB-Lite slave on ``hclk``, four-phase request and acknowledge to the core, core-reset flag
   * - registers
     - ``cfg_regs``
     - control, status, counters, SATURATED (release 1.1) and the response factors (final) in the core domain
   * - broadcast pipeline
     - ``bcast_pipe``
     - two register stages, one near each edge
   * - wrappers
     - ``sram_store``, ``sram_matrix``, ``sram_table``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - macros, ICG cells and synchronizers

The top module is ``charoite``. Its parameter ``LANES`` sets the number of distance lanes, 3 to 6 (default 4).

Number formats
--------------

Candidates
~~~~~~~~~~

A candidate beat carries pT in bits 15:0 (unsigned, 0.25 GeV a count), eta in bits 25:16 and phi in bits 35:26 (two's complement, region-local, pi/720 a count), and the type in bits 38:36. Bits 63:39 are ignored. Eta and phi share one unit, so delta-R squared is a plain sum of squares. Phi is region-local and never wraps.

Inside the block pT is carried in 21 bits. The sum of 32 candidates at full scale (32 x 65,535) fits, so no pT sum or patch sum can wrap.

Store word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - pT
   * - 25:16
     - eta
   * - 35:26
     - phi
   * - 38:36
     - type
   * - 54:39
     - pair scale of the candidate's table entry
   * - 63:55
     - zero

Candidate ``i`` of the event in slot ``s`` is stored in bank ``i[0]`` at address ``{s[2:0], i[4:1]}``. The table's beam code does not fit beside the candidate, so it is read again when the working set is loaded.

Table index
~~~~~~~~~~~

The table index of a 21-bit pT ``p`` is a logarithmic code with three fraction bits:

- ``p`` below 16: the index is ``p``.
- otherwise, with ``m`` the position of the most significant one of ``p`` (4 to 20): the index is ``8 * (m - 2) + p[m-1:m-3]``.

Every 21-bit pT has an index, from 0 to 151, so the index never needs to saturate. Entries 152 to 255 are never looked up but can be written and read over AHB.

Table entry
~~~~~~~~~~~

Each 32-bit entry holds the beam code in bits 15:0 and the pair scale in bits 31:16. The radius parameter R is set only by the table's contents. A beam code read from the table is limited to 0xFFFE when the working set is loaded or an entry is refreshed, because 0xFFFF is reserved.

Pair scale
~~~~~~~~~~

A pair scale ``S`` is a floating-point number with a 6-bit exponent ``e = S[15:10]`` and a 10-bit fraction ``f = S[9:0]``. Its value is ``(1024 + f) * 2^e``. The unsigned order of the codes is the order of the values.

Distance code
~~~~~~~~~~~~~

A distance value ``D`` is a non-negative integer. Its 16-bit code is:

- ``D`` itself, when ``D`` is below 2048.
- otherwise, with ``p`` the position of the most significant one of ``D``: ``((p - 9) << 10) | D[p-1:p-10]``, truncated, when ``p`` is at most 72.
- 0xFFFF, when ``p`` exceeds 72 or the formula gives 0xFFFF.

The unsigned order of codes is the order of distances, with truncation making close values equal. The code 0xFFFF means "no neighbour or overflowed distance" and never causes a merge.

Pair distance
~~~~~~~~~~~~~

For candidates ``a`` and ``b``:

- ``deta = eta_a - eta_b`` and ``dphi = phi_a - phi_b`` (11-bit signed)
- ``dr2 = deta^2 + dphi^2`` (21-bit unsigned)
- ``S = min(S_a, S_b)``, compared as unsigned codes
- ``D = dr2 * (1024 + S[9:0]) * 2^S[15:10]``
- ``d(a, b)`` is the code of ``D``

``d(a, b)`` equals ``d(b, a)`` exactly. With a table whose pair scale falls as pT rises, the smaller scale is the harder candidate's, and ``d(a, b)`` is the anti-kt distance ``min(1/pT_a^2, 1/pT_b^2) * dR^2 / R^2`` on the table's scale. The beam code of a candidate is the code of ``1/pT^2`` on the same scale.

Patches
~~~~~~~

The region is split into a 4x8 grid of patches, four in eta and eight in phi. A candidate's patch is ``8 * etabin + phibin`` with ``etabin = eta[9:8] ^ 2'b10`` and ``phibin = phi[9:7] ^ 3'b100``. Its patch mask is the 32-bit one-hot word of that patch.

Jet beat
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - base
     - final
   * - 15:0
     - subtracted pT, saturated at 0xFFFF
     - calibrated pT, saturated at 0xFFFF
   * - 25:16
     - eta of the jet axis
     - eta of the jet axis
   * - 35:26
     - phi of the jet axis
     - phi of the jet axis
   * - 41:36
     - area in patches, 1 to 32
     - area in patches, 1 to 32
   * - 47:42
     - zero
     - constituent count, 1 to 32
   * - 63:48
     - zero
     - leading-constituent pT, the largest input pT among the jet's constituents

Response factor (final)
~~~~~~~~~~~~~~~~~~~~~~~

A response factor ``F`` is a 12-bit unsigned fixed-point number with ten fraction bits, so its value is ``F / 1024``, from 0 to 4095/1024 (just under 4) in steps of 1/1024. Unity is 0x400. Each factor register holds one factor in bits 11:0 and resets to unity.

The factor is chosen by the eta of the jet axis. The ten-bit eta code is split into sixteen bins of 64 codes each, ``bin = eta[9:6] ^ 4'b1000``, so bin ``k`` holds the codes ``64k - 512`` to ``64k - 449``. Bin 0 starts at -512, bin 7 ends at -1, bin 8 starts at 0 and bin 15 ends at 511. Every eta code lies in exactly one bin, and the bin edges fall on multiples of 64.

Event flow
----------

An event is the sequence of beats up to and including the one with ``s_cand_tlast``. The first 32 beats of an event are its candidates, numbered 0 to 31 in arrival order. Later beats are accepted and dropped, and counted in DROPPED. They add nothing to the patch sums.

1. Ingress takes a free store slot at the event's first beat, looks up each candidate's pair scale in the table, writes the candidate to the store and adds its pT to its patch sum.
2. At the last beat the median unit copies the 32 patch sums and computes the density. The event then joins the queue of ready events with its slot and candidate count.
3. The fill takes the oldest ready event when the matrix buffer of that event (buffer 0 and 1 alternate by event) is free, reads its candidates and writes every pair distance into the buffer.
4. The merge controller loads the working set once the previous event has left the merge loop and the fill has read the store, and reads each row of the matrix once the fill has written that row's group: the candidates, their beam codes from the table, their patch masks, the event's density, and every candidate's nearest neighbour from the buffer's row reads. The store slot is then released.
5. The merge loop runs until no candidate is active. Each jet goes to the subtraction unit with the density copied at load, and the last jet of the event carries ``tlast``.
6. The subtraction unit subtracts, clamps, queues and sends the jet.

Events leave in arrival order, and the jets of one event leave in the order in which they are declared.

Clustering
----------

The working set holds, for each candidate slot 0 to 31: an active bit, pT (21 bits), eta, phi, the pair scale, the beam code, the patch mask, and the nearest neighbour's index and distance code. In the final revision it also holds the constituent count (6 bits) and the leading-constituent pT (16 bits). At load, candidates 0 to n-1 are active and their pT, eta, phi and pair scale come from the store, the beam code from the table entry of their pT, and the patch mask from their patch. The constituent count is 1 and the leading-constituent pT is the candidate's own pT. Slots n to 31 are inactive.

Comparisons
~~~~~~~~~~~

Every comparison of the loop orders entries by distance code and then by the lower index. This holds for select, the row minimum and the neighbour update.

The row minimum of candidate ``x`` is the least ``(key(c), c)`` over all 32 columns ``c``, where ``key(c)`` is ``d(x, c)`` for an active ``c`` other than ``x`` and 0xFFFF otherwise. At load every active candidate takes its row minimum as its nearest neighbour. A row whose keys are all 0xFFFF gives (0xFFFF, 0), so a candidate without a neighbour points at column 0, even when that column is its own or inactive, and is repaired when candidate 0 leaves.

One step
~~~~~~~~

Select takes the active candidate ``i`` with the least ``(min(nn_dist_i, beam_i), i)``.

If ``nn_dist_i`` is at most ``beam_i`` and is not 0xFFFF, ``i`` merges with ``j = nn_idx_i``. Otherwise ``i`` is declared a jet. A pair distance equal to a beam distance therefore merges.

A merge of ``i`` and ``j``:

- The winner ``w`` is the one with the larger pT, or the lower index when the pT are equal. The loser ``l`` becomes inactive.
- ``w`` takes the summed pT, keeps its own eta and phi, takes the union of the two patch masks, and takes the pair scale and the limited beam code of the table entry of its new pT.
- (final) ``w`` takes the sum of the two constituent counts and the larger of the two leading-constituent pT values. Neither takes part in any comparison of the loop, so they change no merge decision and no step's length.
- Refresh: ``d(x, w)`` is computed for every active ``x`` other than ``w`` and written into row ``w`` and column ``w`` of the matrix.
- ``w`` takes its new row minimum as its nearest neighbour.
- Every other active ``x`` is updated in one of three ways. If ``nn_idx_x`` is ``l``, ``x`` is repaired. If ``nn_idx_x`` is ``w``, ``nn_dist_x`` takes the new ``d(x, w)``. Otherwise ``x`` takes ``(d(x, w), w)`` when that orders before ``(nn_dist_x, nn_idx_x)``.

A jet of ``i``:

- The jet is ``i``'s pT, eta, phi and the number of ones in its patch mask, and in the final revision its constituent count and leading-constituent pT. ``i`` becomes inactive.
- Every active ``x`` with ``nn_idx_x`` equal to ``i`` is repaired.

A repair gives ``x`` its row minimum over the current matrix, after the step's refresh, so inactive columns and its own column are masked.

The loop ends when no candidate is active. Every event therefore gives at least one jet, and exactly one jet has ``tlast``. A candidate with pT 0 takes table entry 0, and a table whose entry 0 holds beam code 0xFFFF still gives it the limited code 0xFFFE, so it merges with a neighbour or leaves as a jet like any other candidate.

With a table whose beam code and pair scale never rise with the index, the merged candidate never moves further from anyone, and the result is exact anti-kt with winner-take-all recombination on the table's distance scale.

Pileup subtraction
~~~~~~~~~~~~~~~~~~

The patch sums of an event are the 21-bit pT sums of its candidates in each of the 32 patches. The density ``rho`` is the lower median, the sixteenth smallest of the 32 sums. A jet's area ``A`` is the number of patches in its mask. The subtracted pT is ``s = max(pT - rho * A, 0)``, with ``rho * A`` computed in 27 bits, and the base revision sends ``min(s, 0xFFFF)``.

Calibration (final)
~~~~~~~~~~~~~~~~~~~

The final revision multiplies the 21-bit subtracted pT, before any saturation, by the factor ``F`` of the jet's eta bin, rounds half up and saturates:

``pT_out = min((s * F + 512) >> 10, 0xFFFF)``

The product takes 33 bits. With every factor at unity the output equals the base revision's ``min(s, 0xFFFF)`` exactly, so a block left at reset sends the base revision's bits 41:0. A factor of 0 gives pT 0. The count and the leading-constituent pT are not calibrated.

The multiplier is a two-stage pipeline in the subtraction unit after the subtraction and ahead of the jet FIFO, outside the merge loop. A jet takes its factor from the register of its bin in the cycle that it enters the multiplier, so each jet is scaled by one whole factor value.

Saturation count (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A jet is clipped when its rounded product ``(s * F + 512) >> 10`` exceeds 0xFFFF, which is when bits 32:26 of ``s * F + 512`` are not all zero. A jet whose rounded product is exactly 0xFFFF leaves with the same pT but is not clipped. The SATURATED register counts the clipped jets, one count a jet, modulo 2^32.

In the cycle in which a jet is written into the jet FIFO, the multiplier's second stage holds its product ``scaled_product = s * F + 512`` with ``scaled_valid`` high. A flop in the subtraction unit, reset by the core reset, registers whether the jet being written is clipped at the edge that writes it, and the counter in the register block adds one at the next rising edge of ``clk``. A clipped jet is therefore counted at the second rising edge of ``clk`` after the start of its FIFO-write cycle. That is the earliest edge at which the jet can be presented on the jet stream, because the FIFO count updates at the write edge and the output register loads one edge later. A jet that waits in the FIFO behind a stalled sorter is counted before it is presented, so every clipped jet is counted no later than the rising edge at which ``m_jet_tvalid`` first presents it.

Cycle budget
------------

The figure ``cluster_cycles`` is the largest number of core cycles, over the events of a run, from the cycle that accepts an event's last beat, the one with ``s_cand_tlast`` (or, for an event that waited in the store, the first cycle of its fill) to the cycle that first presents its last jet beat, with the sorter never stalling. The budget is 1,050 cycles with four lanes.

.. list-table:: Budget with four lanes and 32 candidates
   :header-rows: 1

   * - phase
     - cycles
   * - last beat to event ready (store write and median)
     - 26
   * - fill (28 off-diagonal tiles of four lane cycles and 8 diagonal tiles of two) overlapped with the working-set load (candidates, 32 beam codes, 32 row reads and minima)
     - 160
   * - merge loop, worst case with every possible repair (below)
     - 857
   * - subtraction, calibration (final) and output of the last jet
     - 4, and 6 in the final revision
   * - total
     - 1,047, and 1,049 in the final revision

A merge step takes 22 cycles: select (3), working-set read of the pair (1), recombination (1), table index and read (3), lane issue of the merged row (8), lane latency (4) and neighbour update (2). The refresh writes of a group leave in the cycle after its lane results. A jet step takes 6 cycles. Repairs issue one row read a cycle from the fourth cycle of the step, and a repair completes four cycles after its read, so a merge step with ``r`` repairs takes ``max(22, r + 8)`` cycles, and a jet step takes 6 cycles without repairs and ``r + 8`` with ``r`` repairs. The winner's new row minimum comes from the lane results and is not a repair. With ``n`` candidates active at the start of a step there are at most ``n - 1`` repairs, so the loop over 32 candidates takes at most the sum over ``n`` from 32 down to 1 of ``max(22, n + 7)``, which is 857 cycles. With ``n`` candidates the fill covers the tiles of ``ceil(n / 4)`` column groups, at ``ceil(16 / LANES)`` lane cycles for an off-diagonal tile and ``ceil(6 / LANES)`` for a diagonal one, plus 2, and the load takes ``n + 4`` cycles. With ``LANES`` lanes the issue term of a merge step is ``ceil(32 / LANES)`` cycles. Three lanes make a merge step 25 cycles and the worst case about 1,137, so an engine with three lanes needs the longer event spacing, and the chip's engine count, that follow from it.

The fill and load formulas give lane cycles and reads, not the length of the phase that the two share. The load starts once the fill has read the store, and reads each row only after the fill has written that row's group, so the phase from the event's ready (the first cycle of its fill) to its first select is not their sum, and only the 32-candidate figure of 160 cycles bounds it. With four lanes, the previous event out of the merge loop and the sorter never stalling, a simulation of the RTL gives the lengths below for ``n`` a multiple of four. An event takes one cycle less for each candidate by which ``n`` falls short of the next multiple of four.

.. list-table:: Phase from ready to first select, four lanes
   :header-rows: 1

   * - candidates
     - ready to first select
     - last beat to first jet presented, when the first step declares a jet
   * - 4
     - 25
     - 60
   * - 8
     - 34
     - 69
   * - 12
     - 44
     - 79
   * - 16
     - 58
     - 93
   * - 20
     - 76
     - 111
   * - 24
     - 98
     - 133
   * - 28
     - 126
     - 161
   * - 32
     - 160
     - 195

The testbench holds the RTL to the third column in every run, for each event whose first step declares a jet and whose previous event has had its last jet taken (Charoite-JPS verification, First-jet timing).

Deadline
~~~~~~~~

With four or more lanes, legal events never need more than the budget, so the loop is never cut short. The merge controller keeps a count for each event that is 0 in the first cycle of its fill and rises by one each cycle, including cycles lost to a full jet FIFO. An event whose count exceeds the deadline in the cycle that declares its last jet is counted in the OVERRUN register. The deadline is the budget less the 26 cycles to the event's ready and the cycles of the output, so 1,020 in the base revision and 1,018 in the final revision. With events at least 1,080 cycles apart, or 1,078 at 880 MHz, a stalling sorter is the only cause. An event sent back to back with the one before it starts its fill while that one still merges, so it can be counted too. In every case the event's jets are still exact.

Shared resources
----------------

Requests that meet on one resource resolve as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - table port
     - merge controller (beam codes at load, entry of each merged pT), ingress (pair scale of each candidate), AHB
     - the merge controller wins, and ingress holds ``s_cand_tready`` low for the beat whose lookup lost. AHB reaches the table only while the engine is disabled and idle, so it meets no other request.
   * - store slots
     - ingress allocation, slot release after working-set load
     - a slot is taken at an event's first beat and released when its working set is loaded, since the density travels with the working set. With all eight slots held, the next event's first beat waits.
   * - store read ports
     - fill, working-set load
     - the fill of an event starts only after the previous event's load has read the store, so the two never overlap.
   * - median unit
     - an event's last beat while the previous event's sums are still being sorted
     - ingress holds the last beat until the median unit has finished with the previous copy.
   * - distance lanes
     - refresh of the merge loop, fill of the next event
     - the refresh wins, and the fill issues in the lane cycles that the loop leaves free.
   * - matrix write port of a bank
     - refresh writes, fill writes
     - refresh writes go first. A repair read of a row waits while any refresh write of the previous step is pending, so it always reads the refreshed entries.
   * - matrix read ports
     - load row reads, repair reads
     - never at once, since they belong to different phases of one event.
   * - jet FIFO
     - a jet declaration while the FIFO is full
     - the merge loop waits, and the jet is declared once a place is free.
   * - registers
     - an AHB access, core updates of status and counters
     - a read returns the value at the core cycle that performs it. An increment in that cycle is seen by the next read.
   * - AHB accesses
     - one at a time
     - AHB-Lite allows one outstanding access, so accesses are performed in order.

Reset
-----

Each domain has an active-low reset that asserts asynchronously at the pin and releases two edges of its own clock after the pin rises, or three when the pin rises within the recovery time of the synchronizer's first stage. Core logic and fabric logic use the synchronized resets synchronously.

The shortest legal low pulse is 1 ns at the pin, for ``rst_n`` and for ``hresetn``. Each pin drives the asynchronous reset and set pins (``RESETN``, ``SETN``) of its synchronizer cells, ``DFFASRHQNx1_ASAP7_75t_R``, whose minimum pulse width in the kit's Liberty is at most 321 ps at SS, TT and FF for any transition up to the kit's limit of 320 ps. The remaining 0.68 ns covers the narrowing of the pulse in the input buffer and the buffers of the reset net, whose rising and falling delays differ. The simulation of short ``rst_n`` pulses (Timing at 880 MHz) has no cell delays and also takes pulses below 1 ns.

``clk`` may be held still while ``rst_n`` is low, for example from power-up, and the fabric side works meanwhile. Every access then gets ERROR without crossing. From power-up, ``rst_n`` must stay low until ``hclk`` has risen at least once, because the bridge's request register is cleared only at a rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every event in the block is abandoned: the store is emptied, the working set cleared, the matrix buffers are free, the jet FIFO is emptied, and a half-sent jet packet is cut. The subtraction and multiplier stages are emptied. CTRL returns to 0, so the engine is disabled, the counters (SATURATED included in release 1.1) return to 0, and in the final revision every response factor returns to unity. A jet abandoned in the subtraction or multiplier stages is not counted in SATURATED. The table keeps its contents, except that an entry whose write was in flight may or may not hold the new value. ``s_cand_tready`` and ``m_jet_tvalid`` fall as the pin falls and stay low until the core reset has released. The broadcast pipeline is not reset and keeps its two-cycle latency. The AHB bridge sets its core-reset flag at once, and every access from then until the core's ready indication has crossed back gets an ERROR response, including one in flight when the flag sets. An access whose last data-phase cycle has begun ends OKAY with its data, because ``hrdata`` is a register on ``hclk``, loaded at the edge that sees the synchronized acknowledgement. The bridge drops its request to the core at the first rising edge of ``hclk`` after ``rst_n`` falls, and holds its acknowledge and ready synchronizers in reset until the synchronized ``rst_n`` on ``hclk`` releases, so the flag clears with the acknowledgement low and the next access starts from an idle handshake.
   * - ``hresetn`` alone
     - The fabric side of the AHB bridge returns to idle with ``hreadyout`` high and ``hresp`` low, and an access in flight is abandoned there. The request to the core and the offset, direction and write data held for it are not reset, so a request already raised completes its handshake and is performed as issued. From release 1.2 on, a request not yet raised is not raised once the bridge is in reset, so an access whose ``hresetn`` falls at least 0.5 ns before its request edge is not performed (Charoite-JPS interface, AHB-Lite slave, gives the outcome at each place of the fall). The base revision and releases 1.0 and 1.1 raise it at the first rising edge of ``hclk`` after ``hresetn`` falls if the previous handshake is idle at that edge, with the write data that ``hwdata`` carries then. The core keeps running, and its registers and table keep their values apart from a write performed so. SATURATED (release 1.1) keeps counting. Until the bridge takes its first address phase, at the third rising edge of ``hclk`` after ``hresetn`` rises (the fourth when the pin rises within the recovery time), a transfer is not taken and gets OKAY at once. The first access that the bridge takes waits, with ``hreadyout`` low, until the previous handshake has returned to idle.

Because ``rst_n`` is also the streams' ARESETn, the regionizer and the sorter reset with it, and an event half sent on either stream is abandoned on both sides. No port accepts a transfer while the logic behind it is in reset. The AHB port takes no action on a transfer sampled before the bridge leaves reset, but answers it with OKAY at once, so the fabric's masters must start no transfer before the fourth rising edge of ``hclk`` after ``hresetn`` rises (Charoite-JPS interface, AHB-Lite slave).

The bridge's synchronized fabric reset (from release 1.2) and its core-reset flag (from release 2.2) enter only the condition that raises the request, and not the enable of the registers that hold the offset, direction and write data for it. Because ``hresetn`` and ``rst_n`` both assert asynchronously, a fall at the request edge could otherwise be resolved differently by the request register and by some of those 42 registers, and a raised request could carry bits of the access before it. With the resets on the request alone, that one register decides, and the access is performed whole or not at all. The held registers can load at an edge in reset, which is harmless because no request is raised for that data, and the next access loads them again before its request. In the same way, from release 2.2 the flag enters only one register at the edge that ends the data phase, which turns that edge's OKAY into the first ERROR cycle, so an access that the flag meets there ends OKAY with all of its read data or ERROR with ``hrdata`` zero, never a mix of the two.

When ``rst_n`` is so short that the core's request synchronizer samples again before the first rising edge of ``hclk`` after the pin fell, the core can still see the bridge's request and perform the interrupted access once, after its reset. A write performed then holds in place of the reset value. Its acknowledgement ends within six ``clk`` periods of that ``hclk`` edge, while the bridge's acknowledge synchronizer first samples two ``hclk`` periods after it, so the acknowledgement is never seen and two ``clk`` periods are left to spare. An access that the core has already performed when the pin falls, but whose acknowledgement has not yet crossed back, is performed once more after the core's reset in the same way. It also ends ERROR, and a write then holds in place of the reset value, as the interface allows (Charoite-JPS interface, AHB-Lite slave). The margin rests on the ratio of the two clocks and must be checked again if either period changes.

Matrix organisation
-------------------

The matrix holds ``d(r, c)`` for both orders of every pair, in two buffers of 32 rows. Word address ``{buffer, r}`` of bank ``b`` holds, in row ``r``, the four columns of group ``g = b ^ (r >> 2)``, column ``4g + k`` in bits ``16k+15:16k``. A row is read in one cycle from all eight banks. The 32 entries of one column spread over all eight banks, four in each.

The diagonal holds 0xFFFF. Inactive columns and the row's own column are masked in the row minimum, and the column of each entry is recovered from the bank number and the row's group.

A tile ``(i, j)`` is the 4x4 block of rows ``4i`` to ``4i+3`` and columns ``4j`` to ``4j+3``. It and its transpose land in bank ``i ^ j``, so an off-diagonal tile is eight word writes to one bank and a diagonal tile four, all to bank 0. The fill orders its tiles so that successive tiles use different banks.

A refresh of row ``w`` takes the lane results for one column group a cycle. Group ``g`` gives one full row word and four column entries (masked writes), all to bank ``g ^ (w >> 2)``, so a refresh is at most five writes to each bank, in different cycles for different banks.

Floorplan
---------

The block is one flat level. Its outline is a rectangle of aspect 1.5:1, the long side east-west, sized so that the final drop, with about 8% more cell area than the base, is at 50% utilization (cell, tap and macro area over the core). The outline is frozen at RTL freeze from the routed base, whose cells take 9,466 um2 and macros 2,786 um2. The final drop then needs 1.08 x 9,466 + 2,786 = 13,009 um2, so a core of 26,017 um2, which ``scripts/frozen_outline.py`` rounds up to whole sites and rows.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - size
   * - core
     - 3,659 sites by 488 rows, 197.586 um by 131.760 um
   * - margin, core to die
     - 1.08 um on each side
   * - die
     - 199.746 um by 133.920 um, 26,750 um2
   * - utilization
     - sized for 50% with the final drop; measured after routing, base 47.3% in sign-off run 4 and final revision 50.9% in sign-off run 5 (48% at placement)

Macros stand at absolute positions from the die origin, which the frozen outline keeps, and the pins keep their places on their edges.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - broadcast band
     - the south 36 um, full width. Stage one in a column at the west edge, stage two at the east edge. ``bcast_in[n]`` and ``bcast_out[n]`` at the same height and on the same layer.
   * - candidate store and ingress
     - west, north of the band, both banks with pins facing east, candidate pins on the west edge beside them
   * - table
     - west of centre, pins facing east, between the store and the lanes
   * - matrix
     - two groups of four banks, two by two, west and east of the merge core, pins facing it, channels of at least 8 um
   * - merge core and lanes
     - centre, between the matrix groups
   * - subtraction and jet FIFO
     - north-east, under the jet pins
   * - AHB bridge, registers, clock and reset entry
     - south centre, under the AHB pins

Macros stand at R0 or MY on the placement grid, with halos that leave their rows tapped. West and east pins use M4 and M6, north and south pins M5 and M7, two tracks apart. Signals route on M1 to M7. Power rails on M1 and M2 follow the rows, and straps on M8 and M9 carry power across the block, joined to the macros' M4 pins by a macro grid. The static IR drop is held to 2% on each rail, with 1.2 mW for each 64x64 memory, 2.0 mW for each 128x64 memory and 1.0 mW for the table.

Compact outline (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is release 1.4.1's RTL, function, ports, clocks and speed grade in a smaller outline. The chip carries 49 engines, and release 1.4.1's routed layout fills 51.2% of its core, so the chip's next floorplan takes a die of at most 21,400 um2, 80% of release 1.0's, at 1.5:1 with the long side east-west. Release 1.4.1 stays in the frozen outline above, for the chip's current slot. This section is the plan of release 2.0's floorplan, written from sign-off run 10's figures of release 1.4.1 before any layout; the layout's own figures are in its run record.

Outline. ``scripts/compact_outline.py`` takes the bound's 1.5:1 rectangle, 179.165 um by 119.443 um, takes the 1.08 um core margin off each side and rounds each side down to whole sites (0.054 um) and rows (0.27 um). So the die never exceeds the bound.

.. list-table:: Compact outline
   :header-rows: 1

   * - item
     - size
   * - core
     - 3,277 sites by 434 rows, 176.958 um by 117.180 um, 20,735.9 um2
   * - margin, core to die
     - 1.08 um on each side, as before
   * - die
     - 179.118 um by 119.340 um, 21,375.9 um2 (99.9% of the bound), ratio 1.5009
   * - broadcast band
     - the south 36 um, full width, as before: 34.92 um of core rows
   * - north of the band
     - 82.26 um of core rows, against 96.84 um in the frozen outline

Area budget. Cell areas are sign-off run 10's: 9,938 um2 of cells without taps after placement (release 1.4.1's placed database) and 10,399 um2 after routing. Taps are scaled from release 1.4.1's 147 um2 by rows and tap columns. A halo is the 1 um keep-out round a macro.

.. list-table:: Area budget of release 2.0, from sign-off run 10
   :header-rows: 1

   * - item
     - um2
     - share of the core
   * - core
     - 20,735.9
     - 100%
   * - macros: two 128x64 (280.9 each), eight 64x64 (234.1 each), the table (351.1)
     - 2,785.6
     - 13.4%
   * - macro halos, 1 um round each macro
     - 894.3
     - 4.3%
   * - taps (estimate)
     - 131
     - 0.6%
   * - cells after placement
     - 9,938
     - 47.9%
   * - cells after routing (clock tree, hold and repair buffers added)
     - 10,399
     - 50.1%
   * - utilization (cells, taps and macros over the core) after placement
     -
     - 62.0%
   * - utilization after routing
     -
     - 64.2%
   * - free area for cells: the core less macros and halos
     - 17,056.0
     -
   * - cells after routing over that free area
     -
     - 61.7%

The floorplan check holds the placed utilization to 58% to 68%.

Pins. Every port keeps its edge, its layer and its order along the edge, and each keeps the layer that it has in release 1.4.1's floorplan. West and east pins use M4 and M6, north and south pins M5 and M7, two tracks apart. Two tracks are 0.096 um on M4 and M5 and 0.128 um on M6 and M7, so an edge takes 18.2 pins per um, and the layers' pattern repeats every 0.384 um. The band's pins start at 0.2 um from the die's south edge as before, so every ``bcast_in[n]`` and ``bcast_out[n]`` keeps its height and layer, the same on both edges. Other runs of pins are centred on their unit and then moved by less than one pattern to the nearest run whose layers are the reference's.

.. list-table:: Pins against the edges' capacity at two-track pitch
   :header-rows: 1

   * - edge
     - pins
     - slots
     - place
   * - west, band (0.2 um to 36.0 um)
     - 640 ``bcast_in``
     - 653 (373 on M4, 280 on M6)
     - from 0.2 um, 13 slots to spare, as in the frozen outline
   * - west, above the band (37 um to 118.3 um)
     - 67 candidate pins (``s_cand_*``)
     - 1,484
     - centred on 76.8 um, in the gap between the store banks, about 3.7 um long
   * - east, band
     - 640 ``bcast_out``
     - 653
     - each at its ``bcast_in``'s height and layer
   * - north (1 um to 178.1 um)
     - 67 jet pins (``m_jet_*``)
     - 3,229
     - centred on 164.4 um, over the subtraction unit
   * - south
     - 107: AHB, clocks, resets and scan
     - 3,229
     - centred on the die's middle, 89.56 um, about 5.9 um long

Macros. They are placed from the data flow. Candidates arrive on the west edge, the ingress writes them into the store and looks up their pair scale in the table, the fill reads the store and the lanes write every pair distance into the eight matrix banks, and the merge core reads a row of all eight banks each cycle into its row-minimum tree. The subtraction unit takes the jets to the north edge, and the bridge sits under the AHB pins. All eleven macros stand north of the band, at R0 or MY, with their pins facing the logic that they serve, on the site grid and with their origin on the 0.048 um M4 track pitch. The places below are the snapped ones.

.. list-table:: Macro places of release 2.0 (lower-left corner from the die origin, um)
   :header-rows: 1

   * - macro
     - place
     - orientation
     - reason
   * - store, even and odd banks (128x64)
     - (3.024, 39.984) and (3.024, 80.016), 6.43 um apart
     - MY, pins east
     - beside the candidate pins, facing the ingress between them and the table
   * - table (256x32)
     - (23.436, 56.016)
     - MY, pins east
     - 12.05 um east of the store, which leaves the ingress, patch accumulator and median unit between them, and faces the lanes and merge core
   * - matrix banks 0 to 3 (64x64)
     - columns at x 40.014 and 56.376, rows at y 48.000 and 78.000
     - MY, pins east
     - west group, facing the merge core. Its columns are release 1.4.1's, so that the edge of its supply grid clears the M9 straps' via stacks (below)
   * - matrix banks 4 to 7 (64x64)
     - columns at x 125.982 and 142.344, rows at y 48.000 and 78.000
     - R0, pins west
     - east group, facing the merge core
   * - merge core and lanes
     - x 64.74 to 125.98 north of the band
     -
     - between the matrix groups, 61.2 um wide
   * - subtraction unit and jet FIFO
     - x 150.70 to 178.04, north of the band
     -
     - under the jet pins, 27.3 um wide

Channels. A channel is the gap between two macros. Each width follows from the wires that must cross it. Over the macros, M1 to M4 are blocked, and each macro's pins are on M4 along one edge, so every wire to a macro pin enters the gap in front of that edge and climbs to M5, M6 or M7. Vertical tracks in a channel are M3 (0.036 um) and M5 (0.048 um), 48.6 a um, or 36.5 a um after the router's reserve of a quarter. M6 over a 64x64 bank has 437 tracks, of which the via stacks of the ten M8 straps above the bank take about 60, which leaves about 340 after the reserve of a tenth.

.. list-table:: Channel widths (snapped)
   :header-rows: 1

   * - channel
     - wires that cross it (run 10's netlist)
     - width needed
     - width given
   * - outer to inner matrix bank, in each group (pins of the outer bank)
     - 148 to 152 distinct nets on 208 pins: 64 of row-read data, 64 write data, the shared write mask, addresses and enables. They climb in the channel and cross the inner bank on M6 to reach the merge core. M6 there also carries the store's read data and the table's and median unit's nets to the centre, about 100 nets a row, so about 250 of the 340 tracks a row are taken.
     - 152 / 36.5 = 4.2 um of vertical tracks, plus two 1 um halos: 6.2 um. The wires need via access from M4 to M6 more than vertical tracks, and 8 um gives that.
     - 8.002 um, with the channel's own logic held to 30%
   * - between the two rows of a matrix group
     - none. The banks' pins lie in their lower 25.75 um and face the channel or the merge core, so no pin faces the gap.
     - the two halos
     - 2.0 um, halos only. The 6 um that this saves against an 8 um gap go to the logic above and below the groups.
   * - table to the west group's outer banks
     - 75 nets of the table (address, write and read data, enables), which fan out west to the ingress over the table and east to the merge core over the matrix
     - 75 / 36.5 = 2.1 um plus halos: 4.1 um
     - 8.22 um
   * - store to table
     - 137 live nets of each store bank (73 of its 210 pins are tied and nine outputs unused), and the ingress, patch and median logic
     - 2 x 137 / 36.5 = 7.5 um of tracks over its height, with the rest for logic
     - 12.05 um, an open region rather than a channel (over 12 um, so it is not held to 30%)
   * - between the store banks
     - the 67 candidate pins' nets, which enter at y 75.0 to 78.6 um, in the gap, and run east to the ingress. The gap has 133 M4 and 100 M6 tracks.
     - 67 tracks plus halos
     - 6.43 um

A gap of at most 12 um between two macros is held to a logic density of 30% during global placement, so that the pins' wires find tracks. Each macro's supply grid ends 1 um outside the macro, and where that edge crosses an M9 strap (0.96 um wide, one every 2.16 um from x 4.08 um), the core's via stacks on the strap are cut to the piece outside it. A piece of 0.27 um, as the west group's first places (x 39.474) left, gives its M8 landing a step that breaks the minimum step and width on M8, so every macro's edge must clear the straps or leave at least 0.38 um of a strap outside it, as the places above do.

Band. The band is the south 36 um, and carries the 640-bit broadcast from stage one, in a 24 um column at the west edge, to stage two, in a 24 um column at the east edge. Each column holds its stage's 640 registers and the buffers and inverters between them and their pins, and is held to a density of 45%. The band's middle, 128.96 um by 34.92 um (4,503 um2), lies under the bus. Its 727 M4 and 546 M6 tracks give 1,036 after the reserves, but the supply's via stacks from M2 to M9, one every 4.32 um on each rail, block about 243 M4 and 255 M6 tracks, so about 625 run clear across the band after the reserves, fewer than the bus's 640 nets. M2 gives 6 of its 7 tracks a row, 582 after the reserve. So the bus alone fills the band's clear M4 and M6 tracks and spills onto M2 and north of the band, and the band's middle can take logic only at the density that release 1.4.1 held it to. Release 1.4.1 held it to 40% during global placement, and it took 1,245 um2 of cells, 24% of its 5,224 um2. Release 2.0 holds it to 45%, the same as the columns, and places any logic there except macros. Units are not fenced, because half of the cells carry no unit name after flat synthesis. The bridge, the registers, and the clock and reset entry stay at south centre under the AHB pins.

Density. Global placement sees the limits below. The placed cells, 9,938 um2 with 131 um2 of taps, must fit under them with at least 10% to spare.

.. list-table:: Placement capacity by region, placed cells of sign-off run 10
   :header-rows: 1

   * - region
     - area for cells (um2)
     - density limit
     - capacity (um2)
     - expected cells (um2)
     - congestion expected
   * - band, west and east columns
     - 1,676
     - 45%
     - 754
     - 496 (stage one and two, their buffers and inverters)
     - low; the bus leaves the columns on M4 and M6
   * - band, middle
     - 4,503
     - 45%
     - 2,026
     - 2,026
     - horizontal, where the bus spills onto M2 and into the rows north of the band
   * - channels of at most 12 um, outside the halos
     - 936
     - 30%
     - 281
     - 281
     - at the banks' pins
   * - north of the band, the rest
     - 9,941
     - 82% (the placement density)
     - 8,152
     - 7,266, 73%
     - at the merge core's edges, where 256 row-read nets from each matrix group arrive over the groups' height, and at the store's pins
   * - whole core
     - 17,056
     -
     - 11,213
     - 10,069
     - 11.4% to spare

Global placement aims at a density of 0.82, so that the north, at 73% on average, can hold its units with 11.4% of the core's capacity to spare. Release 1.4.1 placed its north at 53%, and run 10's global route found its hottest gcells at the merge core's east edge and at the store's pins. The same places are expected to limit release 2.0.

Merge loop. The merge loop's paths lie within the merge core, 61.2 um wide between the matrix groups against 77.5 um in release 1.4.1. The core's cells spill into the band's middle and the rows above and below the groups. A select or neighbour-update net stretched from the band to the top of the north region would run about 85 um up and up to 60 um across. Each 40 um of wire adds about 7 fF, which costs a BUFx4 about 9 ps at SS, with 4 to 5 ps of wire delay. The worst path of run 10 (``select_index`` to ``sum_q``, +22.6 ps) has two such wide nets, so stretching both would cost about 27 ps. The select class at placement must therefore stay within 10 ps of release 1.4's trial (+34.4 ps), or the loop is to be held north of the band. Row reads shorten, since the outer banks' faces are 94.5 um apart against 110 um, and the broadcast's run from stage one to stage two falls from 150 to 129 um.

The layout of this plan met it: 62.0% after placement and 64.5% after routing, three overflows at global route that detailed routing cleared with no violation, and setup +32.6 ps at SS with the select class at +38.6 ps in sign-off run 11 (release 2.0's run record).

Functional ECO and spare cells (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is laid out as a functional ECO on release 1.0's routed layout, so every cell of release 1.0 keeps its place and master. The new logic is the fan-in of the registers that the change alters (``u_bridge.error_q``, ``u_bridge.response_rdata``) and of the new ones (``u_regs.saturated_count``, its clock gate and ``u_jets.saturated``), taken from the resynthesised netlist. Release 1.0's cells that it leaves without a load are removed. The new cells are legalised into the whitespace beside the cells that they join, in the register block and at the subtraction unit's output stage. The new clock gate takes the master and the clock net of the OVERRUN counter's gate, and the clip flop the clock net of ``u_jets.scaled_valid``. The 33 new flops are scan flops, in chain 3 after ``u_regs.overrun_count[31]`` (32 flops) and in chain 6 after ``u_jets.scaled_valid`` (one flop), which leaves the chains at 1,745 to 1,777 flops, within 2% of one another.

The same patch seeds the core with spare cells for later metal-only changes. There are 27 groups of 15 LVT cells, 405 cells in all. Each group holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1, one SDFHx1 scan flop, and a TIELOx1 that ties every input of the group except the flop's clock. The flop's clock pin is on the nearest ungated leaf of the ``clk`` tree, so that the flop is timed in every mode and ready for use, and its data, scan input and scan enable are tied low. It is in no scan chain, because a chain through it would have to be cut and joined again by a change that uses it. The spare flops of the bridge groups are on ``clk`` leaves too, while the fabric side of the bridge runs on ``hclk``. A metal-only change that needs a flop on ``hclk`` takes the spare flop of group 08, which stands within 10 um of the bridge's ``hclk`` leaves, and moves its clock pin from its ``clk`` leaf to the nearest ``hclk`` leaf. That moves one sink between the two trees, so the run that makes such a change lists the flop against the frozen clock tree and checks both leaves' skew, latency and slew again. The kit has no two-input multiplexer, so the AO22x1 with one of the inverters serves as one. Cells are named ``spare_NN_UNIT_KIND_K`` (for example ``spare_07_bridge_nand2_4``), so that a later patch finds a unit's spares by name and the nearest group by place. Spare cells are marked do-not-touch, so that no repair uses them.

Twelve groups are weighted to four units, three each, at the medians of three slices of the unit's cells from west to east. Each of these units therefore has 39 spare gates and three spare flops within its own area, against a sizing of about 20 gates and two flops for one change. Fifteen more groups stand on a grid of five columns by three rows over the core. The places below are the centres of the groups after legalisation, in um from the die's lower-left corner, and the picture of them is in the ECO record (Release 1.1: the SATURATED counter as a functional ECO on release 1.0).

.. list-table:: Spare groups
   :header-rows: 1

   * - groups
     - unit
     - centres (x, y)
     - in use
     - left
   * - 00 to 02
     - merge core (``u_merge``)
     - (71.8, 58.1), (107.7, 105.2), (168.6, 60.3)
     - none
     - 39 gates, 3 flops
   * - 03 to 05
     - subtraction unit (``u_jets``)
     - (170.1, 123.1), (185.6, 119.4), (194.1, 116.2)
     - none
     - 39 gates, 3 flops
   * - 06 to 08
     - bridge and registers (``u_bridge``, ``u_regs``)
     - (79.0, 68.5), (87.9, 72.1), (94.2, 20.9)
     - ``spare_08_bridge_ao22_12`` (release 1.2)
     - 38 gates (two AO22x1, in groups 06 and 07), 3 flops
   * - 09 to 11
     - ingress (``u_ingress``)
     - (12.2, 82.8), (17.7, 73.1), (67.0, 80.2)
     - none
     - 39 gates, 3 flops
   * - 12 to 26
     - core grid
     - x at 29 to 34, 65, 100, 135 and 170, y at 30, 64 to 67 and 104
     - none
     - 195 gates, 15 flops

Release 1.3 is laid out from its RTL, so its layout places the spare groups again, in a flow stage after global placement and before detailed placement. The groups, their mix, names, ties and do-not-touch marks, and the rules for their centres are release 1.1's, taken from release 1.3's own global placement, and a group that would overlap a memory's halo or a broadcast column is moved beside it. The spare flops are held against repair, so they keep their LVT master, and are connected to the clock nets before the tree is built, so the tree builder puts them on ungated leaves. One spare flop of the bridge groups, in the group nearest the bridge's ``hclk`` registers (group 07 in release 1.3), is on an ``hclk`` leaf, and the rest are on ``clk`` leaves, so a later metal-only change can take an ``hclk`` flop without moving a sink between the trees. The centres of release 1.3's groups are in its run record.

Metal-only ECO (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is laid out on release 1.1's routed layout by changing wires alone. The request register's next state is ``(request | start & fabric_rst_n) & !acknowledge_seen & core_live``, and release 1.1's gate for it (an OA211x2) took ``start`` directly. The AO22x1 of group 08, 3.6 um from that gate, becomes a two-input AND of ``start`` and the fabric reset synchronizer's output, with its second pair left on the group's tie cell, and its output takes the place of ``start`` at that one gate input. No cell is added, removed, moved or resized, fill included, and only four nets are routed again: ``start``, the synchronized fabric reset, the new net and the group's tie net, which loses two pins. The wiring changes on M2 to M4 and V1 to V3, so the change costs six metal and via masks. The patch, its change file and its generator stand at release 1.2's commit (``v1.2``), where the generator writes the patch from the change file and release 1.1's routed netlist and DEF. It finds the gate from the register's data pin, ``start`` as the one input of that gate that also enables the 42 held registers, and the nearest unused AO22x1 of a bridge group.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.136 ns from release 1.4, 1.25 ns before (func), 10 ns (shift)
     - every unit but the AHB side of the bridge, and all memories
   * - ``hclk``
     - 5.0 ns (func), 10 ns (shift)
     - AHB side of ``ahb_bridge``

The two clocks are asynchronous. The only crossings are the bridge's request and acknowledge, each through a two-flop ``sync_cell``, with address, data and write data held stable from before the request until after the acknowledge, and the core's ready indication, which crosses to ``hclk`` through a ``sync_cell``. The core-reset flag on ``hclk`` is set asynchronously by ``rst_n``.

Clock gates are ICG cells behind ``clock_gate``, with the test enable on ``scan_en``. They gate the working-set entries, the patch accumulators, the median unit's copy of the sums, the registers, the fill's tile registers and the jet FIFO. The broadcast pipeline is not gated. In release 1.3 each memory clock pin has a gate of its own too (Power).

The final revision's new registers are gated as follows.

- The constituent count and the leading-constituent pT of a working-set entry are written exactly when its pT is written, at load and when the entry wins a merge (its value may stay the same, as when the loser's pT is 0, but the count still rises). Their enable is therefore the same function as the enable of the entry's pT gate, and they take that gate's clock instead of a gate of their own, which is the matching of a new enable against one already in the netlist (Synthesis of Clock Gating Logic through Factored Form Matching, sections II and III). No enable logic is added. The gate's clock net gains 22 flops an entry, and the merge's read of the pair, whose select lines the loop drives, gains the count and leading-pT legs of every entry. Both loads are on the loop's paths, so the loop's setup slack at SS, the gates' enable setup included, is reported at placement before and after the change.
- Each response factor register has a gate of its own, enabled by the register write decode of its offset or by the core reset. The decode lies on the register path from the AHB bridge, away from the merge loop.
- The data flops of the multiplier's two stages are gated by the valid bit of the stage before. The valid bits themselves are not gated and reset synchronously with the core, so a stage that is not loaded empties, and a core reset clears every stage.

In release 1.1 the 32-bit SATURATED counter has a gate of its own, like EVENTS, DROPPED and OVERRUN, enabled by the registered clip pulse or by the core reset. The core reset enables it because the counter is cleared synchronously.

Power (release 1.3)
-------------------

Release 1.3 has release 1.2's function and the same values on every output port in every cycle, and draws less power. Power is measured as sign-off measures it: the workload run of the testbench, the whole run, in functional mode at the typical corner, on the routed netlist with extracted wires. The target is at most 64.0 mW, 15% below release 1.2's 75.5 mW. Every other target of this specification is unchanged.

Release 1.2's power on the workload is broken down below, from sign-off's power figures and its per-instance table for the layout of sign-off run 7 (the run record Power breakdown of release 1.2 gives the whole breakdown and how each figure was counted). Sign-off adds the specification's fixed allowance for each memory (1.2, 2.0 and 1.0 mW) to the memories' own Liberty power. The memories' part of every figure here, release 1.2's 75.5 mW and release 1.3's measured figure included, rests on their typical-only Liberty views, so these figures are estimates.

.. list-table:: Release 1.2 on the workload
   :header-rows: 1

   * - part
     - mW
     - share
   * - memory clock pins, 21 pins
     - 45.2
     - 60%
   * - fixed allowance for the 11 memories
     - 14.6
     - 19%
   * - memory leakage and other pins
     - 1.4
     - 2%
   * - flops and latches
     - 6.3
     - 8%
   * - clock tree buffers and clock gates
     - 4.8
     - 6%
   * - logic, hold buffers included
     - 3.2
     - 4%

Each memory clock pin draws 1.345 pJ on each edge, whatever the enables, so a pin that toggles every cycle draws 2.15 mW at 800 MHz. Every memory clock pin ran on ``clk`` directly. Over the workload the ports are used in few cycles: a matrix bank is read in 5.9% of the cycles and written in 4.7 to 5.2%, a store bank is read in 3.9% and written in 0.9%, and the table is enabled in 5.3%.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory clock pin is driven by a clock gate of its own inside the memory's wrapper, enabled by the enable of that port: ``wr_en`` for a write clock, ``rd_en`` for a read clock, and ``en`` for the table. There are 21 such gates. The memory's enable pins stay connected as before. A port that is not clocked in a cycle does exactly what it did in that cycle when it was clocked with its enable low: a write port writes nothing, and a read port keeps on its read data the word of its last read, so the read data seen by the logic is the same in every cycle. This rests on the memories' behavioural models, which are the only statement of their function: the register files change their read data only on a clocked edge with ``ren_in`` high, and the table only on a clocked edge with ``ce_in`` high and ``we_in`` low. The read registers behind the store and the table load every cycle, as before. An own check (``make check-ports``) runs every run of the testbench on release 1.2's RTL and on release 1.3's and compares every output port at every edge of ``clk`` and ``hclk``. As with the other gates, ``scan_en`` opens the memory gates in shift mode.

Each gate stands at its memory's clock pin. Both gates of a memory take their clock from the net that feeds the ungated leaf buffer nearest the memory's pins, so the gates are at the leaf buffers' depth, the memory is clocked with the registers, and its write and read clocks differ only by the two gates' delays. In releases 1.0 to 1.2 the memory clock pins hung on leaves of the register tree, the two pins of a memory on one leaf or on two. The gate's enable must meet setup at the gate's clock pin, which is one buffer earlier than the memory pin that it reached before, and the enable nets gain the gate's input as a load. Some of these enables are the merge loop's own controls (the matrix banks' read enable and the table's enable). The run record gives, against release 1.2, each memory clock's latency and offset from the registers' mean, the write-to-read skew of each memory, and the setup and hold slack of every enable at its gate and at its memory pin.

Expected saving: the 45.2 mW of the clock pins falls by their idle share, to about 2.2 mW, and the 21 gates draw about 0.1 mW (release 1.2's 292 gates draw 0.19 mW), so the workload's power falls by about 43 mW to about 33 mW. The saving rests on the clock-pin energy of the memories' typical-only Liberty views, which is an estimate and not a characterised figure. The fixed allowance (14.6 mW) does not change. The sign-off configuration holds the target as a goal on ``power_mw``, so a run above 64.0 mW fails.

Other candidates
~~~~~~~~~~~~~~~~

The memory gates alone are expected to bring the power to about half the target, so the other candidates are not taken. Each would save a few milliwatts at most, and most would put new enable logic on timed paths.

.. list-table::
   :header-rows: 1

   * - candidate
     - release 1.2's figure
     - decision
   * - gating units that are idle between events
     - 5,264 flops on ungated ``clk`` leaves draw 6.2 mW and their leaves most of the tree's 4.6 mW. The 8,674 gated flops draw 0.1 mW. The broadcast pipeline has 1,280 of the ungated flops (2.3 mW) and carries data in every cycle. The matrix's pipeline (1.3 mW), the fill (1.0 mW) and the merge core (0.6 mW) hold most of the rest
     - not taken. Their enables would be the merge loop's and the fill's own controls, which set the clock
   * - gates placed so that no ungated buffer hangs behind a gate
     - 693 buffers behind the 292 gates draw 0.014 mW in all
     - not taken, nothing to recover
   * - fewer clock-tree levels and buffers
     - 549 ungated buffers, 4.6 mW, most of it switching the leaves' wires and pins
     - not taken. The tree's skew bound serves the port budgets, and fewer buffers would mean longer leaves with the same load
   * - threshold-voltage and size recovery on paths with slack
     - all leakage 1.5 mW, SLVT 5.9% of the cells
     - not taken. At most about 1 mW could be saved
   * - fewer hold buffers
     - 4,769 cells, 0.3 mW
     - not taken

Timing at 880 MHz (release 1.4)
-------------------------------

Release 1.4 is a speed grade of release 1.3. Its ``clk`` period is 1.136 ns (880 MHz) at SS, 0.63 V and 100 C, with 38 ps of setup uncertainty, and hold is met at FF with 8 ps. At 880 MHz a bunch crossing is 22 cycles. The least engine count that meets the bound of 1,050 cycles is 48 (1,056 cycles each), and the chip takes 49, which gives each engine 1,078 cycles for a region-event, 28 above the bound, in place of 54 engines at 800 MHz. The function, the cycle bound, the outline, the pins and every other target are release 1.3's. The port budgets stay in nanoseconds, because the neighbours' delays do not scale with the block's clock, so the logic behind a port loses the whole 114 ps by which the period shrinks. The scan ports' budget stays at 40% of the period, 454 ps. ``hclk`` stays at 5.0 ns and shift mode at 10 ns. The sign-off configuration holds the period as a goal on ``period_ns``, beside the power goal, and the design description gives ``clk`` a target of 1.136 ns, to which sign-off holds the constraints. Release 1.4's testbench kept its own ``clk`` at 1.25 ns, because two of its runs failed at 1.136 ns on a race of the testbench's candidate source, which could drive an event's first beat after its own sample of ``s_cand_tready`` when a step timed on ``hclk`` started the event. Release 1.4.1 is release 1.4's layout with a testbench whose drivers change their outputs only at a fixed offset after their own clock's edge. It runs every run at 1.136 ns, each at its own phase of ``hclk``, and spaces the workload's events 1,078 cycles apart, the chip's spacing at 880 MHz (Charoite-JPS verification, Testbench).

Release 1.3 at the new period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout was timed at 1.136 ns with the parasitics that sign-off extracted from it, and nothing else changed (``make speed-classes``). At SS, 354 endpoints fail setup, the worst by 80.4 ps. Hold at FF passes with 8.3 ps, as at 1.25 ns. The failing endpoints fall into the classes below. The cell delay of a path includes the clock-to-output delay of its launching flop. The skew is the capture clock's arrival less the launch clock's, after the common path's pessimism is removed. For a port the launch is the registers' mean arrival, to which the budget counts, and no pessimism is removed.

.. list-table:: Release 1.3 at 1.136 ns, setup at SS
   :header-rows: 1

   * - class
     - endpoints
     - worst, ps
     - worst path
     - cells, ps (count)
     - wires, ps
     - skew, ps
   * - merge loop, select tree and select registers
     - 137
     - -69.7
     - ``u_merge.g_entry[23].neighbour_q[18]`` to ``u_merge.node_a_q[2][15]``
     - 1,122.7 (33)
     - 6.1
     - -18.4
   * - merge loop, neighbour update
     - 74
     - -55.2
     - ``u_merge.accumulator[4]`` to ``u_merge.accumulator[0]``
     - 1,101.9 (36)
     - 6.9
     - -22.8
   * - pair and table reads (row minimum)
     - 27
     - -68.2
     - ``u_matrix.bank_minimum_q[3][4]`` to ``u_matrix.min_dist[9]``
     - 1,076.9 (35)
     - 16.8
     - -39.0
   * - distance lanes
     - 68
     - -80.4
     - ``u_fill.g_lane[3].u_lane.scale_q[0]`` to ``product_q[26]``
     - 1,141.5 (30)
     - 4.2
     - -10.7
   * - memory enables and read data
     - 29
     - -34.8
     - ``u_fill.loaded`` to ``u_matrix.read_mask_q[9]``
     - 1,059.5 (30)
     - 10.8
     - -27.3
   * - ingress
     - 1
     - -30.8
     - ``s_cand_tvalid`` to ``u_ingress.ready_q``, after the 500 ps budget
     - 514.6 (13)
     - 31.1
     - -51.7
   * - jet egress
     - 18
     - -58.8
     - ``u_jets.operand_factor[4]`` to ``u_jets.scaled_product[29]``
     - 1,092.3 (25)
     - 5.3
     - -23.3
   * - broadcast, bridge, scan and reset, other units
     - 0
     - 
     - 
     - 
     - 
     - 

In every class but ingress the worst path is logic: 25 to 36 cells take 1,060 to 1,140 ps, while its wires take at most 17 ps and its clocks cost 11 to 39 ps. The ingress path is short, but it starts at a port after the 500 ps budget and loses 52 ps to the clocks, because the budget counts from the registers' mean arrival under the late derate, while its capture register is clocked early on a leaf below the mean. Release 1.3 was synthesised and repaired for 1.25 ns, so paths with slack were left as their first mapping gave them. The lane's worst path, for example, is a ripple of 15 full adders after an RVT scan flop whose clock-to-output delay is 102 ps, and SLVT cells are 7.7% of the layout's cells against a limit of 28%.

The memory figures below rest on the memories' typical-only timing views with the 10% derate of the constraints, so they are estimates. Each memory's read data has 756 to 791 ps of slack at 1.136 ns, because every read port is followed by a register. The memories' inputs bind instead. At their pins the matrix banks' read addresses have -2.2 to +32.5 ps, the store's inputs 240 ps and more, and the table's 297 ps. The matrix banks' read clock gates fail harder, at -23.9 to -6.9 ps in six of the eight banks, and so does ``u_matrix.read_mask_q`` at -34.8 ps. Every one of these paths starts at ``u_fill.loaded``. The memory clocks arrive 19 to 25 ps after the registers' mean at SS, because each is one gate below a leaf. That gives the time to the memory pins' inputs and takes it from read data that has over 750 ps to spare, so the latency is kept. It does nothing for the gates' enables, which are timed at the gates' clock pins at leaf depth, and for the read mask, so those are closed by the fix below with the rest.

Fixes
~~~~~

The period is the fix that every class calls for. The SDC's period sets the goal of synthesis and of every repair in the flow, so a layout built from release 1.3's RTL at 1.136 ns maps these paths for speed and chooses faster cells and thresholds where they are needed. A trial of the unchanged flow at the new period was judged at placement, with estimated wires and ideal clocks, and then routed. At placement it met setup with 27.9 ps in every class, where release 1.3's placement timed at the new period failed by 86.9 ps. Routed and extracted by sign-off, it met setup at SS with 22.6 ps and hold at FF with 8.6 ps, and no memory input or enable, ingress, bridge, broadcast or scan path came within 50 ps of failing.

.. list-table:: Fixes by class, worst slack in ps
   :header-rows: 1

   * - class
     - fix
     - release 1.3, placement
     - trial, placement
     - release 1.3, routed
     - trial, routed
   * - select tree and select registers
     - synthesis and repair at 1.136 ns
     - -75.7
     - +34.4
     - -69.7
     - +22.6
   * - neighbour update
     - synthesis and repair at 1.136 ns
     - -79.0
     - +40.9
     - -55.2
     - +38.4
   * - pair and table reads
     - synthesis and repair at 1.136 ns
     - -86.9
     - +34.6
     - -68.2
     - above +50
   * - distance lanes
     - synthesis and repair at 1.136 ns
     - -82.1
     - +27.9
     - -80.4
     - +27.5
   * - memory enables and read data
     - synthesis and repair at 1.136 ns, memory clock latency kept
     - -29.7
     - above +60
     - -34.8
     - above +50
   * - ingress
     - synthesis and repair at 1.136 ns
     - above 0
     - above +60
     - -30.8
     - above +50
   * - jet egress
     - synthesis and repair at 1.136 ns
     - -71.1
     - +58.3
     - -58.8
     - +36.3
   * - other units (median unit)
     - synthesis and repair at 1.136 ns
     - -1.6
     - above +60
     - above 0
     - above +50

RTL fixes that keep the cycle count were weighed against this and not taken, because no path report after synthesis at the new period calls for them, and the RTL is frozen. Moving the sum of squares into the lane's first stage would take a 21-bit carry-propagate adder, about 100 ps, off the lane's product stage, but only from paths that pass through it, such as the placement's worst lane path from ``eta_square_q``. The routed worst lane path starts at ``scale_q`` and enters the multiplier at a partial product, so it would not gain. Keeping each entry's select key, the lesser of its neighbour and beam distances, in a register would take a 16-bit comparison off the select tree's first stage and put it on the neighbour update instead. A third multiplier stage in the subtraction unit would move every jet by one cycle and raise the worst case to 1,050 cycles, with nothing to spare. A pipeline stage in the lanes or the loop adds a cycle to each merge step, and 23 cycles a step give 1,064 cycles, over the bound. No macro moves, because no class's worst path spends more than 17 ps in wires at routing, apart from the ingress path's 31 ps, which lie between the port and the ingress registers, away from the macros. The clock tree keeps its structure, since skew costs each worst register path at most 39 ps and the worst lane path 11 ps, and the ingress path's 52 ps come from the port budget's reference rather than from the tree.

Two other figures depend on the period. The bridge's bound from ``hclk`` to ``clk`` and back is one core period, 1.136 ns. When ``rst_n`` is short enough for the core to perform an interrupted access after its reset (Reset), the acknowledgement ends within six ``clk`` periods, 6.8 ns, while the bridge's acknowledge synchronizer first samples two ``hclk`` periods, 10 ns, after the request edge, so 2.8 ``clk`` periods are left to spare in place of 2. From release 1.4.1 the margin is also simulated at 1.136 ns and 5.0 ns (Charoite-JPS verification, Short core reset). Over ``rst_n`` pulses from 1 ps to one ``hclk`` period, falling anywhere from a quarter ``hclk`` period before the request edge to three periods after it, the acknowledgement ends at most four ``clk`` periods after that ``hclk`` edge, and at least 5,460 ps (4.81 periods) are left in sign-off run 10. The simulation has neither metastability nor cell delays, so the bound keeps its six periods, which allow each of the two synchronizers to resolve one edge late.

The hand-off views are written at the new period. Their Liberty check compares each model's setup and clock-to-output figures at the stream ports with the block's own timing. It passed on release 2.1 in sign-off run 12, with none of the 352 figures off at SS, TT or FF. The models of earlier releases keep their excess figures (Charoite-JPS integration, Known limits).

Test
----

Every flop is a scan flop in one of eight chains balanced within 10%, except the reset synchronizers' stages, which need the asynchronous reset that no ASAP7 scan flop has, and the spare flops of release 1.1, which hold no state until a metal-only change takes one into use. A chain holds one clock domain, or crosses through a lockup latch, and never ends on a synchronizer's first stage. In shift mode the broadcast flops are in the chains, so ``bcast_out`` carries scan data, and the two-cycle rule holds in functional mode only.
