Clustering core microarchitecture
=================================

The clustering core is four modules that the top ``charoite`` instantiates side by side: ``merge_ctrl``, ``pair_fill``, ``pair_matrix`` and, inside ``pair_fill``, ``LANES`` copies of ``dist_lane``. ``merge_ctrl`` sequences events through fill, load and the merge loop, and holds the working set. ``pair_fill`` reads an event's candidates from the store, runs the distance lanes for the fill and for the merge loop's refresh, and keeps the tile registers. ``pair_matrix`` holds the eight ``sram_matrix`` banks, schedules their writes, and reduces a row read to its minimum. The function is in the specification (Charoite-JPS specification, sections Clustering and Matrix organisation).

Every module runs on ``clk`` with the synchronous active-low reset ``rst_n``. ``merge_ctrl`` and ``pair_fill`` take ``scan_en`` for the test enable of their clock gates, and ``pair_matrix`` has none. ``LANES`` (3 to 6, default 4) must be the same on the three modules that take it, and ``Q`` below is ``ceil(32 / LANES)``.

Ports
-----

Ports to the rest of the block keep the names of the specification and of the periphery. The ports between the core modules have the same name at both ends, so the top connects each by name.

``merge_ctrl``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``ready_valid``, ``ready_slot``, ``ready_count``
     - in
     - 1, 3, 6
     - oldest ready event of ``cand_store``
   * - ``ready_take``
     - out
     - 1
     - pops the ready event in the first cycle of its fill
   * - ``store_rd_en``, ``store_rd_slot``, ``store_rd_pair``
     - out
     - 1, 3, 4
     - store read, by the fill or the working-set load
   * - ``store_rd_even``, ``store_rd_odd``
     - in
     - 64, 64
     - store words, two cycles after the read
   * - ``slot_release``, ``release_slot``
     - out
     - 1, 3
     - pulse in the last cycle of the load
   * - ``density_slot``, ``density``
     - out, in
     - 3, 21
     - density of the ready event, taken with ``ready_take``
   * - ``table_req``, ``table_index``, ``table_data``
     - out, out, in
     - 1, 8, 32
     - table read, data two cycles after the request
   * - ``jet_valid``, ``jet_pt``, ``jet_eta``, ``jet_phi``, ``jet_area``, ``jet_last``, ``jet_density``, ``jet_count``, ``jet_leading``
     - out
     - 1, 21, 10, 10, 6, 1, 21, 6, 16
     - jet to ``jet_subtract``, held until ``jet_ready``
   * - ``jet_ready``
     - in
     - 1
     - the jet is declared in the cycle with ``jet_valid`` and ``jet_ready``
   * - ``event_done``, ``overrun``
     - out
     - 1, 1
     - pulses with the declaration of an event's last jet
   * - ``core_busy``
     - out
     - 1
     - an event in fill, waiting for load, in load or in the merge loop
   * - ``fill_start``, ``fill_count``, ``fill_buffer``
     - out
     - 1, 6, 1
     - starts the fill of the ready event (with ``ready_take``)
   * - ``fill_done``
     - in
     - 1
     - pulse after the fill's last matrix write
   * - ``fill_read_done``
     - in
     - 1
     - the fill has issued its last store read
   * - ``fill_rows_done``
     - in
     - 8
     - one bit a row group: every matrix word of rows ``4g`` to ``4g + 3`` is written
   * - ``fill_rd_en``, ``fill_rd_pair``
     - in
     - 1, 4
     - the fill's store reads, passed to ``store_rd_*``
   * - ``refresh_issue``, ``refresh_step``
     - out
     - 1, 4
     - a refresh lane cycle and its number, 0 to ``Q - 1``
   * - ``refresh_merged``, ``refresh_columns``
     - out
     - 36, 36 x ``LANES``
     - lane operands: the merged candidate, and columns ``LANES * refresh_step + k``
   * - ``lane_code``, ``lane_refresh``, ``lane_step``
     - in
     - 16 x ``LANES``, 1, 4
     - lane results; ``lane_refresh`` marks those of a refresh cycle
   * - ``step_start``
     - out
     - 1
     - first cycle of a merge or jet step
   * - ``refresh_row``, ``loop_buffer``
     - out
     - 5, 1
     - merged slot, and the buffer of the event in load or merge
   * - ``refresh_hold``
     - in
     - 1
     - refresh writes of an earlier step are still pending
   * - ``row_rd_en``, ``row_rd_row``, ``row_rd_mask``
     - out
     - 1, 5, 32
     - row read of the loop's buffer, with the columns that take part in its minimum
   * - ``min_valid``, ``min_row``, ``min_dist``, ``min_index``
     - in
     - 1, 5, 16, 5
     - row minimum, four cycles after the read

