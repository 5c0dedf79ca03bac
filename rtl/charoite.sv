module charoite #(
  parameter int LANES = 4
) (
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

  logic                core_rst_n;
  logic                port_rst_n;
  logic                enable;

  logic                alloc;
  logic [2:0]          alloc_slot;
  logic                slot_free_next;
  logic                ingress_table_req;
  logic [7:0]          ingress_table_index;
  logic                ingress_grant;
  logic                store_wr_en;
  logic [2:0]          store_wr_slot;
  logic [4:0]          store_wr_index;
  logic [63:0]         store_wr_data;
  logic                event_stored;
  logic [2:0]          event_slot;
  logic [5:0]          event_count;
  logic                patch_add;
  logic [4:0]          patch_index;
  logic [15:0]         patch_pt;
  logic [671:0]        patch_sums;
  logic                median_ready;
  logic                density_done;
  logic                dropped;
  logic                ingress_busy;
  logic [3:0]          stored;

  logic                ready_valid;
  logic [2:0]          ready_slot;
  logic [5:0]          ready_count;
  logic                ready_take;
  logic                store_rd_en;
  logic [2:0]          store_rd_slot;
  logic [3:0]          store_rd_pair;
  logic [63:0]         store_rd_even;
  logic [63:0]         store_rd_odd;
  logic                slot_release;
  logic [2:0]          release_slot;
  logic [2:0]          density_slot;
  logic [20:0]         density;
  logic                table_req;
  logic [7:0]          table_index;
  logic [31:0]         table_data;
  logic                jet_valid;
  logic                jet_ready;
  logic [20:0]         jet_pt;
  logic [9:0]          jet_eta;
  logic [9:0]          jet_phi;
  logic [5:0]          jet_area;
  logic                jet_last;
  logic [20:0]         jet_density;
  logic [5:0]          jet_count;
  logic [15:0]         jet_leading;
  logic                event_done;
  logic                overrun;
  logic                saturated;
  logic                core_busy;
  logic                jets_busy;

  logic                fill_start;
  logic [5:0]          fill_count;
  logic                fill_buffer;
  logic                fill_done;
  logic                fill_read_done;
  logic [7:0]          fill_rows_done;
  logic                fill_rd_en;
  logic [3:0]          fill_rd_pair;
  logic                refresh_issue;
  logic [3:0]          refresh_step;
  logic [35:0]         refresh_merged;
  logic [LANES*36-1:0] refresh_columns;
  logic [LANES*16-1:0] lane_code;
  logic                lane_refresh;
  logic [3:0]          lane_step;
  logic [7:0]          fill_wr_valid;
  logic [47:0]         fill_wr_addr;
  logic [511:0]        fill_wr_data;
  logic [7:0]          fill_wr_grant;
  logic                step_start;
  logic [4:0]          refresh_row;
  logic                loop_buffer;
  logic                refresh_hold;
  logic                row_rd_en;
  logic [4:0]          row_rd_row;
  logic [31:0]         row_rd_mask;
  logic                min_valid;
  logic [4:0]          min_row;
  logic [15:0]         min_dist;
  logic [4:0]          min_index;

  logic                access;
  logic [8:0]          access_address;
  logic                access_write;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic [31:0]         access_rdata;
  logic                access_error;
  logic                host_table_req;
  logic                host_table_write;
  logic [7:0]          host_table_index;
  logic [31:0]         host_table_wdata;
  logic [191:0]        factors;

  // the chains are stitched after placement
  assign scan_out = '0;

  // core reset
  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  // a second synchroniser drives only the stream ports' forcing, so that its path to the pins stays short
  reset_sync u_port_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (port_rst_n)
  );

  // broadcast
  bcast_pipe u_bcast (
    .clk       (clk),
    .bcast_in  (bcast_in),
    .bcast_out (bcast_out)
  );

  // candidates in
  cand_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .enable         (enable),
    .s_cand_tdata   (s_cand_tdata),
    .s_cand_tvalid  (s_cand_tvalid),
    .s_cand_tlast   (s_cand_tlast),
    .s_cand_tready  (s_cand_tready),
    .alloc          (alloc),
    .alloc_slot     (alloc_slot),
    .slot_free_next (slot_free_next),
    .table_req      (ingress_table_req),
    .table_index    (ingress_table_index),
    .table_grant    (ingress_grant),
    .table_data     (table_data),
    .store_wr_en    (store_wr_en),
    .store_wr_slot  (store_wr_slot),
    .store_wr_index (store_wr_index),
    .store_wr_data  (store_wr_data),
    .event_stored   (event_stored),
    .event_slot     (event_slot),
    .event_count    (event_count),
    .patch_add      (patch_add),
    .patch_index    (patch_index),
    .patch_pt       (patch_pt),
    .median_ready   (median_ready),
    .drop           (dropped),
    .busy           (ingress_busy)
  );

  cand_store u_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .alloc_slot     (alloc_slot),
    .slot_free_next (slot_free_next),
    .wr_en          (store_wr_en),
    .wr_slot        (store_wr_slot),
    .wr_index       (store_wr_index),
    .wr_data        (store_wr_data),
    .event_stored   (event_stored),
    .event_slot     (event_slot),
    .event_count    (event_count),
    .density_done   (density_done),
    .ready_valid    (ready_valid),
    .ready_slot     (ready_slot),
    .ready_count    (ready_count),
    .ready_take     (ready_take),
    .store_rd_en    (store_rd_en),
    .store_rd_slot  (store_rd_slot),
    .store_rd_pair  (store_rd_pair),
    .store_rd_even  (store_rd_even),
    .store_rd_odd   (store_rd_odd),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .stored         (stored)
  );

  // density
  patch_accum u_patch (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .add       (patch_add),
    .add_patch (patch_index),
    .add_pt    (patch_pt),
    .clear     (event_stored),
    .sums      (patch_sums)
  );

  median_sort u_median (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .copy         (event_stored),
    .copy_slot    (event_slot),
    .sums         (patch_sums),
    .ready        (median_ready),
    .density_done (density_done),
    .density_slot (density_slot),
    .density      (density)
  );

  invpt_table u_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_req      (table_req),
    .core_index    (table_index),
    .ingress_req   (ingress_table_req),
    .ingress_index (ingress_table_index),
    .ingress_grant (ingress_grant),
    .host_req      (host_table_req),
    .host_write    (host_table_write),
    .host_index    (host_table_index),
    .host_wdata    (host_table_wdata),
    .table_data    (table_data)
  );

  // clustering core
  merge_ctrl #(
    .LANES (LANES)
  ) u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ready_valid     (ready_valid),
    .ready_slot      (ready_slot),
    .ready_count     (ready_count),
    .ready_take      (ready_take),
    .store_rd_en     (store_rd_en),
    .store_rd_slot   (store_rd_slot),
    .store_rd_pair   (store_rd_pair),
    .store_rd_even   (store_rd_even),
    .store_rd_odd    (store_rd_odd),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .density_slot    (density_slot),
    .density         (density),
    .table_req       (table_req),
    .table_index     (table_index),
    .table_data      (table_data),
    .jet_valid       (jet_valid),
    .jet_pt          (jet_pt),
    .jet_eta         (jet_eta),
    .jet_phi         (jet_phi),
    .jet_area        (jet_area),
    .jet_last        (jet_last),
    .jet_density     (jet_density),
    .jet_count       (jet_count),
    .jet_leading     (jet_leading),
    .jet_ready       (jet_ready),
    .event_done      (event_done),
    .overrun         (overrun),
    .core_busy       (core_busy),
    .fill_start      (fill_start),
    .fill_count      (fill_count),
    .fill_buffer     (fill_buffer),
    .fill_done       (fill_done),
    .fill_read_done  (fill_read_done),
    .fill_rows_done  (fill_rows_done),
    .fill_rd_en      (fill_rd_en),
    .fill_rd_pair    (fill_rd_pair),
    .refresh_issue   (refresh_issue),
    .refresh_step    (refresh_step),
    .refresh_merged  (refresh_merged),
    .refresh_columns (refresh_columns),
    .lane_code       (lane_code),
    .lane_refresh    (lane_refresh),
    .lane_step       (lane_step),
    .step_start      (step_start),
    .refresh_row     (refresh_row),
    .loop_buffer     (loop_buffer),
    .refresh_hold    (refresh_hold),
    .row_rd_en       (row_rd_en),
    .row_rd_row      (row_rd_row),
    .row_rd_mask     (row_rd_mask),
    .min_valid       (min_valid),
    .min_row         (min_row),
    .min_dist        (min_dist),
    .min_index       (min_index)
  );

  pair_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_start      (fill_start),
    .fill_count      (fill_count),
    .fill_buffer     (fill_buffer),
    .fill_done       (fill_done),
    .fill_read_done  (fill_read_done),
    .fill_rows_done  (fill_rows_done),
    .fill_rd_en      (fill_rd_en),
    .fill_rd_pair    (fill_rd_pair),
    .store_rd_even   (store_rd_even),
    .store_rd_odd    (store_rd_odd),
    .refresh_issue   (refresh_issue),
    .refresh_step    (refresh_step),
    .refresh_merged  (refresh_merged),
    .refresh_columns (refresh_columns),
    .lane_code       (lane_code),
    .lane_refresh    (lane_refresh),
    .lane_step       (lane_step),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .fill_wr_grant   (fill_wr_grant)
  );

  pair_matrix #(
    .LANES (LANES)
  ) u_matrix (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_addr  (fill_wr_addr),
    .fill_wr_data  (fill_wr_data),
    .fill_wr_grant (fill_wr_grant),
    .lane_code     (lane_code),
    .lane_refresh  (lane_refresh),
    .lane_step     (lane_step),
    .refresh_row   (refresh_row),
    .loop_buffer   (loop_buffer),
    .step_start    (step_start),
    .refresh_hold  (refresh_hold),
    .row_rd_en     (row_rd_en),
    .row_rd_row    (row_rd_row),
    .row_rd_mask   (row_rd_mask),
    .min_valid     (min_valid),
    .min_row       (min_row),
    .min_dist      (min_dist),
    .min_index     (min_index)
  );

  // jets out
  jet_subtract u_jets (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .jet_valid    (jet_valid),
    .jet_ready    (jet_ready),
    .jet_pt       (jet_pt),
    .jet_eta      (jet_eta),
    .jet_phi      (jet_phi),
    .jet_area     (jet_area),
    .jet_last     (jet_last),
    .jet_density  (jet_density),
    .jet_count    (jet_count),
    .jet_leading  (jet_leading),
    .factors      (factors),
    .m_jet_tdata  (m_jet_tdata),
    .m_jet_tvalid (m_jet_tvalid),
    .m_jet_tlast  (m_jet_tlast),
    .m_jet_tready (m_jet_tready),
    .busy         (jets_busy),
    .saturated    (saturated)
  );

  // configuration
  ahb_bridge u_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .access         (access),
    .access_address (access_address),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .done           (access_done),
    .done_rdata     (access_rdata),
    .done_error     (access_error)
  );

  cfg_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_address (access_address),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .done           (access_done),
    .done_rdata     (access_rdata),
    .done_error     (access_error),
    .enable         (enable),
    .ingress_busy   (ingress_busy),
    .stored         (stored),
    .core_busy      (core_busy),
    .jets_busy      (jets_busy),
    .event_done     (event_done),
    .dropped        (dropped),
    .overrun        (overrun),
    .saturated      (saturated),
    .table_req      (host_table_req),
    .table_write    (host_table_write),
    .table_index    (host_table_index),
    .table_wdata    (host_table_wdata),
    .table_data     (table_data),
    .factors        (factors)
  );

endmodule
