module patch_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         add,
  input  logic [4:0]   add_patch,
  input  logic [15:0]  add_pt,
  input  logic         clear,

  output logic [671:0] sums
);

  logic [20:0] sum [32];
  logic [20:0] selected;
  logic [20:0] total;

  // one adder, shared by the patches
  assign selected = sum[add_patch];
  assign total = selected + {5'd0, add_pt};

  for (genvar patch = 0; patch < 32; patch++) begin : g_patch
    logic        hit;
    logic        sum_enable;
    logic        sum_clk;
    logic [20:0] value;

    assign hit = add & (add_patch == 5'(patch));
    assign sum_enable = hit | clear | !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // a clear and an add in one cycle start the next event's sum
    always_ff @(posedge sum_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= hit ? {5'd0, add_pt} : 21'd0;
      end else begin
        value <= total;
      end
    end

    assign sum[patch] = value;
    assign sums[21*patch +: 21] = value;
  end

endmodule