``pair_fill``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``fill_start``, ``fill_count``, ``fill_buffer``, ``fill_done``
     - in, in, in, out
     - 1, 6, 1, 1
     - as at ``merge_ctrl``
   * - ``fill_read_done``, ``fill_rows_done``
     - out
     - 1, 8
     - as at ``merge_ctrl``, all ones in ``fill_rows_done`` while no fill runs
   * - ``fill_rd_en``, ``fill_rd_pair``
     - out
     - 1, 4
     - store read of candidates ``2 * pair`` and ``2 * pair + 1``
   * - ``store_rd_even``, ``store_rd_odd``
     - in
     - 64, 64
     - store words, two cycles after ``fill_rd_en``
   * - ``refresh_issue``, ``refresh_step``, ``refresh_merged``, ``refresh_columns``
     - in
     - 1, 4, 36, 36 x ``LANES``
     - refresh operands, which take the lanes ahead of the fill
   * - ``lane_code``, ``lane_refresh``, ``lane_step``
     - out
     - 16 x ``LANES``, 1, 4
     - lane output registers, five cycles after the issue
   * - ``fill_wr_valid``, ``fill_wr_addr``, ``fill_wr_data``
     - out
     - 8, 6 x 8, 64 x 8
     - one fill write request for each bank
   * - ``fill_wr_grant``
     - in
     - 8
     - the bank takes the request in this cycle

``pair_matrix``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``fill_wr_valid``, ``fill_wr_addr``, ``fill_wr_data``, ``fill_wr_grant``
     - in, in, in, out
     - 8, 48, 512, 8
     - fill writes, granted when the bank has no refresh write
   * - ``lane_code``, ``lane_refresh``, ``lane_step``
     - in
     - 16 x ``LANES``, 1, 4
     - refresh results
   * - ``refresh_row``, ``loop_buffer``, ``step_start``, ``refresh_hold``
     - in, in, in, out
     - 5, 1, 1, 1
     - as at ``merge_ctrl``
   * - ``row_rd_en``, ``row_rd_row``, ``row_rd_mask``
     - in
     - 1, 5, 32
     - row read
   * - ``min_valid``, ``min_row``, ``min_dist``, ``min_index``
     - out
     - 1, 5, 16, 5
     - row minimum

``dist_lane``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``operand_a``, ``operand_b``
     - in
     - 36, 36
     - ``{scale, phi, eta}`` of the two candidates, registered in the lane
   * - ``code``
     - out
     - 16
     - distance code, from the output register four cycles after the input register

A lane operand packs the pair scale in bits 35:20, phi in 19:10 and eta in 9:0.

Event sequence
--------------

At most two events are in the core at once, one in the fill and one in the load or the merge loop, and they use different matrix buffers. ``merge_ctrl`` starts a fill (``fill_start`` and ``ready_take`` in the same cycle) when ``ready_valid`` is high, no fill runs, no filled event waits for its load, and no load is issuing store reads. The fill buffer toggles with every fill, and the event's density is taken from ``density`` in that cycle.

The load of an event starts once the previous event has left the merge loop and the event's fill has issued its last store read (``fill_read_done``). The fill may still be writing the matrix then. The load issues its row reads in order, and a row read waits until ``fill_rows_done`` shows the row's group complete. ``slot_release`` pulses in the last load cycle, and the first step starts in the next cycle.

