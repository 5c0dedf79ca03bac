module pair_matrix #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [7:0]           fill_wr_valid,
  input  logic [47:0]          fill_wr_addr,
  input  logic [511:0]         fill_wr_data,
  output logic [7:0]           fill_wr_grant,

  input  logic [LANES*16-1:0]  lane_code,
  input  logic                 lane_refresh,
  input  logic [3:0]           lane_step,
  input  logic [4:0]           refresh_row,
  input  logic                 loop_buffer,
  input  logic                 step_start,
  output logic                 refresh_hold,

  input  logic                 row_rd_en,
  input  logic [4:0]           row_rd_row,
  input  logic [31:0]          row_rd_mask,
  output logic                 min_valid,
  output logic [4:0]           min_row,
  output logic [15:0]          min_dist,
  output logic [4:0]           min_index
);

  logic [2:0]  merged_group;
  logic [1:0]  merged_lane;
  logic [3:0]  column_pending [8];
  logic [7:0]  earlier_step;
  logic [7:0]  row_word_now;
  logic [7:0]  column_now_bank;
  logic [1:0]  column_entry [8];

  logic        bank_wr_en [8];
  logic [5:0]  bank_wr_addr [8];
  logic [63:0] bank_wr_data [8];
  logic [3:0]  bank_wr_lanes [8];
  logic [63:0] bank_rd_data [8];

  logic        read_valid_q;
  logic [4:0]  read_row_q;
  logic [31:0] read_mask_q;
  logic        word_valid_q;
  logic [4:0]  word_row_q;
  logic [63:0] word_q [8];
  logic [3:0]  word_mask_q [8];
  logic        bank_valid_q;
  logic [4:0]  bank_row_q;
  logic [20:0] bank_minimum_q [8];

  assign merged_group = refresh_row[4:2];
  assign merged_lane = refresh_row[1:0];

  // bank b takes column group b ^ (w >> 2) of the merged row and keeps its own four
  // results, so that its writes need no selection across the row
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0]  group;
    logic [3:0]  arriving;
    logic [15:0] arrival [4];
    logic [15:0] held [4];
    logic [63:0] row_word;
    logic [3:0]  row_lanes;
    logic [3:0]  column_first;
    logic [3:0]  pending_next;

    assign group = bank[2:0] ^ merged_group;

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic [4:0] column;
      logic [3:0] step;
      logic [3:0] lane;

      assign column = {group, entry[1:0]};
      assign step = 4'(column / 5'(LANES));
      assign lane = 4'(column % 5'(LANES));
      assign arriving[entry] = lane_refresh && (lane_step == step);

      always_comb begin
        arrival[entry] = lane_code[15:0];
        for (int source = 1; source < LANES; source++) begin
          if (lane == 4'(source)) begin
            arrival[entry] = lane_code[16*source +: 16];
          end
        end
      end

      logic [15:0] held_q;

      always_ff @(posedge clk) begin
        if (arriving[entry]) begin
          held_q <= arrival[entry];
        end
      end

      assign held[entry] = held_q;

      assign row_word[16*entry +: 16] = arriving[entry] ? arrival[entry] : held[entry];
    end

    // the row word leaves with the group's last result, and the column entries follow one a
    // cycle, skipping the diagonal
    assign row_word_now[bank] = arriving[3];
    assign row_lanes = (group == merged_group) ? ~(4'b0001 << merged_lane) : 4'b1111;
    assign column_now_bank[bank] = (column_pending[bank] != '0);

    always_comb begin
      column_entry[bank] = 2'd3;
      for (int entry = 3; entry >= 0; entry--) begin
        if (column_pending[bank][entry]) begin
          column_entry[bank] = entry[1:0];
        end
      end
    end

    assign column_first = column_now_bank[bank] ? (4'b0001 << column_entry[bank]) : 4'b0000;

    always_comb begin
      pending_next = column_pending[bank] & ~column_first;
      if (row_word_now[bank]) begin
        pending_next = row_lanes;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_pending[bank] <= '0;
        earlier_step[bank] <= 1'b0;
      end else begin
        column_pending[bank] <= pending_next;
        earlier_step[bank] <= (step_start || earlier_step[bank]) && (pending_next != '0);
      end
    end

    assign fill_wr_grant[bank] = fill_wr_valid[bank] && !row_word_now[bank] && !column_now_bank[bank];

    always_comb begin
      bank_wr_en[bank] = row_word_now[bank] || column_now_bank[bank] || fill_wr_valid[bank];
      if (row_word_now[bank]) begin
        bank_wr_addr[bank] = {loop_buffer, refresh_row};
        bank_wr_data[bank] = row_word;
        bank_wr_lanes[bank] = row_lanes;
      end else if (column_now_bank[bank]) begin
        bank_wr_addr[bank] = {loop_buffer, group, column_entry[bank]};
        bank_wr_data[bank] = {4{held[column_entry[bank]]}};
        bank_wr_lanes[bank] = 4'b0001 << merged_lane;
      end else begin
        bank_wr_addr[bank] = fill_wr_addr[6*bank +: 6];
        bank_wr_data[bank] = fill_wr_data[64*bank +: 64];
        bank_wr_lanes[bank] = 4'b1111;
      end
    end

    sram_matrix u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .wr_en    (bank_wr_en[bank]),
      .wr_addr  (bank_wr_addr[bank]),
      .wr_data  (bank_wr_data[bank]),
      .wr_lanes (bank_wr_lanes[bank]),
      .rd_en    (row_rd_en),
      .rd_addr  ({loop_buffer, row_rd_row}),
      .rd_data  (bank_rd_data[bank])
    );
  end

  assign refresh_hold = (earlier_step != '0);

  // row read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      bank_valid_q <= 1'b0;
      min_valid <= 1'b0;
    end else begin
      read_valid_q <= row_rd_en;
      word_valid_q <= read_valid_q;
      bank_valid_q <= word_valid_q;
      min_valid <= bank_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= row_rd_row;
    read_mask_q <= row_rd_mask;
    word_row_q <= read_row_q;
    bank_row_q <= word_row_q;
  end

  // read registers and each bank's minimum
  for (genvar bank = 0; bank < 8; bank++) begin : g_reduce
    logic [2:0]  read_group;
    logic [2:0]  word_group;
    logic [15:0] key [4];
    logic [15:0] pair_key [2];
    logic [1:0]  pair_entry [2];
    logic [15:0] best_key;
    logic [1:0]  best_entry;

    assign read_group = bank[2:0] ^ read_row_q[4:2];
    assign word_group = bank[2:0] ^ word_row_q[4:2];

    always_ff @(posedge clk) begin
      word_q[bank] <= bank_rd_data[bank];
      word_mask_q[bank] <= read_mask_q[4*read_group +: 4];
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_key
      assign key[entry] = word_mask_q[bank][entry] ? word_q[bank][16*entry +: 16] : 16'hFFFF;
    end

    // columns rise with the entry inside a bank, so the later entry wins only when strictly less
    for (genvar half = 0; half < 2; half++) begin : g_pair
      assign pair_key[half] = (key[2*half+1] < key[2*half]) ? key[2*half+1] : key[2*half];
      assign pair_entry[half] = (key[2*half+1] < key[2*half]) ? 2'(2 * half + 1) : 2'(2 * half);
    end

    assign best_key = (pair_key[1] < pair_key[0]) ? pair_key[1] : pair_key[0];
    assign best_entry = (pair_key[1] < pair_key[0]) ? pair_entry[1] : pair_entry[0];

    always_ff @(posedge clk) begin
      bank_minimum_q[bank] <= {best_key, word_group, best_entry};
    end
  end

  // row minimum over the banks, by code and then by column
  logic [20:0] level_one [4];
  logic [20:0] level_two [2];
  logic [20:0] row_minimum;

  for (genvar node = 0; node < 4; node++) begin : g_level_one
    assign level_one[node] = (bank_minimum_q[2*node+1] < bank_minimum_q[2*node]) ? bank_minimum_q[2*node+1] : bank_minimum_q[2*node];
  end

  for (genvar node = 0; node < 2; node++) begin : g_level_two
    assign level_two[node] = (level_one[2*node+1] < level_one[2*node]) ? level_one[2*node+1] : level_one[2*node];
  end

  assign row_minimum = (level_two[1] < level_two[0]) ? level_two[1] : level_two[0];

  always_ff @(posedge clk) begin
    min_row <= bank_row_q;
    min_dist <= row_minimum[20:5];
    min_index <= row_minimum[4:0];
  end

  // assertions
  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    logic pending_read;

    assign pending_read = (row_rd_row[4:2] == (bank[2:0] ^ merged_group)) && column_pending[bank][row_rd_row[1:0]];

    repair_after_refresh: assert property (@(posedge clk) disable iff (!rst_n)
      row_rd_en && earlier_step[bank] |-> !pending_read);

    one_group_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      row_word_now[bank] |-> !column_now_bank[bank]);
  end

endmodule
