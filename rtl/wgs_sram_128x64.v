// Node table and batch table SRAM, 128 words of 64 bits.
module wgs_sram_128x64 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [6:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
