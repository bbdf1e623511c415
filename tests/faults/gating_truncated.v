// ----------------------------------------------------------------------------
// gating_truncated.v  Deliberately bad input: netlist cut off in a cell
// ----------------------------------------------------------------------------

module bgc(clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire gated_clk;
  wire qn;
  ICGx1_ASAP7_75t_R \u_config.u_settings_gate.u_icg  (
    .CLK(clk_core),
    .ENA(d),
    .GCLK(gated_clk),
    .SE(1'h0)
  );
  DFFHQNx1_ASAP7_75t_L \u_config.frame_width[0]  (
    .CLK(gated_clk),
    .D(d),
