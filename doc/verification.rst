Verification
============

Charoite-JPS is verified at its top level by a self-checking testbench written from the specification (Charoite-JPS specification) and the interface description (Charoite-JPS interface), against the jet beats that the reference model computes for each case in ``tests/cases/``. The bench sees the design only at its ports.

Testbench
---------

The bench's top module is ``charoite_bench`` in ``tb/charoite_bench.sv``. It holds the self-checking bench ``charoite_tb`` (``tb/charoite_tb.sv``) as ``bench``, and beside it the first-jet timing check (First-jet timing), which reads the bench's stream signals and nothing inside the design. ``charoite_tb`` holds the design once, as ``dut``, with its default parameters, and four bench components, each in its own file:

.. list-table::
   :header-rows: 1

   * - module
     - file
     - role
   * - ``cand_source``
     - ``tb/cand_source.sv``
     - candidate stream master: offers beats, holds each until it is taken, and withdraws it when ``rst_n`` falls
   * - ``jet_sink``
     - ``tb/jet_sink.sv``
     - jet stream slave: drives ``m_jet_tready`` (always, at random, held low or for a counted number of beats) and compares every beat with the expected packets
   * - ``ahb_master``
     - ``tb/ahb_master.sv``
     - AHB-Lite master with back-to-back accesses, a model of a second slave with wait states, and the response checks
   * - ``bcast_check``
     - ``tb/bcast_check.sv``
     - random data on ``bcast_in`` every cycle and the two-cycle check of ``bcast_out``

The runs themselves are tasks in ``tb/charoite_tests.svh``, which the top module includes. One run is selected with ``+test=NAME``. A second top, ``counter_wrap_tb`` in ``tb/counter_wrap_tb.sv``, holds ``charoite_tb`` as ``bench`` and loads the RTL's counters through the hierarchy when a run asks for it, which only the ``counter_wrap`` step of ``calibration`` does. Sign-off builds ``charoite_bench`` without ``counter_wrap_tb``, because its testbench must not reach inside the design and the netlist names the counter flops differently, so on the RTL and on the netlist that step prints ``counter wrap: skipped`` and the run goes on. The second top is built from the same files with ``tb/counter_wrap_tb.sv`` added and run with ``+test=calibration`` by ``make counter-wrap``, one of the own checks that ``make signoff`` runs after the sign-off command. The clock period is taken from ``+period_ns`` (1.136 ns, the design description's period, from release 1.4.1; 1.25 ns before). ``hclk`` runs at 5.0 ns unless ``+hclk_ns`` gives another period, and first rises 0.64 ``clk`` periods plus ``+hclk_start_ns`` after ``clk``, moved by 1 ps where needed so that an odd number of picoseconds lies between the two clocks' edges. Both periods must be whole even picoseconds, and every delay in the bench is a multiple of 10 ps, so no step timed on one clock meets an edge or a sampling point of the other, at any phase. Inputs change 0.1 ns (``clk``) or 0.2 ns (``hclk``) after an edge of their own clock, and outputs are sampled 50 ps before the next one, so each check sees what the design's flops see. ``+trace`` prints every AHB access.

Apart from ``workload``, which gives sign-off's power figure at exactly 5.0 ns, each run has its own fabric period, 4.998 or 5.002 ns, and its own start offset, 0.1 to 1.1 ns (the design description's plusargs). At 1.136 ns the phase of ``hclk`` against ``clk`` then walks over the whole ``clk`` cycle in 2 ps steps during a run. Each run prints the phases that it covered where the bridge crosses, in 64 bins of the ``clk`` cycle: the address edge and the last edge of every access of ours that waited for the core, and the first ``hclk`` edge after each release of ``rst_n`` or ``hresetn``. The line is a record and not a check. The runs that send events at the chip's rate (``workload`` and the first part of ``backpressure``) space them 1,080 cycles apart at 1.25 ns and 1,078 at 1.136 ns, and fail at any other period unless ``+spacing_cycles`` gives the spacing.

Drivers and monitors
~~~~~~~~~~~~~~~~~~~~

Every driver and monitor was read against the two clocks for release 1.4.1, to find where a call timed on one clock can land inside the other's sampling window.

