// The bench's top module: the self-checking bench, charoite_tb, which holds the design as dut, and beside it the
// first-jet timing check, which reads the bench's stream signals and nothing inside the design.

module charoite_bench;

  timeunit 1ns;
  timeprecision 1ps;

  charoite_tb bench ();

  first_jet_check u_first_jet_check (
    .clk         (bench.clk),
    .sample      (bench.clk_sample),
    .rst_n       (bench.rst_n),
    .cycle       (bench.cycle),
    .cand_tdata  (bench.s_cand_tdata),
    .cand_tvalid (bench.s_cand_tvalid),
    .cand_tlast  (bench.s_cand_tlast),
    .cand_tready (bench.s_cand_tready),
    .jet_tvalid  (bench.m_jet_tvalid),
    .jet_tlast   (bench.m_jet_tlast),
    .jet_tready  (bench.m_jet_tready)
  );

endmodule
