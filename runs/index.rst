Runs
====

Each row is a run that decided something, and its record gives the cause, the fix and the figures. Timing is at the
slow corner with ideal clocks until the clock tree is built.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - power_grid_m8
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - early_shift_load
     - placement, early check
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - not measured
   * - outline_trial
     - placement
     - 35.2
     - 0
     - -5.9
     - not routed
     - not run
     - 11,772
   * - cts_memory_clocks
     - clock tree, 18,000-cell trial
     - 47.6
     - 0
     - 10.0
     - not routed
     - not run
     - 6,416
   * - hold_delay_cells
     - clock tree, 49,000-cell trial
     - 21.2
     - 0
     - 10.0
     - not routed
     - not run
     - 12,233
   * - route_trial_congestion
     - global route, 49,000-cell trial, stopped
     - 27.5 (tree)
     - 0 (tree)
     - 10.0 (tree)
     - 4,790 tracks
     - not run
     - 12,087
   * - route_trial_congestion
     - detailed route, scratch placement changes
     - 9.7
     - 0
     - 8.9
     - 1,764 tracks over the reserve
     - 0
     - 12,363
   * - band_congestion
     - placement, trial global route
     - 40.2
     - 0
     - -3.7
     - 1,025
     - not run
     - 11,814
   * - lanes_choice
     - synthesis at three, four and five lanes
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 10,252 (four lanes, synthesized)
   * - route_real_netlist
     - global route, stopped by the overflow rule
     - 20.7
     - 0
     - 10.0
     - 624 tracks over the reserve
     - not run
     - 12,182
   * - route_real_netlist
     - final, GDS and views, scratch placement changes
     - 14.2
     - 0
     - 6.7
     - 1,222 tracks over the reserve
     - 2
     - 12,342
   * - routed_base
     - sign-off, trial outline, run 2 at 72762d1
     - 30.8
     - 0
     - 7.3
     - 0
     - 0
     - 12,251
   * - frozen_outline
     - sign-off PASS, frozen outline, run 3 at 1478008
     - 29.6
     - 0
     - 6.2
     - 0
     - 0
     - 12,168
   * - power_grid_rails
     - sign-off, power and IR checks, at 57dd342 and 65cfc8c
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - not measured
   * - base_tag
     - sign-off PASS, clean checkout, run 4 at 65cfc8c, tagged charoite-base
     - 26.6
     - 0
     - 6.4
     - 0
     - 0
     - 12,169
   * - final_drop_closure, first layout
     - sign-off without the bench, at 2869f5c
     - 28.2
     - 0
     - 7.7
     - 0
     - 0
     - 13,115
   * - final_drop_closure
     - sign-off PASS, final revision, clean checkout, run 5 at 6ff373e
     - 28.2
     - 0
     - 7.7
     - 0
     - 0
     - 13,115
   * - handoff_views
     - views of the final revision, check-liberty and check-lef-pins, at 6ff373e
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not measured
   * - release_1.0
     - sign-off PASS of both revisions from clean clones, hand-off sets, at f9a01cf (v1.0) and 2378213 (charoite-base)
     - 28.2
     - 0
     - 7.7
     - 0
     - 0
     - 13,115
   * - named_revisions
     - sign-off PASS of the base from its listed commit 2378213, in a clone of 60b4371 without tags
     - 26.6
     - 0
     - 6.4
     - 0
     - 0
     - 12,169
   * - eco_release_1.1
     - trial sign-off PASS of release 1.1 from a clean clone of 9b01b45
     - 28.2
     - 0
     - 4.8
     - 0
     - 0
     - 13,185
   * - eco_release_1.1
     - sign-off run 6 PASS of release 1.1 from a clean clone of 439ec48, own checks, hand-off set
     - 28.2
     - 0
     - 4.8
     - 0
     - 0
     - 13,185
   * - eco_release_1.2
     - sign-off run 7 PASS of release 1.2, a metal-only ECO on release 1.1, from a clean clone of 6be8a0f, own checks, hand-off set
     - 28.2
     - 0
     - 4.8
     - 0
     - 0
     - 13,185
   * - power_release_1.2
     - sign-off's power check alone on release 1.2 rebuilt from 6be8a0f by make, equal to run 7
     - not timed
     - not timed
     - not timed
     - not judged
     - not run
     - not measured
   * - power_release_1.3
     - trial sign-off of release 1.3 in the working copy, all passed but the record of power
     - 33.6
     - 0
     - 8.3
     - 0
     - 0
     - 13,310
   * - power_release_1.3
     - sign-off run 8 PASS of release 1.3 from a clean clone of c954b6b, own checks, hand-off set, power 32.6 mW
     - 33.6
     - 0
     - 8.3
     - 0
     - 0
     - 13,310
   * - speed_release_1.4
     - release 1.3's routed layout timed at 1.136 ns with its own parasitics, 354 failing setup endpoints sorted by class
     - -80.4
     - -11,780
     - 8.3
     - 0
     - 0
     - 13,310
   * - speed_release_1.4
     - trial of the unchanged flow at 1.136 ns, to routing, timed by sign-off's slack, clocks, electrical and sdc checks
     - 22.6
     - 0
     - 8.6
     - 0
     - 0
     - 13,331
   * - speed_release_1.4
     - first attempt of sign-off run 9 from a clean clone of 060121a, FAIL on power, ir and goals: the power workload ran at 1.25 ns
     - 22.6
     - 0
     - 8.6
     - 0
     - 0
     - 13,331
   * - speed_release_1.4
     - sign-off run 9 PASS of release 1.4 from a clean clone of 2af7770 at 1.136 ns, own checks, hand-off set, power 32.9 mW
     - 22.6
     - 0
     - 8.6
     - 0
     - 0
     - 13,331
   * - bench_release_1.4.1
     - release 1.4's testbench at 1.136 ns: reset_short and calibration fail on the candidate source's race
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - bench_release_1.4.1
     - sign-off run 10 PASS of release 1.4.1 from a clean clone of 79a9a14, testbench at 1.136 ns over every hclk phase, own checks with the short-reset margin, power 32.9 mW at 1,078 cycles
     - 22.6
     - 0
     - 8.6
     - 0
     - 0
     - 13,331
   * - outline_release_2.0
     - floorplan A of the compact outline (21,375.9 um2) to global route: 3 overflows, 1 edge over capacity
     - 20.7
     - 0
     - 9.1
     - 3
     - not run
     - 13,270
   * - outline_release_2.0
     - floorplan A routed: 56 M8 step and width violations at the west group's supply grid edge, dropped
     - 22.7
     - 0
     - 7.3
     - 0
     - 56
     - 13,270
   * - outline_release_2.0
     - sign-off run 11 PASS of release 2.0 (floorplan B) from a clean clone of 10ada7b, die 21,376 um2, own checks, ports equal to release 1.4.1's, power 33.0 mW
     - 32.6
     - 0
     - 9.0
     - 0
     - 0
     - 13,379
   * - ports_release_2.1
     - release 2.1's first route, port buffers driving their pins alone: 2 hold buffers over the 320 ps slew limit, sign-off's electrical check failed; the routed ECO round then resized them
     - 44.3
     - 0
     - 8.5
     - 0
     - 0
     - 13,301
   * - ports_release_2.1
     - sign-off run 12 PASS of release 2.1 from a clean clone of 526f497, frozen to release 2.0's ports, pins, outline and macros, own checks with the port load and Liberty checks, ports equal to release 2.0's, power 32.7 mW
     - 44.3
     - 0
     - 6.6
     - 0
     - 0
     - 13,301
   * - reset_release_2.2
     - first form of the bridge's mend, ``ready_q`` alone on the flag at the last edge: bench passed, port comparison with release 2.0 failed in ``reset_short``; its layout stopped at routing
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not measured
   * - reset_release_2.2
     - release 2.2 at global route, route gate in picoseconds (WNS 17.3 ps, gate -56.8 ps), 5 edges over capacity
     - 17.3
     - 0
     - 10.0
     - 5 edges
     - not run
     - 13,139
   * - reset_release_2.2
     - sign-off run 13 PASS of release 2.2 from a clean clone of cc50eda, frozen to release 2.0's ports, pins, outline and macros, own checks with the reset window at SS, TT and FF, models written without the layout tool's joint-input delay, ports equal to release 2.0's, power 32.3 mW
     - 33.2
     - 0
     - 8.5
     - 0
     - 0
     - 13,139
   * - first_jet_check
     - sign-off run 14 PASS from a clean clone of 2704ff6: release 2.2's RTL and layout (final DEF equal to run 13's) with the bench's first-jet timing check and its fault ``fill_off_cycles`` caught; record check equal to run 13
     - 33.2
     - 0
     - 8.5
     - 0
     - 0
     - 13,139
