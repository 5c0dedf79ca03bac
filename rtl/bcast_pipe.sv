module bcast_pipe (
  input  logic         clk,
  input  logic [639:0] bcast_in,
  output logic [639:0] bcast_out
);

  logic [639:0] west_stage;
  logic [639:0] east_stage;

  // no reset, because the latency must hold through a core reset
  always_ff @(posedge clk) begin
    west_stage <= bcast_in;
    east_stage <= west_stage;
  end

  assign bcast_out = east_stage;

endmodule
