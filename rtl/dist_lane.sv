module dist_lane (
  input  logic        clk,
  input  logic [35:0] operand_a,
  input  logic [35:0] operand_b,
  output logic [15:0] code
);

endmodule