.. list-table::
   :header-rows: 1

   * - driver or monitor
     - outputs change
     - samples
     - a call from the other clock
   * - ``cand_source``, ``send``
     - 0.1 ns after a ``clk`` edge; before release 1.4.1 the first beat changed at the caller's time
     - ``s_cand_tready`` 50 ps before each ``clk`` edge
     - was a race: called after an AHB access, it drove a first beat inside the window, which the design took at that edge unseen and again at the next. It now waits for the next edge and 0.1 ns unless it is already there, and returns if the core reset falls meanwhile
   * - ``cand_source``, ``gap``, ``idle``, withdrawal at ``rst_n``
     - 0.1 ns after a ``clk`` edge; at once when ``rst_n`` falls, as the stream requires
     - none
     - cannot land in the window
   * - ``cand_source``, ready checks and accept times
     - none
     - 50 ps before each ``clk`` edge; times are those of ``clk`` edges
     - only at an exact tie with a fall of ``rst_n``, which the picosecond grid rules out
   * - ``jet_sink``, ``m_jet_tready`` in every mode
     - 0.1 ns after a ``clk`` edge, whatever the caller's time
     - none
     - cannot land in the window
   * - ``jet_sink``, stream checks and the times of jets and inputs
     - none
     - 50 ps before each ``clk`` edge
     - only at an exact tie, ruled out as above
   * - ``bcast_check``
     - ``bcast_in`` 0.1 ns after a ``clk`` edge
     - 50 ps before each ``clk`` edge
     - no caller
   * - ``ahb_master``, transfers and probes
     - 0.2 ns after an ``hclk`` edge; the read probe 0.75 ns after ``hresetn`` rises
     - 50 ps before each ``hclk`` edge
     - a call timed on ``clk`` only queues an access, which is taken up at the next ``hclk`` edge
   * - ``core_reset``, ``core_reset_short`` and the core resets inside accesses
     - ``rst_n`` 0.3 ns after a ``clk`` edge, or after an ``hclk`` edge inside an access
     - none
     - the checks that follow (ERROR, either outcome of a cut write) hold at every phase
   * - the short-pulse sweeps of ``reset_short``
     - ``rst_n`` on a grid timed on ``hclk`` or 0.1 ns after a ``clk`` edge
     - none
     - the checks hold at every phase, and a tie with a sampling point is ruled out by the grid
   * - ``fabric_reset``, the fabric resets inside accesses, ``power_on``
     - ``hresetn`` 0.75 ns or a stated delay after an ``hclk`` edge; ``rst_n`` 0.3 ns after a ``clk`` edge
     - none
     - not timed on ``clk``; the delays of 4.9, 5.1 and 9.9 ns keep their sides of the request edge for fabric periods within 50 ps of 5.0 ns
   * - ``step``, ``step_hclk``, ``wait_until`` and the other waits
     - end 0.1 ns after a ``clk`` edge or 0.3 ns after an ``hclk`` edge, or at the caller's time when already met
     - none
     - only through ``send``, fixed there
   * - SATURATED bounds, factor judgement, live register bounds
     - none
     - edge times and cycles
     - a tie would only widen a bound, and the crossings leave several cycles of margin
   * - clock generators
     - ``clk`` from time 0, ``hclk`` from its first edge
     - none
     - before release 1.4.1 the first ``hclk`` edge could be computed before ``+period_ns`` was read, since the two start at time 0 in undefined order; ``hclk`` now waits for the plusargs
   * - ``counter_wrap_tb``, counter loads
     - 50 ps before an ``hclk`` edge
     - none
     - the counters are idle then
   * - ``scan_shift_tb``
     - inputs at the falling edge of the shift clock; ``hclk`` 1 ns after ``clk``
     - none
     - cannot land in a window
   * - ``xprop_tb``
     - resets released at an ``hclk`` edge; ``clk`` at 1.136 ns from release 1.4.1 (1.25 ns before)
     - none
     - a first stage that releases one edge later changes no unknown-value check

Phase sweep
~~~~~~~~~~~

At 1.136 ns each run covers every bin of the ``clk`` cycle at the accesses that cross into the core. The releases of a reset are fewer, and only ``reset_short`` covers every bin with them. The bins are 17.8 ps wide, and the gap is the widest stretch of the ``clk`` cycle that no crossing edge of the run fell in. The phases cost no simulated time. Sign-off counts the runs' wall times against a budget of 40 s, and in sign-off run 13 they took 25.3 s in all (Misses gives the earlier runs' times). In sign-off run 10 on release 1.4.1 the runs took about 545,000 ``clk`` cycles in all, 3.6% more than release 1.4's at 1.25 ns.

.. list-table:: Phases of ``hclk`` against ``clk`` at 1.136 ns
   :header-rows: 1

   * - run
     - ``hclk`` (ns)
     - start (ns)
     - access edges
     - bins at accesses
     - widest gap (ps)
     - reset releases
     - bins at releases
   * - ``workload``
     - 5.000
     - 0.000
     - 670
     - 64
     - 16
     - 1
     - 1
   * - ``review``
     - 5.002
     - 0.100
     - 542
     - 64
     - 8
     - 1
     - 1
   * - ``framing``
     - 4.998
     - 0.200
     - 540
     - 64
     - 8
     - 1
     - 1
   * - ``enable``
     - 5.002
     - 0.300
     - 550
     - 64
     - 8
     - 1
     - 1
   * - ``registers``
     - 4.998
     - 0.400
     - 2,660
     - 64
     - 4
     - 1
     - 1
   * - ``backpressure``
     - 5.002
     - 0.500
     - 568
     - 64
     - 8
     - 2
     - 2
   * - ``reset_core``
     - 4.998
     - 0.600
     - 712
     - 64
     - 8
     - 4
     - 4
   * - ``reset_short``
     - 5.002
     - 0.700
     - 4,312
     - 64
     - 4
     - 503
     - 64
   * - ``reset_fabric``
     - 4.998
     - 0.800
     - 1,796
     - 64
     - 4
     - 33
     - 27
   * - ``random``
     - 5.002
     - 0.900
     - 1,856
     - 64
     - 4
     - 1
     - 1
   * - ``calibration``
     - 4.998
     - 1.000
     - 2,744
     - 64
     - 2
     - 51
     - 33
   * - ``reset_factors``
     - 5.002
     - 1.100
     - 786
     - 64
     - 4
     - 7
     - 7

Short core reset
~~~~~~~~~~~~~~~~

``make reset-margin`` simulates the margin of a short core reset against the bridge's acknowledgement (Charoite-JPS specification, Reset) at the design description's target periods, 1.136 ns and 5.0 ns. Its bench, ``tb/reset_margin_tb.sv``, reads the bridge's signals, so it is an own check and not part of sign-off's testbench. The pulses run from 1 ps, the simulation's resolution, far below the shortest legal pulse (Charoite-JPS specification, Reset), through 0.1 and 0.25 ns and tenths of an ``hclk`` period to 1 ps short of one period (13 widths). Each falls at one of 208 places, from a quarter of an ``hclk`` period before the request edge of a write of a response factor to three periods after it, and at one of 16 places in the ``clk`` cycle. For each of the 43,264 cases the bench times the core's acknowledgement against the first sample of the bridge's acknowledge synchronizer out of reset, checks that the bridge never sees it, that the write ends ERROR (OKAY once its last data-phase cycle has begun), that the request drops at the first ``hclk`` edge after the fall, that the next access starts from an idle handshake, and that the factor then reads the written value if the core performed the write after its reset, else 0x400. It fails if no case performed the write after its reset. ``make reset-margin-bad`` fails at a fabric period of 2.0 ns, where no case does, and with the acknowledge synchronizer forced out of reset, where the bridge sees the acknowledgement.

