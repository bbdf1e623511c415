// ----------------------------------------------------------------------------
// xprop_unreset.v  Deliberately bad input: an output valid without reset
// ----------------------------------------------------------------------------

module bgc (clk_core, clk_noc, rst_core_n, rst_noc_n, scan_en, test_mode, scan_in, scan_out, s_axis_tdata,
  s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tuser, m_axis_tdata, m_axis_tvalid, m_axis_tlast,
  m_axis_tuser, m_axi_awaddr, m_axi_awlen, m_axi_awvalid, m_axi_awready, m_axi_wdata, m_axi_wstrb, m_axi_wlast,
  m_axi_wvalid, m_axi_wready, m_axi_bresp, m_axi_bvalid, m_axi_bready, m_axi_araddr, m_axi_arlen, m_axi_arvalid,
  m_axi_arready, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid, m_axi_rready);
  input clk_core;
  input clk_noc;
  input rst_core_n;
  input rst_noc_n;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input [31:0] s_axis_tdata;
  input s_axis_tvalid;
  output s_axis_tready;
  input s_axis_tlast;
  input [1:0] s_axis_tuser;
  output [31:0] m_axis_tdata;
  output m_axis_tvalid;
  output m_axis_tlast;
  output [2:0] m_axis_tuser;
  output [39:0] m_axi_awaddr;
  output [7:0] m_axi_awlen;
  output m_axi_awvalid;
  input m_axi_awready;
  output [255:0] m_axi_wdata;
  output [31:0] m_axi_wstrb;
  output m_axi_wlast;
  output m_axi_wvalid;
  input m_axi_wready;
  input [1:0] m_axi_bresp;
  input m_axi_bvalid;
  output m_axi_bready;
  output [39:0] m_axi_araddr;
  output [7:0] m_axi_arlen;
  output m_axi_arvalid;
  input m_axi_arready;
  input [255:0] m_axi_rdata;
  input [1:0] m_axi_rresp;
  input m_axi_rlast;
  input m_axi_rvalid;
  output m_axi_rready;
  wire low;
  wire valid;

  // The valid flip-flop toggles from its power-up value and is never reset.
  // The raw reset pin hides it until the release.
  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk_core), .D(valid), .QN(valid));
  AND2x2_ASAP7_75t_R u_valid_gate (.A(valid), .B(rst_core_n), .Y(m_axis_tvalid));

  BUFx2_ASAP7_75t_R u_tready (.A(rst_core_n), .Y(s_axis_tready));
  BUFx2_ASAP7_75t_SL u_bready (.A(rst_noc_n), .Y(m_axi_bready));
  BUFx2_ASAP7_75t_SL u_rready (.A(rst_noc_n), .Y(m_axi_rready));
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  assign scan_out = {16{low}};
  assign m_axis_tdata = {32{low}};
  assign m_axis_tlast = low;
  assign m_axis_tuser = {3{low}};
  assign m_axi_awaddr = {40{low}};
  assign m_axi_awlen = {8{low}};
  assign m_axi_awvalid = low;
  assign m_axi_wdata = {256{low}};
  assign m_axi_wstrb = {32{low}};
  assign m_axi_wlast = low;
  assign m_axi_wvalid = low;
  assign m_axi_araddr = {40{low}};
  assign m_axi_arlen = {8{low}};
  assign m_axi_arvalid = low;
endmodule
