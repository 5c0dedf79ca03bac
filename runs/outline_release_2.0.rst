Release 2.0: the compact outline
================================

Release 2.0 is release 1.4.1's RTL, function, ports, clocks and speed grade laid out in a die of 179.118 um by
119.340 um (21,375.9 um2), 80% of release 1.0's 26,750 um2 and within the 21,400 um2 goal. The outline, pins, macro
places, band and densities follow the plan in the specification (Floorplan, Compact outline), which was written
from sign-off run 10's figures and reviewed before any layout (R20-1 to R20-6 in the design review). The first
floorplan met its timing and routing targets at global route and routed with 56 violations on one supply layer at
the west matrix group's grid edge. The second, with that group moved 0.54 um east to release 1.4.1's columns,
routed clean and was signed off.

Sign-off run 11 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 10ada7b. It built the RTL to
GDS and the views, ran ``signoff run signoff/charoite.toml -j 8 --record`` and the own checks, and took 68 min 27 s
in all, on a machine that was also rebuilding the named revisions::

    PASS  goals        5 of 5 items passed, 0 s
            die_area_um2 | 21376 (at most 21400)
            period_ns | 1.136 (at most 1.136)
            power_mw | 32.961 (at most 64)
    PASS  frozen       2 of 2 items passed, 364 s
            ports | 0 changes
            pin_order | 0 changes
    figures: bench_cluster_cycles=722 synth_cells=55181 die_area_um2=21376 core_area_um2=20736 cell_area_um2=10460
      wire_length_um=5.9854e+05 power_mw=32.961 period_ns=1.136 setup_slack_ns=0.032613 hold_slack_ns=0.00903 ...
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on that layout: the floorplan check (9 of 9, with the outline, macro places and pins held to
the compact plan), the clock trees at SS, TT and FF, the SLVT share (9.8%), the layers, the four-state reset
simulation, the shift through the eight chains (1,749 and 1,750 flops), the counters' wrap, the short reset's
margin, and the port comparison with release 1.4.1 (``PASS ports: 12 runs, 670323 edges, 9 output ports equal in
v1.4.1 and current``), which fails on its bad input against release 1.4.1 in 12 of 12 runs, the first at
9,399.832 ns on ``m_jet_tdata`` (``make check-ports-bad``). ``make own-checks-bad`` on the same layout passed, each check failing on its bad input, the floorplan check on
release 1.4.1's outline among them. The working copy's rebuild gave the same final DEF (digest ``3108bd27...``) and views.

Area budget
-----------