In sign-off run 10 the acknowledgement ended at most 4,540 ps (4.00 ``clk`` periods) after the first ``hclk`` edge after the fall, and the synchronizer first sampled 10,000 ps after it, so the least margin was 5,460 ps (4.81 periods), at a 1 ps pulse. The core performed the write after its reset in 6,078 cases, none with a pulse of 3 ns or more. In 4,052 of them it had already performed the write before the pulse, whose acknowledgement had not crossed back, and performed it again after its reset (Charoite-JPS specification, Reset). The bridge saw no acknowledgement.

Most vectors come from the reference model's generator (Reference model). The ``stress`` and ``wide`` cases, and the table ``wide.table.hex`` with R = 8, are written by ``tb/make_stress.py``, which builds the events and takes their jets and clip flags from the same model (``python3 tb/make_stress.py`` rewrites them). So are the ``scrambled`` case and its table, the R = 0.4 table with entries 1 to 151 shuffled. With a table whose pair scale and beam code never rise with pT, a merged candidate never moves away from anyone, and a nearest neighbour left stale by a faulty update almost never changes the jets (one event in several hundred, and never for the last slot in a search of 100,000 small events). The shuffled table lets a merged candidate move away, so the update of each slot's nearest neighbour shows in the jets.

A case run with response factors other than unity has them in ``NAME.factors.hex``, sixteen 12-bit values in bin order. The cases ``calibration`` and ``factor_write`` also have their jets under a second factor set, in ``NAME.SET.factors.hex`` and ``NAME.SET.jets.hex`` (``calibration.unity`` and ``factor_write.after``), so that a jet whose factor may take either of two values has a beat for each. ``factor_write`` has 16 events, event ``k`` with eight jets in eta bin ``k`` and one in each neighbouring bin. Its two sets differ by at least 0x100 in every bin, so every one of its jets shows which factor it took.

Every run starts by pulsing both resets, waits for the first OKAY access, and, except in ``registers``, writes the 256 table entries of ``tests/cases/table.hex`` back to back over AHB before setting CTRL.ENABLE. No output is judged before a reset has acted, and the broadcast only from the third edge, so the bench also runs from a random start state. Only ``registers``, ``calibration`` and ``reset_factors`` write the response factors. Every other run leaves them at reset, so its jets are those of unity factors, which equal the base revision's in bits 41:0.

Reset window
~~~~~~~~~~~~

``make reset-window`` (``scripts/reset_window.tcl``) times the routed layout at SS, TT and FF with the asynchronous set and clear arcs enabled, which sign-off's timing leaves out. It lists the registers that ``rst_n`` and ``hresetn`` reach through their synchronizers' set. It fails where a held request register is among them, or where ``rst_n`` reaches ``ready_q`` or the read data, because at the data phase's last edge the core-reset flag may enter ``cut`` alone (Charoite-JPS specification, Reset). It then times the fall of ``hresetn`` from the pin to the request register against the ``hclk`` edge there, and fails where the data delay with setup, the clock delay or either side of the window exceeds the interface's 0.5 ns. A race at the request edge needs the layout's delays, so no simulation of the bench can show it. On release 2.2's layout ``rst_n`` reaches eight registers in this way: ``request``, ``cut``, ``error_q``, ``started`` and the two stages of each synchronizer that it clears. ``make reset-window-bad`` runs the check on release 2.1's layout, rebuilt by its name, where it names the 42 held registers, ``ready_q`` and the 32 ``hrdata`` registers at SS.

First-jet timing
~~~~~~~~~~~~~~~~

The specification's table of the phase from ready to first select gives, for ``n`` candidates, the cycles from an event's last beat to its first jet when its first step declares a jet, with the previous event out of the merge loop and the sorter never stalling (Charoite-JPS specification, Cycle budget). The jets' values do not depend on these cycles, so the bench's jet checks, which take each beat whenever it comes, and the budget of 1,050 cycles, which the workload's events meet by more than 300 cycles, cannot see a fill or load that runs a few cycles long.

``first_jet_check`` (``tb/first_jet_check.sv``) stands beside ``charoite_tb`` in the bench's top module and holds every run to the table. It reads ``s_cand_*`` and ``m_jet_*`` 50 ps before each rising edge of ``clk``, where the bench's own monitors read them, and counts cycles as the bench does. It finds each event that the bench sends in ``tests/cases/first_jet_events.txt``, the events whose first step declares a jet, which the reference model lists from every case's candidates under the case's own table (Reference model). An event is timed when its beats, bits 38:0, are listed there, it has at most 32 beats, and every event taken since the last core reset has had its last jet taken before its first beat: the previous event has then left the merge loop and no jet waits ahead of the first one, so the sorter's ready cannot delay it. Events are paired with packets in order, and a core reset starts the count again. Its first jet must be presented exactly the table's cycles after its last beat, one cycle less for each candidate short of the next multiple of four, or the check fails the run with ``$error``. An unreadable list, and a ``review`` run that times fewer than the ten events that its stimulus sends alone with a jet as the first step, fail the run in the same way. Each timed event prints a line ``first-jet check: N candidates, first jet C cycles after the last beat``.

The locked testbench files are unchanged. ``tb/charoite_bench.sv``, ``tb/first_jet_check.sv`` and ``tests/cases/first_jet_events.txt`` are outside the locked set, and sign-off builds the bench from the design description's list of files, where they are added.

In a ``make bench`` run of the sign-off command on this RTL (runs/first_jet_check.rst), six runs timed 33 events and every one equalled the table:

.. list-table::
   :header-rows: 1

   * - run
     - events timed (candidates: cycles)
   * - ``review``
     - 10: 1: 57, 2: 58 (two), 6: 67 (three), 16: 93, 32: 195 (three)
   * - ``random``
     - 18: 3: 59, 5: 66, 6: 67, 7: 68, 8: 69 (two), 11: 78, 18: 109, 32: 195 (ten)
   * - ``reset_short``
     - 2: 10: 77, 11: 78
   * - ``backpressure``, ``framing``, ``calibration``
     - one each: 8: 69, 1: 57, 16: 93

