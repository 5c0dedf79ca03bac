Runs
====

Each row is a run that decided something, and its record gives the cause, the fix and the figures. Timing is at the
slow corner with ideal clocks until the clock tree is built.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - power_grid_m8
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - early_shift_load
     - placement, early check
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - not measured
   * - outline_trial
     - placement
     - 35.2
     - 0
     - -5.9
     - not routed
     - not run
     - 11,772
