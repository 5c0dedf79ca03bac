module dist_lane (
  input  logic        clk,
  input  logic [35:0] operand_a,
  input  logic [35:0] operand_b,
  output logic [15:0] code
);

  logic [35:0]        a_q;
  logic [35:0]        b_q;
  logic signed [10:0] eta_difference;
  logic signed [10:0] phi_difference;
  logic signed [21:0] eta_product;
  logic signed [21:0] phi_product;
  logic [15:0]        smaller_scale;
  logic [19:0]        eta_square_q;
  logic [19:0]        phi_square_q;
  logic [15:0]        scale_q;
  logic [20:0]        radius_square;
  logic [31:0]        product;
  logic [31:0]        product_q;
  logic [5:0]         exponent_q;
  logic [4:0]         leading;
  logic [6:0]         position;
  logic               zero_q;
  logic [6:0]         position_q;
  logic [9:0]         mantissa_q;
  logic [31:0]        normalised;
  logic [6:0]         code_exponent;
  logic [15:0]        code_next;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // differences and squares
  assign eta_difference = {a_q[9], a_q[9:0]} - {b_q[9], b_q[9:0]};
  assign phi_difference = {a_q[19], a_q[19:10]} - {b_q[19], b_q[19:10]};
  assign eta_product = eta_difference * eta_difference;
  assign phi_product = phi_difference * phi_difference;
  assign smaller_scale = (a_q[35:20] < b_q[35:20]) ? a_q[35:20] : b_q[35:20];

  always_ff @(posedge clk) begin
    eta_square_q <= eta_product[19:0];
    phi_square_q <= phi_product[19:0];
    scale_q <= smaller_scale;
  end

  // scaled distance
  assign radius_square = {1'b0, eta_square_q} + {1'b0, phi_square_q};
  assign product = radius_square * {1'b1, scale_q[9:0]};

  always_ff @(posedge clk) begin
    product_q <= product;
    exponent_q <= scale_q[15:10];
  end

  // leading one, exponent and mantissa
  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (product_q[bit_index]) begin
        leading = bit_index[4:0];
      end
    end
  end

  // a nonzero product is at least 1024, so the position is never below 10 and the
  // ten bits under the leading one always exist
  assign position = {2'b00, leading} + {1'b0, exponent_q};
  assign normalised = product_q << (5'd31 - leading);

  always_ff @(posedge clk) begin
    zero_q <= (product_q == '0);
    position_q <= position;
    mantissa_q <= normalised[30:21];
  end

  // code
  assign code_exponent = position_q - 7'd9;

  always_comb begin
    if (zero_q) begin
      code_next = '0;
    end else if (position_q > 7'd72) begin
      code_next = 16'hFFFF;
    end else begin
      code_next = {code_exponent[5:0], mantissa_q};
    end
  end

  always_ff @(posedge clk) begin
    code <= code_next;
  end

endmodule
