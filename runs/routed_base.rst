Routed base and its first whole sign-off
========================================

The real netlist (48,982 cells from synthesis, four lanes) was taken through every stage to GDS and the views in the
trial outline of 206.982 by 137.970 um, and the sign-off command ran whole on the result, in both modes at the
three corners. Each stage of the flow takes about a minute on eight threads, so every change below was judged on a
full rebuild from the power grid or the placement.

Global route
------------

The earlier placement left 25 gcell edges over capacity. Most lay in the west broadcast column, where the stage-one
registers piled up at the column's inner edge, and beside the matrix banks, where logic filled the narrow channels
that the memories' M4 pins reach through. The columns were widened from 20 to 24 um and held to 45% density, the
channels under 12 um to 30%, and the placement density lowered from 0.62 to 0.58. The remaining hot spot was on M6
over matrix bank 5: M6 is the only horizontal layer over the memories, and the outer banks' address, data and
``word_q`` wires cross the inner banks on it. The macro grid's M5 to M8 stacks were cut to three rows of cuts, which
gave M6 4,400 more tracks, and M6 keeps a 10% reserve where the other layers keep 25%.

.. list-table:: global route overflow, gcell edges
   :header-rows: 1

   * - change
     - edges over capacity
   * - placement as before
     - 25
   * - columns 24 um wide
     - 74
   * - column density 45%
     - 26
   * - macro stacks of three rows
     - 19
   * - M6 reserve 15%
     - 7
   * - placement density 0.58
     - 10
   * - M6 reserve 10%
     - 0

Lowering the placement density to 0.55 (29 edges) and a region adjustment over the banks (worse) were tried and
reverted. The router's congestion report and its own overflow table do not always agree: in one rebuild the table
showed no overflow while the report listed an edge in the merge core at 18 of 17 tracks. The stage prints both and
routes every net again when the incremental pass after repair leaves its report behind. In the routed base the
report lists no edge over capacity, and the tightest area is 118% of what detailed routing can fill, over 0.5% of
the die.

Detailed route
--------------

Detailed routing first ended with 519 violations, none on a signal layer: 352 cut shorts and 165 cut spacing
errors on V8 and 2 min step errors on M8, all on VDD or VSS.

Where an M8 strap crosses an M9 strap of its net, the rail below also carries a via stack, and the power grid
generator put the stack's top via inside the strap's own via, with its cuts off the strap via's grid. The power grid
stage now removes the stack's V8 via and its M8 landing wherever a strap via covers them (5,092 of each), and both
supplies stay connected. Detailed routing then ends with no violations.

Ports
-----

The first sign-off run failed one electrical item::

    fail port_buffers: 13 ports meet logic with no buffer or pad between: haddr[0], haddr[11], haddr[1], hready,
    hresetn and 8 more

Repair had sized away the buffers of ports with a single small load, and ``hresetn`` and ``rst_n`` meet the set and
reset pins of the reset synchronisers, which the placement took as register loads. The buffers are now kept as they
are placed. The second run found three scan inputs, each meeting a scan flop's SI pin, so only a D pin now counts as
a register load.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup func SS (ps)
     - hold func FF (ps)
     - failing
   * - 1, commit cb36a38 with the routing fixes
     - SIGNOFF FAIL
     - +33.7
     - +5.8
     - port_buffers (13 ports), no row in runs/signoff.csv
   * - 2, commit 72762d1, ``--record``
     - SIGNOFF FAIL
     - +30.8
     - +7.3
     - port_buffers (3 scan inputs)

Run 2 passed the other 27 checks, among them DRC and LVS with no violation outside the stock block's classes,
static IR drop of 0.64% on VDD and 0.73% on VSS (at matrix bank 2), 74.3 mW, clock skew 23 ps, port registers
within 7 ps of the mean arrival, 28 of 30 and 19 of 20 mutants, and 100% of lines and branches. Its last lines::

    figures: bench_cluster_cycles=720 synth_cells=48971 die_area_um2=28557 core_area_um2=27817 cell_area_um2=9465.9
    wire_length_um=6.2559e+05 power_mw=74.264 period_ns=1.25 setup_slack_ns=0.030822 hold_slack_ns=0.007328
    SIGNOFF FAIL charoite (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The own checks passed on the layout of run 1: the floorplan check (after it was taught the macros' M4 track pitch),
clock trees at SS, TT and FF (``clk`` insertion 284 to 310 ps at SS, skew 26 ps, port registers within 11 ps of the
mean), SLVT share 7.8%, layers, the four-state reset simulation and the shift through all eight chains of 1,578 or
1,579 flops. Each failed on its bad input.

Frozen outline
--------------

``scripts/frozen_outline.py`` on run 2's figures gives the outline for the final drop at 50%::

    base: cells 9465.9 um2, macros 2785.6 um2, utilisation 44.0% of 27817 um2
    final drop: 13008.7 um2 at 50% needs a core of 26017.4 um2
    core_sites 3659 core_rows 488: core 197.586 by 131.760 um, ratio 1.500, final drop at 50.0%, base at 47.1%
    die 199.746 by 133.920 um, 26750.0 um2

A scratch run of the base in an outline of 3,645 sites by 486 rows, from run 1's figures, routed with no violations
and +14.0 ps of setup at SS by the route stage's estimate, with 1.1% of the die above what detailed routing can fill.
The base was then moved into the frozen outline, and the macros and pins kept their absolute places. Its sign-off is
in the record of the frozen outline (Routed base in the frozen outline).

What was not checked
--------------------

Timing and power through the memories rest on their typical-only views and are estimates. The DRC deck ran on 59 of
the die's 294 windows. Five rail segments beside matrix banks 0, 2, 4 and 6 and the table have no via up over two
strap pitches, as the power grid stage warns, and are fed along the rail.
