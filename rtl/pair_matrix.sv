module pair_matrix #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [7:0]           fill_wr_valid,
  input  logic [47:0]          fill_wr_addr,
  input  logic [511:0]         fill_wr_data,
  output logic [7:0]           fill_wr_grant,

  input  logic [LANES*16-1:0]  lane_code,
  input  logic                 lane_refresh,
  input  logic [3:0]           lane_step,
  input  logic [4:0]           refresh_row,
  input  logic                 loop_buffer,
  input  logic                 step_start,
  output logic                 refresh_hold,

  input  logic                 row_rd_en,
  input  logic [4:0]           row_rd_row,
  input  logic [31:0]          row_rd_mask,
  output logic                 min_valid,
  output logic [4:0]           min_row,
  output logic [15:0]          min_dist,
  output logic [4:0]           min_index
);

endmodule
