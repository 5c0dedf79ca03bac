module pair_fill #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fill_start,
  input  logic [5:0]           fill_count,
  input  logic                 fill_buffer,
  output logic                 fill_done,
  output logic                 fill_read_done,
  output logic [7:0]           fill_rows_done,

  output logic                 fill_rd_en,
  output logic [3:0]           fill_rd_pair,
  input  logic [63:0]          store_rd_even,
  input  logic [63:0]          store_rd_odd,

  input  logic                 refresh_issue,
  input  logic [3:0]           refresh_step,
  input  logic [35:0]          refresh_merged,
  input  logic [LANES*36-1:0]  refresh_columns,
  output logic [LANES*16-1:0]  lane_code,
  output logic                 lane_refresh,
  output logic [3:0]           lane_step,

  output logic [7:0]           fill_wr_valid,
  output logic [47:0]          fill_wr_addr,
  output logic [511:0]         fill_wr_data,
  input  logic [7:0]           fill_wr_grant
);

  localparam int TILES = 4;
  localparam int OFF_CYCLES = (16 + LANES - 1) / LANES;
  localparam int DIAGONAL_CYCLES = (6 + LANES - 1) / LANES;
  localparam int LATENCY = 5;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_FILLING,
    NEXT_FULL
  } next_state_t;

  logic        active;
  logic        buffer_q;
  logic [2:0]  last_group;

  // fetch and issue state
  logic        fetch_valid;
  logic [2:0]  fetch_row;
  logic [2:0]  fetch_column;
  logic        fetch_second;
  next_state_t next_state;
  logic        return_valid [2];
  logic        return_high [2];
  logic        fetch_begin;
  logic        high_arriving;
  logic        fetch_early;
  logic        early_fetch;
  logic        next_full;

  logic        pending_valid;
  logic [2:0]  pending_row;
  logic [2:0]  pending_column;
  logic [5:0]  pending_number;
  logic        loaded;
  logic [2:0]  current_row;
  logic [2:0]  current_column;
  logic [5:0]  current_number;
  logic [3:0]  current_cycle;
  logic [1:0]  current_tile;
  logic        current_diagonal;
  logic        pending_diagonal;
  logic        pending_reuse;
  logic        pending_ready;
  logic        issue_now;
  logic        issue_last;
  logic        load_now;
  logic        allocate_now;
  logic [1:0]  free_tile;
  logic        free_found;

  logic [35:0] row_operand [4];
  logic [35:0] row_next [4];
  logic [35:0] column_operand [4];
  logic [35:0] next_operand [4];

  // tile registers
  logic        tile_busy [TILES];
  logic [2:0]  tile_row [TILES];
  logic [2:0]  tile_column [TILES];
  logic        tile_diagonal [TILES];
  logic [5:0]  tile_number [TILES];
  logic [3:0]  tile_received [TILES];
  logic [3:0]  tile_pointer [TILES];
  logic [15:0] tile_entry [TILES][16];
  logic        tile_request [TILES];
  logic [2:0]  tile_bank [TILES];
  logic [63:0] tile_word [TILES];
  logic [5:0]  tile_address [TILES];

  // lane tags, aligned with the lane output registers
  logic        tag_fill [LATENCY];
  logic        tag_refresh [LATENCY];
  logic [3:0]  tag_step [LATENCY];
  logic [1:0]  tag_tile [LATENCY];

  logic [35:0] fill_a [LANES];
  logic [35:0] fill_b [LANES];

  // event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      buffer_q <= 1'b0;
      last_group <= '0;
    end else if (fill_start) begin
      active <= 1'b1;
      buffer_q <= fill_buffer;
      last_group <= 3'((fill_count - 6'd1) >> 2);
    end else if (fill_done) begin
      active <= 1'b0;
    end
  end

  // store reads: group 0 for the first diagonal tile, then the column group of each
  // off-diagonal tile, because later diagonal tiles reuse the row group kept in row_next
  assign pending_reuse = pending_diagonal && (pending_row != 3'd0);
  assign high_arriving = return_valid[1] && return_high[1];
  assign next_full = (next_state == NEXT_FULL) || ((next_state == NEXT_FILLING) && high_arriving);

  // while no tile is loaded, the pending tile takes the next group in the cycle its upper pair
  // arrives, so the following group can be requested before that
  assign fetch_early = (next_state == NEXT_FILLING) && !high_arriving && !loaded && pending_valid && !pending_reuse;
  assign fetch_begin = fetch_valid && !fetch_second && !early_fetch && ((next_state == NEXT_EMPTY) || fetch_early || (next_full && load_now && !pending_reuse));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_row <= '0;
      fetch_column <= '0;
      fetch_second <= 1'b0;
      fill_rd_en <= 1'b0;
      fill_rd_pair <= '0;
    end else if (fill_start) begin
      fetch_valid <= 1'b1;
      fetch_row <= '0;
      fetch_column <= '0;
      fetch_second <= 1'b1;
      fill_rd_en <= 1'b1;
      fill_rd_pair <= '0;
    end else begin
      fill_rd_en <= fetch_begin || fetch_second;
      fill_rd_pair <= {fetch_column, fetch_second};
      if (fetch_begin) begin
        fetch_second <= 1'b1;
      end else if (fetch_second) begin
        fetch_second <= 1'b0;
        if (fetch_column != last_group) begin
          fetch_column <= fetch_column + 3'd1;
        end else if (fetch_row + 3'd1 < last_group) begin
          fetch_row <= fetch_row + 3'd1;
          fetch_column <= fetch_row + 3'd2;
        end else begin
          fetch_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      return_valid[0] <= fill_rd_en;
      return_valid[1] <= return_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    return_high[0] <= fill_rd_pair[0];
    return_high[1] <= return_high[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= NEXT_EMPTY;
    end else if (fill_start || fetch_begin) begin
      next_state <= NEXT_FILLING;
    end else if (load_now && !pending_reuse) begin
      next_state <= early_fetch ? NEXT_FILLING : NEXT_EMPTY;
    end else if (high_arriving) begin
      next_state <= NEXT_FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_fetch <= 1'b0;
    end else if (fill_start) begin
      early_fetch <= 1'b0;
    end else if (fetch_begin && fetch_early) begin
      early_fetch <= 1'b1;
    end else if (load_now && !pending_reuse) begin
      early_fetch <= 1'b0;
    end
  end

  // candidate registers
  logic next_low_clock;
  logic next_high_clock;
  logic row_clock;
  logic row_next_clock;
  logic column_clock;
  logic load_row;
  logic load_row_next;
  logic load_column;

  clock_gate u_next_low_gate (
    .clk         (clk),
    .enable      (return_valid[1] && !return_high[1]),
    .test_enable (scan_en),
    .gated_clk   (next_low_clock)
  );

  clock_gate u_next_high_gate (
    .clk         (clk),
    .enable      (return_valid[1] && return_high[1]),
    .test_enable (scan_en),
    .gated_clk   (next_high_clock)
  );

  logic [35:0] next_low [2];
  logic [35:0] next_high [2];

  always_ff @(posedge next_low_clock) begin
    next_low[0] <= {store_rd_even[54:39], store_rd_even[35:16]};
    next_low[1] <= {store_rd_odd[54:39], store_rd_odd[35:16]};
  end

  always_ff @(posedge next_high_clock) begin
    next_high[0] <= {store_rd_even[54:39], store_rd_even[35:16]};
    next_high[1] <= {store_rd_odd[54:39], store_rd_odd[35:16]};
  end

  // the upper pair may be taken in the cycle it arrives, which saves a cycle on every tile
  assign next_operand[0] = next_low[0];
  assign next_operand[1] = next_low[1];
  assign next_operand[2] = high_arriving ? {store_rd_even[54:39], store_rd_even[35:16]} : next_high[0];
  assign next_operand[3] = high_arriving ? {store_rd_odd[54:39], store_rd_odd[35:16]} : next_high[1];

  assign load_row = load_now && pending_diagonal;
  assign load_column = load_now && !pending_diagonal;
  assign load_row_next = load_now && !pending_diagonal && (pending_column == pending_row + 3'd1);

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_row),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  clock_gate u_row_next_gate (
    .clk         (clk),
    .enable      (load_row_next),
    .test_enable (scan_en),
    .gated_clk   (row_next_clock)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (load_column),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    always_ff @(posedge row_clock) begin
      row_operand[k] <= (pending_row == 3'd0) ? next_operand[k] : row_next[k];
    end

    always_ff @(posedge row_next_clock) begin
      row_next[k] <= next_operand[k];
    end

    always_ff @(posedge column_clock) begin
      column_operand[k] <= next_operand[k];
    end
  end

  // tile sequence
  assign pending_diagonal = (pending_row == pending_column);
  assign pending_ready = pending_valid && (pending_reuse || next_full);
  assign free_found = !tile_busy[0] || !tile_busy[1] || !tile_busy[2] || !tile_busy[3];

  always_comb begin
    free_tile = 2'd3;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (!tile_busy[k]) begin
        free_tile = 2'(k);
      end
    end
  end

  assign allocate_now = loaded && !refresh_issue && (current_cycle == '0) && free_found;
  assign issue_now = loaded && !refresh_issue && ((current_cycle != '0) || free_found);
  assign issue_last = issue_now && (current_cycle == (current_diagonal ? 4'(DIAGONAL_CYCLES - 1) : 4'(OFF_CYCLES - 1)));
  assign load_now = (!loaded || issue_last) && pending_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_row <= '0;
      pending_column <= '0;
      pending_number <= '0;
      loaded <= 1'b0;
      current_row <= '0;
      current_column <= '0;
      current_number <= '0;
      current_cycle <= '0;
      current_tile <= '0;
      current_diagonal <= 1'b0;
    end else if (fill_start) begin
      pending_valid <= 1'b1;
      pending_row <= '0;
      pending_column <= '0;
      pending_number <= '0;
      loaded <= 1'b0;
    end else begin
      if (allocate_now) begin
        current_tile <= free_tile;
      end

      if (issue_now) begin
        current_cycle <= current_cycle + 4'd1;
      end

      if (load_now) begin
        loaded <= 1'b1;
        current_row <= pending_row;
        current_column <= pending_column;
        current_number <= pending_number;
        current_diagonal <= pending_diagonal;
        current_cycle <= '0;
        pending_number <= pending_number + 6'd1;
        if (pending_column != last_group) begin
          pending_column <= pending_column + 3'd1;
        end else if (pending_row != last_group) begin
          pending_row <= pending_row + 3'd1;
          pending_column <= pending_row + 3'd1;
        end else begin
          pending_valid <= 1'b0;
        end
      end else if (issue_last) begin
        loaded <= 1'b0;
      end
    end
  end

  assign fill_done = active && !fill_start && !pending_valid && !loaded && !tile_busy[0] && !tile_busy[1] && !tile_busy[2] && !tile_busy[3];

  // the store is free after the last request, and a row group is complete once every
  // tile up to the group's last one has been written
  logic [5:0] oldest_open;

  assign fill_read_done = active && !fetch_valid && !fetch_second;

  always_comb begin
    oldest_open = pending_valid ? pending_number : 6'd63;
    if (loaded && (current_cycle == '0)) begin
      oldest_open = current_number;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_busy[tile] && (tile_number[tile] < oldest_open)) begin
        oldest_open = tile_number[tile];
      end
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_rows_done
    logic [6:0] last_number;

    assign last_number = 7'(group + 1) * 7'({1'b0, last_group} + 7'd1) - 7'(1 + group * (group + 1) / 2);
    assign fill_rows_done[group] = !active || (3'(group) > last_group) || (last_number < {1'b0, oldest_open});
  end

  // lane operands, pairs in row order inside a tile
  function automatic logic [3:0] diagonal_pair(input int index);
    case (index)
      0: return 4'b0001;
      1: return 4'b0010;
      2: return 4'b0011;
      3: return 4'b0110;
      4: return 4'b0111;
      default: return 4'b1011;
    endcase
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    always_comb begin
      logic [3:0] pair_rows;

      fill_a[lane] = row_operand[0];
      fill_b[lane] = column_operand[0];
      for (int cycle = 0; cycle < OFF_CYCLES; cycle++) begin
        pair_rows = diagonal_pair(cycle * LANES + lane);
        if (current_cycle == 4'(cycle)) begin
          if (current_diagonal) begin
            if (cycle * LANES + lane < 6) begin
              fill_a[lane] = row_operand[pair_rows[3:2]];
              fill_b[lane] = row_operand[pair_rows[1:0]];
            end
          end else if (cycle * LANES + lane < 16) begin
            fill_a[lane] = row_operand[((cycle * LANES + lane) / 4) % 4];
            fill_b[lane] = column_operand[(cycle * LANES + lane) % 4];
          end
        end
      end
    end
  end

  // lanes, with the refresh ahead of the fill
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dist_lane u_lane (
      .clk       (clk),
      .operand_a (refresh_issue ? refresh_merged : fill_a[lane]),
      .operand_b (refresh_issue ? refresh_columns[36*lane +: 36] : fill_b[lane]),
      .code      (lane_code[16*lane +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        tag_fill[stage] <= 1'b0;
        tag_refresh[stage] <= 1'b0;
      end
    end else begin
      tag_fill[0] <= issue_now;
      tag_refresh[0] <= refresh_issue;
      for (int stage = 1; stage < LATENCY; stage++) begin
        tag_fill[stage] <= tag_fill[stage-1];
        tag_refresh[stage] <= tag_refresh[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= refresh_issue ? refresh_step : current_cycle;
    tag_tile[0] <= allocate_now ? free_tile : current_tile;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_step[stage] <= tag_step[stage-1];
      tag_tile[stage] <= tag_tile[stage-1];
    end
  end

  assign lane_refresh = tag_refresh[LATENCY-1];
  assign lane_step = tag_step[LATENCY-1];

  // tile registers
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic       result_here;
    logic       allocate_here;
    logic       granted;
    logic [3:0] words;
    logic       word_ready;

    assign result_here = tag_fill[LATENCY-1] && (tag_tile[LATENCY-1] == 2'(tile));
    assign allocate_here = allocate_now && (free_tile == 2'(tile));
    assign words = tile_diagonal[tile] ? 4'd4 : 4'd8;
    assign tile_bank[tile] = tile_row[tile] ^ tile_column[tile];
    assign granted = tile_request[tile] && fill_wr_grant[tile_bank[tile]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_busy[tile] <= 1'b0;
      end else if (allocate_here) begin
        tile_busy[tile] <= 1'b1;
      end else if (granted && (tile_pointer[tile] == words - 4'd1)) begin
        tile_busy[tile] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        tile_row[tile] <= current_row;
        tile_column[tile] <= current_column;
        tile_diagonal[tile] <= current_diagonal;
        tile_number[tile] <= current_number;
        tile_received[tile] <= '0;
        tile_pointer[tile] <= '0;
      end else begin
        if (result_here) begin
          tile_received[tile] <= tile_received[tile] + 4'd1;
        end
        if (granted) begin
          tile_pointer[tile] <= tile_pointer[tile] + 4'd1;
        end
      end
    end

    // entries, one clock gate each
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_entry
        localparam int OFF_PAIR = 4 * row + column;
        localparam int LOW = (row < column) ? row : column;
        localparam int HIGH = (row < column) ? column : row;
        localparam int DIAGONAL_PAIR = (LOW == 0) ? HIGH - 1 : (LOW == 1) ? HIGH + 1 : 5;
        logic        write_off;
        logic        write_diagonal;
        logic        entry_clock;
        logic [15:0] entry_value;
        logic [15:0] entry_q;

        assign write_off = result_here && !tile_diagonal[tile] && (tag_step[LATENCY-1] == 4'(OFF_PAIR / LANES));

        if (row == column) begin : g_own
          assign write_diagonal = result_here && tile_diagonal[tile] && (tag_step[LATENCY-1] == 4'd0);
          assign entry_value = tile_diagonal[tile] ? 16'hFFFF : lane_code[16*(OFF_PAIR % LANES) +: 16];
        end else begin : g_pair
          assign write_diagonal = result_here && tile_diagonal[tile] && (tag_step[LATENCY-1] == 4'(DIAGONAL_PAIR / LANES));
          assign entry_value = tile_diagonal[tile] ? lane_code[16*(DIAGONAL_PAIR % LANES) +: 16] : lane_code[16*(OFF_PAIR % LANES) +: 16];
        end

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (write_off || write_diagonal),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_q <= entry_value;
        end

        assign tile_entry[tile][OFF_PAIR] = entry_q;
      end
    end

    // rows of an off-diagonal tile leave as soon as they are complete, its columns at the end
    always_comb begin
      if (tile_diagonal[tile]) begin
        word_ready = (tile_received[tile] == 4'(DIAGONAL_CYCLES));
      end else if (tile_pointer[tile][2]) begin
        word_ready = (tile_received[tile] == 4'(OFF_CYCLES));
      end else begin
        word_ready = 1'b0;
        for (int row = 0; row < 4; row++) begin
          if (tile_pointer[tile][1:0] == 2'(row)) begin
            word_ready = (tile_received[tile] > 4'((4 * row + 3) / LANES));
          end
        end
      end
    end

    // a tile writes its bank only after every older tile of that bank
    always_comb begin
      tile_request[tile] = tile_busy[tile] && word_ready;
      for (int other = 0; other < TILES; other++) begin
        if (other != tile && tile_busy[other] && (tile_bank[other] == tile_bank[tile]) && (tile_number[other] < tile_number[tile])) begin
          tile_request[tile] = 1'b0;
        end
      end
    end

    always_comb begin
      if (tile_pointer[tile][2]) begin
        tile_address[tile] = {buffer_q, tile_column[tile], tile_pointer[tile][1:0]};
        for (int lane = 0; lane < 4; lane++) begin
          tile_word[tile][16*lane +: 16] = tile_entry[tile][{lane[1:0], tile_pointer[tile][1:0]}];
        end
      end else begin
        tile_address[tile] = {buffer_q, tile_row[tile], tile_pointer[tile][1:0]};
        for (int lane = 0; lane < 4; lane++) begin
          tile_word[tile][16*lane +: 16] = tile_entry[tile][{tile_pointer[tile][1:0], lane[1:0]}];
        end
      end
    end
  end

  // one request for each bank
  // the fields sit at fixed positions, because a field placed at a variable offset becomes a
  // part-select with a negative offset in the netlist, which a simulator reads as zero
  always_comb begin
    fill_wr_valid = '0;
    fill_wr_addr = '0;
    fill_wr_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_request[tile] && (tile_bank[tile] == 3'(bank))) begin
          fill_wr_valid[bank] = 1'b1;
          fill_wr_addr[6*bank +: 6] = tile_address[tile];
          fill_wr_data[64*bank +: 64] = tile_word[tile];
        end
      end
    end
  end

  // assertions
  lanes_ahead_of_fill: assert property (@(posedge clk) disable iff (!rst_n)
    refresh_issue |-> !issue_now);

  store_returns_have_room: assert property (@(posedge clk) disable iff (!rst_n)
    return_valid[1] |-> next_state == NEXT_FILLING);

endmodule
