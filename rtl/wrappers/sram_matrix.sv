module sram_matrix (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [3:0]  wr_lanes,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] wr_mask;

  assign wr_mask = {{16{wr_lanes[3]}}, {16{wr_lanes[2]}}, {16{wr_lanes[1]}}, {16{wr_lanes[0]}}};

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
