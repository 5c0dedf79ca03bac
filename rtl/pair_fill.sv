module pair_fill #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fill_start,
  input  logic [5:0]           fill_count,
  input  logic                 fill_buffer,
  output logic                 fill_done,

  output logic                 fill_rd_en,
  output logic [3:0]           fill_rd_pair,
  input  logic [63:0]          store_rd_even,
  input  logic [63:0]          store_rd_odd,

  input  logic                 refresh_issue,
  input  logic [3:0]           refresh_step,
  input  logic [35:0]          refresh_merged,
  input  logic [LANES*36-1:0]  refresh_columns,
  output logic [LANES*16-1:0]  lane_code,
  output logic                 lane_refresh,
  output logic [3:0]           lane_step,

  output logic [7:0]           fill_wr_valid,
  output logic [47:0]          fill_wr_addr,
  output logic [511:0]         fill_wr_data,
  input  logic [7:0]           fill_wr_grant
);

endmodule
