module cfg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic [8:0]   access_address,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         done,
  output logic [31:0]  done_rdata,
  output logic         done_error,

  output logic         enable,

  input  logic         ingress_busy,
  input  logic [3:0]   stored,
  input  logic         core_busy,
  input  logic         jets_busy,

  input  logic         event_done,
  input  logic         dropped,
  input  logic         overrun,
  input  logic         saturated,

  output logic         table_req,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [31:0]  table_wdata,
  input  logic [31:0]  table_data,

  output logic [191:0] factors
);

  logic        idle;
  logic        table_access;
  logic        table_allowed;
  logic        table_read;
  logic [1:0]  read_pending;
  logic [31:0] register_value;
  logic [31:0] events;
  logic [31:0] dropped_count;
  logic [31:0] overrun_count;
  logic [31:0] saturated_count;
  logic        events_clk;
  logic        dropped_clk;
  logic        overrun_clk;
  logic        saturated_clk;
  logic        register_access;
  logic        factor_access;
  logic [11:0] factor_value;

  // status
  assign idle = !ingress_busy & (stored == 4'd0) & !core_busy & !jets_busy;

  // decode, the bridge having refused every unmapped offset
  assign table_access = access & access_address[8];
  assign factor_access = access & !access_address[8] & access_address[6];
  assign register_access = access & !access_address[8] & !access_address[6];
  assign table_allowed = !enable & idle;
  assign table_req = table_access & table_allowed;
  assign table_write = access_write;
  assign table_index = access_address[7:0];
  assign table_wdata = access_wdata;
  assign table_read = table_req & !access_write;

  assign factor_value = factors[12*access_address[3:0] +: 12];

  always_comb begin
    if (access_address[6]) begin
      register_value = {20'd0, factor_value};
    end else begin
      case (access_address[2:0])
        3'd0: register_value = {31'd0, enable};
        3'd1: register_value = {20'd0, stored, 6'd0, 1'b1, idle};
        3'd2: register_value = events;
        3'd3: register_value = dropped_count;
        3'd4: register_value = overrun_count;
        3'd5: register_value = saturated_count;
        default: register_value = '0;
      endcase
    end
  end

  // a table read answers two cycles later, every other access at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], table_read};
    end
  end

  assign done = (access & !table_read) | read_pending[1];
  assign done_rdata = read_pending[1] ? table_data : register_value;
  assign done_error = table_access & !table_allowed;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_access & access_write & (access_address[2:0] == 3'd0)) begin
      enable <= access_wdata[0];
    end
  end

  // counters
  clock_gate u_events_gate (
    .clk         (clk),
    .enable      (event_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (events_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      (overrun | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  clock_gate u_saturated_gate (
    .clk         (clk),
    .enable      (saturated | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (saturated_clk)
  );

  always_ff @(posedge events_clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  always_ff @(posedge overrun_clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 32'd1;
    end
  end

  always_ff @(posedge saturated_clk) begin
    if (!rst_n) begin
      saturated_count <= '0;
    end else begin
      saturated_count <= saturated_count + 32'd1;
    end
  end

  // response factors, one clock gate each
  for (genvar k = 0; k < 16; k++) begin : g_factor
    logic        factor_write;
    logic        factor_clk;
    logic [11:0] factor_q;

    assign factor_write = factor_access & access_write & (access_address[3:0] == 4'(k));

    clock_gate u_factor_gate (
      .clk         (clk),
      .enable      (factor_write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (factor_clk)
    );

    always_ff @(posedge factor_clk) begin
      if (!rst_n) begin
        factor_q <= 12'h400;
      end else begin
        factor_q <= access_wdata[11:0];
      end
    end

    assign factors[12*k +: 12] = factor_q;
  end

endmodule
