module sram_table (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic ram_clk;

  // The memory is clocked only in cycles that enable it, because its clock pin draws the same energy on every edge
  // whatever the enable. Unclocked, it holds its read data, as it does when not enabled.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