The other six runs send no such event alone. In sign-off's runs the events timed reach six of the table's eight rows, and none has 21 to 28 candidates, so the rows for 24 and 28 are not exercised there. ``random`` draws its spacing and ready from the simulator's random numbers, so another simulator sends other events alone: the project's simulator timed 17 events in ``random`` (runs/first_jet_check.rst), among them events of 21 and 23 candidates after 130 and 132 cycles, as the row for 24 gives. The row for 28 is reached by neither.

Sign-off holds the check's fault as ``fill_off_cycles`` (``tests/faults/fill_off_cycles.patch``): an off-diagonal tile of the fill takes five lane cycles in place of four (``OFF_CYCLES`` in ``pair_fill``). Every jet keeps its value, and ``workload`` prints ``FIGURE cluster_cycles 748`` in place of 722, within the budget. Sign-off's simulator ends a run at its first ``$error``. With the fault, ``review`` ends at the event of 16 candidates taken at cycle 8,076, which presents its first jet after 98 cycles where the table gives 93, and ``calibration`` at an event of 16 candidates in the same way; ``random`` and ``reset_short`` end at an event of 10 candidates, after 79 cycles where the table gives 77; ``backpressure`` and ``framing``, whose one timed event has at most eight candidates, pass. The project's simulator goes on after an error: its ``review`` run with the fault reports the event of 16 candidates and three events of 32 candidates after 221 cycles, where the table gives 195, and keeps the table's timing for the events of 1, 2 and 6 candidates. Events of up to eight candidates, which have at most one off-diagonal tile, kept the table's timing with the fault (events of 1, 2, 6, 7 and 8 candidates in these runs), so only the check's larger events show it.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - check
   * - ``s_cand_tready``
     - falls within 10 ps of ``rst_n`` falling, stays low until the second ``clk`` edge after it rises, never unknown, low for a first beat while CTRL.ENABLE is known to be 0; every beat is taken within 4,000 cycles, or 20,000 where the store is expected to be full
   * - ``m_jet_tvalid``, ``m_jet_tdata``, ``m_jet_tlast``
     - ``m_jet_tvalid`` falls with ``rst_n`` and stays low through the reset, never rises with no jet due, and does not fall before its beat is taken; data and ``tlast`` hold while waiting; every beat equals the next expected one under the factor of its eta bin, bits 63:0 (constituent count and leading pT included) and ``tlast``
   * - ``hreadyout``, ``hresp``
     - high and low outside a data phase of ours (after IDLE and BUSY transfers, without ``hsel``, during another slave's wait states, and from the second ``hclk`` edge of a fabric reset); in a data phase only wait, OKAY, or the two-cycle ERROR; the expected response for every access; at least two wait states before an OKAY
   * - ``hrdata``
     - the expected value, under a mask, when a read ends OKAY; zero in both ERROR cycles and when a write ends
   * - ``bcast_out``
     - equal to ``bcast_in`` two ``clk`` edges earlier, through every reset

Response factors
~~~~~~~~~~~~~~~~

The sink keeps the factor of each eta bin, and every expected jet carries its beat under two factor values of its bin. While no write to its bin is open, a jet must equal the beat of the bin's factor, and the bench has no beat for any other value. A jet of a bin with a write open is logged with the ``clk`` edge that first presented it, and judged once the writes have ended. Its factor must be one of the bin's successive values such that:

- it is not the value of a write whose address phase started after the jet was presented,
- it is not older than the value of a write that ended OKAY before the jet's event had its last candidate beat taken,
- it is not older than a value already seen on the stream in that bin.

A write that ended with ERROR, or was cut by ``hresetn``, counts as taken from the end of a later read that returns its value, and as never made when that read returns the old value. Each AHB access and candidate beat is timed at its edge, and ``clk`` and ``hclk`` edges are at least 0.45 ns apart, so these comparisons have no ties.

Register reads taken while traffic runs are held to what the ports have shown: EVENTS between the packets completed before the access and the events taken by its end, DROPPED likewise, STATUS.IDLE clear while an event was in the block for the whole access and STATUS equal to 0x3 when nothing was, STATUS.STORED not zero while an event was being received, OVERRUN within the run's bounds, and SATURATED within the bounds below. Once traffic has drained, CTRL, STATUS, EVENTS, DROPPED, OVERRUN and SATURATED are read and compared exactly.

Saturation count
~~~~~~~~~~~~~~~~

Every expected jet carries the model's clip flag from ``NAME.clipped.hex``, and from ``NAME.SET.clipped.hex`` for its second factor set. The bench reads the flags beside the jets and requires the same ``tlast`` on every record. For a case of the model's generator the flags must also add up to the ``saturated N`` line of the case's info file. The bench computes no jet itself, so every flag comes from the model. The sink notes the ``clk`` edge at which each clipped jet is first presented, under the factor that its bin holds, and the bench notes the edge at which each event's last beat is taken and every fall of ``rst_n``.

A read of SATURATED that ends OKAY is judged from the last fall of ``rst_n`` before its address phase was driven. It must return:

- at least the number of clipped jets first presented before its address phase was driven,
- at most the number of clipped jets of the events whose last beat was taken before its data phase ended and before the next fall of ``rst_n``,
- no less than the previous OKAY read of SATURATED when no fall of ``rst_n`` lies between them.

Once the jets have drained the two bounds are equal, so the read is an exact comparison. A read in its last data-phase cycle when ``rst_n`` falls is therefore held to the count from before that reset. A jet of a bin with a factor write open counts in the lower bound only when it is clipped under both of the bin's values, and in the upper bound when it is clipped under either. Each run prints how many SATURATED reads it judged, how many had equal bounds, and how many of the others returned more than the lower bound.

These checks were seen to fail on copies of the RTL with one fault each: 0x014 left unmapped as in release 1.0 (every run), a rounded product of exactly 0xFFFF counted (``review``, ``random``, ``calibration``), bit 32 of the product ignored (``calibration``), the count cleared by a write (``calibration``), a clipped jet not counted when it is written while the sorter holds ``m_jet_tready`` low (``backpressure``, ``random``, ``calibration``), the count or its clock gate's reset term left out of the core reset (``backpressure``, ``reset_core``, ``reset_short``), and OVERRUN returned at 0x014 (ten runs). The checks of the release 1.1 review failed on a SATURATED counter that stops at 0xFFFFFFFF (``calibration`` under ``counter_wrap_tb``, while sign-off's top passes it) and on ``hrdata`` kept through a fabric reset (``reset_fabric``, the reads at the first and second edge). They also failed with a wrong expectation each: the jet's flag under 0x401 taken as 0 (``calibration``) and ERROR forbidden after a pulse (``reset_short``). No fault of the bridge was found that fails the sweep of ``reset_short`` alone. A bridge that keeps its request through ``rst_n`` passes it, because the next access waits for an idle handshake, and one that also lets a stale acknowledgement end an access fails every run.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - what it shows
   * - ``workload``
     - the 20 events of ``workload``, one every 1,080 cycles, beats back to back, the sorter always ready, a few register reads; the factors are read and never written
     - prints ``FIGURE cluster_cycles N`` (last beat taken to last jet first presented) and fails above 1,050; OVERRUN = 0 and EVENTS = 20 at the end; every RESPk reads 0x400 before and after, and the jets equal the base revision's in bits 41:0
   * - ``review``
     - each event of ``dr1_stale_pointer``, ``dr8_equal_codes``, ``dr12_full_scale``, ``single_zero_pt`` and ``worst_repairs`` alone; six pairs of events whose second is offered 110 to 170 cycles after the first one's last beat; a chain of events from ``dr4_pileup`` and ``random`` sent back to back and then each as the one before it is loaded
     - DR-1, DR-3 (through the jets), DR-8, DR-12, a single pT-0 candidate, two soft far-apart candidates and the worst repairs, each within 1,050 cycles; DR-2 (arrival during a working-set load); DR-4 (back-to-back events of different pileup); refresh writes against the next event's fill
   * - ``framing``
     - the ``framing`` events (40 and 33 beats, 32, one) alone; then twelve events of 24 to 32 candidates back to back
     - DROPPED after each event; with the first event clustered and nine stored, STATUS.STORED reads 8 while the tenth event's first beat waits, and that beat is not taken before the first event's last jet; every event's jets use its own density
   * - ``enable``
     - CTRL.ENABLE cleared after eight beats of an event; the next event offered while disabled; disabled again with three events stored
     - the rest of the event is taken and clustered; the next first beat is held until re-enabled; STATUS reads 0x3 and the table opens once idle; stored events finish
   * - ``registers``
     - reset values, RESP0 to RESP15 included; all 256 entries written and read back; entries 152 to 255 and walking ones; CTRL's reserved bits; the sixteen factors written with bits 31:12 set, each to its own value, and walking ones through RESP7; writes to the read-only registers, SATURATED included, at reset and while running; every size but a word, also on RESP8 and SATURATED; misaligned offsets, also inside the factors and at 0x015 to 0x017; unmapped offsets from 0x018, on either side of 0x100 to 0x13C and elsewhere, reads and writes; IDLE, BUSY and second-slave transfers between ours; table accesses while enabled and idle, while running, and while disabled but busy; a factor write and read while running
     - the response and data of every access, factor bits 31:12 reading 0, SATURATED mapped and reading 0 at reset, and that no ERROR access and no write of SATURATED changed a register, a factor or an entry
   * - ``backpressure``
     - ten events at the chip's rate with the sorter ready 30 to 99% of cycles; one small event whose jets wait in the FIFO for 1,500 cycles; eight events with the most jets while the sorter stops for 9,000 cycles; a core reset
     - jets exact under backpressure with OVERRUN = 0; STATUS.IDLE clear while only the jet FIFO holds jets; OVERRUN between 1 and 8 after the stall; counters back to 0 after the reset
   * - ``reset_core``
     - ``rst_n`` low for about four ``hclk`` periods with twelve beats of an event taken, and again with one jet of a packet taken and the next waiting, each time with clipped jets counted before it and an event with clipped jets sent after it; a beat offered from the first cycle after each reset; an access during each reset and a read of SATURATED whose address phase is at the first ``hclk`` edge after it; then ``rst_n`` low for 1 ns in the last data-phase cycle of a read of SATURATED
     - DR-6: ready and valid fall with the pin and stay low, the event and the packet are abandoned and not continued, CTRL, STATUS and the counters are back to their reset values, the table is kept; DR-7: ERROR during the reset and at the first edge after it, then OKAY; SATURATED reads 0 after each reset and then counts the later events' clipped jets alone; the read in its last cycle ends OKAY with the count from before the reset
   * - ``reset_short``
     - ``rst_n`` low for 1 ns between two ``hclk`` edges: during a read of SATURATED with an event in the block, with the bus idle and an access at the next ``hclk`` edge, during a table write, and at four points of an event; then ``rst_n`` low for 0.4 ns at each cycle from 12 cycles before the first jet of an event of eight lone jets (``calibration`` event 1) to 2 cycles after its last, timed from a first pass of the same event; then the same from 12 cycles before to 2 cycles after the one clipped jet of ``dr12_full_scale`` event 0, with a read of SATURATED after each reset; then ``rst_n`` low for 0.4 ns and for 1 ns, falling in 0.25 ns steps from 0.33 ns before the address phase of a read of STATUS to its last data-phase cycle (100 steps each), and the same across a write of CTRL = 1, each followed by reads of SATURATED back to back
     - DR-7: ERROR for the access in flight and for the one at the first edge after the reset, then OKAY with STATUS.READY set; the table write lands or not and nothing else changes; the core state is reset each time; FR-2: no jet is presented after any of the resets; SATURATED reads 0 after every reset, so a clipped jet cut anywhere between the merge loop and the port is not counted; SR11-2: a STATUS read cut by the pulse ends ERROR or OKAY with 0x3, the reads of SATURATED get ERROR until the flag clears and then OKAY with 0 after four to six wait states, never the cut access's data, and CTRL reads 0 or 1 after its write
   * - ``reset_fabric``
     - ``hresetn`` low during a read, during a write, with the bus idle, for 40 cycles, and during a table write, while eight events are clustered; ``hresetn`` falling 0.6, 1.0, 2.3, 4.3, 4.9, 5.1 and 5.6 ns after the address phase of a write of CTRL = 1 and of one of RESP3, 5.1 and 9.9 ns after that of a write of RESP3 that follows another back to back, 4.9 and 5.6 ns with ``hresetn`` low over one ``hclk`` edge only, and 0.6, 4.9, 5.1 and 5.6 ns after that of a read of RESP3, with other data on ``hwdata`` while it is low and a read of the register (of STATUS after a cut read) sampled at the third ``hclk`` edge after the pin rises; then eight ``random`` events with clipped jets 500 cycles apart, with ``hresetn`` low during a read of SATURATED, with the bus idle and for 40 cycles, each followed by reads of SATURATED from the first cycle the bridge takes; last, reads of SATURATED at the first and the second ``hclk`` edge after ``hresetn`` rises and one queued during the reset
     - the access in flight is cut, ``hreadyout`` is high and ``hresp`` low during the reset, the access at the first cycle after the reset ends OKAY, CTRL and the table keep their values, and the core's jets and EVENTS are exact; SR11-3: a write cut before its request edge leaves its register unchanged and one cut after it is performed as issued, never with the data driven in reset. The request edge is 5 ns after the address phase, and no earlier than 10 ns behind another write, because that write's acknowledgement takes two ``hclk`` edges to cross back after its request drops. A cut read has no effect. The first access after each of these resets is sampled at the third edge, waits for a request raised before the reset (taken to end its handshake within ten ``hclk`` periods of its request edge), and ends OKAY after 4 to 6 further wait states with the value above, or 0x3 from STATUS. CTRL and the other factors keep their values, and the run prints the outcome at each offset; SATURATED keeps its count and keeps counting through each fabric reset, and a read of it at the first cycle the bridge takes waits and ends OKAY within the bounds; SR11-4: the reads at the first and the second edge end in one cycle with OKAY and ``hrdata`` zero, and the queued read is sampled at the third edge, waits and returns the count
   * - ``random``
     - the 40 events of ``random`` at random spacing (back to back, after a random wait, or after draining), idle cycles between beats, random ready, random bits 63:39 of each beat, register reads at random times; the 52 ``stress`` events in bursts of four; the table of ``wide.table.hex`` and the six ``wide`` events; the table of ``scrambled.table.hex`` and the 40 ``scrambled`` events
     - jets exact, live register bounds, exact registers after each part, SATURATED included (26 clipped jets in ``random``, 21 in ``stress`` and 22 in ``scrambled``); ties between equal distance codes, repairs around hubs, a last beat held while the median unit sorts the previous event, jet areas of 16 to 32 patches, and the neighbour update of every slot
   * - ``calibration``
     - the factors of ``calibration`` written to RESP0 to RESP15 before enabling, its 8 events alone and back to back (a jet on each edge of every bin); those of ``calibration_limits`` after clearing CTRL.ENABLE and waiting for IDLE; then the factors of ``factor_write`` and writes of one bin's factor to its other value: 32 times at 40 to 257 cycles after the last beat of an event with eight jets in that bin, 8 times between an event's seventh and eighth beats, and 20 to 30 times at random during 24 events back to back with the sorter ready 70% of cycles. Between the two, the factors of ``calibration_clip`` and its six events alone, each followed by a read of SATURATED; writes of 0 and 0xFFFFFFFF to SATURATED; 40 passes of its event 0, each with three reads of SATURATED back to back, swept from 30 cycles before the first jet to after the last with the sorter always ready or ready at random; and its event 2 with the sorter stopped for 1,500 cycles. Then the step ``counter_wrap`` (under ``counter_wrap_tb`` only): SATURATED loaded with 0xFFFFFFF0, EVENTS and OVERRUN with 0xFFFFFFFF and DROPPED with 0xFFFFFFFA, then ``framing`` events 0 and 3, the eight ``random`` events with the most jets while the sorter stops for 9,000 cycles, and the six ``calibration_clip`` events twice with live reads. Last, the table of ``scrambled.table.hex`` and 50 passes of ``scrambled`` event 38, each after a core reset, with a write of RESP2 from 0x400 to 0x401 or back whose address phase steps from 60 cycles before the event's jet with ``s`` = 0xFFFF (jet 11, alone in bin 2) to 12 after, and three reads of SATURATED behind it
     - calibrated pT, rounding, factor 0, the largest factor and saturation; every jet of a written bin within the interface's rules (above), and every jet of an event written mid-input with the new value; the factors read back after each part. SATURATED counts only the clipped jets: rounded products of 0xFFFE and exactly 0xFFFF are not counted, those above are, under factor 0 nothing is, and each of bits 26 to 32 counts alone. Writes change nothing, every read of the sweep lies within the bounds, and with the sorter stopped the second jet, which waits in the jet FIFO unpresented, is already counted. SR11-5: every counter reads within its bounds modulo 2^32 and has passed 0 at the end. SR11-1: every read lies between the jets clipped under both values of RESP2 and those clipped under either, none is lower than the read before it, and the run prints how many reads had open bounds. The jet's flag under 0x401 is the interface's figure (rounded product 65,599), because no case of the model has that factor set
   * - ``reset_factors``
     - with the ``calibration`` factors: ``rst_n`` low for four ``hclk`` periods while jets of bins 4 to 7 leave, the next event is half taken and a write of RESP5 is in flight, with a factor write during the reset and one sampled at the first ``hclk`` edge after it; ``rst_n`` for 1 ns in the last data-phase cycle of a write of RESP9; ``hresetn`` during a read of RESP2, with a write of RESP6 driven at the second ``hclk`` edge after the pin rises, during a write of RESP10, and before a write of RESP12 in the first cycle the bridge takes, while 12 events run
     - after ``rst_n``: ERROR for the write in flight and for both writes during the flag, RESP6's first OKAY read gives 0x400, every factor reads 0x400 except that RESP5 may hold its written value, and the following jets are those of unity; the write in its last cycle ends OKAY and leaves 0x400 or its value. After ``hresetn``: the read in flight is cut, the access at the third edge is performed, the write at the second edge is not taken, RESP10 holds either value and its jets follow the one it holds, and every factor and jet keeps its value

