Final revision: closure in the frozen floorplan
===============================================

The final revision adds jet calibration to the base: a constituent count and a leading-constituent pT in every
working-set entry, carried into jet bits 47:42 and 63:48, and sixteen response factors that multiply the subtracted
pT by eta bin in a two-stage multiplier ahead of the jet FIFO. It was laid out with the base's flow scripts and
settings unchanged, in the base's outline, with the base's pins and macro places, which sign-off's frozen table
compares with ``signoff/base_floorplan.def``.

Synthesis
---------

Synthesis gave 53,137 cells (13,974 registers, 10,986.8 um2) against the base's 48,982 (12,636 registers,
10,264.6 um2), 8.5% more cells and 7.0% more area. Most of it is the 704 flops of counts and leading pT in the
working set and their pair-read multiplexers.

Merge loop at placement
-----------------------

The counts and leading pT take the clock of each entry's pT gate and add no enable logic, but the pair read that
feeds them hangs on the select registers that the loop drives, and the extra flops spread the working set. The loop's
paths were timed at placement, at SS with ideal clocks, by ``make loop-slack`` on the base's and the final revision's
placed databases.

.. list-table::
   :header-rows: 1

   * - paths
     - base (ps)
     - final (ps)
   * - from the select registers, worst
     - +140.4 (to ``jet_eta[1]``)
     - +79.5 (to ``jet_area[4]``)
   * - select registers to the pair's pT sum
     - +170.5
     - +214.7
   * - into the working set's pT gate enables
     - +453.7
     - +344.8
   * - select registers to the pT gate enables
     - no path
     - no path
   * - worst path of the block
     - +50.3, a distance lane
     - +25.5, select tree (``beam_q`` to ``node_a_q``)

The pT gate's enable is decoded from registered step state and not from the select registers, so the matched
enable gains no load from the loop. The select registers lose 61 ps to the jet fields, which now include the count,
and the select tree loses 25 ps to the wider spread of the 32 entries. Both stay positive, so the count and leading
pT were left on the shared select lines, as specified, and the select registers were not duplicated.

First layout
------------

The whole flow ran once, placement to fill, with no change to any script or setting (commit 2869f5c). Global routing
started at 11,983 tracks over capacity on 6,455 edges (the base had 15,240 on 7,621) and ended with none, and the
router finished with no violation. The ECO stage found nothing to repair. Sign-off's layout and timing checks then
ran on that layout, all but the bench-based ones, and passed, frozen table included::

    pass ports: 0 changes    pass pins: 0 changes    pass pin_order: 0 changes
    pass outline: 0 changes  pass placement: 0 changes
    setup/func/SS 0.028175 ns (at least 0), u_merge.accumulator[3]$_DFFE_PP_/QN to u_merge.accumulator[1]$_DFFE_PP_/D
    hold/func/FF 0.007712 ns (at least 0), scan_in[7] to u_bcast.east_stage[38]$_DFF_P_/SI
    drop/VDD 1.0133 % (at most 2), 7.09 mV at _064365_ (2.268, 36.45)
    drop/VSS 0.73329 % (at most 2), 5.13 mV at u_matrix.g_bank[2].u_bank.u_ram (60.556, 68.928)

The one failing item of that run was ``goals:bench_cluster_cycles``, which has no figure without the bench, so it
was not a fault of the layout.

Sign-off
--------

The final revision was then rebuilt from a clean clone of commit 6ff373e, every stage from synthesis to the views,
and the sign-off command ran whole with ``--record`` as sign-off run 5 (30 minutes with the build), followed by the
own checks. The layout is the one above, to the bit, since every stage runs at its pinned thread count::

    figures: bench_cluster_cycles=722 synth_cells=53126 die_area_um2=26750 core_area_um2=26034 cell_area_um2=10329
    wire_length_um=6.43e+05 power_mw=75.497 period_ns=1.25 setup_slack_ns=0.028175 hold_slack_ns=0.007712
    timed_endpoints=60580 exceptions=14 excepted_endpoints=198 max_delays_ns=16.25
    SIGNOFF PASS charoite: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from the report::

    frozen ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
    setup/shift/SS 4.8763 ns (at least 0)
    mutants all 90 % (at least 85), 27 of 30 caught
    mutants control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    coverage lines 100 % (at least 90), 966 of 966 covered
    coverage branches 100 % (at least 90), 428 of 428 covered
    goals bench_cluster_cycles 722 (at most 1050)
    drc: the deck ran on 56 of the die's 280 windows; 66573 markers lie in 20 rules that stock blocks break too

The own checks passed on the same layout: ``clk`` skew 30.9 ps at SS (insertion 287.5 to 318.4 ps), 25.4 ps at TT
and 24.6 ps at FF, with 1,482 port registers within 13.4 ps of the mean; SLVT 5.9% of cells; no net or pin off its
layers; no unknown control output after reset; and the shift through eight chains of 1,745 or 1,746 flops. The three
mutants that survive change no port in a reachable cycle, and are described in the verification document. One of
them, the lost core reset of the multiplier's operand valid bit, is new with the final revision.

Base against final
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 4 at 65cfc8c
     - final, run 5 at 6ff373e
   * - cells from synthesis
     - 48,971
     - 53,126
   * - cells after routing, before fill
     - 58,409
     - 64,305
   * - utilization at placement, cells and macros over the core
     - 45%
     - 48%
   * - utilization after routing
     - 47.3%
     - 50.9%
   * - setup, func SS (ps)
     - +26.6 (select tree)
     - +28.2 (merge step counter)
   * - hold, func FF (ps)
     - +6.4
     - +7.7
   * - IR drop, VDD and VSS
     - 0.91%, 0.73%
     - 1.01%, 0.73%
   * - power on the workload at TT (mW)
     - 75.6
     - 75.5
   * - routed wire length (um)
     - 611,687
     - 642,999
   * - global routing, first routes over capacity
     - 15,240 tracks on 7,621 edges
     - 11,983 tracks on 6,455 edges
   * - global routing, final
     - no edge over capacity; tightest area 118%, 0.9% of the die above 100%
     - no edge over capacity; tightest area 111%, 0.2% of the die above 100%
   * - SLVT share of cells
     - 6.8%
     - 5.9%
   * - ``clk`` skew at SS (ps)
     - 25.8
     - 30.9
   * - ``cluster_cycles`` in the workload
     - 720
     - 722

The utilization after routing is 0.9 points above the 50% that the outline was sized for. The outline assumed 8%
more cell area than the routed base, and the final revision came in with 8.5% more cells from synthesis and more
clock and hold buffers after them. Placement used the whitespace that the base left beside the merge core and the
subtraction unit (runs/final_drop_placement.png), and no setting had to change. The power hardly moves because the
memories, estimated from their typical-only views and the specification's figures, take 61 mW of it.

Failing items
-------------

No item failed in sign-off run 5. The partial run on the first layout failed only ``goals:bench_cluster_cycles``,
because it ran without the bench, as described above. No script or setting of the flow changed for the final
revision, and no ECO was needed: the routed database's ECO stage ran and found nothing to repair.
