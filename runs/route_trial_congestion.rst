Routing the trial placements: what the placement must change
============================================================

The routing stage was run on the placement stage's two trial databases: the 18,000-cell netlist of a reduced top,
and the 49,000-cell netlist of a trial top over the real units. Neither reached detailed routing. Both stopped in
global routing, where the router itself judged the overflow beyond repair::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 134% near (193.8, 0.0) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The congested gcells lie along the west edge of the east broadcast column. The column's region holds the 640
second-stage flops, but the inverters between each flop's QN and its ``bcast_out`` pin (SDFH has no Q output) are not
in the region's group, so the placer piled them against the region's edge: 495 INVx1 lie in the 10 um west of the
column on the 18,000-cell trial. With the inverters and buffers behind the ports added to the column's group, in a
scratch copy of the placement, that pile was gone.

The 18,000-cell database also failed pin access in detailed routing, because the macros were placed with
``place_macro -exact`` at row-snapped positions, which leave their M4 pins off the M4 tracks::

    [ERROR DRT-0073] No access point for u_table.u_ram/rd_out[0] (fakeram7_256x32). 1658 pins have none

Without ``-exact``, ``place_macro`` moved each macro by at most 0.6 um onto the track grid, and every pin was reached.

On the 49,000-cell netlist with both changes, global routing then overflowed the band itself. The picture of the
placement shows why: the placer spread core logic over the whole band between the two columns, while the east third
of the core, beside the east matrix group, stayed empty. The bus then crosses a band full of cells, and M2 and M6
overflowed at x = 50 to 120 um. A soft placement blockage over the band between the columns cleared the band, and the
remaining hot spot lay at x = 140 to 150 um, the channel between the merge core and the east matrix banks, whose
pins all face west into it::

    [INFO GRT-9010] 1685 gcell edges exceed the adjusted capacity by 1764 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (142.5, 90.1) (144.8, 92.3) um: 108% of what detailed routing can fill

The routing stage requires no edge over the adjusted capacity (25% held back on every layer) and stops there. To
see what the rest of the flow gives at this size, a scratch run went on past that check. Detailed routing ended
with no violation after 13 iterations in 20 s, and the ECO stage found nothing to repair.

.. list-table:: 49,000-cell trial, scratch placement changes, routing stage
   :header-rows: 1

   * - placement
     - global routing
     - setup SS (ps)
     - hold FF (ps)
     - DRC
   * - as delivered
     - GRT-0116, 4,790 tracks over
     - not reached
     - not reached
     - not run
   * - macros on tracks, port inverters in the columns
     - 3,573 tracks over the adjusted capacity
     - not reached
     - not reached
     - not run
   * - and a soft blockage over the band
     - 1,764 tracks over the adjusted capacity
     - 9.7 (extracted)
     - 8.9 (extracted)
     - 0

The final database of that scratch run had 59,542 cells at 44.4% utilisation with 9.8% SLVT, clk arrived at its
registers between 272 and 303 ps at the slow corner, and every own check passed on it (clock tree at all three
corners, SLVT share, layers, scan shift through the eight chains of 1,578 and 1,579 flops). The placement changes
were made in a scratch copy only, so these figures do not stand for the delivered flow.
