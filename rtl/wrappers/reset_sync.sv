module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first_n;

  // the first stage clears and the second sets, so the second stage's QN is the active-low reset without an inverter
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (rst_n)
  );

endmodule
