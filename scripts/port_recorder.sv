module port_recorder (
  input logic         clk,
  input logic         hclk,
  input logic         s_cand_tready,
  input logic [639:0] bcast_out,
  input logic [63:0]  m_jet_tdata,
  input logic         m_jet_tvalid,
  input logic         m_jet_tlast,
  input logic [31:0]  hrdata,
  input logic         hreadyout,
  input logic         hresp,
  input logic [7:0]   scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  int trace;
  string path;

  initial begin
    if (!$value$plusargs("ports_trace=%s", path)) begin
      $fatal(1, "port recorder: no +ports_trace=FILE");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "port recorder: can't open %s", path);
    end
    $fdisplay(trace, "ports s_cand_tready:1 bcast_out:640 m_jet_tdata:64 m_jet_tvalid:1 m_jet_tlast:1 hrdata:32 hreadyout:1 hresp:1 scan_out:8");
  end

  // Values are written at the end of the edge's time step, once the flops and everything behind them have settled,
  // so that the order in which the simulator runs processes at the edge can't change the record.
  always @(posedge clk) begin
    $fstrobe(trace, "clk %0d %h %h %h %h %h %h %h %h %h", $time, s_cand_tready, bcast_out, m_jet_tdata, m_jet_tvalid,
             m_jet_tlast, hrdata, hreadyout, hresp, scan_out);
  end

  always @(posedge hclk) begin
    $fstrobe(trace, "hclk %0d %h %h %h %h %h %h %h %h %h", $time, s_cand_tready, bcast_out, m_jet_tdata, m_jet_tvalid,
             m_jet_tlast, hrdata, hreadyout, hresp, scan_out);
  end

  final begin
    $fdisplay(trace, "end");
    $fclose(trace);
  end

endmodule

bind charoite port_recorder u_port_recorder (
  .clk           (clk),
  .hclk          (hclk),
  .s_cand_tready (s_cand_tready),
  .bcast_out     (bcast_out),
  .m_jet_tdata   (m_jet_tdata),
  .m_jet_tvalid  (m_jet_tvalid),
  .m_jet_tlast   (m_jet_tlast),
  .hrdata        (hrdata),
  .hreadyout     (hreadyout),
  .hresp         (hresp),
  .scan_out      (scan_out)
);
