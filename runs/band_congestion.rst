Broadcast band congestion
=========================

The first placement of the design's top met setup with 41.9 ps at the slow corner, ideal clocks, but a trial global
route (layers M2 to M7, 30% of each layer held back) left 1,816 congested gcells, most of them in the south-east corner::

    violation type: Horizontal congestion
            srcs: ... net:bcast_out[0] net:bcast_out[117] net:bcast_out[1] ...
            comment: capacity:23 usage:38 congestion:15
            bbox = (193.8000, 0.0000) - (194.3700, 0.5700) on Layer -

Stage two's flops sat in the 12 um east column, but the inverters behind their QN outputs, 640 of them, were placed just
west of it. Every bit then crossed the column three times on M4 and M6: in from stage one, back to its inverter and out
to its pin. Widening the column to 20 um moved the hot spot but did not clear it. The inverters and buffers between each
stage and its pins now join the stage's region, so the east column holds 1,280 cells.

That left the band's centre, where the merge core had spread into the rows under the bus. The bus takes about half of
the band's M4 and M6 tracks, so a placement blockage with a density limit of 40% now covers the band between the two
columns during global placement. It is removed before legalisation, because the row check fails on the taps under it.

.. list-table::
   :header-rows: 1

   * - placement
     - congested gcells
     - total congestion
     - setup WNS (ps)
     - hold (ps)
   * - 12 um columns
     - 1,816
     - 6,274
     - 41.9
     - -6.9
   * - 20 um columns
     - 1,782
     - 5,389
     - 31.2
     - -4.7
   * - inverters in the columns
     - 2,560
     - 3,421
     - 29.2
     - -4.1
   * - band held to 40%
     - 862
     - 1,025
     - 40.2
     - -3.7

The remaining congestion lies beside the east matrix group's pins, at x 120 to 160 um and y 80 to 120 um. The trial
route was not saved, and detailed routing was not run.
