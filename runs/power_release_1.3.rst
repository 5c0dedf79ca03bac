Release 1.3: power recovery by memory clock gates
=================================================

Release 1.3 draws 32.6 mW on the workload at TT, against 75.5 mW for release 1.2, with the same values on every
output port in every cycle of every testbench run. The target was at most 64.0 mW. The one change is a clock gate
in front of each of the 21 memory clock pins, enabled by that port's own enable (specification, Power), which the
breakdown of release 1.2 gave as the cause: 45.2 mW drawn by clock pins whose ports are used in 0.9 to 5.9% of the
cycles (Power breakdown of release 1.2). Release 1.3 is laid out in full from its RTL in the base revision's frozen
floorplan.

Sign-off run 8 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit c954b6b. It built the RTL to
GDS and the views, ran ``signoff run signoff/charoite.toml -j 8 --record`` and the own checks, and took 32 min 24 s
in all::

    PASS  frozen       5 of 5 items passed, 135 s
    PASS  power        4 of 4 items passed, 652 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1459 s
    figures: bench_cluster_cycles=722 synth_cells=53342 die_area_um2=26750 core_area_um2=26034 cell_area_um2=10377
      wire_length_um=6.6126e+05 power_mw=32.604 period_ns=1.25 setup_slack_ns=0.033567 hold_slack_ns=0.008275 ...
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on that layout: the clock trees at SS, TT and FF, the SLVT share, the layers, the four-state
reset simulation, the shift through the eight chains, the counters' wrap, and the port comparison with release 1.2
(``PASS ports: 12 runs, 655897 edges, 9 output ports equal in v1.2 and current``). A trial sign-off of the same
layout in the working copy, before the commit, gave the same figures and failed only its record check, on the power
figure, which ``--record`` then renewed.

Power
-----

The memory clock pins fell from 45.192 to 2.192 mW, as estimated from the duties (about 2.2 mW). The 21 gates draw
0.030 mW with their share of the tree, against an estimate of 0.1 mW, and the clock tree as a whole grew by
0.117 mW, because its leaves now also carry the gates' feeding nets and one more ``hclk`` sink. The rest is
unchanged within 0.1 mW. The figures of the memories rest on their typical-only views and are estimates.

.. list-table:: Sign-off's figures on the workload (TT, mode func, whole run)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - total (mW)
     - 75.541
     - 32.604
   * - macro, allowance of 14.6 mW included (mW)
     - 61.222
     - 18.222
   * - sequential (mW)
     - 6.285
     - 6.301
   * - clock (mW)
     - 4.845
     - 4.962
   * - combinational (mW)
     - 3.190
     - 3.119
   * - leakage (mW)
     - 1.500
     - 1.509
   * - workload energy (nJ, 35,886 ns)
     - 2,710.9
     - 1,170.0

.. list-table:: By unit and memory (mW)
   :header-rows: 1

   * - part
     - release 1.2
     - release 1.3
     - change
   * - matrix, eight banks and their logic
     - 36.722
     - 4.178
     - -32.544
   * - store, two banks and their logic
     - 9.023
     - 0.624
     - -8.399
   * - table
     - 2.312
     - 0.274
     - -2.038
   * - clock tree buffers
     - 4.653
     - 4.740
     - +0.088
   * - broadcast pipeline
     - 2.334
     - 2.362
     - +0.029
   * - repair buffers
     - 1.469
     - 1.553
     - +0.085
   * - other units and logic
     - 4.428
     - 4.273
     - -0.155
   * - fixed memory allowance
     - 14.600
     - 14.600
     - 0

.. list-table:: Change against its estimate (mW)
   :header-rows: 1

   * - change
     - estimate
     - measured
   * - memory clock pins gated by their enables
     - 45.2 to about 2.2
     - 45.192 to 2.192
   * - the 21 gates
     - about +0.1
     - +0.030
   * - whole block
     - about 33
     - 32.604