``merge_ctrl`` counts the cycles of each event from the first cycle of its fill, in which the count is 0, and saturates the count at 2,047. ``event_done`` pulses in the cycle that declares the event's last jet, and ``overrun`` pulses with it when the count in that cycle exceeds 1,018.

Fill
----

The fill computes the tiles ``(i, j)`` with ``i <= j < T``, where ``T`` is ``ceil(count / 4)``, in the order ``(0, 0), (0, 1), ..., (0, T - 1), (1, 1), (1, 2), ...``. Tiles of one row ``i`` use the different banks ``i ^ j``, so successive tiles write different banks, and the diagonal tile that starts a row follows a tile of another bank.

Four candidate registers of four candidates each hold the operands. The row register holds group ``i``, the column register group ``j``, and the next-column register is filled from the store two reads (candidates ``4j`` to ``4j + 3``) ahead of its use. The next-row register takes the same group as the column register when tile ``(i, i + 1)`` starts, so a diagonal tile after the first needs no store read. The store is read for group 0 and then once for each off-diagonal tile, which is 72 reads for 32 candidates. The upper pair of a group can be taken in the cycle it arrives from the store.

A tile issues its pairs in row order, ``LANES`` a cycle, in the lane cycles that the refresh leaves free. An off-diagonal tile takes ``ceil(16 / LANES)`` lane cycles and a diagonal tile, which computes only its six pairs above the diagonal, ``ceil(6 / LANES)``. The first lane cycle of a tile takes one of four tile registers, and the fill waits while none is free. The results are written into the tile register five cycles after their issue, with the transposed entries of a diagonal tile and 0xFFFF on its diagonal.

A tile register writes its tile's words to bank ``i ^ j``: the four row words (address ``{buffer, 4i + k}``, columns ``4j`` to ``4j + 3``), each as soon as its row is complete, and then the four column words (address ``{buffer, 4j + k}``, columns ``4i`` to ``4i + 3``). A diagonal tile writes its four row words once all its results are in. Each tile register requests its bank with ``fill_wr_valid``, and a tile register waits while an older tile register of the same bank still has words to write, so that each bank gets at most one request. ``fill_done`` pulses when every tile has been issued and every tile register has written its last word.

Row group ``g`` is complete when every tile up to ``(g, T - 1)`` in the fill order has been written, since those are the only tiles that write rows ``4g`` to ``4g + 3``.

Distance lanes
--------------

A lane registers its two operands and computes, in four stages, the differences and their squares with the smaller pair scale, the product of the squared distance and ``1024 + S[9:0]``, the leading one of the product and the code exponent, and the normalised mantissa with the saturation to 0xFFFF. The code appears in the lane's output register five cycles after the operands are presented. A nonzero product is at least 1,024, so the code needs no special case below 2,048 other than zero.

``pair_fill`` presents the refresh operands in every cycle with ``refresh_issue`` and the fill's operands otherwise. A tag pipeline beside the lanes marks each result as refresh (``lane_refresh`` with its ``lane_step``), fill (with the tile register and the tile's lane cycle), or empty.

Matrix
------

``pair_matrix`` holds eight ``sram_matrix`` banks. Every row read presents ``{loop_buffer, row}`` to all eight banks. Each bank's write port takes, in this order of priority, the row word of a refresh group completing in this cycle, a pending column entry of a refresh group, and the fill's request, which ``fill_wr_grant`` accepts.

Refresh writes follow the lane results. Column ``c`` of the merged row arrives in result cycle ``c / LANES`` on lane ``c % LANES`` and is kept in a 32-entry row buffer. When the last column of group ``g`` arrives, bank ``g ^ (w >> 2)`` writes the row word ``{buffer, w}`` in that cycle, taking the group's newest columns straight from the lanes, with the lane of column ``w`` masked when ``g`` is the merged slot's own group. In the following cycles the same bank writes the column entries ``{buffer, 4g + k}`` with the lane mask of ``w & 3``, one a cycle, skipping row ``w``. A bank thus writes at most five words a step. ``step_start`` marks every pending column entry as earlier, and ``refresh_hold`` is high while any earlier entry is pending.

