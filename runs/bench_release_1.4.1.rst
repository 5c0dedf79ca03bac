Release 1.4.1: the testbench at 880 MHz
=======================================

Release 1.4.1 is release 1.4's RTL and layout with a testbench that runs at the signed-off ``clk`` period of
1.136 ns. Release 1.4's testbench kept 1.25 ns, because two of its runs failed at 1.136 ns on a race of its own
candidate source. The race is fixed in the testbench, every run now crosses between the clocks at every phase of
``hclk`` against ``clk``, the workload's events are 1,078 cycles apart, the chip's spacing at 880 MHz, and the short
core reset's margin against the bridge's acknowledgement is simulated. No RTL, constraint or flow setting changed,
so the layout is release 1.4's to the bit.

Sign-off run 10 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 79a9a14. It built the RTL to
GDS and the views, ran ``signoff run signoff/charoite.toml -j 8 --record`` and the own checks, and took 68 min 47 s
in all, on a machine that also ran the power measurement at 1,080 cycles below::

    PASS  bench        16 of 16 items passed, 755 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        4 of 4 items passed, 1548 s
    PASS  gatesim      24 of 24 items passed, 2527 s
    PASS  mutants      2 of 2 items passed, 3033 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    figures: bench_cluster_cycles=722 synth_cells=55181 die_area_um2=26750 core_area_um2=26034 cell_area_um2=10399
      wire_length_um=6.6641e+05 power_mw=32.909 period_ns=1.136 setup_slack_ns=0.022593 hold_slack_ns=0.008592 ...
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on that layout, among them the port comparison with release 1.3 over every run at its own
phase (``PASS ports: 12 runs, 670323 edges, 9 output ports equal in v1.3 and current``), the counters' wrap at
1.136 ns, and the new short-reset margin. On its bad input, the matrix read gate enabled one cycle late, the port
comparison with the new testbench fails every run (``FAIL ports: 12 of 12 runs differ between v1.3 and bad``, first
at 9,399.832 ns in ``workload`` on ``m_jet_tdata``). The final DEF's digest is run 9's (``0ee2c774...``), and so was that of
every rebuild of the layout in the working copy, since no input of the flow changed.

The race
--------

Release 1.4's testbench (commit 2af7770) was built as sign-off builds it and run at 1.136 ns. Ten runs passed and
two failed::

    +test=reset_short +period_ns=1.136
    ERROR 29942.070 ns jets: event 50 jet 0: got 0030f08183300061e, expected 0030f04183300030f (bin 4, factor 0x400), differing in pT count
    BENCH FAIL 5 errors in test reset_short

    +test=calibration +period_ns=1.136
    ERROR 35426.678 ns jets: event 48 jet 0: got 0ffff0819c2200000, expected 0ffff0c1e72200000 (bin 0, factor 0x000), differing in axis count
    BENCH FAIL 5 errors in test calibration

In both, an event starts from a step timed on ``hclk``, after an AHB access. The candidate source's ``send`` drove
the first beat at once, 43 ps (``reset_short``) or 47 ps (``calibration``) before a ``clk`` edge, which is after
the source's own sample of ``s_cand_tready`` 50 ps before that edge. The design took the beat at the edge, the
source did not see it and offered the beat again, and the design took it a second time, as the stream's rules
require. At 1.25 ns an ``hclk`` edge always lay 0.8 ns after a ``clk`` edge, so a step timed on ``hclk`` ended at
least 0.15 ns before the next ``clk`` edge, outside the window.

Every driver and monitor of the benches was then read against both clocks. The verification document gives the
full table (Charoite-JPS verification, Drivers and monitors); in short:

.. list-table::
   :header-rows: 1

   * - driver or monitor
     - its clock and offset
     - samples
     - a call from the other clock in its window
   * - ``cand_source``, ``send``
     - ``clk`` + 0.1 ns, the first beat at the caller's time
     - ``clk`` - 50 ps
     - yes: the race above
   * - ``cand_source``, ``gap``, ``idle``; ``jet_sink``, ``m_jet_tready``; ``bcast_check``
     - ``clk`` + 0.1 ns whatever the caller's time
     - ``clk`` - 50 ps
     - no
   * - ``ahb_master``
     - ``hclk`` + 0.2 ns; a call from ``clk`` only queues
     - ``hclk`` - 50 ps
     - no
   * - core and fabric reset drivers, short-pulse sweeps
     - ``clk`` + 0.3 ns, ``hclk`` + 0.75 ns or a stated delay
     - none
     - not a race: the checks that follow hold at every phase
   * - monitors of times and cycles (accepts, jets, SATURATED bounds)
     - none
     - edge times
     - only at an exact tie, which the picosecond grid now rules out
   * - clock generators
     - ``hclk``'s first edge from the ``clk`` period
     - none
     - latent: computed in one initial block while another read ``+period_ns`` at time 0, in an order that the
       language leaves open
   * - ``counter_wrap_tb``, ``scan_shift_tb``, ``xprop_tb``
     - their own fixed times
     - none
     - no