Each matrix bank's clock pins now draw 0.23 to 0.24 mW in place of 4.30 mW, each store bank's 0.10 mW, and the table's
0.11 mW in place of 2.15 mW. The per-instance tables of both releases, with every clock gate's enable duty, are in
``runs/power_release_1.3_breakdown.rst``, written by ``scripts/power_breakdown.py``.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, run 7
     - release 1.3, run 8
   * - setup at SS
     - +28.2 ps
     - +33.6 ps
   * - hold at FF
     - +4.8 ps
     - +8.3 ps
   * - static IR drop, VDD and VSS
     - 1.01%, 0.73%
     - 0.61%, 0.46%
   * - SLVT share (own check)
     - 5.9%
     - 7.7%
   * - utilization after routing
     - 51.2%
     - 51.1%
   * - cells after routing, from synthesis
     - 65,044, 53,051
     - 64,175, 53,342
   * - scan chains
     - 1,745 to 1,777 flops
     - 1,749 or 1,750 flops
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - mutants, coverage
     - 27 of 30, 20 of 20; 100%, 100%
     - 27 of 30, 20 of 20; 100%, 100%
   * - cluster_cycles
     - 722
     - 722

The frozen table held the base floorplan's ports, pins, pin order, outline and macro places with no change. The
worst setup path at SS is in the distance lane's multiplier (``u_fill.g_lane[3].u_lane.scale_q[0]`` to
``product_q[26]``, +33.6 ps), and the worst hold path at FF is in the merge core (``u_merge.merged_count_q[0]`` to
``u_merge.g_entry[18].count_q[4]``, +8.3 ps), neither through the new gates. The IR drop is lower because the
block draws less than half the current.

Clock tree
~~~~~~~~~~

The clock tree stage takes the 21 memory gates off the clock net before the tree is built and then hangs both gates
of each memory on the net that feeds the ungated leaf buffer nearest the memory's pins, each gate at its own pin, as
an ICGx4. The arrivals below come from ``make check-clock-tree`` on each routed layout, with release 1.2's views
from its rebuilt worktree; the offset is from the mean arrival of the registers.

.. list-table:: ``clk`` tree
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - register insertion at SS
     - 287.6 to 323.6 ps, skew 36.0 ps
     - 305.5 to 336.6 ps, skew 31.1 ps
   * - register insertion at FF
     - 170.1 to 196.7 ps, skew 26.6 ps
     - 181.2 to 201.8 ps, skew 20.5 ps
   * - memory clock pins from the registers' mean at SS
     - -7.5 to +8.9 ps
     - +19.1 to +25.4 ps
   * - memory clock pins from the registers' mean at FF
     - -8.9 to +5.4 ps
     - +4.9 to +13.9 ps
   * - write-to-read clock skew of one memory, worst, SS
     - 10.0 ps (matrix bank 6)
     - 0.6 ps
   * - clock tree cells, ``clk`` and ``hclk``
     - 1,552
     - 1,720

The memories are now clocked 19 to 25 ps after the registers' mean at SS, because an ICGx4 driving a 25 fF pin is
slower than a leaf buffer. That lends the time to the paths into the memories and takes it from their read paths,
and no path through a memory is among the worst. In release 1.2 the memory pins hung on register leaves, because the
stage meant to buffer them found no pin on the port's net behind the port buffer (Power breakdown of release 1.2).

Enable timing
~~~~~~~~~~~~~

Each enable now meets setup at its gate's clock pin, one level up the tree from the memory pin it reached before.
The worst slack of each group, from ``scripts/memory_enable_slack.tcl`` on both routed layouts:

