module ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        access,
  output logic [8:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic        fabric_rst_n;
  logic        core_live;
  logic        ready_seen;
  logic        acknowledge_seen;
  logic        core_flag;

  logic        ready_q;
  logic        error_q;
  logic        cut;
  logic        started;
  logic [31:0] read_data;
  logic [8:0]  address;
  logic        write;
  logic        transfer;
  logic        mapped;
  logic        refused;
  logic        start;
  logic        load;

  logic        request;
  logic [8:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;

  logic        core_ready;
  logic        request_seen;
  logic        performing;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  // fabric side resets
  reset_sync u_fabric_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .rst_n       (fabric_rst_n)
  );

  // the core-reset flag rises with rst_n at once and falls only after the core's ready indication has crossed
  reset_sync u_core_reset_seen (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .rst_n       (core_live)
  );

  sync_cell u_ready_sync (
    .clk   (hclk),
    .rst_n (core_live),
    .d     (core_ready),
    .q     (ready_seen)
  );

  assign core_flag = !core_live | !ready_seen;

  sync_cell u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (core_live),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // address phase
  assign transfer = ready_q & !cut & hsel & hready & htrans[1];
  assign mapped = (haddr[11:10] == 2'b01) | ((haddr[11:5] == 7'd0) & (haddr[4:2] <= 3'd5)) | (haddr[11:6] == 6'b000100);
  assign refused = core_flag | (hsize != 3'b010) | (haddr[1:0] != 2'b00) | !mapped;

  // data phase
  // ready_q and error_q are hreadyout and hresp: 10 idle, 00 waiting, 01 and 11 the two error cycles. cut turns
  // the last edge's 10 into 01.
  // core_live falls asynchronously, so the held registers load without it and the request register alone takes it
  // at the request edge.
  assign load = !ready_q & !error_q & ready_seen & !started & !request & !acknowledge_seen;
  assign start = load & core_live;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      cut <= 1'b0;
      started <= 1'b0;
      read_data <= '0;
    end else if (cut) begin
      error_q <= 1'b1;
      cut <= 1'b0;
      read_data <= '0;
    end else if (transfer) begin
      ready_q <= 1'b0;
      error_q <= refused;
      started <= 1'b0;
      read_data <= '0;
    end else if (ready_q) begin
      error_q <= 1'b0;
    end else if (error_q) begin
      ready_q <= 1'b1;
    end else if (started & acknowledge_seen) begin
      // The flag enters cut alone at this edge, so a flag that sets here gives either OKAY with all of the read
      // data or the two ERROR cycles, never a mix of the two.
      ready_q <= !response_error;
      error_q <= response_error;
      cut <= core_flag & !response_error;
      if (!response_error & !write) begin
        read_data <= response_rdata;
      end
    end else if (core_flag) begin
      error_q <= 1'b1;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      address <= haddr[10:2];
      write <= hwrite;
    end
  end

  assign hreadyout = (ready_q & !cut) | !fabric_rst_n;
  assign hresp = (error_q | cut) & fabric_rst_n;
  assign hrdata = cut ? '0 : read_data;

  // request to the core
  // a fabric reset raises no request but lets a raised one finish its handshake, and the next access waits for it.
  // Both resets are kept out of the held registers' load, so that the request register alone resolves a reset that
  // falls at the request edge.
  always_ff @(posedge hclk) begin
    if (!core_live) begin
      request <= 1'b0;
    end else if (start & fabric_rst_n) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (load) begin
      request_address <= address;
      request_write <= write;
      request_wdata <= hwdata;
    end
  end

  // core side
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access <= 1'b0;
      performing <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= request_seen & !performing & !acknowledge;
      if (request_seen & !performing & !acknowledge) begin
        performing <= 1'b1;
      end else if (performing & done) begin
        performing <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen & !performing & !acknowledge) begin
      access_address <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (performing & done) begin
      response_rdata <= done_rdata;
      response_error <= done_error;
    end
  end

endmodule
