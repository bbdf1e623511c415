// ----------------------------------------------------------------------------
// bgc_mem_port.sv  AXI4 memory port and NoC clock crossing
// ----------------------------------------------------------------------------

module bgc_mem_port (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         core_reset,
  input  logic         noc_reset,
  input  logic         rst_noc_n,
  input  logic         scan_en,

  // core-domain status
  output logic         link_up,
  output logic         link_abort,
  output logic         mem_error,

  // read client 0 (state)
  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [34:0]  rd0_req_addr,
  input  logic [2:0]   rd0_req_len,
  output logic         rd0_data_valid,
  input  logic         rd0_data_ready,
  output logic [255:0] rd0_data,
  output logic         rd0_data_last,

  // read client 1 (luma)
  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [34:0]  rd1_req_addr,
  input  logic [2:0]   rd1_req_len,
  output logic         rd1_data_valid,
  input  logic         rd1_data_ready,
  output logic [255:0] rd1_data,
  output logic         rd1_data_last,

  // write client 0 (luma)
  input  logic         wr0_req_valid,
  output logic         wr0_req_ready,
  input  logic [34:0]  wr0_req_addr,
  input  logic [2:0]   wr0_req_len,
  input  logic         wr0_data_valid,
  output logic         wr0_data_ready,
  input  logic [255:0] wr0_data,
  output logic         wr0_done,

  // write client 1 (state)
  input  logic         wr1_req_valid,
  output logic         wr1_req_ready,
  input  logic [34:0]  wr1_req_addr,
  input  logic [2:0]   wr1_req_len,
  input  logic         wr1_data_valid,
  output logic         wr1_data_ready,
  input  logic [255:0] wr1_data,
  output logic         wr1_done,

  // AXI4 master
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

  // ------------------------------------------------------------------------
  // Crossing signals
  // ------------------------------------------------------------------------
  logic [1:0]   core_phase;
  logic [1:0]   noc_phase;
  logic         core_clear;
  logic         noc_clear;

  logic         rd_cmd_push;
  logic [37:0]  rd_cmd_push_data;
  logic [3:0]   rd_cmd_free;
  logic         rd_cmd_pop;
  logic         rd_cmd_valid;
  logic [37:0]  rd_cmd_pop_data;
  logic         wr_cmd_push;
  logic [37:0]  wr_cmd_push_data;
  logic [3:0]   wr_cmd_free;
  logic         wr_cmd_pop;
  logic         wr_cmd_valid;
  logic [37:0]  wr_cmd_pop_data;

  logic         wr_ram_write_enable;
  logic [5:0]   wr_ram_write_addr;
  logic [255:0] wr_ram_write_data;
  logic         wr_ram_read_enable;
  logic [5:0]   wr_ram_read_addr;
  logic [255:0] wr_ram_read_data;
  logic [6:0]   wr_ram_write_gray;
  logic [6:0]   wr_ram_read_gray;

  logic         rd_ram_write_enable;
  logic [5:0]   rd_ram_write_addr;
  logic [255:0] rd_ram_write_data;
  logic         rd_ram_read_enable;
  logic [5:0]   rd_ram_read_addr;
  logic [255:0] rd_ram_read_data;
  logic [6:0]   rd_ram_write_gray;

  logic [5:0]   write_done_gray;
  logic [3:0]   read_error_gray;
  logic [3:0]   write_error_gray;

  // ------------------------------------------------------------------------
  // Core clock half
  // ------------------------------------------------------------------------
  bgc_mem_core u_core (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .noc_phase         (noc_phase),
    .core_phase        (core_phase),
    .clear             (core_clear),
    .link_up           (link_up),
    .link_abort        (link_abort),
    .mem_error         (mem_error),
    .rd0_req_valid     (rd0_req_valid),
    .rd0_req_ready     (rd0_req_ready),
    .rd0_req_addr      (rd0_req_addr),
    .rd0_req_len       (rd0_req_len),
    .rd0_data_valid    (rd0_data_valid),
    .rd0_data_ready    (rd0_data_ready),
    .rd0_data          (rd0_data),
    .rd0_data_last     (rd0_data_last),
    .rd1_req_valid     (rd1_req_valid),
    .rd1_req_ready     (rd1_req_ready),
    .rd1_req_addr      (rd1_req_addr),
    .rd1_req_len       (rd1_req_len),
    .rd1_data_valid    (rd1_data_valid),
    .rd1_data_ready    (rd1_data_ready),
    .rd1_data          (rd1_data),
    .rd1_data_last     (rd1_data_last),
    .wr0_req_valid     (wr0_req_valid),
    .wr0_req_ready     (wr0_req_ready),
    .wr0_req_addr      (wr0_req_addr),
    .wr0_req_len       (wr0_req_len),
    .wr0_data_valid    (wr0_data_valid),
    .wr0_data_ready    (wr0_data_ready),
    .wr0_data          (wr0_data),
    .wr0_done          (wr0_done),
    .wr1_req_valid     (wr1_req_valid),
    .wr1_req_ready     (wr1_req_ready),
    .wr1_req_addr      (wr1_req_addr),
    .wr1_req_len       (wr1_req_len),
    .wr1_data_valid    (wr1_data_valid),
    .wr1_data_ready    (wr1_data_ready),
    .wr1_data          (wr1_data),
    .wr1_done          (wr1_done),
    .rd_cmd_push       (rd_cmd_push),
    .rd_cmd_data       (rd_cmd_push_data),
    .rd_cmd_free       (rd_cmd_free),
    .wr_cmd_push       (wr_cmd_push),
    .wr_cmd_data       (wr_cmd_push_data),
    .wr_cmd_free       (wr_cmd_free),
    .wr_ram_enable     (wr_ram_write_enable),
    .wr_ram_addr       (wr_ram_write_addr),
    .wr_ram_data       (wr_ram_write_data),
    .wr_ram_write_gray (wr_ram_write_gray),
    .wr_ram_read_gray  (wr_ram_read_gray),
    .rd_ram_enable     (rd_ram_read_enable),
    .rd_ram_addr       (rd_ram_read_addr),
    .rd_ram_data       (rd_ram_read_data),
    .rd_ram_write_gray (rd_ram_write_gray),
    .write_done_gray   (write_done_gray),
    .read_error_gray   (read_error_gray),
    .write_error_gray  (write_error_gray)
  );

  // ------------------------------------------------------------------------
  // NoC clock half
  // ------------------------------------------------------------------------
  bgc_mem_noc u_noc (
    .clk               (clk_noc),
    .reset             (noc_reset),
    .scan_en           (scan_en),
    .rst_n             (rst_noc_n),
    .core_phase        (core_phase),
    .noc_phase         (noc_phase),
    .clear             (noc_clear),
    .rd_cmd_pop        (rd_cmd_pop),
    .rd_cmd_valid      (rd_cmd_valid),
    .rd_cmd_data       (rd_cmd_pop_data),
    .wr_cmd_pop        (wr_cmd_pop),
    .wr_cmd_valid      (wr_cmd_valid),
    .wr_cmd_data       (wr_cmd_pop_data),
    .wr_ram_enable     (wr_ram_read_enable),
    .wr_ram_addr       (wr_ram_read_addr),
    .wr_ram_data       (wr_ram_read_data),
    .wr_ram_write_gray (wr_ram_write_gray),
    .wr_ram_read_gray  (wr_ram_read_gray),
    .rd_ram_enable     (rd_ram_write_enable),
    .rd_ram_addr       (rd_ram_write_addr),
    .rd_ram_data       (rd_ram_write_data),
    .rd_ram_write_gray (rd_ram_write_gray),
    .write_done_gray   (write_done_gray),
    .read_error_gray   (read_error_gray),
    .write_error_gray  (write_error_gray),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready)
  );

  // ------------------------------------------------------------------------
  // Command FIFOs
  // ------------------------------------------------------------------------
  bgc_cmd_fifo #(
    .WIDTH (38)
  ) u_rd_cmd (
    .scan_en    (scan_en),
    .push_clk   (clk_core),
    .push_clear (core_clear),
    .push       (rd_cmd_push),
    .push_data  (rd_cmd_push_data),
    .push_free  (rd_cmd_free),
    .pop_clk    (clk_noc),
    .pop_clear  (noc_clear),
    .pop        (rd_cmd_pop),
    .pop_valid  (rd_cmd_valid),
    .pop_data   (rd_cmd_pop_data)
  );

  bgc_cmd_fifo #(
    .WIDTH (38)
  ) u_wr_cmd (
    .scan_en    (scan_en),
    .push_clk   (clk_core),
    .push_clear (core_clear),
    .push       (wr_cmd_push),
    .push_data  (wr_cmd_push_data),
    .push_free  (wr_cmd_free),
    .pop_clk    (clk_noc),
    .pop_clear  (noc_clear),
    .pop        (wr_cmd_pop),
    .pop_valid  (wr_cmd_valid),
    .pop_data   (wr_cmd_pop_data)
  );

  // ------------------------------------------------------------------------
  // Data RAMs, 64 bits of each beat per macro
  // ------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_wr_ram
    bgc_fifo_ram_64x64 u_ram (
      .write_clk    (clk_core),
      .write_enable (wr_ram_write_enable),
      .write_addr   (wr_ram_write_addr),
      .write_data   (wr_ram_write_data[64*k +: 64]),
      .read_clk     (clk_noc),
      .read_enable  (wr_ram_read_enable),
      .read_addr    (wr_ram_read_addr),
      .read_data    (wr_ram_read_data[64*k +: 64])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_rd_ram
    bgc_fifo_ram_64x64 u_ram (
      .write_clk    (clk_noc),
      .write_enable (rd_ram_write_enable),
      .write_addr   (rd_ram_write_addr),
      .write_data   (rd_ram_write_data[64*k +: 64]),
      .read_clk     (clk_core),
      .read_enable  (rd_ram_read_enable),
      .read_addr    (rd_ram_read_addr),
      .read_data    (rd_ram_read_data[64*k +: 64])
    );
  end

endmodule