The broadcast check runs in every run, so it also covers the core resets of ``reset_core``, ``reset_short`` and ``backpressure``.

The fabric-reset sweep of ``reset_fabric`` was also run with release 1.1's bridge in place of ``rtl/ahb_bridge.sv``, and fails there. That bridge performs a write cut before its request edge with the data driven in reset. With the bench's stop after five errors lifted in a copy, CTRL read 1 and RESP3 the driven data at every offset from 0.6 to 4.9 ns, and RESP3 the driven data behind another write (5.1 and 9.9 ns) and after one edge low at 4.9 ns. Every run passes with the current bridge. Sign-off holds this as a fault of its own, ``request_reset_dropped`` (tests/faults/request_reset_dropped.patch), which takes the new term out of the request's set condition in a copy of the project, and the bench must then fail. In sign-off run 7 it failed in ``reset_fabric`` at the first offset, 0.6 ns.

Mutants
~~~~~~~

In sign-off run 13 on release 2.2, with the sign-off configuration's draw, the runs caught 27 of the 30 mutants drawn over all modules and 19 of the 20 drawn in control logic (a run that hangs counts as caught), after one more control mutant was proved to change no output and replaced. Together they reached 100% of the RTL's 981 lines and 99.1% of its 434 branches in the same sign-off run. The fabric reset's synchroniser is covered by a write that ``reset_fabric`` drives at the second ``hclk`` edge after ``hresetn`` rises, while the bridge is still in reset. It must not be taken, and a second stage clocked on the wrong edge lets it through. The draw holds one mutant in the release 1.1 logic, the clip pulse of ``jet_subtract`` stuck at 0, which the runs catch. A lost core reset of the clip pulse would change no port, like that of ``operand_valid`` below, because the pulse is loaded from ``scaled_valid``, which the reset clears at its first edge, and the counter is held in reset at the second. A copy of the RTL without that reset passed every run. The survivors in the table below change no port in any cycle that a run can reach, so no run can catch them: run 13's four, the three of the full draw and the control survivor in the bridge, and the control survivor of runs 10 to 12, ``fill_start`` of ``current_number`` in ``pair_fill``, which run 13 proved equivalent. They are kept as known weaknesses of the check, and not listed in ``signoff/pending``, because the check passes with them.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - why it cannot be seen
   * - ``pair_fill``, tile 1, entry (3, 0): ``!tile_diagonal[tile]`` stuck at 1 in ``write_off``
     - the entry would also be written by a lane result of step 3 in a diagonal tile
     - a diagonal tile takes its six pairs in two steps, and ``current_cycle`` returns to 0 at every load, so no result of step 3 reaches a diagonal tile
   * - ``pair_matrix``: bit 0 of the reset value of one bank's ``column_pending`` inverted
     - while the core is in reset, and at the first edge after, bank b writes a held lane code into entry (4b, 0) of matrix buffer 0
     - the merge loop reads a row only after the fill has written every pair of its event into that buffer, which overwrites the entry, and no fill write is due that soon after a reset
   * - ``jet_subtract``: the core reset of ``operand_valid`` lost
     - the multiplier's operand stage would keep a valid bit through the first edge of a core reset
     - the synchronized core reset lasts at least two ``clk`` edges, and the stage is loaded again before it releases. With the mutant on, no jet came out after a reset in the sweep of ``reset_short`` (a 0.4 ns ``rst_n`` at each cycle over a packet of lone jets), in a sweep of 1 ns and 0.2 ns pulses at 180 points over the same packet, or in 60 resets with the sorter stopped and the jet FIFO full.
   * - ``ahb_bridge``: ``request_seen & !performing & !acknowledge`` stuck at 1 as the load condition of ``access_address``, ``access_write`` and ``access_wdata`` (control draw, release 2.2)
     - the three would follow the held request registers in every ``clk`` cycle, not only at the start of an access
     - the held registers change only while no handshake is in progress, and the core uses the three only while it performs an access, so they hold the same values in every cycle where they are used, and the table's address pins change only in cycles where the table is not enabled
   * - ``pair_fill``: ``fill_start`` stuck at 0 as the condition of the branch that holds ``current_number`` (control draw, releases 1.4.1 to 2.1)
     - ``current_number`` would take the else branch in a cycle with ``fill_start``
     - that branch changes ``current_number`` only on ``load_now``, which needs ``pending_valid``, and ``pending_valid`` is low whenever ``fill_start`` is high (below)

