Early check: output loads in shift mode
=======================================

The first early run on the placed DEF failed one item of the sdc check::

    FAIL  sdc          20 of 21 items passed, 62 s
            fail load/shift: bcast_out[0], bcast_out[100], bcast_out[101] and 638 more: 3 fF (above 0 and at least 5)

The shift constraints had copied the functional loads, 3 fF on the broadcast and candidate outputs. The locked limits
give every port 5 fF in shift, so the shift constraints now load every output with 5 fF. The next early run passed
lock, placement (taps), constrained, exceptions and sdc in both modes.

.. list-table::
   :header-rows: 1

   * - run
     - sdc items passed
     - verdict
   * - before
     - 20 of 21
     - SIGNOFF FAIL
   * - after
     - 21 of 21
     - SIGNOFF PARTIAL (early)