The candidate source's ``send`` was the only driver whose outputs could change at its caller's time, and the only
race with a failing case.

The fix
-------

The diff against release 1.4's testbench, line by line:

.. list-table::
   :header-rows: 1

   * - file, lines
     - change
     - reason
   * - ``tb/cand_source.sv``, ``edge_time`` and its ``always`` block
     - records the time of each rising ``clk`` edge
     - ``send`` needs it
   * - ``tb/cand_source.sv``, head of ``send``
     - unless the call is 0.1 ns after a ``clk`` edge, waits for the next edge and 0.1 ns, and returns if the core
       reset falls meanwhile
     - the race: a beat now changes only at the source's own offset, whatever the caller's time, and back-to-back
       beats keep their timing
   * - ``tb/charoite_tb.sv``, clock settings
     - default ``clk`` period 1.136 ns; ``hclk_start`` from ``+hclk_start_ns``; ``periods_read``
     - the signed-off period; the phase sweep; the time-0 order
   * - ``tb/charoite_tb.sv``, ``hclk`` generator
     - waits for the plusargs; fails a run whose periods are not whole even picoseconds or whose offset is negative;
       first edge 0.64 ``clk`` periods plus the offset after ``clk``, 1 ps later where that would leave an even number
       of picoseconds between the clocks' edges
     - with every bench delay a multiple of 10 ps, no step timed on one clock can meet an edge or a sampling point of
       the other at any phase, so a walking phase never makes a tie
   * - ``tb/charoite_tb.sv``, phase monitor and its line in ``finish_bench``
     - records the phase of ``hclk`` at the address edge and the last edge of every access of ours that waited for
       the core, and at the first ``hclk`` edge after each release of a reset, and prints the bins covered
     - the sweep's figures; it is a record, not a check
   * - ``tb/charoite_tests.svh``, ``chip_spacing`` and its use in ``test_workload`` and ``test_backpressure``
     - 1,080 cycles within 1% of 1.25 ns, 1,078 within 1% of 1.136 ns, ``+spacing_cycles`` when given, else the run
       fails
     - the chip's rate follows the speed grade
   * - ``tb/xprop_tb.sv``, ``clk``
     - 1.136 ns in place of 1.25 ns
     - the signed-off period
   * - ``design.json``, ``clk`` and the plusargs
     - ``period_ns`` 1.136; every run but ``workload`` with its own fabric period (4.998 or 5.002 ns) and start
       offset (0.1 to 1.1 ns)
     - every run at the signed-off period; the phase sweep
   * - ``backend.mk``, ``counter-wrap``
     - runs the calibration run's plusargs and the bench's period
     - the counters at the signed-off period and their own phase

No check, assertion, run or comparison was removed or loosened. The new checks were seen to fail on a bad input:
``workload`` at ``+period_ns=1.2`` fails with ``no chip rate is known at a clk period of 1.200 ns (1.25 or 1.136
ns); give +spacing_cycles``, and a run at ``+hclk_ns=5.001`` fails at time 0 on the picosecond rule.

With the new testbench both failing runs pass at 1.136 ns, at ``hclk`` 5.0 ns with no offset as in release 1.4's
runs, and at their own phases. At 1.25 ns all twelve runs pass as well. There most runs end four cycles later than
with release 1.4's testbench, because an event started after an access now waits for the next ``clk`` edge;
``reset_short`` ends 96 cycles later and ``calibration`` 152, and ``cluster_cycles`` and every latency are
unchanged. As an extra probe, all twelve runs also passed at three more settings each (``hclk`` 5.002 ns from
0.55 ns, 4.998 ns from 0.25 ns and 5.004 ns from 0.85 ns).

The phase sweep
---------------

At 1.136 ns and 5.0 ns the phase of ``hclk`` against ``clk`` repeats every 142 ``hclk`` periods in steps of 8 ps.
Each run but ``workload`` takes a fabric period 2 ps off 5.0 ns and its own start offset, so its phase walks over
the ``clk`` cycle in 2 ps steps. ``workload`` keeps 5.0 ns, so that sign-off's power figure is that of the nominal
fabric clock. Each run prints its coverage, for example::

    hclk phases: clk 1.136 ns, hclk 5.002 ns, start 0.700 ns; accesses 64 of 64 bins (17.8 ps), largest gap 4 ps, 4312 edges; resets 64 of 64 bins (17.8 ps), largest gap 12 ps, 503 edges