In sign-off run 5 on release 1.0 the runs caught 27 of 30 mutants and all 20 drawn in control logic, and reached every one of the final revision's 966 lines and 428 branches. Two more control mutants were proved to change no output and replaced, among them the ``fill_start`` condition of ``current_number`` that earlier draws left as a survivor. Sign-off runs 6 to 9 on releases 1.1 to 1.4 also caught 27 of 30 and all 20 control mutants, and in runs 6 and 7 the runs reached every one of the RTL's 974 lines and 431 branches.

In sign-off run 8 on release 1.3 the draw was the same apart from one control mutant that sign-off set aside by its rule and redrew, without proof: the bridge's condition ``request_seen & !performing & !acknowledge`` stuck at 1 for ``access_address``, which changes only a memory's pins in cycles where it is not used.

In sign-off run 10 on release 1.4.1, with the testbench at 1.136 ns, sign-off set aside the same bridge mutant by its rule and redrew it. The runs caught 27 of 30 mutants and 19 of 20 in control logic. The control survivor is the ``fill_start`` condition of ``current_number`` in ``pair_fill`` stuck at 0, which the base's rebuild by name also left (run 4 on the base caught 20 of 20, with one control mutant proved equivalent and one set aside) and which was absent from run 9's survivors. Sign-off's bounded proof of it ended at its time limit with no verdict in run 10, and release 1.4's own testbench at 1.25 ns leaves the same survivor in a mutant check of release 1.4's own tree (``signoff run --only mutants``). No run can catch it: ``current_number`` changes only on ``load_now``, which needs ``pending_valid``. The merge controller raises ``fill_start`` only while ``fill_busy`` is low, ``fill_busy`` falls only with ``fill_done``, which needs ``pending_valid`` low, and ``pending_valid`` rises only at ``fill_start``. So ``pending_valid`` is low in every cycle with ``fill_start``, and the mutated branch leaves ``current_number`` as the original does. The level of 20 of 20 is therefore not kept in run 10, and the mutant is listed with the other three that change no port. Sign-off runs 11 and 12 on releases 2.0 and 2.1, with the same RTL and testbench, drew and caught the same: 27 of 30 and 19 of 20, with the same four survivors. Sign-off run 13 on release 2.2 drew the same but for the bridge, whose load condition of ``access_address`` entered the control draw and survived, and proved ``fill_start`` equivalent, so the figures stayed at 27 of 30 and 19 of 20. A ``make bench`` run on the same RTL, whose proof of ``fill_start`` ended without a verdict, caught 18 of 20.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the testbench and the workload's case files are locked, equal to release 1.2's. Release 1.3 must give the same value on every output port in every cycle, valid or not, so ``make check-ports`` (``scripts/check_ports.py``) builds the bench on release 1.2's RTL, taken from its listed commit, and on the current RTL, with a recorder (``scripts/port_recorder.sv``) bound to the top module that writes every output port at every rising edge of ``clk`` and ``hclk``, and compares the two records of each of the twelve runs. On release 1.3 all twelve runs are equal, 655,897 edges in all. ``make check-ports-bad`` applies ``tests/cases/ports_bad/enable_cut_short.patch``, which enables the matrix banks' read clock gate one cycle late, and the check fails there in every run, the first at 9,445.625 ns in the workload run on ``m_jet_tdata``. The check runs Verilator, as sign-off's bench does, with the kit's cells and memories from ``rtl/models/``.

