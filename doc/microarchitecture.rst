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
   * - ``jet_valid``, ``jet_pt``, ``jet_eta``, ``jet_phi``, ``jet_area``, ``jet_last``, ``jet_density``
     - out
     - 1, 21, 10, 10, 6, 1, 21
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