.. list-table:: Worst enable slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - enable
     - release 1.2 at the memory pin
     - release 1.3 at the gate
     - release 1.3 at the memory pin
   * - matrix read (the merge loop's row read)
     - +131.2, +92.6
     - +83.2, +126.4
     - +145.9, +29.1
   * - matrix write
     - +305.7, +53.1
     - +254.0, +134.1
     - +316.7, +38.6
   * - store read
     - +471.2, +46.2
     - +323.3, +161.1
     - +383.5, +62.9
   * - store write
     - +808.3, +45.7
     - +771.6, +92.5
     - +833.9, +29.6
   * - table (the merge loop's table read)
     - +374.4, +76.7
     - +401.1, +149.9
     - +401.1, +52.9

The matrix read enable lost 48 ps of setup, the most, and keeps 83 ps. Hold at the memory pins is lower than in
release 1.2 because the memories are clocked later, and the least is +29.1 ps at FF.

Spare groups
~~~~~~~~~~~~

The spare stage placed the 27 groups (405 LVT cells) after global placement. All 27 flops stayed SDFHx1 LVT through
repair, and the tree builder took them onto ungated leaves. Group 07, the bridge group nearest the bridge's ``hclk``
registers, has its flop on ``hclk``. Centres in um, from the stage's report, before legalisation moved each cell by
at most a few um:

.. list-table::
   :header-rows: 1

   * - groups
     - unit
     - centres (x, y)
   * - 00 to 02
     - merge core
     - (52.5, 108.6), (89.6, 100.2), (158.8, 53.5)
   * - 03 to 05
     - subtraction unit
     - (170.1, 122.9), (185.9, 120.7), (195.0, 115.5)
   * - 06 to 08
     - bridge and registers
     - (85.5, 75.2), (93.0, 68.0) with the ``hclk`` flop, (96.9, 67.5)
   * - 09 to 11
     - ingress
     - (14.1, 110.9), (14.1, 117.0), (16.9, 108.8)
   * - 12 to 26
     - core grid
     - x at 30.4 to 35.0, 65.2 to 67.4, 99.9, 134.6 and 169.3 to 169.6, y at 31.0, 63.6 to 67.0 and 102.9

Views, hand-off and rebuilds
----------------------------

In the run 8 clone, ``make handoff`` wrote the set ``build/handoff/c954b6b`` (verdict ``SIGNOFF PASS charoite``,
30 checks, 258 MB) and the base's set from ``charoite-base`` rebuilt in its worktree. make then exited 1, as
designed, because that clone ran no base sign-off. Release 1.3's abstract is byte for byte release 1.2's, so the
pins have not moved; its constraints differ only in the registers that the port budgets take as the clock's
reference.

``make check-lef-pins`` passes (1,523 pins, 0 differences). ``make check-liberty`` fails as in every earlier
release, on setup of rising ``s_cand_tdata`` at the ingress registers, the figures that the pending row puts down
to the layout tool's model writer::

    FAIL liberty build/flow/views/charoite_SS.lib at SS: 352 figures compared, 34 off, worst +13.26 ps at setup s_cand_tdata[30] rise (tolerance 2 ps or 1%)
    FAIL liberty build/flow/views/charoite_TT.lib at TT: 352 figures compared, 34 off, worst +8.59 ps at setup s_cand_tdata[30] rise (tolerance 2 ps or 1%)
    FAIL liberty build/flow/views/charoite_FF.lib at FF: 352 figures compared, 33 off, worst +6.33 ps at setup s_cand_tdata[30] rise (tolerance 2 ps or 1%)

Release 1.2 had 15, 15 and 14 figures off, worst +5.87 ps at SS. The cause was not traced again on release 1.3's
new ingress paths.

In the same clone ``make revision-build REVISION_NAME=v1.2`` rebuilt release 1.2 from its listed commit, with
releases 1.1 and 1.0 under it, in 7 min 41 s, and its SPEF digest equals that of the rebuild in the working copy
whose power this release was measured against. The base rebuilt for the hand-off set. ``.ci/run`` passed from a
clean clone of 979b8a5 with an empty home in 10 min 18 s.

Not done
--------

The memories' power and timing rest on typical-only views, and the saving is an estimate on the clock-pin energy
those views give. Sign-off counts no glitches. The other candidates of the Power section were not tried, because
the memory gates reached half the target alone.
