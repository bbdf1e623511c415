// ----------------------------------------------------------------------------
// bgc_sram_256x128.sv  Single-port 256x128 SRAM wrapper
// ----------------------------------------------------------------------------

module bgc_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // rdata holds the word read by the previous enabled cycle, and is valid
  // only in the cycle after that access.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