A row read goes through four register stages: the banks' output registers, the minimum of each bank's four masked entries, the minimum over the eight banks, and the output registers ``min_*``. An entry takes part when its bit in ``row_rd_mask`` is set and reads as 0xFFFF otherwise. Entries compare as ``{code, column}``, so ties go to the lower column, and a row with every entry masked gives ``(0xFFFF, 0)``.

Merge controller
----------------

The working set is 32 entries of flops, each with five clock gates: eta and phi, pT and patch mask, pair scale, beam code, and the nearest neighbour. The active bits are ungated. The constituent count (6 bits) and the leading-constituent pT (16 bits) of an entry are written in exactly the cycles that write its pT, so they are clocked by the pT gate and add no enable logic. Neither reaches the select tree, the winner comparison or the table index. An entry's nearest neighbour is the 21-bit value ``{code, index}``, and the neutral value ``{0xFFFF, 31}`` orders after every row minimum.

Load
~~~~

The load of ``n`` candidates runs these actions, counted from its first cycle ``c = 0``:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - before 0
     - active bits set for slots 0 to ``n - 1``, every nearest neighbour set to the neutral value
   * - ``2p`` (``p < ceil(n / 2)``)
     - store read of pair ``p``
   * - ``2p + 2``
     - entries ``2p`` and ``2p + 1`` take pT, eta, phi, pair scale and patch mask, a count of 1 and their own pT as leading pT
   * - ``k + 2`` (``k < n``)
     - table index of candidate ``k``, from the even store word or the odd pT kept from the cycle before
   * - ``k + 5``
     - entry ``k`` takes the limited beam code
   * - one a cycle from 0
     - row read of each row ``r < n`` once its group is written, mask of the active slots but ``r``
   * - read + 5
     - entry ``r`` takes the row minimum
   * - ``n + 4`` or later
     - last cycle, with ``slot_release``, when every beam code and row minimum is in

Step
~~~~

Each step runs this schedule, with ``Q = ceil(32 / LANES)``:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - select: keys ``min(nn_dist, beam)`` (0xFFFF for inactive slots) and three tree levels
   * - 1
     - select: last two levels, giving ``i``, ``j = nn_idx_i``, merge or jet, and whether ``i`` is the last active slot
   * - 2
     - pair read: pT, count and leading pT of ``i`` and ``j``, winner and loser, summed pT, mask union, summed count, larger leading pT, repair set; the loser (or ``i``) leaves the active set, the repaired slots and the winner take the neutral value, and a jet is registered on the jet port
   * - 3
     - first repair read; the winner takes its pT, mask, count and leading pT
   * - 4
     - table index of the summed pT
   * - 5
     - table request
   * - 7
     - table entry: the winner takes the pair scale and limited beam code, and the refresh operand is registered
   * - 8 to ``7 + Q``
     - refresh issue, columns ``LANES * (cycle - 8)`` onwards
   * - 13 to ``12 + Q``
     - refresh results: neighbour updates of the active slots, running row minimum of the winner, refresh row words
   * - ``13 + Q``
     - the winner takes its row minimum

A repair issues one row read a cycle from cycle 3, lowest slot first, while ``refresh_hold`` is low, with the mask of the active slots less the row itself and, in a merge, less the winner. The row minimum reaches the entry five cycles after the read, at the end of which the entry takes the lower of its value and the minimum. In a merge the winner's column is masked in the read and comes from the lanes instead, so the result equals the row minimum after the refresh, whichever of the two arrives first.

A refresh result for an active slot ``x`` other than the winner replaces ``x``'s nearest neighbour when that neighbour is the winner, and otherwise when ``{code, w}`` orders before it. A repaired slot holds the neutral value until its first candidate, so the same rule gives it the lower of the two candidates.