Every run covers all 64 bins of 17.8 ps at its crossing accesses, with a widest gap of 2 to 16 ps. The releases
of a reset are fewer: ``reset_short`` covers 64 bins with 503 releases, ``calibration`` 33, ``reset_fabric`` 27,
``reset_factors`` 7, ``reset_core`` 4, ``backpressure`` 2, and each other run 1 (its power-on). The table per run is
in the verification document (Phase sweep).

The walk costs no simulated time. The twelve runs simulate 619 us in all, against 657 us for release 1.4's runs at
1.25 ns, because a ``clk`` cycle is shorter.

Sign-off counts the runs' wall times. On the otherwise idle machine, ``signoff run --only bench`` gave 39.0 s in
all; the bench check of run 10, beside sign-off's other checks and the power measurement, gave 40.8 s, over the
40 s budget, which sign-off reports as a note. Run one after another, the twelve took 31.8 s, against 31.1 s for
release 1.4's runs at 1.25 ns. The walk adds no work, but the runs take 3.6% more ``clk`` cycles than at 1.25 ns
(about 545,000 against 526,000), because their waits on the bridge are counted in ``hclk`` periods.

Mutants and coverage
--------------------

Run 10 ran every check at 1.136 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - run 9, release 1.4 (testbench at 1.25 ns)
     - run 10, release 1.4.1 (testbench at 1.136 ns)
   * - mutants, all
     - 27 of 30
     - 27 of 30, the same three survivors
   * - mutants, control
     - 20 of 20
     - 19 of 20, one set aside and redrawn
   * - lines, branches
     - 100%, 99.1%
     - 100% (974 of 974), 99.1% (427 of 431)
   * - ``cluster_cycles``, bench and bound
     - 722, 1,049
     - 722, 1,049
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - compare points on random simulation (rtl check)
     - 218 of 44,262
     - 309 of 44,262

The control survivor is the ``fill_start`` condition of ``current_number`` in ``pair_fill`` stuck at 0. Sign-off's
bounded proof of it stopped at its time limit with no verdict (its log is empty). Release 1.4's own testbench at
1.25 ns leaves the same survivor: ``signoff run --only mutants`` in release 1.4's rebuilt tree gave 27 of 30 and 18
of 20, with this mutant and the bridge mutant that the full run sets aside. No test can catch it, because
``pending_valid`` is low in every cycle with ``fill_start`` and the mutated branch then leaves ``current_number``
as it is (Charoite-JPS verification, Mutants), so it is listed with the other three and no test was added. The
level of 20 of 20 is not kept. The 91 more compare points that rest on random simulation are a proof that ended at
its limit, on the same netlist as run 9's.

The short core reset
--------------------

``make reset-margin`` (``tb/reset_margin_tb.sv``) simulates the margin of a short core reset against the bridge's
acknowledgement at 1.136 ns and 5.0 ns (Charoite-JPS verification, Short core reset)::

    reset margin: sweep of 13 widths, 208 offsets from -1.210 to 14.960 ns and 16 clk phases
    reset margin: acknowledge falls at most 4540 ps (4.00 clk periods) after the first hclk edge, and is sampled at least 10000 ps (8.80 clk periods) after it
    reset margin: 43264 cases, 6078 performed after the reset, least margin 5460 ps (4.81 clk periods) at width 0.001 ns, offset 2.617 ns, clk phase 1.029 ns; acknowledgement seen 0, performed before and again after the reset 4052
    PASS reset margin

Pulses of 3 ns and more let no access through, and the pulses of 1 ps give the least margin. The run takes 4 s.

The specification bounds the acknowledgement's end at six ``clk`` periods after the first ``hclk`` edge after the
fall and so computes 2.8 periods to spare. The simulation gives at most four: after the core's last sample of the
request before that edge, the acknowledgement falls at the fourth ``clk`` edge, because the request's fall crosses
while the access is under way. The two further periods of the bound cover each synchronizer resolving one edge
late, which a simulation without metastability cannot show, so the specification keeps its bound and adds the
simulated figure (Timing at 880 MHz).

The sweep reaches past the request's drop, to three ``hclk`` periods after the request edge, and there it shows an
access performed twice in 4,052 cases: the core has performed the write and raised its acknowledgement, the pulse
falls before the acknowledgement has crossed back, the core's reset clears the handshake, and the core, seeing the
request still high, performs the same write again after its reset. The write ends ERROR and the factor holds the
written value, which the interface allows for a write that gets ERROR because of the core-reset flag. It is
therefore a behaviour to describe and not a fault, and the specification's Reset section now describes it. By
reasoning only, not simulated: a table write refused while CTRL.ENABLE was 1 would in the same window be performed
after the reset, once ENABLE has returned to 0, which the same rule of the interface also allows.

