module charoite (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic [63:0]  s_cand_tdata,
  input  logic         s_cand_tvalid,
  input  logic         s_cand_tlast,
  output logic         s_cand_tready,
  input  logic [639:0] bcast_in,
  output logic [639:0] bcast_out,
  output logic [63:0]  m_jet_tdata,
  output logic         m_jet_tvalid,
  output logic         m_jet_tlast,
  input  logic         m_jet_tready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_cand_tready <= 1'b0;
      m_jet_tvalid <= 1'b0;
      m_jet_tlast <= 1'b0;
    end else begin
      s_cand_tready <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
    end
  end

  // the error response register has no reset
  always_ff @(posedge hclk) begin
    if (hsel && htrans[1] && hready) begin
      error_q <= hsize != 3'b010;
    end
  end

  assign hresp = error_q;
  assign hrdata = '0;
  assign m_jet_tdata = '0;
  assign bcast_out = bcast_in;
  assign scan_out = scan_in;

endmodule
