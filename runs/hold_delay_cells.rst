Hold repair with the HB delay cells
===================================

The broadcast inputs have a minimum input delay of 0 from the mean clock arrival, and their first-stage flops stand
in the 12 um column at the west edge, right beside the pins. Every one of the 640 paths therefore needs 30 to 40 ps
of added delay at the fast corner, more where the column's leaves arrive after the mean::

    165.1  165.1   clock network delay (propagated)
      0.0  165.1 v input external delay
      2.8  167.9 v bcast_in[366] (in)
    195.2  195.2   clock network delay (propagated)
    -41.6   slack (VIOLATED)

The platform bars every cell with ``xp`` in its name, the HB delay cells among them, so hold repair had only
BUFx2, which gives 13 ps at the fast corner. Three to four of them a bit did not fit in the column::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair may now use HB1xp67 to HB4xp67 (RVT); HB4xp67 gives 34 ps at the fast corner for 0.102 um2, against
three BUFx2 at 0.219 um2. The bar stays in place for every other step.

.. list-table:: 49,000-cell trial, clock tree stage
   :header-rows: 1

   * - hold cells
     - cells added
     - hold SS (ps)
     - hold FF (ps)
     - setup SS (ps)
   * - BUFx2 only
     - 2,991
     - -61.5
     - -41.6
     - 21.2
   * - HB delay cells too
     - 2,388
     - 22.4
     - 10.0
     - 21.2

On the 18,000-cell trial, where both met hold, the count fell from 2,317 to 971.