.. list-table:: Plan (sign-off run 10's cells) against the layout taken
   :header-rows: 1

   * - item
     - plan
     - layout taken
   * - die
     - 179.118 by 119.340 um, 21,375.9 um2
     - the same (floorplan check, sign-off's ``die_area_um2``)
   * - core
     - 3,277 sites by 434 rows, 20,735.9 um2
     - the same
   * - utilization after placement
     - 62.0%
     - 62.0% (floorplan check on the placed DEF), 62.1% by the legaliser
   * - utilization after routing
     - 64.2%
     - 64.5% (sign-off's ``utilisation_pct``)
   * - headroom of global placement
     - 11.4% of the capacity under the region limits
     - final overflow 0.098 of the placer's target 0.10
   * - band's middle
     - held to 45%
     - held to 45% (picture below)

Floorplans tried
----------------

Both floorplans were built from the same netlist (synthesis at 1.136 ns, 55,181 cells) by the flow, and judged at
placement (ideal clocks, estimated wires), after the clock tree and at global route, all at SS with scan, clock
gates, OCV and uncertainty in, and hold at FF.

.. list-table::
   :header-rows: 1

   * - floorplan
     - outline
     - placed setup (ps)
     - after the tree, setup / hold (ps)
     - global route: overflow, setup / hold (ps)
     - detailed route
     - outcome
   * - A: the reviewed plan, west group at x 39.474 and 55.836
     - 179.118 by 119.340 um
     - +23.6
     - +27.6 / +9.9
     - 3 (1 horizontal, 1 vertical), +20.7 / +9.1
     - 56 violations, all on M8 (VSS), +22.7 / +7.3 after the repair round
     - dropped
   * - B: A with the west group at x 40.014 and 56.376
     - 179.118 by 119.340 um
     - +16.8
     - +20.2 / +10.0
     - 3 (2 horizontal, 1 vertical), +14.2 / +7.5
     - 0 violations, +20.7 / +8.6; the repair round found nothing failing
     - taken, signed off
   * - release 1.4.1 (run 10's layout) for reference
     - 199.746 by 133.920 um
     - +27.1
     - +19.6 / +10.0
     - 1, +9.7 / +10.1
     - 0 violations, +9.7 / +7.6
     - release 1.4.1

Floorplan A was dropped on its routed DRC, not on a map or a path: every one of its 56 violations (28 of minimum
step, 28 of minimum width) stood at x 38.434 to 38.445 um on M8, one pair every 2.16 um up the west group's
outer banks, on VSS::

    violation type: Min Step
            srcs: net:VSS
            bbox = (38.4340, 47.5040) - (38.4450, 47.5360) on Layer M8

The outer banks' supply grid ended at their halo, x 38.474 um, inside the M9 strap at x 38.16 to 39.12 um. The
core's via stacks on that strap were cut to the 0.27 um left outside the grid (``via8_9_274_400_3_3``), and their
M8 landing stood 11 nm past the end of the core's M8 strap. Every other macro edge of A either fell between M9
straps or left at least 0.42 um of a strap (the east group's inner banks, ``via8_9_382``), which routed clean.
Floorplan B moves the west group 0.54 um east, onto release 1.4.1's columns, where the grid edge leaves 0.81 um of
the strap, as in release 1.4.1's clean layout. The floorplan check now fails a macro grid edge that leaves less than
0.38 um of a strap, and fails on floorplan A's placement and on its bad input for that reason.

.. image:: outline_trial_a_placement.png
   :width: 100%

Floorplan A placed: the band's middle under the bus at its 45% limit, the north packed round the macros.

.. image:: outline_release_2.0_placement.png
   :width: 100%

Floorplan B placed, the layout taken.

Congestion at global route
--------------------------

The router's own table for floorplan B after its repairs, with 25% of M2 to M7 held back and 10% of M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              392217        145200           37.02%             1 /  0 /  1
    M3              568727        218898           38.49%             0 /  1 /  1
    M4              459588        261226           56.84%             0 /  0 /  0
    M5              452016        126385           27.96%             0 /  0 /  0
    M6              427496        190817           44.64%             1 /  0 /  1
    M7              327732         86196           26.30%             0 /  0 /  0
    Total          2627776       1028722           39.15%             2 /  1 /  3
    global route report edges over capacity: 2

Release 1.4.1's route of the same netlist used 34.1% of its 3,362,172 resources with 1 overflow.

.. image:: outline_release_2.0_congestion.png
   :width: 100%

``scripts/congestion_map.py`` draws the wires that the router's guides put through each 0.57 um gcell over the
tracks left after the reserves (blue under 40%, green under 60%, yellow under 80%, red under 100%, white over it),
the worse of the two directions, with the macros shaded. Its tracks are the kit's pitches less the reserves, with
the rails and via stacks left in, and its usage counts every guide box longer than a gcell, so it does not match the
router's own count: it finds 880 of 66,150 gcells over 100% vertically, where the router finds 3 overflows. It shows
where the demand lies, not whether it fits. It stops with a failure on a guide line that it cannot parse (tried on a guide with a
letter in place of a coordinate) or on a floorplan without macros. The hottest gcells are vertical, in the merge core between the matrix
groups and in the store's pin column at x 11 to 14 um, and horizontal on M6 over the east group's inner banks, the
same places as in release 1.4.1 (outline_release_1.4.1_congestion.png, the same script on run 10's global route).
The band's middle runs at 40 to 80%, with the bus in it.

Timing by path class
--------------------

``make speed-classes`` with each layout's own sign-off parasitics, at 1.136 ns, setup at SS (``SPEED_BELOW=50``
for release 2.0). Release 1.4.1's column is run 9's layout, whose DEF run 10 signed off unchanged
(runs/speed_release_1.4.rst); placement is ``SPEF=placement``, with estimated wires and ideal clocks.

.. list-table:: Worst setup slack by class at SS, ps
   :header-rows: 1

   * - class
     - release 1.4 trial, placement
     - release 2.0, placement
     - release 1.4.1, routed (run 9 and 10)
     - release 2.0, routed (run 11)
   * - select tree and select registers
     - +34.4
     - +32.4
     - +22.6
     - +38.6
   * - neighbour update
     - +40.9
     - +31.6
     - +38.4
     - above +50
   * - pair and table reads
     - +34.6
     - +24.8
     - above +50
     - +46.1
   * - distance lanes
     - +27.9
     - +25.7
     - +27.5
     - +32.6
   * - jet egress
     - +58.3
     - +45.3
     - +36.3
     - above +50
   * - every other class
     - above +60
     - above +50
     - above +50
     - above +50

The select class at placement stayed within 2 ps of release 1.4's trial, inside the review's gate of 10 ps (R20-4).
Routed, every class gained. The worst path of release 2.0 is a lane's multiplier::

    speed setup SS: 54 endpoints under 50 ps, least slack 32.6 ps
    class merge_select: 26 endpoints, worst 38.6 ps, u_merge.g_entry[17].beam_q[5]$_DFF_P_/QN -> u_merge.node_a_q[2][0]$_DFF_P_/D, cells 1008.5 ps (36), wires 6.3 ps, ... skew -11.1 ps
    class pair_table_read: 3 endpoints, worst 46.1 ps, u_matrix.bank_minimum_q[2][1]$_DFF_P_/QN -> u_matrix.min_dist[4]$_DFF_P_/D, cells 994.0 ps (35), wires 9.0 ps, ... skew -28.7 ps
    class distance_lanes: 25 endpoints, worst 32.6 ps, u_fill.g_lane[0].u_lane.eta_square_q[0]$_DFF_P_/QN -> u_fill.g_lane[0].u_lane.product_q[27]$_DFF_P_/D, cells 1016.3 ps (32), wires 5.3 ps, ... skew -10.5 ps
    class neighbour_update, memory_enables_read_data, ingress, jet_egress, bus, bridge, scan_reset, other: 0 endpoints
    speed hold FF: 18633 endpoints under 50 ps, least slack 9.0 ps

The merge loop's worst path has 6.3 ps of wire, against 10.9 ps in release 1.4.1, and the whole layout has 598,540
um of wire against 666,414 um. The memories' read data keep 756 to 784 ps of slack and their inputs 115 ps and more
(estimates, typical-only views). The ECO round on the routed database (the flow's repair stage, which repairs only
where the extracted timing fails) found nothing failing and changed nothing.

Sign-off against run 10
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1, run 10
     - release 2.0, run 11
   * - die
     - 199.746 by 133.920 um, 26,750 um2
     - 179.118 by 119.340 um, 21,375.9 um2
   * - setup at SS, 1.136 ns
     - +22.6 ps
     - +32.6 ps
   * - hold at FF
     - +8.6 ps
     - +9.0 ps
   * - scan shift, setup at SS
     - +4.88 ns
     - +4.87 ns
   * - clk latency at SS, skew
     - 297 ps, 27.3 ps
     - 326 ps, 22.0 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.32%
     - 0.28%, 0.29%
   * - power on the workload at TT, events 1,078 cycles apart
     - 32.909 mW
     - 32.961 mW (clock 4.26 mW, memories 18.38 mW)
   * - SLVT share (own check)
     - 8.0%
     - 9.8%
   * - utilization after routing
     - 51.2%
     - 64.5%
   * - cells after routing (from synthesis)
     - 65,841 (55,181)
     - 66,011 (55,181)
   * - cell area
     - 10,398.5 um2
     - 10,459.7 um2
   * - wire length
     - 666,414 um
     - 598,540 um
   * - DRC, LVS
     - 0, clean
     - 0, clean (the deck ran on 44 of 216 windows)
   * - scan chains
     - 1,749 or 1,750 flops
     - 1,749 or 1,750 flops
   * - cluster_cycles on the bench, by the bound
     - 722, 1,049
     - 722, 1,049
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - rtl, compare points on random simulation
     - 309 of 44,262
     - 308 of 44,262
   * - bench time
     - 40.8 s
     - 47 s (over the 40 s budget, a listed miss)

Power is 0.05 mW above release 1.4.1's, within 0.2%, with the same workload and activity. The spare stage placed
the 27 groups again from the units' placed cells, 405 cells in all, with the flop of group 8 on ``hclk``, 4.8 um
from the nearest bridge register on ``hclk``::

    spare cells: 405 in 27 groups, hclk flop in group 08 4.8 um from the nearest bridge register on hclk

The floorplan check counts the 27 spare flops outside the scan chains.

``make check-liberty`` fails on four figures of 352 a corner, all setup of ``s_cand_tvalid``: at SS falling
+5.11 ps and rising +3.20 ps, at TT falling +2.51 ps and at FF falling +2.02 ps, against 2 ps allowed. They were
traced to the model writer, which times the paths behind the ``s_cand_tready`` port net at that port's top load of
about 92 fF in place of the constraints' 3 fF, since the ingress's AND of valid and ready reads the port net
(tools/README.rst). The models are pessimistic by these amounts, and the row of ``signoff/pending`` lists them.

Hand-off
--------

``make handoff`` in the run 11 clone wrote ``build/handoff/10ada7b`` (12 files, 245 MB, ``verdict: SIGNOFF PASS
charoite``, ``layout: the report judged this build's DEF and GDS``), with the new LEF abstract and the pin table
``charoite.pins.csv`` (1,521 signal pins, die 179.118 by 119.340 um). The clone's list did not yet name v2.0, so the
set is named by its commit. It also built the base by its name and wrote its set, then exited 1 as designed, since
the base was not signed off in that build.

Rebuilds by name
----------------

Each named revision was rebuilt by its name from this checkout in ``build/revisions/NAME/`` (``make revision-build``),
beside the sign-off run, after stale worktrees of an earlier checkout were removed:

.. list-table::
   :header-rows: 1

   * - revision
     - build time
     - final DEF digest
   * - v1.4.1
     - about 15 min
     - ``0ee2c774...``, run 10's
   * - v1.4
     - 12 min 47 s
     - ``0ee2c774...``, run 9's
   * - v1.3
     - 14 min 51 s
     - ``c0995022...``, run 8's
   * - v1.2, with v1.1 and v1.0 under it
     - 21 min 44 s
     - ``64e6fe2b...``, as the earlier rebuild
   * - charoite-base
     - 9 min 41 s
     - ``89fc1976...``, as the earlier rebuild

``make release-floorplan`` wrote ``signoff/release_1.4.1_floorplan.def`` again from release 1.4.1's rebuild, byte
for byte the committed file.

.ci/run passed from a clean clone of f65c972 with an empty HOME in 16 min 8 s, with the flow to placement in the
compact outline and the floorplan check on it.

Not done: a sign-off of the rebuilt revisions (their builds were compared by digest only), and a layout of a third
floorplan, since the second met every target in the 21,400 um2 goal.
