Routing the real netlist
========================

The clock tree and routing stages were run on the placement of the real top (48,900 cells from synthesis), with the
broadcast inverters held in their columns and the band's logic thinned to 40%. The clock tree stage met every scene
with 2,609 hold cells, and global routing passed the router's own judgement, but not the stage's rule of no gcell
edge over the capacity that is left after the 25% reserve::

    [INFO GRT-9010] 611 gcell edges exceed the adjusted capacity by 624 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (60.4, 42.2) (62.7, 44.5) um: 100% of what detailed routing can fill
    Error: route.tcl, 28 global routes overflow on 552 gcell edges, listed in build/flow/reports/congestion.rpt

Most of the overflow is on M2 (271 tracks) and M3 (143), beside the east matrix banks and in the west broadcast
column. The cause was the power grid more than the floorplan: the stacks from the M2 rails to the M9 straps were
as wide as the straps and took the M3, M5 and M7 tracks under every strap. With the placement stage's narrower
stacks (three cuts, a 4.32 um M9 pitch, M8 straps of their own) and the macros on the track grid, the same netlist
left 57 tracks over, 41 of them on M6 in the 8.5 um gap between matrix banks 4 and 5. Widening the channels between
the bank columns and between the banks of a column to 12 um left 64, so the channels were kept. Cutting the reserve
to 15% on M4 to M7 alone, on the old grid, left 285 tracks over, so the 25% reserve was kept too.

Past that rule, in a scratch run, detailed routing stopped at once, because the macros still stand off the M4 track
grid (``place_macro -exact``)::

    [ERROR DRT-0073] No access point for u_table.u_ram.u_ram/rd_out[0] (fakeram7_256x32). 1719 pins have none

The same netlist placed in a scratch copy with the macros on tracks, the port inverters in the columns and a soft
blockage over the band routed with two M2 end-of-line violations left in the west column, where 640 flops, their
hold cells and the scan enable's buffers share the column.

On that layout sign-off's timing (``--only slack,electrical``) first found 43 hold misses in shift mode, up to
66 ps, from the AHB bridge's request registers (hclk, 67 ps of tree at the fast corner) into the core's access
registers (clk, 177 ps). Shift mode times the two clocks together, and the stages had repaired hold in the
functional mode alone, where those paths are false for hold. With the shift SDC read into a mode of its own, repair
added 361 hold cells, and sign-off then passed all 42 slack items (setup +30.7 ps, hold +6.5 ps, both modes at the
three corners) and all 16 clock items. Its one electrical failure is a placement matter::

    fail port_buffers: 59 ports meet logic with no buffer or pad between: haddr[0], haddr[10], haddr[11], ...

.. list-table:: real netlist
   :header-rows: 1

   * - placement
     - stage reached
     - setup SS (ps)
     - hold FF (ps)
     - overflow, tracks over the reserve
     - DRC
   * - as delivered
     - global route, stopped by the rule
     - 20.7 (global route)
     - 10.0 (global route)
     - 624
     - not run (DRT-0073 in a scratch run)
   * - scratch copy with the three changes
     - final database, GDS and views
     - 14.2 (extracted)
     - 6.7 (extracted)
     - 1,222
     - 2

The own checks passed on the scratch layout: clock tree at SS, TT and FF (clk insertion 247 to 273 ps at SS, skew
26 ps, port registers within 11 ps of the mean), SLVT share 6.9%, layers, the four-state reset simulation and the
shift through all eight chains.

.. figure:: route_real_netlist.png

   The scratch layout after routing, without the supply straps and fillers: the broadcast band along the south
   edge, the store and table on the west edge, and the wires of the merge core over the matrix banks.
