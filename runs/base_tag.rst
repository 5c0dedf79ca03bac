Base revision rebuilt from a clean checkout and tagged
=====================================================

The base revision was rebuilt from a clean clone of commit 65cfc8c, which holds the power grid fix of
power_grid_rails.rst and the outline's area goal in the limits, with every stage from synthesis to the views. The
sign-off command then ran whole, with ``--record``, as sign-off run 4 (26 minutes), followed by the own checks::

    figures: bench_cluster_cycles=720 synth_cells=48971 die_area_um2=26750 core_area_um2=26034 cell_area_um2=9383.7
    wire_length_um=6.1169e+05 power_mw=75.559 period_ns=1.25 setup_slack_ns=0.026597 hold_slack_ns=0.006386
    timed_endpoints=55150 exceptions=14 excepted_endpoints=202 max_delays_ns=16.25
    SIGNOFF PASS charoite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    setup/func/SS 0.026597 ns (at least 0), u_merge.g_entry[10].neighbour_q[5]$_DFF_P_/QN to
      u_merge.node_a_q[1][3]$_DFF_P_/D
    hold/func/FF 0.006386 ns (at least 0), bcast_in[1] to u_bcast.west_stage[1]$_DFF_P_/D
    setup/shift/SS 4.8604 ns (at least 0)
    drop/VDD 0.91043 % (at most 2), 6.37 mV at _083592_ (2.349, 36.45)
    drop/VSS 0.73329 % (at most 2), 5.13 mV at u_matrix.g_bank[2].u_bank.u_ram (60.556, 68.928)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    coverage lines 100 % (at least 90), 924 of 924 covered
    coverage branches 100 % (at least 90), 417 of 417 covered
    goals die_area_um2 26750 (26749 to 26751)

The own checks passed on the same layout: ``clk`` skew 25.8 ps at SS (insertion 271.2 to 297.1 ps), SLVT 6.8% of
cells (threshold-mix count 7.3% of 54,179 logic cells), no net or pin off its layers, no unknown control output in
the four-state reset simulation (459 checks), and the shift through eight chains of 1,578 or 1,579 flops.

.. list-table:: sign-off run 3 against run 4
   :header-rows: 1

   * - figure
     - run 3 at 1478008
     - run 4 at 65cfc8c
   * - setup, func SS (ps)
     - +29.6
     - +26.6
   * - hold, func FF (ps)
     - +6.2
     - +6.4
   * - IR drop VDD, VSS
     - 1.01%, 0.73%
     - 0.91%, 0.73%
   * - power (mW)
     - 74.7
     - 75.6
   * - wire length (um)
     - 617,787
     - 611,687
   * - cell area (um2)
     - 9,382.3
     - 9,383.7

The setup path moved from a distance lane to the merge loop's select tree, and the 3 ps between the runs is the
placement's response to the changed grid. The mutant sample caught one more control mutant than in run 3.

The commit that records this run is tagged ``charoite-base`` (annotated). The base is rebuilt only from that tag from
now on, and it stays the fallback if the final revision is not taken. The tag's commit differs from 65cfc8c only in
runs/ and the README.
