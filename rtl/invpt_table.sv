module invpt_table (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        core_req,
  input  logic [7:0]  core_index,

  input  logic        ingress_req,
  input  logic [7:0]  ingress_index,
  output logic        ingress_grant,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [31:0] host_wdata,

  output logic [31:0] table_data
);

  logic        ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rd_data;

  // port arbitration, merge controller first
  assign ingress_grant = !core_req;
  assign ram_en = core_req | ingress_req | host_req;
  assign ram_write = !core_req & !ingress_req & host_write;

  always_comb begin
    if (core_req) begin
      ram_addr = core_index;
    end else if (ingress_req) begin
      ram_addr = ingress_index;
    end else begin
      ram_addr = host_index;
    end
  end

  sram_table u_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .en      (ram_en),
    .wr_en   (ram_write),
    .addr    (ram_addr),
    .wr_data (host_wdata),
    .rd_data (ram_rd_data)
  );

  // the register loads every cycle because the macro holds its output between reads
  always_ff @(posedge clk) begin
    table_data <= ram_rd_data;
  end

endmodule
