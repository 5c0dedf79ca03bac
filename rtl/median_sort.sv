module median_sort (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         copy,
  input  logic [2:0]   copy_slot,
  input  logic [671:0] sums,
  output logic         ready,
  output logic         density_done,

  input  logic [2:0]   density_slot,
  output logic [20:0]  density
);

  logic [671:0] held;
  logic         copy_clk;
  logic         busy;
  logic [2:0]   slot;
  logic [4:0]   select_bit;
  logic         column_valid;
  logic         column_last;
  logic [31:0]  column;
  logic [31:0]  column_next;
  logic [31:0]  mask;
  logic [4:0]   rank;
  logic [20:0]  result;
  logic [31:0]  zero_members;
  logic [5:0]   zeros;
  logic [6:0]   excess;
  logic         take_zero;
  logic [20:0]  result_next;
  logic [20:0]  slot_density [8];

  // copy of the sums
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    held <= sums;
  end

  // radix select of the sixteenth smallest, one bit a cycle from the top
  for (genvar patch = 0; patch < 32; patch++) begin : g_column
    logic [31:0] widened;

    assign widened = {11'd0, held[21*patch +: 21]};
    assign column_next[patch] = widened[select_bit];
  end

  assign zero_members = mask & ~column;

  always_comb begin
    zeros = '0;
    for (int patch = 0; patch < 32; patch++) begin
      zeros = zeros + {5'd0, zero_members[patch]};
    end
  end

  // counting the rank from zero lets one subtraction give both the comparison and the rank among the ones
  assign excess = {2'd0, rank} - {1'b0, zeros};
  assign take_zero = excess[6];
  assign result_next = {result[19:0], !take_zero};
  assign density_done = busy & column_valid & column_last;
  assign ready = !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      column_valid <= 1'b0;
    end else if (copy) begin
      busy <= 1'b1;
      column_valid <= 1'b0;
    end else if (busy) begin
      column_valid <= 1'b1;
      if (density_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      slot <= copy_slot;
      select_bit <= 5'd20;
      column_last <= 1'b0;
      mask <= '1;
      rank <= 5'd15;
    end else if (busy) begin
      if (!column_last) begin
        select_bit <= select_bit - 5'd1;
        column_last <= select_bit == 5'd0;
        column <= column_next;
      end
      if (column_valid) begin
        mask <= take_zero ? zero_members : mask & column;
        rank <= take_zero ? rank : excess[4:0];
        result <= result_next;
      end
    end
  end

  // density of each store slot
  always_ff @(posedge clk) begin
    if (density_done) begin
      slot_density[slot] <= result_next;
    end
  end

  assign density = slot_density[density_slot];

endmodule
