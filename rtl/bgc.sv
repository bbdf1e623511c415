// ----------------------------------------------------------------------------
// bgc.sv  Background compensator top level
// ----------------------------------------------------------------------------

module bgc (
  // clocks, resets, scan
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // input stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   s_axis_tuser,

  // output stream
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,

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

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset;
  logic noc_reset;

  bgc_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  bgc_reset_sync u_noc_reset (
    .clk      (clk_noc),
    .rst_n    (rst_noc_n),
    .test_mode(test_mode),
    .reset    (noc_reset)
  );

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------
  // link
  logic         link_up;
  logic         link_abort;
  logic         mem_error;

  // configuration and frame control
  logic         config_write;
  logic [7:0]   config_addr;
  logic [23:0]  config_data;
  logic         frame_begin;
  logic         frame_begin_abort;
  logic         frame_last_pixel;
  logic         frame_output_end;
  logic [11:0]  luma_rows_done;
  logic         frame_start;
  logic         frame_abort;
  logic         frame_restart;
  logic         match_enable;
  logic         frame_parity;
  logic         model_fallback;
  logic         memory_error;
  logic [11:0]  frame_width;
  logic [11:0]  frame_height;
  logic [11:0]  mem_base;
  logic [7:0]   grid_x0;
  logic [7:0]   grid_y0;
  logic [4:0]   grid_columns;
  logic [4:0]   grid_rows;
  logic [5:0]   grid_column_step;
  logic [5:0]   grid_row_step;
  logic [7:0]   fit_hypotheses;
  logic [8:0]   fit_min_inliers;
  logic [4:0]   fit_threshold;
  logic [15:0]  fit_seed;
  logic [15:0]  match_budget;
  logic [3:0]   lane_alpha;
  logic [3:0]   lane_rho;
  logic [7:0]   lane_match_factor;
  logic [7:0]   lane_new_variance;
  logic [15:0]  lane_new_weight;
  logic [15:0]  lane_background_weight;
  logic [7:0]   lane_min_variance;
  logic [19:0]  model_a;
  logic [19:0]  model_b;
  logic [39:0]  model_tx;
  logic [39:0]  model_ty;

  // fitted model
  logic         fit_valid;
  logic [19:0]  fit_a;
  logic [19:0]  fit_b;
  logic [39:0]  fit_tx;
  logic [39:0]  fit_ty;

  // motion vectors
  logic         vector_valid;
  logic [11:0]  vector_x;
  logic [11:0]  vector_y;
  logic [5:0]   vector_dx;
  logic [5:0]   vector_dy;
  logic         vector_row_start;
  logic         match_done;

  // pixel path
  logic         pixel_advance;
  logic         pixel_stall;
  logic         pipeline_busy;
  logic         pixel_valid;
  logic         pixel_first;
  logic         pixel_row_first;
  logic [7:0]   pixel_value;
  logic         pixel_row_last;
  logic         pixel_frame_last;
  logic [3:0]   pixel_x_low;
  logic         warp_valid;
  logic         warp_inside;
  logic [11:0]  warp_sx;
  logic [11:0]  warp_sy;
  logic [14:0]  warp_tag;
  logic         warp_busy;
  logic         tile_busy;
  logic         lane_ready;
  logic         lane_valid;
  logic         lane_has_state;
  logic [119:0] lane_state;
  logic [14:0]  lane_tag;
  logic         lane_busy;
  logic         write_idle;
  logic         code_valid;
  logic [2:0]   code;
  logic         code_first;
  logic         code_row_last;
  logic         code_frame_last;
  logic [1:0]   code_lane;
  logic         stream_ready;
  logic         stream_valid;

  // memory clients
  logic         rd0_req_valid;
  logic         rd0_req_ready;
  logic [34:0]  rd0_req_addr;
  logic [2:0]   rd0_req_len;
  logic         rd0_data_valid;
  logic         rd0_data_ready;
  logic [255:0] rd0_data;
  logic         rd0_data_last;
  logic         rd1_req_valid;
  logic         rd1_req_ready;
  logic [34:0]  rd1_req_addr;
  logic [2:0]   rd1_req_len;
  logic         rd1_data_valid;
  logic         rd1_data_ready;
  logic [255:0] rd1_data;
  logic         rd1_data_last;
  logic         wr0_req_valid;
  logic         wr0_req_ready;
  logic [34:0]  wr0_req_addr;
  logic [2:0]   wr0_req_len;
  logic         wr0_data_valid;
  logic         wr0_data_ready;
  logic [255:0] wr0_data;
  logic         wr0_done;
  logic         wr1_req_valid;
  logic         wr1_req_ready;
  logic [34:0]  wr1_req_addr;
  logic [2:0]   wr1_req_len;
  logic         wr1_data_valid;
  logic         wr1_data_ready;
  logic [255:0] wr1_data;
  logic         wr1_done;

  // --------------------------------------------------------------------------
  // Stream handshakes
  // --------------------------------------------------------------------------
  // The raw reset pin gates both handshakes, so no beat moves while the
  // synchronizer still holds the old state.
  assign s_axis_tready = stream_ready && rst_core_n;
  assign m_axis_tvalid = stream_valid && rst_core_n;

  assign pipeline_busy = pixel_valid || warp_busy || tile_busy || lane_busy;

  // --------------------------------------------------------------------------
  // Pixel path
  // --------------------------------------------------------------------------
  bgc_stream_in u_stream_in (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (stream_ready),
    .s_axis_tuser     (s_axis_tuser),
    .link_up          (link_up),
    .link_abort       (link_abort),
    .config_write     (config_write),
    .config_addr      (config_addr),
    .config_data      (config_data),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .mem_base         (mem_base),
    .frame_parity     (frame_parity),
    .pipeline_busy    (pipeline_busy),
    .frame_begin      (frame_begin),
    .frame_begin_abort(frame_begin_abort),
    .frame_last_pixel (frame_last_pixel),
    .pixel_advance    (pixel_advance),
    .pixel_stall      (pixel_stall),
    .pixel_valid      (pixel_valid),
    .pixel_first      (pixel_first),
    .pixel_row_first  (pixel_row_first),
    .pixel_value      (pixel_value),
    .pixel_row_last   (pixel_row_last),
    .pixel_frame_last (pixel_frame_last),
    .pixel_x_low      (pixel_x_low),
    .wr_req_valid     (wr0_req_valid),
    .wr_req_ready     (wr0_req_ready),
    .wr_req_addr      (wr0_req_addr),
    .wr_req_len       (wr0_req_len),
    .wr_data_valid    (wr0_data_valid),
    .wr_data_ready    (wr0_data_ready),
    .wr_data          (wr0_data),
    .wr_done          (wr0_done),
    .luma_rows_done   (luma_rows_done)
  );

  bgc_config u_config (
    .clk                   (clk_core),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .config_write          (config_write),
    .config_addr           (config_addr),
    .config_data           (config_data),
    .frame_begin           (frame_begin),
    .frame_begin_abort     (frame_begin_abort),
    .link_abort            (link_abort),
    .mem_error             (mem_error),
    .frame_output_end      (frame_output_end),
    .fit_valid             (fit_valid),
    .fit_a                 (fit_a),
    .fit_b                 (fit_b),
    .fit_tx                (fit_tx),
    .fit_ty                (fit_ty),
    .frame_start           (frame_start),
    .frame_abort           (frame_abort),
    .frame_restart         (frame_restart),
    .match_enable          (match_enable),
    .frame_parity          (frame_parity),
    .model_fallback        (model_fallback),
    .memory_error          (memory_error),
    .frame_width           (frame_width),
    .frame_height          (frame_height),
    .mem_base              (mem_base),
    .grid_x0               (grid_x0),
    .grid_y0               (grid_y0),
    .grid_columns          (grid_columns),
    .grid_rows             (grid_rows),
    .grid_column_step      (grid_column_step),
    .grid_row_step         (grid_row_step),
    .fit_hypotheses        (fit_hypotheses),
    .fit_min_inliers       (fit_min_inliers),
    .fit_threshold         (fit_threshold),
    .fit_seed              (fit_seed),
    .match_budget          (match_budget),
    .lane_alpha            (lane_alpha),
    .lane_rho              (lane_rho),
    .lane_match_factor     (lane_match_factor),
    .lane_new_variance     (lane_new_variance),
    .lane_new_weight       (lane_new_weight),
    .lane_background_weight(lane_background_weight),
    .lane_min_variance     (lane_min_variance),
    .model_a               (model_a),
    .model_b               (model_b),
    .model_tx              (model_tx),
    .model_ty              (model_ty)
  );

  // Tag: {x_low, frame_last, row_last, first, pixel}.
  bgc_warp #(
    .TAG_WIDTH(15)
  ) u_warp (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .advance     (pixel_advance),
    .kill        (frame_abort),
    .model_a     (model_a),
    .model_b     (model_b),
    .model_tx    (model_tx),
    .model_ty    (model_ty),
    .frame_width (frame_width),
    .frame_height(frame_height),
    .in_valid    (pixel_valid),
    .in_first    (pixel_first),
    .in_row_first(pixel_row_first),
    .in_tag      ({pixel_x_low, pixel_frame_last, pixel_row_last, pixel_first, pixel_value}),
    .out_valid   (warp_valid),
    .out_inside  (warp_inside),
    .out_sx      (warp_sx),
    .out_sy      (warp_sy),
    .out_tag     (warp_tag),
    .busy        (warp_busy)
  );

  bgc_tile_cache #(
    .TAG_WIDTH(15)
  ) u_tile_cache (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_abort   (frame_abort),
    .frame_restart (frame_restart),
    .link_up       (link_up),
    .write_idle    (write_idle),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .mem_base      (mem_base),
    .frame_parity  (frame_parity),
    .model_a       (model_a),
    .model_b       (model_b),
    .model_tx      (model_tx),
    .model_ty      (model_ty),
    .pixel_valid   (warp_valid),
    .pixel_inside  (warp_inside),
    .pixel_sx      (warp_sx),
    .pixel_sy      (warp_sy),
    .pixel_first   (warp_tag[8]),
    .pixel_tag     (warp_tag),
    .pixel_advance (pixel_advance),
    .pixel_stall   (pixel_stall),
    .lane_ready    (lane_ready),
    .lane_valid    (lane_valid),
    .lane_has_state(lane_has_state),
    .lane_state    (lane_state),
    .lane_tag      (lane_tag),
    .busy          (tile_busy),
    .rd_req_valid  (rd0_req_valid),
    .rd_req_ready  (rd0_req_ready),
    .rd_req_addr   (rd0_req_addr),
    .rd_req_len    (rd0_req_len),
    .rd_data_valid (rd0_data_valid),
    .rd_data_ready (rd0_data_ready),
    .rd_data       (rd0_data),
    .rd_data_last  (rd0_data_last)
  );

  bgc_update_lane u_update_lane (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .kill             (frame_abort),
    .link_up          (link_up),
    .alpha            (lane_alpha),
    .rho              (lane_rho),
    .match_factor     (lane_match_factor),
    .new_variance     (lane_new_variance),
    .new_weight       (lane_new_weight),
    .background_weight(lane_background_weight),
    .min_variance     (lane_min_variance),
    .mem_base         (mem_base),
    .frame_parity     (frame_parity),
    .in_valid         (lane_valid),
    .in_has_state     (lane_has_state),
    .in_state         (lane_state),
    .in_pixel         (lane_tag[7:0]),
    .in_first         (lane_tag[8]),
    .in_row_last      (lane_tag[9]),
    .in_frame_last    (lane_tag[10]),
    .in_x_low         (lane_tag[14:11]),
    .in_ready         (lane_ready),
    .code_valid       (code_valid),
    .code             (code),
    .code_first       (code_first),
    .code_row_last    (code_row_last),
    .code_frame_last  (code_frame_last),
    .code_lane        (code_lane),
    .wr_req_valid     (wr1_req_valid),
    .wr_req_ready     (wr1_req_ready),
    .wr_req_addr      (wr1_req_addr),
    .wr_req_len       (wr1_req_len),
    .wr_data_valid    (wr1_data_valid),
    .wr_data_ready    (wr1_data_ready),
    .wr_data          (wr1_data),
    .wr_done          (wr1_done),
    .write_idle       (write_idle),
    .busy             (lane_busy)
  );

  bgc_stream_out u_stream_out (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .code_valid      (code_valid),
    .code            (code),
    .code_first      (code_first),
    .code_row_last   (code_row_last),
    .code_frame_last (code_frame_last),
    .code_lane       (code_lane),
    .model_fallback  (model_fallback),
    .memory_error    (memory_error),
    .frame_output_end(frame_output_end),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (stream_valid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  // --------------------------------------------------------------------------
  // Motion
  // --------------------------------------------------------------------------
  bgc_matcher u_matcher (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .match_enable    (match_enable),
    .frame_abort     (frame_abort),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .mem_base        (mem_base),
    .frame_parity    (frame_parity),
    .grid_x0         (grid_x0),
    .grid_y0         (grid_y0),
    .grid_columns    (grid_columns),
    .grid_rows       (grid_rows),
    .grid_column_step(grid_column_step),
    .grid_row_step   (grid_row_step),
    .match_budget    (match_budget),
    .frame_last_pixel(frame_last_pixel),
    .luma_rows_done  (luma_rows_done),
    .link_up         (link_up),
    .rd_req_valid    (rd1_req_valid),
    .rd_req_ready    (rd1_req_ready),
    .rd_req_addr     (rd1_req_addr),
    .rd_req_len      (rd1_req_len),
    .rd_data_valid   (rd1_data_valid),
    .rd_data_ready   (rd1_data_ready),
    .rd_data         (rd1_data),
    .rd_data_last    (rd1_data_last),
    .vector_valid    (vector_valid),
    .vector_x        (vector_x),
    .vector_y        (vector_y),
    .vector_dx       (vector_dx),
    .vector_dy       (vector_dy),
    .vector_row_start(vector_row_start),
    .match_done      (match_done)
  );

  bgc_fitter u_fitter (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_abort     (frame_abort),
    .fit_hypotheses  (fit_hypotheses),
    .fit_min_inliers (fit_min_inliers),
    .fit_threshold   (fit_threshold),
    .fit_seed        (fit_seed),
    .vector_valid    (vector_valid),
    .vector_x        (vector_x),
    .vector_y        (vector_y),
    .vector_dx       (vector_dx),
    .vector_dy       (vector_dy),
    .vector_row_start(vector_row_start),
    .match_done      (match_done),
    .fit_valid       (fit_valid),
    .fit_a           (fit_a),
    .fit_b           (fit_b),
    .fit_tx          (fit_tx),
    .fit_ty          (fit_ty)
  );

  // --------------------------------------------------------------------------
  // Memory port
  // --------------------------------------------------------------------------
  bgc_mem_port u_mem_port (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .core_reset    (core_reset),
    .noc_reset     (noc_reset),
    .rst_noc_n     (rst_noc_n),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .link_abort    (link_abort),
    .mem_error     (mem_error),
    .rd0_req_valid (rd0_req_valid),
    .rd0_req_ready (rd0_req_ready),
    .rd0_req_addr  (rd0_req_addr),
    .rd0_req_len   (rd0_req_len),
    .rd0_data_valid(rd0_data_valid),
    .rd0_data_ready(rd0_data_ready),
    .rd0_data      (rd0_data),
    .rd0_data_last (rd0_data_last),
    .rd1_req_valid (rd1_req_valid),
    .rd1_req_ready (rd1_req_ready),
    .rd1_req_addr  (rd1_req_addr),
    .rd1_req_len   (rd1_req_len),
    .rd1_data_valid(rd1_data_valid),
    .rd1_data_ready(rd1_data_ready),
    .rd1_data      (rd1_data),
    .rd1_data_last (rd1_data_last),
    .wr0_req_valid (wr0_req_valid),
    .wr0_req_ready (wr0_req_ready),
    .wr0_req_addr  (wr0_req_addr),
    .wr0_req_len   (wr0_req_len),
    .wr0_data_valid(wr0_data_valid),
    .wr0_data_ready(wr0_data_ready),
    .wr0_data      (wr0_data),
    .wr0_done      (wr0_done),
    .wr1_req_valid (wr1_req_valid),
    .wr1_req_ready (wr1_req_ready),
    .wr1_req_addr  (wr1_req_addr),
    .wr1_req_len   (wr1_req_len),
    .wr1_data_valid(wr1_data_valid),
    .wr1_data_ready(wr1_data_ready),
    .wr1_data      (wr1_data),
    .wr1_done      (wr1_done),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

endmodule
