Routed base in the frozen outline
=================================

The base was rebuilt from synthesis to the views in the frozen outline of 199.746 by 133.920 um (3,659 sites by
488 rows), with the macros and pins at their absolute places from the trial outline, and with every scan input
buffered at its port. The sign-off command then ran whole on commit 1478008, with ``--record``, and passed::

    figures: bench_cluster_cycles=720 synth_cells=48971 die_area_um2=26750 core_area_um2=26034 cell_area_um2=9382.3
    wire_length_um=6.1779e+05 power_mw=74.726 period_ns=1.25 setup_slack_ns=0.029588 hold_slack_ns=0.006244
    timed_endpoints=55150 exceptions=14 excepted_endpoints=202 max_delays_ns=16.25
    SIGNOFF PASS charoite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    setup/func/SS 0.029588 ns (at least 0), u_fill.g_lane[0].u_lane.eta_square_q[0]$_DFF_P_/QN to
      u_fill.g_lane[0].u_lane.product_q[24]$_DFF_P_/D
    hold/func/SS 0.01646 ns (at least 0), scan_in[1] to u_bcast.west_stage[151]$_DFF_P_/SI
    drop/VDD 1.0127 % (at most 2), 7.09 mV at clkbuf_6_2__f_port_in6320 (1.512, 36.45)
    drop/VSS 0.73329 % (at most 2), 5.13 mV at u_matrix.g_bank[2].u_bank.u_ram (60.556, 68.928)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table:: trial outline against frozen outline
   :header-rows: 1

   * - figure
     - trial outline, run 2 at 72762d1
     - frozen outline, run 3 at 1478008
   * - die (um)
     - 206.982 by 137.970
     - 199.746 by 133.920
   * - utilisation, sign-off's figure
     - 44.6%
     - 47.3%
   * - placed cells
     - 59,748
     - 58,648
   * - setup, func, SS (ps)
     - +30.8
     - +29.6
   * - hold, func, FF (ps)
     - +7.3
     - +6.2
   * - global route, report edges over capacity
     - 0
     - 0
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - static IR drop, VDD and VSS
     - 0.64% and 0.73%
     - 1.01% and 0.73%
   * - power (mW)
     - 74.3
     - 74.7
   * - electrical
     - 3 scan inputs without a port buffer
     - pass

The own checks passed on the same layout: outline, utilisation (45.3% at placement), macros, keep-outs, pins,
layers, SLVT share (8.7% of the placed cells, 6.7% of the routed ones), eight chains of 1,578 or 1,579 flops, clock
trees (``clk`` insertion 280 to 307 ps at SS with 26.5 ps skew, port registers within 9.1 ps of the mean), the
four-state reset simulation and the shift through every chain. Each failed again on its bad input.

``.ci/run`` then passed from a clean clone of 1478008 with an empty home, in 615 s.

Not checked: the DRC deck ran on a draw of the die's windows, and its 64,878 markers in rules that stock blocks also
break were not judged. Timing, power and IR drop through the memories rest on their typical-only views and are
estimates. Sign-off's own comparison of the routed netlist with the RTL passed with a note that 194 of its 40,128
compare points (squares in the distance lanes) rest on 20,000 random cycles rather than a proof, with ``scan_en`` held
low. The project's equivalence run in CI proves the placed netlist equal to the RTL, and was not run on the routed
one.

.. figure:: frozen_outline_placement.png

   The placement in the frozen outline, before the clock tree: the broadcast columns at the west and east ends of
   the south band, the store and table on the west, the matrix banks either side of the merge core. The image is
   written by ``make picture`` and scaled to 1,000 pixels wide.