``make reset-margin-bad`` fails as designed at a fabric period of 2.0 ns (``FAIL reset margin: no case performed
the access after its reset``) and with the acknowledge synchronizer forced out of reset (``FAIL reset margin: the
bridge sees the acknowledgement 19292 times``). A fabric period that lets the acknowledgement through a correct
bridge does not exist in simulation: the core samples the request after its reset only when ``hclk`` is longer
than two ``clk`` periods and the pulse's width, and the margin then stays above twice that width.

The workload's power
--------------------

The workload's power at TT, from sign-off's power check on the same layout (32.905 mW at 1,080 cycles from ``make
power-spacing POWER_SPACING=1080``, which runs sign-off's power check alone with ``+spacing_cycles=1080``):

.. list-table::
   :header-rows: 1

   * - spacing
     - testbench
     - power
   * - 1,080 cycles, run 9
     - release 1.4's
     - 32.905 mW
   * - 1,080 cycles
     - release 1.4.1's
     - 32.905 mW
   * - 1,078 cycles, run 10
     - release 1.4.1's
     - 32.909 mW

The chip's spacing raises the power by 0.004 mW, 0.01%, and not by the 0.2% that the specification estimated from
the event rate alone: the clock trees and the memories' clock gates, which do not follow the event rate, carry most
of the power.

Sign-off and hand-off
---------------------

The layout is release 1.4's, so every layout figure equals run 9's: setup +22.6 ps at SS, hold +8.6 ps at FF,
IR drop 0.54% and 0.32%, SLVT 8.0% (own check), utilization 51.2%, 65,841 cells (55,181 from synthesis), ``clk``
insertion 281.2 to 308.3 ps at SS (skew 27.1 ps, own check), DRC 0, LVS clean. Only the power changed, with the spacing
(above).

``make handoff`` in run 10's clone wrote ``build/handoff/79a9a14`` (``verdict: SIGNOFF PASS charoite``, 261 MB,
11 files) and, building the base by its name on the way, the base's set, and then exited as designed, because that
clone ran no base sign-off. The first attempt named the set ``79a9a14-dirty``, because ``--record`` had renewed
``runs/signoff.csv`` in the clone; with that file restored the set took the commit's name. The LEF and the three
Liberty views are byte for byte those that the working copy's rebuild of the same layout wrote.

``make revision-build`` rebuilt every named revision by its name in the working copy, each from its listed commit
with its own make, and ``signoff run --only bench`` then ran each revision's own testbench in its tree, at that
revision's own period (1.25 ns):

.. list-table::
   :header-rows: 1

   * - revision
     - build
     - final DEF
     - own testbench
   * - ``v1.4``
     - 9 min 24 s
     - ``0ee2c774...``, run 9's
     - 12 runs pass, ``cluster_cycles`` 722
   * - ``v1.3``
     - 11 min 24 s
     - ``c0995022...``, run 8's
     - 12 runs pass, 722
   * - ``v1.2``, with ``v1.1`` and ``v1.0`` under it
     - 17 min 54 s
     - ``64e6fe2b...``, the earlier rebuild's
     - 12 runs pass in each of the three, 722
   * - ``charoite-base``
     - 10 min 13 s
     - ``89fc1976...``
     - 12 runs pass, 720

The builds ran one after another beside other work. ``make tags`` made the tag ``v1.4.1``. ``.ci/run`` passed from a
clean clone of 79a9a14 with an empty ``HOME`` in 18 min 34 s, the short-reset margin and its bad input among its
checks; the later commits change only documents and records.

Open
----

- The bench check took 40.8 s in run 10, over sign-off's 40 s budget, and 39.0 s alone.
- Control mutants are 19 of 20, not 20 of 20: the ``fill_start`` mutant changes no port and the bounded proof did
  not settle it.
- Releases of a reset cover few phases in most runs (1 to 7 bins of 64).
- The source's own check of a first beat while the store is full never arms (Charoite-JPS verification, Misses).
- An access already performed when a short ``rst_n`` falls can be performed again after the reset, as the interface
  allows. The table write case was reasoned, not simulated.
- Unchanged from release 1.4: ``make check-liberty`` fails on one figure at SS, memory timing and power are estimates
  from typical-only views, setup margin is +22.6 ps, SR12-1, the DRC deck's window draw, and the three mutants that
  change no port.
