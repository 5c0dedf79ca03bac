Power grid: M8 straps in the macro grids
========================================

The first grid had M1 and M2 rails, M8 and M9 straps across the core, via stacks from M2 to M9 and macro grids from the
M4 pins to M8. pdngen stopped with PDN-0179 after 58 PDN-0178 warnings, one for each band of M2 between two M8
straps::

    [WARNING PDN-0178] Remaining channel (71.7660, 56.9610) - (110.9700, 64.5390) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M8 runs horizontally like the rails, so no via joins them, and pdngen takes each band of rails under a gap between M8
straps as a channel that it must repair. The same stop came without the macro grids and with ``-skip_trim``, while
the grid built without M8 straps connected every cell.

The core grid now has the rails and M9 straps only, joined by via stacks. Each macro grid has M5 straps over the M4
pins and M8 straps that cross the M9 straps, with a cut pitch of 0.114 um between M8 and M9. The M9 pitch is 5.4 um,
so every macro, 8.36 um wide, lies under a whole strap of each net.

.. list-table::
   :header-rows: 1

   * - grid
     - PDN-0178
     - result
   * - M8 and M9 across the core
     - 58
     - PDN-0179, no grid
   * - M9 across the core, M8 in the macro grids
     - 0
     - VDD and VSS connected (PSM-0040)

The specification has M8 straps across the block. They now stand over the macros alone, and the drop analysis has not
been run on this grid yet.
