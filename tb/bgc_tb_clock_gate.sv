// ----------------------------------------------------------------------------
// bgc_tb_clock_gate.sv  Clock gate models for the gate comparison
// ----------------------------------------------------------------------------

`ifdef BGC_TB_OPEN_IN_RESET

// The gate also opens while its domain's synchronous reset is asserted, as
// every enable must. The registers behind a gate load only through it, so
// a gate open at all times would change the function. The domain is taken
// from the other clock's level at the gate's first edges, before the
// initial reset ends.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic domain_known = 1'b0;
  logic noc_domain   = 1'b0;
  logic domain_reset;
  logic enable_latched;

  always @(posedge CLK) begin
    if (!domain_known) begin
      if (!bgc_tb.clk_core) begin
        noc_domain = 1'b1;
        domain_known = 1'b1;
      end else if (!bgc_tb.clk_noc) begin
        domain_known = 1'b1;
      end
    end
  end

  assign domain_reset = noc_domain ? bgc_tb.dut.noc_reset : bgc_tb.dut.core_reset;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE | domain_reset;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

`else

`include "sim/ICGx1_ASAP7_75t_R.sv"

`endif
