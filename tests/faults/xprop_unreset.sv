// ----------------------------------------------------------------------------
// xprop_unreset.sv  Deliberately bad input: an output valid without reset
// ----------------------------------------------------------------------------

module bgc (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  logic valid_q;

  // The output valid toggles from its power-up value and is never reset.
  always_ff @(posedge clk_core) begin
    valid_q <= ~valid_q;
  end

  assign m_axis_tvalid = valid_q;
  assign scan_out      = '0;
  assign s_axis_tready = rst_core_n;
  assign m_axis_tdata  = '0;
  assign m_axis_tlast  = 1'b0;
  assign m_axis_tuser  = '0;
  assign m_axi_awaddr  = '0;
  assign m_axi_awlen   = '0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wdata   = '0;
  assign m_axi_wstrb   = '0;
  assign m_axi_wlast   = 1'b0;
  assign m_axi_wvalid  = 1'b0;
  assign m_axi_bready  = rst_noc_n;
  assign m_axi_araddr  = '0;
  assign m_axi_arlen   = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready  = rst_noc_n;

endmodule
