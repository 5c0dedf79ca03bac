Outline from the placed trial
=============================

The units of the clustering core, the store, the table, the bridge, the registers and the broadcast pipeline were
synthesized and placed under a top written for the trial, since the design's top had not landed. Synthesis gave 49,399
cells, 12,634 of them registers, and 10,307 um2 with the memories. With scan flops, taps and repair the placed design
covered 54.4% of the plan's core of 180.8 by 119.9 um, before the clock tree and hold repair::

    FAIL utilisation: utilisation 54.4% outside 40 to 50%

The plan's outline came from an estimate of the logic, and the units came out larger. The core was sized anew for 46%
once the tree and hold repair add their 8%: 11,772 um2 placed, times 1.08, over 0.46 gives about 27,600 um2 at 1.5:1.
The core is now 3,793 sites by 503 rows (204.8 by 135.8 um) and the die 207.0 by 138.0 um. With the final drop's 8%
more logic the same estimate gives 48.5%, inside the 50% of the specification.

The macro table was spread to the new die. The west matrix group stands at x 40 and 56.4 um and the east group at 142.3
and 158.6 um, symmetric about the centre, which leaves 77.5 um for the merge core and the lanes. The store and table
keep their places at the west edge, and the candidate and jet pins follow the store and the north-east corner.

.. list-table::
   :header-rows: 1

   * - outline
     - core (um2)
     - utilisation at placement
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - 183.0 by 122.0 um
     - 21,673
     - 54.4%
     - 40.8
     - 0
     - -7.8
   * - 207.0 by 138.0 um
     - 27,817
     - 42.3%
     - 35.2
     - 0
     - -5.9

Timing is at the slow corner with ideal clocks, and hold is not repaired before the tree. The design's own top, which
landed later, synthesized to 48,892 cells and 10,266 um2 and placed at 42.4% of the new core, so the trial holds. The
outline is to be frozen from the run with the tree and hold repair in.
