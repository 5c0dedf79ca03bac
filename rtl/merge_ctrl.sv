module merge_ctrl #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ready_valid,
  input  logic [2:0]           ready_slot,
  input  logic [5:0]           ready_count,
  output logic                 ready_take,

  output logic                 store_rd_en,
  output logic [2:0]           store_rd_slot,
  output logic [3:0]           store_rd_pair,
  input  logic [63:0]          store_rd_even,
  input  logic [63:0]          store_rd_odd,
  output logic                 slot_release,
  output logic [2:0]           release_slot,

  output logic [2:0]           density_slot,
  input  logic [20:0]          density,

  output logic                 table_req,
  output logic [7:0]           table_index,
  input  logic [31:0]          table_data,

  output logic                 jet_valid,
  output logic [20:0]          jet_pt,
  output logic [9:0]           jet_eta,
  output logic [9:0]           jet_phi,
  output logic [5:0]           jet_area,
  output logic                 jet_last,
  output logic [20:0]          jet_density,
  input  logic                 jet_ready,

  output logic                 event_done,
  output logic                 overrun,
  output logic                 core_busy,

  output logic                 fill_start,
  output logic [5:0]           fill_count,
  output logic                 fill_buffer,
  input  logic                 fill_done,
  input  logic                 fill_rd_en,
  input  logic [3:0]           fill_rd_pair,

  output logic                 refresh_issue,
  output logic [3:0]           refresh_step,
  output logic [35:0]          refresh_merged,
  output logic [LANES*36-1:0]  refresh_columns,
  input  logic [LANES*16-1:0]  lane_code,
  input  logic                 lane_refresh,
  input  logic [3:0]           lane_step,

  output logic                 step_start,
  output logic [4:0]           refresh_row,
  output logic                 loop_buffer,
  input  logic                 refresh_hold,
  output logic                 row_rd_en,
  output logic [4:0]           row_rd_row,
  output logic [31:0]          row_rd_mask,
  input  logic                 min_valid,
  input  logic [4:0]           min_row,
  input  logic [15:0]          min_dist,
  input  logic [4:0]           min_index
);

endmodule
