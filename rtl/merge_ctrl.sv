module merge_ctrl #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ready_valid,
  input  logic [2:0]           ready_slot,
  input  logic [5:0]           ready_count,
  output logic                 ready_take,

  output logic                 store_rd_en,
  output logic [2:0]           store_rd_slot,
  output logic [3:0]           store_rd_pair,
  input  logic [63:0]          store_rd_even,
  input  logic [63:0]          store_rd_odd,
  output logic                 slot_release,
  output logic [2:0]           release_slot,

  output logic [2:0]           density_slot,
  input  logic [20:0]          density,

  output logic                 table_req,
  output logic [7:0]           table_index,
  input  logic [31:0]          table_data,

  output logic                 jet_valid,
  output logic [20:0]          jet_pt,
  output logic [9:0]           jet_eta,
  output logic [9:0]           jet_phi,
  output logic [5:0]           jet_area,
  output logic                 jet_last,
  output logic [20:0]          jet_density,
  output logic [5:0]           jet_count,
  output logic [15:0]          jet_leading,
  input  logic                 jet_ready,

  output logic                 event_done,
  output logic                 overrun,
  output logic                 core_busy,

  output logic                 fill_start,
  output logic [5:0]           fill_count,
  output logic                 fill_buffer,
  input  logic                 fill_done,
  input  logic                 fill_read_done,
  input  logic [7:0]           fill_rows_done,
  input  logic                 fill_rd_en,
  input  logic [3:0]           fill_rd_pair,

  output logic                 refresh_issue,
  output logic [3:0]           refresh_step,
  output logic [35:0]          refresh_merged,
  output logic [LANES*36-1:0]  refresh_columns,
  input  logic [LANES*16-1:0]  lane_code,
  input  logic                 lane_refresh,
  input  logic [3:0]           lane_step,

  output logic                 step_start,
  output logic [4:0]           refresh_row,
  output logic                 loop_buffer,
  input  logic                 refresh_hold,
  output logic                 row_rd_en,
  output logic [4:0]           row_rd_row,
  output logic [31:0]          row_rd_mask,
  input  logic                 min_valid,
  input  logic [4:0]           min_row,
  input  logic [15:0]          min_dist,
  input  logic [4:0]           min_index
);

  localparam int STEPS = (32 + LANES - 1) / LANES;
  localparam int MERGE_LAST = 13 + STEPS;
  localparam int JET_LAST = 5;
  localparam logic [10:0] DEADLINE = 11'd1018;
  localparam logic [20:0] NEUTRAL = {16'hFFFF, 5'd31};

  typedef enum logic [1:0] {
    LOOP_IDLE,
    LOOP_LOAD,
    LOOP_STEP
  } loop_state_t;

  function automatic logic [7:0] index_of(input logic [20:0] pt);
    logic [7:0] index;

    index = {3'b000, pt[4:0]};
    for (int m = 4; m < 21; m++) begin
      if (pt[m]) begin
        index = 8'(8 * (m - 2)) + 8'((pt >> (m - 3)) & 21'd7);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] limited(input logic [15:0] beam);
    return (beam == 16'hFFFF) ? 16'hFFFE : beam;
  endfunction

  function automatic logic [31:0] patch_mask(input logic [63:0] word);
    return 32'd1 << {word[25:24] ^ 2'b10, word[35:33] ^ 3'b100};
  endfunction

  function automatic logic [5:0] ones(input logic [31:0] mask);
    logic [5:0] count;

    count = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count = count + 6'(mask[bit_index]);
    end
    return count;
  endfunction

  // working set
  logic [20:0] ws_pt [32];
  logic [9:0]  ws_eta [32];
  logic [9:0]  ws_phi [32];
  logic [15:0] ws_scale [32];
  logic [15:0] ws_beam [32];
  logic [31:0] ws_mask [32];
  logic [4:0]  ws_nn_index [32];
  logic [15:0] ws_nn_dist [32];
  logic [5:0]  ws_count [32];
  logic [15:0] ws_leading [32];
  logic [31:0] active_bits;

  // event state
  logic        fill_busy;
  logic        filled_valid;
  logic        next_buffer;
  logic [2:0]  fill_slot_q;
  logic [5:0]  fill_count_q;
  logic        fill_buffer_q;
  logic [20:0] fill_density_q;
  logic [10:0] fill_cycles;
  logic        fill_waited;
  logic        fill_loaded;

  loop_state_t loop_state;
  logic [2:0]  loop_slot;
  logic [5:0]  loop_count;
  logic [20:0] loop_density;
  logic [10:0] loop_cycles;
  logic        loop_waited;
  logic [5:0]  load_cycle;
  logic [6:0]  step_cycle;

  logic        load_begin;
  logic        load_ready;
  logic [5:0]  load_row;
  logic        row_group_ready;
  logic        reads_clear;
  logic        loading;
  logic        stepping;
  logic        stall_now;
  logic        load_read;
  logic        load_reading;
  logic [15:0] odd_pt;
  logic [5:0]  load_pairs;
  logic        load_row_read;
  logic        load_data;
  logic [4:0]  load_data_pair;
  logic        load_index;
  logic        load_beam;
  logic [4:0]  load_beam_slot;
  logic        load_end;
  logic        step_end;
  logic        loop_finish;

  // select and step registers
  logic [26:0] node_a [4];
  logic [26:0] node_a_q [4];
  logic [26:0] node_b;
  logic [4:0]  select_index;
  logic        select_merge;
  logic [4:0]  select_partner;
  logic        select_last;

  logic        merge_q;
  logic [4:0]  winner_q;
  logic [20:0] sum_q;
  logic [31:0] union_q;
  logic [5:0]  merged_count_q;
  logic [15:0] merged_leading_q;
  logic [4:0]  winner;
  logic [4:0]  loser;
  logic        winner_is_selected;
  logic [31:0] repair_set;
  logic [31:0] repair_pending;
  logic        repair_issue;
  logic [4:0]  repair_row;
  logic [3:0]  repair_flight;
  logic        repairs_clear;
  logic        jet_declaring;
  logic        jet_declared;
  logic        last_declared;

  logic        result_valid_q;
  logic [4:0]  result_row_q;
  logic [20:0] result_q;

  logic [LANES-1:0] repair_before_lane;
  logic [20:0] accumulator;
  logic [20:0] accumulator_next;

  assign loading = (loop_state == LOOP_LOAD);
  assign stepping = (loop_state == LOOP_STEP);
  assign stall_now = jet_valid && !jet_ready;
  assign jet_declaring = jet_valid && jet_ready;

  // fill start
  // the load reads a pair every other cycle, so that each candidate's pT reaches the table
  // index in the cycle of its table request
  assign load_pairs = (loop_count + 6'd1) >> 1;
  assign load_reading = loading && (load_cycle < {load_pairs[4:0], 1'b0});
  assign load_read = load_reading && !load_cycle[0];
  assign fill_start = ready_valid && !fill_busy && !filled_valid && !load_reading;
  assign ready_take = fill_start;
  assign density_slot = ready_slot;
  assign fill_count = ready_count;
  assign fill_buffer = next_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      filled_valid <= 1'b0;
      next_buffer <= 1'b0;
      fill_slot_q <= '0;
      fill_count_q <= '0;
      fill_buffer_q <= 1'b0;
      fill_density_q <= '0;
      fill_cycles <= '0;
      fill_waited <= 1'b0;
      fill_loaded <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_busy <= 1'b1;
        next_buffer <= !next_buffer;
        fill_slot_q <= ready_slot;
        fill_count_q <= ready_count;
        fill_buffer_q <= next_buffer;
        fill_density_q <= density;
        fill_cycles <= 11'd1;
        fill_waited <= (loop_state != LOOP_IDLE);
      end else if (fill_cycles != '1) begin
        fill_cycles <= fill_cycles + 11'd1;
      end

      if (fill_done) begin
        fill_busy <= 1'b0;
        filled_valid <= !fill_loaded && !load_begin;
      end else if (load_begin) begin
        filled_valid <= 1'b0;
      end

      if (fill_done) begin
        fill_loaded <= 1'b0;
      end else if (load_begin) begin
        fill_loaded <= fill_busy;
      end
    end
  end

  // loop sequence
  // the load may start while the fill still writes the matrix, once the fill has read the
  // store, because each row read waits for its row group
  assign load_end = loading && (load_cycle >= loop_count + 6'd4) && (load_row == loop_count) && reads_clear;
  assign loop_finish = step_end && (last_declared || (jet_declaring && jet_last));
  assign load_ready = filled_valid || (fill_busy && !fill_loaded && fill_read_done);
  assign load_begin = load_ready && ((loop_state == LOOP_IDLE) || loop_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
      loop_slot <= '0;
      loop_count <= '0;
      loop_buffer <= 1'b0;
      loop_density <= '0;
      loop_cycles <= '0;
      loop_waited <= 1'b0;
      load_cycle <= '0;
      step_cycle <= '0;
    end else begin
      if (load_begin) begin
        loop_state <= LOOP_LOAD;
        loop_slot <= fill_slot_q;
        loop_count <= fill_count_q;
        loop_buffer <= fill_buffer_q;
        loop_density <= fill_density_q;
        loop_cycles <= (fill_cycles == '1) ? fill_cycles : fill_cycles + 11'd1;
        loop_waited <= fill_waited || stall_now;
        load_cycle <= '0;
      end else begin
        if (loop_finish) begin
          loop_state <= LOOP_IDLE;
        end else if (load_end) begin
          loop_state <= LOOP_STEP;
        end
        if (loop_cycles != '1) begin
          loop_cycles <= loop_cycles + 11'd1;
        end
        loop_waited <= loop_waited || stall_now;
        if (loading && (load_cycle != '1)) begin
          load_cycle <= load_cycle + 6'd1;
        end
      end

      if (load_end || step_end) begin
        step_cycle <= '0;
      end else if (step_cycle != '1) begin
        step_cycle <= step_cycle + 7'd1;
      end
    end
  end

  assign slot_release = load_end;
  assign release_slot = loop_slot;
  assign core_busy = fill_busy || filled_valid || (loop_state != LOOP_IDLE);
  assign step_start = stepping && (step_cycle == '0);

  // store port, shared by the fill and the load
  assign store_rd_en = load_read || fill_rd_en;
  assign store_rd_slot = load_read ? loop_slot : fill_slot_q;
  assign store_rd_pair = load_read ? load_cycle[4:1] : fill_rd_pair;

  // load schedule
  assign row_group_ready = !(fill_busy && fill_loaded) || fill_rows_done[load_row[4:2]];
  assign load_row_read = loading && (load_row < loop_count) && row_group_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_row <= '0;
    end else if (load_begin) begin
      load_row <= '0;
    end else if (load_row_read) begin
      load_row <= load_row + 6'd1;
    end
  end

  assign load_data = loading && (load_cycle >= 6'd2) && !load_cycle[0] && (load_cycle < {load_pairs[4:0], 1'b0} + 6'd2);
  assign load_data_pair = 5'(load_cycle[5:1] - 5'd1);
  assign load_index = loading && (load_cycle >= 6'd2) && (load_cycle - 6'd2 < loop_count);
  assign load_beam = loading && (load_cycle >= 6'd5) && (load_cycle - 6'd5 < loop_count);
  assign load_beam_slot = 5'(load_cycle - 6'd5);

  // table port
  logic merged_index;

  always_ff @(posedge clk) begin
    if (load_data) begin
      odd_pt <= store_rd_odd[15:0];
    end
  end

  assign merged_index = stepping && merge_q && (step_cycle == 7'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_req <= 1'b0;
      table_index <= '0;
    end else begin
      table_req <= load_index || merged_index;
      if (load_index) begin
        table_index <= index_of({5'b00000, load_cycle[0] ? odd_pt : store_rd_even[15:0]});
      end else if (merged_index) begin
        table_index <= index_of(sum_q);
      end
    end
  end

  // select, first levels: lower slots sit on the left, so the right side wins only when strictly less
  function automatic logic [26:0] lesser(input logic [26:0] left, input logic [26:0] right);
    return (right[26:11] < left[26:11]) ? right : left;
  endfunction

  always_comb begin
    logic [26:0] leaf [32];
    logic [26:0] level_one [16];
    logic [26:0] level_two [8];

    for (int x = 0; x < 32; x++) begin
      leaf[x][26:11] = !active_bits[x] ? 16'hFFFF : (ws_nn_dist[x] < ws_beam[x]) ? ws_nn_dist[x] : ws_beam[x];
      leaf[x][10:6] = 5'(x);
      leaf[x][5] = (ws_nn_dist[x] <= ws_beam[x]) && (ws_nn_dist[x] != 16'hFFFF);
      leaf[x][4:0] = ws_nn_index[x];
    end
    for (int node = 0; node < 16; node++) begin
      level_one[node] = lesser(leaf[2*node], leaf[2*node+1]);
    end
    for (int node = 0; node < 8; node++) begin
      level_two[node] = lesser(level_one[2*node], level_one[2*node+1]);
    end
    for (int node = 0; node < 4; node++) begin
      node_a[node] = lesser(level_two[2*node], level_two[2*node+1]);
    end
  end

  always_ff @(posedge clk) begin
    node_a_q <= node_a;
  end

  // select, last levels
  assign node_b = lesser(lesser(node_a_q[0], node_a_q[1]), lesser(node_a_q[2], node_a_q[3]));

  always_ff @(posedge clk) begin
    if (stepping && (step_cycle == 7'd1)) begin
      select_index <= node_b[10:6];
      select_merge <= node_b[5];
      select_partner <= node_b[4:0];
      select_last <= ((active_bits & ~(32'd1 << node_b[10:6])) == '0);
    end
  end

  // pair read and winner
  logic [20:0] selected_pt;
  logic [20:0] partner_pt;
  logic [31:0] selected_mask;
  logic [31:0] partner_mask;
  logic [5:0]  selected_count;
  logic [5:0]  partner_count;
  logic [15:0] selected_leading;
  logic [15:0] partner_leading;
  logic [31:0] points_to_selected;
  logic [31:0] points_to_partner;
  logic        pair_read;
  logic [4:0]  kept;
  logic [9:0]  kept_eta;
  logic [9:0]  kept_phi;

  assign selected_pt = ws_pt[select_index];
  assign partner_pt = ws_pt[select_partner];
  assign selected_mask = ws_mask[select_index];
  assign partner_mask = ws_mask[select_partner];
  assign selected_count = ws_count[select_index];
  assign partner_count = ws_count[select_partner];
  assign selected_leading = ws_leading[select_index];
  assign partner_leading = ws_leading[select_partner];
  assign winner_is_selected = (selected_pt > partner_pt) || ((selected_pt == partner_pt) && (select_index < select_partner));
  assign winner = winner_is_selected ? select_index : select_partner;

  // the axis that stays: the jet's, or the winner's for the refresh
  assign kept = select_merge ? winner : select_index;
  assign kept_eta = ws_eta[kept];
  assign kept_phi = ws_phi[kept];
  assign loser = winner_is_selected ? select_partner : select_index;
  assign pair_read = stepping && (step_cycle == 7'd2);

  for (genvar x = 0; x < 32; x++) begin : g_pointer
    assign points_to_selected[x] = active_bits[x] && (ws_nn_index[x] == select_index);
    assign points_to_partner[x] = active_bits[x] && (ws_nn_index[x] == select_partner);
  end

  always_comb begin
    if (select_merge) begin
      repair_set = (winner_is_selected ? points_to_partner : points_to_selected) & ~(32'd1 << select_index) & ~(32'd1 << select_partner);
    end else begin
      repair_set = points_to_selected & ~(32'd1 << select_index);
    end
  end

  // active slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bits <= '0;
    end else if (load_begin) begin
      active_bits <= (fill_count_q == 6'd32) ? '1 : ((32'd1 << fill_count_q[4:0]) - 32'd1);
    end else if (pair_read) begin
      active_bits <= active_bits & ~(32'd1 << (select_merge ? loser : select_index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_q <= 1'b0;
      winner_q <= '0;
    end else if (pair_read) begin
      merge_q <= select_merge;
      winner_q <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_read) begin
      sum_q <= selected_pt + partner_pt;
      union_q <= selected_mask | partner_mask;
      merged_count_q <= selected_count + partner_count;
      merged_leading_q <= (selected_leading > partner_leading) ? selected_leading : partner_leading;
    end
  end

  // jet output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jet_valid <= 1'b0;
      jet_pt <= '0;
      jet_eta <= '0;
      jet_phi <= '0;
      jet_area <= '0;
      jet_last <= 1'b0;
      jet_density <= '0;
      jet_count <= '0;
      jet_leading <= '0;
      jet_declared <= 1'b0;
      last_declared <= 1'b0;
    end else begin
      if (pair_read && !select_merge) begin
        jet_valid <= 1'b1;
        jet_pt <= selected_pt;
        jet_eta <= kept_eta;
        jet_phi <= kept_phi;
        jet_area <= ones(selected_mask);
        jet_last <= select_last;
        jet_density <= loop_density;
        jet_count <= selected_count;
        jet_leading <= selected_leading;
      end else if (jet_declaring) begin
        jet_valid <= 1'b0;
      end

      if (step_start || load_begin) begin
        jet_declared <= 1'b0;
        last_declared <= 1'b0;
      end else if (jet_declaring) begin
        jet_declared <= 1'b1;
        last_declared <= jet_last;
      end
    end
  end

  assign event_done = jet_declaring && jet_last;
  assign overrun = event_done && (loop_cycles > DEADLINE);

  // repairs, one row read a cycle from the fourth cycle of the step
  always_comb begin
    repair_row = '0;
    for (int x = 31; x >= 0; x--) begin
      if (repair_pending[x]) begin
        repair_row = 5'(x);
      end
    end
  end

  assign repair_issue = stepping && (step_cycle >= 7'd3) && (repair_pending != '0) && !refresh_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_pending <= '0;
      repair_flight <= '0;
    end else begin
      if (pair_read) begin
        repair_pending <= repair_set;
      end else if (repair_issue) begin
        repair_pending <= repair_pending & ~(32'd1 << repair_row);
      end
      repair_flight <= {repair_flight[2:0], row_rd_en};
    end
  end

  assign reads_clear = !row_rd_en && (repair_flight == '0);
  assign repairs_clear = (repair_pending == '0) && reads_clear;

  assign step_end = stepping && (step_cycle >= 7'd3) && repairs_clear && (merge_q ? (step_cycle >= 7'(MERGE_LAST)) : ((step_cycle >= 7'(JET_LAST)) && (jet_declared || jet_declaring)));

  // row reads of the load and of the repairs share the matrix read port
  assign row_rd_en = load_row_read || repair_issue;
  assign row_rd_row = load_row_read ? load_row[4:0] : repair_row;
  assign row_rd_mask = active_bits & ~(32'd1 << row_rd_row) & ~((stepping && merge_q) ? (32'd1 << winner_q) : 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= min_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_row_q <= min_row;
    result_q <= {min_dist, min_index};
  end

  // recombination and table entry of the merged candidate
  logic recombine;
  logic merged_entry;

  assign recombine = stepping && merge_q && (step_cycle == 7'd3);
  assign merged_entry = stepping && merge_q && (step_cycle == 7'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_row <= '0;
      refresh_merged <= '0;
      refresh_issue <= 1'b0;
      refresh_step <= '0;
    end else begin
      if (pair_read && select_merge) begin
        refresh_merged[19:0] <= {kept_phi, kept_eta};
      end
      if (merged_entry) begin
        refresh_row <= winner_q;
        refresh_merged[35:20] <= table_data[31:16];
      end
      refresh_issue <= stepping && merge_q && (step_cycle >= 7'd7) && (step_cycle < 7'(7 + STEPS));
      refresh_step <= 4'(step_cycle - 7'd7);
    end
  end

  // refresh operands, columns LANES * step + lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_refresh_column
    always_comb begin
      refresh_columns[36*lane +: 36] = '0;
      for (int step = 0; step < STEPS; step++) begin
        if ((refresh_step == 4'(step)) && (step * LANES + lane < 32)) begin
          refresh_columns[36*lane +: 36] = {ws_scale[step * LANES + lane], ws_phi[step * LANES + lane], ws_eta[step * LANES + lane]};
        end
      end
    end
  end

  // running row minimum of the merged candidate over the lane results
  always_comb begin
    logic [5:0]  column;
    logic [20:0] candidate;

    accumulator_next = accumulator;
    for (int lane = 0; lane < LANES; lane++) begin
      column = 6'(lane_step * LANES + lane);
      candidate = NEUTRAL;
      if ((32 % LANES == 0) || (column < 6'd32)) begin
        candidate[4:0] = column[4:0];
        candidate[20:5] = (active_bits[column[4:0]] && (column[4:0] != winner_q)) ? lane_code[16*lane +: 16] : 16'hFFFF;
        if (candidate < accumulator_next) begin
          accumulator_next = candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_read) begin
      accumulator <= NEUTRAL;
    end else if (lane_refresh) begin
      accumulator <= accumulator_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_repair_order
    assign repair_before_lane[lane] = (result_q < {lane_code[16*lane +: 16], winner_q});
  end

  // working-set entries
  for (genvar x = 0; x < 32; x++) begin : g_entry
    localparam int LANE = x % LANES;
    localparam int STEP = x / LANES;
    logic [63:0] word;
    logic        write_data;
    logic        write_recombine;
    logic        write_table;
    logic        write_beam;
    logic        neutral;
    logic        merged_final;
    logic        lane_hit;
    logic        repair_hit;
    logic        write_neighbour;
    logic [20:0] lane_candidate;
    logic        take_lane;
    logic        take_repair;
    logic [20:0] neighbour_next;
    logic        position_clock;
    logic        pt_clock;
    logic        scale_clock;
    logic        beam_clock;
    logic        neighbour_clock;
    logic [9:0]  eta_q;
    logic [9:0]  phi_q;
    logic [20:0] pt_q;
    logic [31:0] mask_q;
    logic [5:0]  count_q;
    logic [15:0] leading_q;
    logic [15:0] scale_q;
    logic [15:0] beam_q;
    logic [20:0] neighbour_q;

    assign word = (x % 2 == 0) ? store_rd_even : store_rd_odd;
    assign write_data = load_data && (load_data_pair == 5'(x / 2));
    assign write_recombine = recombine && (winner_q == 5'(x));
    assign write_table = merged_entry && (winner_q == 5'(x));
    assign write_beam = load_beam && (load_beam_slot == 5'(x));
    assign neutral = load_begin || (pair_read && (repair_set[x] || (select_merge && (winner == 5'(x)))));
    assign merged_final = stepping && merge_q && (step_cycle == 7'(MERGE_LAST)) && (winner_q == 5'(x));
    assign lane_hit = lane_refresh && (lane_step == 4'(STEP)) && active_bits[x] && (winner_q != 5'(x));
    assign repair_hit = result_valid_q && (result_row_q == 5'(x));
    assign write_neighbour = neutral || merged_final || take_lane || take_repair;

    // a neighbour that is the merged slot takes the new distance, any other only a nearer one;
    // the three comparisons run side by side so that the update is one comparator deep
    assign lane_candidate = {lane_code[16*LANE +: 16], winner_q};
    assign take_lane = lane_hit && ((neighbour_q[4:0] == winner_q) || (lane_candidate < neighbour_q));
    assign take_repair = repair_hit && (take_lane ? repair_before_lane[LANE] : (result_q < neighbour_q));

    always_comb begin
      if (neutral) begin
        neighbour_next = NEUTRAL;
      end else if (merged_final) begin
        neighbour_next = accumulator;
      end else if (take_repair) begin
        neighbour_next = result_q;
      end else begin
        neighbour_next = lane_candidate;
      end
    end

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (write_data),
      .test_enable (scan_en),
      .gated_clk   (position_clock)
    );

    clock_gate u_pt_gate (
      .clk         (clk),
      .enable      (write_data || write_recombine),
      .test_enable (scan_en),
      .gated_clk   (pt_clock)
    );

    clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (write_data || write_table),
      .test_enable (scan_en),
      .gated_clk   (scale_clock)
    );

    clock_gate u_beam_gate (
      .clk         (clk),
      .enable      (write_beam || write_table),
      .test_enable (scan_en),
      .gated_clk   (beam_clock)
    );

    clock_gate u_neighbour_gate (
      .clk         (clk),
      .enable      (write_neighbour),
      .test_enable (scan_en),
      .gated_clk   (neighbour_clock)
    );

    always_ff @(posedge position_clock) begin
      eta_q <= word[25:16];
      phi_q <= word[35:26];
    end

    // count and leading pT are written exactly when pT is, so they share its gate
    always_ff @(posedge pt_clock) begin
      pt_q <= write_data ? {5'b00000, word[15:0]} : sum_q;
      mask_q <= write_data ? patch_mask(word) : union_q;
      count_q <= write_data ? 6'd1 : merged_count_q;
      leading_q <= write_data ? word[15:0] : merged_leading_q;
    end

    always_ff @(posedge scale_clock) begin
      scale_q <= write_data ? word[54:39] : table_data[31:16];
    end

    always_ff @(posedge beam_clock) begin
      beam_q <= limited(table_data[15:0]);
    end

    always_ff @(posedge neighbour_clock) begin
      neighbour_q <= neighbour_next;
    end

    assign ws_eta[x] = eta_q;
    assign ws_phi[x] = phi_q;
    assign ws_pt[x] = pt_q;
    assign ws_mask[x] = mask_q;
    assign ws_count[x] = count_q;
    assign ws_leading[x] = leading_q;
    assign ws_scale[x] = scale_q;
    assign ws_beam[x] = beam_q;
    assign ws_nn_dist[x] = neighbour_q[20:5];
    assign ws_nn_index[x] = neighbour_q[4:0];
  end

  // assertions
  merge_pairs_two_slots: assert property (@(posedge clk) disable iff (!rst_n)
    pair_read && select_merge |-> select_index != select_partner);

  merge_partner_active: assert property (@(posedge clk) disable iff (!rst_n)
    pair_read && select_merge |-> active_bits[select_partner]);

  repair_waits_for_refresh: assert property (@(posedge clk) disable iff (!rst_n)
    repair_issue |-> !refresh_hold);

  // the budget holds for four lanes or more
  if (LANES >= 4) begin : g_deadline_check
    deadline_needs_stall: assert property (@(posedge clk) disable iff (!rst_n)
      overrun |-> loop_waited || stall_now);
  end

endmodule