From release 1.4 the reference is release 1.3, and from release 1.4.1 both sides run the current testbench at 1.136 ns, each run at its own phase of ``hclk`` (Phase sweep). On release 1.4.1's RTL, which is release 1.3's, all twelve runs are equal, 670,323 edges in all, and the bad input fails every run, the first at 9,399.832 ns in ``workload`` on ``m_jet_tdata``. From release 2.0 the reference is release 1.4.1, and from release 2.1 release 2.0. On release 2.1's RTL, which is release 2.0's, all twelve runs are equal, 670,323 edges in all (sign-off run 12), and so they are on release 2.2's, whose bridge behaves as before without delays (sign-off run 13).

Misses
~~~~~~

A run that fails on the current RTL is listed in ``signoff/pending`` under the key ``charoite:bench:test=NAME``, with its failing case. None is listed.

Release 1.4 closed the block at a ``clk`` period of 1.136 ns while its testbench kept 1.25 ns, because at 1.136 ns two runs failed on release 1.3's RTL exactly as on release 1.4's, which is the same RTL.

.. list-table:: Release 1.4's testbench at 1.136 ns
   :header-rows: 1

   * - run
     - first failure
   * - ``reset_short``
     - ``ERROR 29942.070 ns jets: event 50 jet 0: got 0030f08183300061e, expected 0030f04183300030f (bin 4, factor 0x400), differing in pT count``
   * - ``calibration``
     - ``ERROR 35426.678 ns jets: event 48 jet 0: got 0ffff0819c2200000, expected 0ffff0c1e72200000 (bin 0, factor 0x000), differing in axis count``

