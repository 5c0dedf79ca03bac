Power grid: rails at the macro halos
====================================

The power grid stage of the routed base warned of five rail segments that had no via up over two strap pitches::

    [WARNING PDN-0257] Rails beside macro u_matrix.g_bank\[0\].u_bank.u_ram have no via up over two pitches of the
      straps: VSS (34.8000, 53.9910) - (51.1200, 54.0090) on M2 (1 in all).
    ... the same for banks 2, 4 and 6 (VSS at y = 54.0) and for u_table.u_ram.u_ram (VDD at y = 63.99)

Cause
-----

The four lower matrix banks stand at y = 55.0 um and the table at 65.0 um, with a placement halo of 1.0 um. The
bottom of the halo of each bank, 54.0 um, is exactly the boundary between rows 195 and 196, and the table's, 64.0 um,
lies 10 nm above the boundary at 63.99 um. The row below each macro therefore ends at the halo, and its top rail,
0.018 um wide, touches the macro grid's region, which the grid took with the same 1.0 um halo. The core grid places no
stack inside another grid's region, so the rail went without a stack over the macro's width (16.3 um, about four M9
pitches) and was fed along M2 from its ends. The other macros' halos end inside a row, whose rails are cut with the
row, so they were not affected.

Fix
---

The macro grid's halo is now one row (0.27 um) shorter below and above the macros than the placement halo, so the
rail at the halo's edge lies outside the grid's region and takes its stacks (commit 0ae6fc6). The halo at the sides
is unchanged, and the rows, taps and placement blockages still use the full halo. The stage now gives no PDN-0257
warning, removes 4,759 stack vias under M8 strap vias (4,721 before, the difference being the new stacks), and
reports every shape of VDD and VSS connected (PSM-0040). The router found no violation in the rebuilt base.

Drop map
--------

The worst drop on each segment comes from the IR-drop analysis of sign-off, before the fix (commit 57dd342, layout
rebuilt in this checkout, ``signoff run --only power,ir``) and after it (sign-off run 4, commit 65cfc8c). The cells
along the rails differ between the two placements, so the figures are the worst terminal on each segment.

.. list-table::
   :header-rows: 1

   * - segment
     - net
     - worst drop before (mV)
     - worst drop after (mV)
   * - below bank 0, x 34.8 to 51.1 um
     - VSS
     - 3.59
     - 0.22
   * - below bank 2, x 52.1 to 68.4 um
     - VSS
     - 1.66
     - 0.05
   * - below bank 4, x 138.5 to 154.8 um
     - VSS
     - 0.53
     - 0.14
   * - below bank 6, x 155.8 to 172.1 um
     - VSS
     - 0.98
     - 0.06
   * - below the table, x 19.7 to 36.0 um
     - VDD
     - 0.23
     - 0.39
   * - whole block
     - VDD
     - 7.09 (1.01%)
     - 6.37 (0.91%)
   * - whole block
     - VSS
     - 5.13 (0.73%)
     - 5.13 (0.73%)

The segment below the table was never far from a stack, because the table's halo ends 10 nm above the rail, and its
small change is the different cell on it. The worst VSS drop is at a matrix bank's own pins and did not move.

.. figure:: power_grid_rails_vss.png

   Worst VSS drop in each 1 um square, before (left) and after (right), white at 0 and red at 6 mV, drawn by
   ``scripts/drop_map.py`` from the analysis's voltage tables. The line along the bottom edge of bank 0 is gone.