A merge step ends in its cycle ``13 + Q`` at the earliest and a jet step in its cycle 5 at the earliest. Neither ends before every repair read has completed, and a jet step not before its jet is declared. A step with ``r`` repairs (``r > 0``) therefore takes ``max(14 + Q, r + 8)`` cycles as a merge and ``max(6, r + 8)`` as a jet, and a step without repairs ``14 + Q`` or 6. The refresh writes of a merge end in cycle 2 of the next step, so ``refresh_hold`` never delays a repair when the lanes finish on time.

Cycle figures
-------------

These figures were measured in simulation of the four units with the reference model's cases, with the sorter never stalling. The fill and the first select are counted from the fill's first cycle, and the worst loop is the specification's bound with every step at its largest number of repairs.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 3
     - 4
     - 5
     - 6
   * - merge step without repairs
     - 25
     - 22
     - 21
     - 20
   * - fill of 32 candidates
     - 199
     - 145
     - 145
     - 141
   * - load of 32 candidates
     - 37
     - 37
     - 37
     - 37
   * - first select of 32 candidates
     - 212
     - 160
     - 160
     - 157
   * - worst loop before the last jet step
     - 880
     - 835
     - 822
     - 810
   * - worst last declaration
     - 1,095
     - 998
     - 985
     - 970

With four lanes the worst event declares its last jet 998 cycles after its fill starts, 20 cycles inside the deadline of 1,018. With three lanes the worst event passes the deadline.

Jet output
----------

``jet_subtract`` takes a declared jet through five register stages to the jet FIFO and then to the stream's output register. With the FIFO empty and the sorter ready, the jet is presented six cycles after the cycle that declares it.

.. list-table::
   :header-rows: 1

   * - cycle after the declaration
     - registers that hold the jet
     - computed on the way in
   * - 1
     - ``taken_*``
     - the jet's fields, loaded at the handshake
   * - 2
     - ``product``, ``product_*``
     - density times area
   * - 3
     - ``operand_*``
     - subtraction clamped at zero (21 bits), and the factor of the eta bin from ``cfg_regs``
   * - 4
     - ``scaled_*``
     - subtracted pT times the factor, plus 512
   * - 5
     - FIFO entry
     - bits 25:10 of the product, or 0xFFFF when a higher bit is set
   * - 6
     - ``out_fields``, ``out_valid``
     - stream output

The factor is selected by ``product_eta`` in cycle 2, the cycle in which the jet enters the multiplier. The multiplier stages ``operand_*`` and ``scaled_*`` each have one clock gate, enabled by the valid bit of the stage before (``product_valid`` and ``operand_valid``). The valid bits are plain flops with a synchronous reset. ``held`` counts every jet from the handshake to the output register, so ``jet_ready`` keeps the FIFO from overflowing and ``busy`` covers the subtraction and multiplier stages. ``cfg_regs`` holds the sixteen 12-bit factors, each behind its own clock gate, and passes them to ``jet_subtract`` as one 192-bit bus, factor ``k`` in bits ``12k + 11`` to ``12k``.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - module
     - name
     - property
   * - ``merge_ctrl``
     - ``merge_pairs_two_slots``
     - a merge never pairs a slot with itself
   * - ``merge_ctrl``
     - ``merge_partner_active``
     - the partner of a merge is active
   * - ``merge_ctrl``
     - ``repair_waits_for_refresh``
     - no repair read issues while ``refresh_hold`` is high
   * - ``merge_ctrl``
     - ``deadline_needs_stall``
     - with four lanes or more, an event passes the deadline only if its fill started behind another event or a jet waited for ``jet_ready``
   * - ``pair_matrix``
     - ``repair_after_refresh``
     - a row read never reads a row with a pending column entry of an earlier step
   * - ``pair_matrix``
     - ``one_group_per_bank``
     - a bank never has a refresh row word and a pending column entry in one cycle
   * - ``pair_fill``
     - ``lanes_ahead_of_fill``
     - the fill never issues in a refresh cycle
   * - ``pair_fill``
     - ``store_returns_have_room``
     - a store word for the fill always finds the next-column register waiting for it