In each, the event before the first error starts from a point that the runs time on ``hclk``, and the candidate source drove its first beat 43 ps (``reset_short``, event 50, at 29,701.245 ns) or 47 ps (``calibration``, event 48, at 35,056.345 ns) before a rising edge of ``clk``, after its own sample of ``s_cand_tready``. The design took the beat at that edge and, as the stream's rules require, again at the next, where the source still offered it. The failures were the testbench's and not the design's. From release 1.4.1 the source waits for its own offset after a ``clk`` edge (Drivers and monitors), and both runs pass at 1.136 ns, with ``hclk`` at 5.0 ns and no offset as well as at their own phases.

These weaknesses of the testbench are known and not mended:

- The source's check of ``s_cand_tready`` for a first beat while all eight store slots are held never arms, because no run sets its ``store_full`` flag. ``framing`` checks the same case at the ports with its own expectation (a first beat not taken before the first event's last jet).
- Most runs release a reset only a few times, so the phases of ``hclk`` at those releases cover 1 to 7 of the 64 bins. ``reset_short``, ``reset_fabric`` and ``calibration`` cover 64, 27 and 33. Every run covers all 64 bins at its accesses.
- The phase grid rests on every delay of the testbench being a multiple of 10 ps. A later delay that is not would not be caught.
- The twelve runs meet sign-off's 40 s budget only with the machine to itself. In sign-off run 13 on release 2.2 they took 25.3 s, and in run 12 on release 2.1, with no other job on the machine during the bench check, 31.7 s. They took 40.8 s in all in sign-off run 10 on release 1.4.1, beside its other checks and the power measurement, over the budget, and 39.0 s with the bench check run alone on release 1.4.1. In sign-off run 11 on release 2.0 they took 47 s, with the named revisions being rebuilt on the same machine.
