// ----------------------------------------------------------------------------
// bgc_grid_tb.sv  Full grid at reset values, last row validity
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bgc_grid_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          WIDTH         = 3840;
  localparam int          GRID_COLUMNS  = 16;
  localparam int          GRID_ROWS     = 16;
  localparam int          GRID_X0       = 1;
  localparam int          GRID_Y0       = 1;
  localparam int          COLUMN_STEP   = 15;
  localparam int          ROW_STEP      = 8;
  localparam int          SHIFT_X       = -3;
  localparam int          SHIFT_Y       = 2;
  localparam int          PIXEL_SPACING = 4;
  localparam logic [23:0] GRID_SIZE_RESET = 24'h083E10;
  localparam longint      BLANKING      = 200_000;
  localparam longint      STALL_LIMIT   = 200_000;
  localparam longint      READ_LATENCY  = 128;
  localparam longint      WRITE_LATENCY = 64;
  localparam logic [39:0] LUMA_REGION   = 40'h00_2000_0000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core;
  logic         clk_noc;
  logic         rst_core_n;
  logic         rst_noc_n;
  logic [15:0]  scan_out;
  logic [31:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tuser;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  bgc dut (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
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

  // ==========================================================================
  // Clocks and failures
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #455ps clk_core = 1'b1;
      #454ps clk_core = 1'b0;
    end
  end

  initial begin
    clk_noc = 1'b0;
    #137ps;
    forever begin
      #625ps clk_noc = 1'b1;
      #625ps clk_noc = 1'b0;
    end
  end

  int failures = 0;

  function automatic void fail(input string message);
    if (failures < 20) begin
      $display("BENCH FAIL %s", message);
    end
    failures = failures + 1;
  endfunction

  // ==========================================================================
  // Scene
  // ==========================================================================

  // Random texture, so that every block has a single exact match.
  function automatic logic [7:0] texture(input int x, input int y);
    logic [31:0] h;
    h = 32'(x) * 32'h9E37_79B1 ^ 32'(y) * 32'h85EB_CA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  function automatic logic [7:0] luma(input int frame, input int x, input int y);
    return frame == 0 ? texture(x, y) : texture(x + SHIFT_X, y + SHIFT_Y);
  endfunction

  // ==========================================================================
  // Memory on the NoC port
  // ==========================================================================

  // Luma is stored and read back. State reads return empty modes, because
  // the pixel codes are not checked here.
  logic [255:0]    luma_store [longint];
  longint          read_address [$];
  longint          read_length  [$];
  longint          read_due     [$];
  longint          write_address [$];
  longint          write_length  [$];
  longint          response_due  [$];
  logic [255:0]    write_data    [$];
  logic            write_strobe_full [$];
  longint          noc_cycle;
  int              write_beat;
  int              read_beat;

  initial begin
    noc_cycle = 0;
    write_beat = 0;
    read_beat = 0;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = 2'b00;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
  end

  always @(posedge clk_noc) begin
    longint address;
    noc_cycle = noc_cycle + 1;

    if (m_axi_arvalid && m_axi_arready) begin
      read_address.push_back(longint'(m_axi_araddr));
      read_length.push_back(longint'(m_axi_arlen) + 1);
      read_due.push_back(noc_cycle + READ_LATENCY);
    end
    if (m_axi_awvalid && m_axi_awready) begin
      write_address.push_back(longint'(m_axi_awaddr));
      write_length.push_back(longint'(m_axi_awlen) + 1);
    end
    if (m_axi_wvalid && m_axi_wready) begin
      write_data.push_back(m_axi_wdata);
      write_strobe_full.push_back(m_axi_wstrb == '1);
    end

    // data beats to memory in address order
    while (write_address.size() != 0 && write_data.size() != 0) begin
      address = write_address[0] + 32 * longint'(write_beat);
      if ((address & longint'(LUMA_REGION)) != 0 && write_strobe_full[0]) begin
        luma_store[address >> 5] = write_data[0];
      end
      void'(write_data.pop_front());
      void'(write_strobe_full.pop_front());
      write_beat = write_beat + 1;
      if (write_beat == int'(write_length[0])) begin
        void'(write_address.pop_front());
        void'(write_length.pop_front());
        response_due.push_back(noc_cycle + WRITE_LATENCY);
        write_beat = 0;
      end
    end

    if (m_axi_bvalid && m_axi_bready) begin
      void'(response_due.pop_front());
    end
    m_axi_bvalid <= response_due.size() != 0 && response_due[0] <= noc_cycle && !(m_axi_bvalid && m_axi_bready);

    if (m_axi_rvalid && m_axi_rready) begin
      read_beat = read_beat + 1;
      if (read_beat == int'(read_length[0])) begin
        void'(read_address.pop_front());
        void'(read_length.pop_front());
        void'(read_due.pop_front());
        read_beat = 0;
      end
    end
    if (read_address.size() != 0 && read_due[0] <= noc_cycle) begin
      address = read_address[0] + 32 * longint'(read_beat);
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= luma_store.exists(address >> 5) ? luma_store[address >> 5] : '0;
      m_axi_rlast <= read_beat + 1 == int'(read_length[0]);
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end
  end

  // ==========================================================================
  // Vectors handed to the fitter
  // ==========================================================================

  // The fitter input is the only place where a block's validity is seen
  // before the fit folds all vectors into four numbers.
  logic   block_seen [GRID_ROWS][GRID_COLUMNS];
  int     vectors_seen;
  int     wrong_vectors;
  longint core_cycle;
  longint last_pixel_cycle;
  longint last_vector_cycle;

  initial begin
    for (int r = 0; r < GRID_ROWS; r++) begin
      for (int c = 0; c < GRID_COLUMNS; c++) begin
        block_seen[r][c] = 1'b0;
      end
    end
    vectors_seen = 0;
    wrong_vectors = 0;
    core_cycle = 0;
    last_pixel_cycle = 0;
    last_vector_cycle = 0;
  end

  always @(posedge clk_core) begin
    int column;
    int row;
    core_cycle = core_cycle + 1;
    if (dut.vector_valid) begin
      column = (int'(dut.vector_x) - 8 - 16 * GRID_X0) / (16 * COLUMN_STEP);
      row = (int'(dut.vector_y) - 8 - 16 * GRID_Y0) / (16 * ROW_STEP);
      vectors_seen = vectors_seen + 1;
      if (vectors_seen <= 4 || $test$plusargs("verbose")) begin
        $display("NOTE vector %0d at core cycle %0d: centre (%0d, %0d), displacement (%0d, %0d)", vectors_seen - 1,
                 core_cycle, dut.vector_x, dut.vector_y, $signed(dut.vector_dx), $signed(dut.vector_dy));
      end
      last_vector_cycle = core_cycle;
      if (column < 0 || column >= GRID_COLUMNS || row < 0 || row >= GRID_ROWS) begin
        fail($sformatf("vector at (%0d, %0d) is off the grid", dut.vector_x, dut.vector_y));
      end else begin
        if (block_seen[row][column]) begin
          fail($sformatf("block (%0d, %0d) sent twice", column, row));
        end
        block_seen[row][column] = 1'b1;
        if ($signed(dut.vector_dx) != 6'(SHIFT_X) || $signed(dut.vector_dy) != 6'(SHIFT_Y)) begin
          wrong_vectors = wrong_vectors + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int          height;
  longint      output_beats;

  initial begin
    output_beats = 0;
  end

  always @(posedge clk_core) begin
    if (m_axis_tvalid) begin
      output_beats = output_beats + 1;
    end
  end

  // The driver samples the handshake in the same edge as the design, and
  // keeps pixel beats four cycles apart.
  logic        driving;
  int          drive_frame;
  int          drive_beat;
  int          drive_gap;
  longint      drive_wait;

  initial begin
    driving = 1'b0;
    drive_frame = 0;
    drive_beat = 0;
    drive_gap = 0;
    drive_wait = 0;
  end

  function automatic logic [31:0] pixel_beat(input int frame, input int beat);
    logic [31:0] data;
    int          x;
    int          y;
    x = (4 * beat) % WIDTH;
    y = (4 * beat) / WIDTH;
    for (int k = 0; k < 4; k++) begin
      data[8*k +: 8] = luma(frame, x + k, y);
    end
    return data;
  endfunction

  always @(posedge clk_core) begin
    if (driving) begin
      if (s_axis_tvalid && s_axis_tready) begin
        s_axis_tvalid <= 1'b0;
        drive_beat = drive_beat + 1;
        drive_gap = PIXEL_SPACING - 1;
        drive_wait = 0;
        if (drive_beat == WIDTH * height / 4) begin
          driving = 1'b0;
          last_pixel_cycle = core_cycle;
        end
      end else if (!s_axis_tvalid) begin
        if (drive_gap > 1) begin
          drive_gap = drive_gap - 1;
        end else begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= pixel_beat(drive_frame, drive_beat);
          s_axis_tuser <= {1'b0, drive_beat == 0};
          s_axis_tlast <= (4 * drive_beat + 4) % WIDTH == 0;
        end
      end else begin
        drive_wait = drive_wait + 1;
        if (drive_wait > STALL_LIMIT) begin
          $display("BENCH FAIL watchdog: s_axis_tready low for %0d core cycles", STALL_LIMIT);
          $finish;
        end
      end
    end
  end

  task automatic send_frame(input int frame);
    drive_frame = frame;
    drive_beat = 0;
    drive_gap = 0;
    driving = 1'b1;
    wait (!driving);
    $display("NOTE frame %0d sent by core cycle %0d, %0d output beats so far", frame, core_cycle, output_beats);
  endtask

  initial begin : stimulus
    int last_row_valid;
    int valid_blocks;
    int expected_blocks;
    int searchable_rows;

    // The grid stays at its reset value and the height is the one register
    // written: 1968 lines put the last grid row's windows on the last lines.
    if (!$value$plusargs("height=%d", height)) begin
      height = 1968;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    #60ns;
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    repeat (40) @(posedge clk_core);

    // Configuration beats are offered before the first pixel, and the
    // design takes them before it raises tready for pixels.
    wait (s_axis_tready);
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 2'b10;
    s_axis_tlast = !$test$plusargs("write_grid");
    s_axis_tdata = {8'h01, 12'(height), 12'(WIDTH)};
    @(posedge clk_core);
    if ($test$plusargs("write_grid")) begin
      @(negedge clk_core);
      s_axis_tlast = 1'b1;
      s_axis_tdata = {8'h04, GRID_SIZE_RESET};
      @(posedge clk_core);
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    repeat (10) @(posedge clk_core);
    $display("NOTE frame 0 (restart), %0d x %0d", WIDTH, height);
    send_frame(0);
    repeat (BLANKING) @(posedge clk_core);
    $display("NOTE frame 1, matched against frame 0, from core cycle %0d", core_cycle);
    send_frame(1);
    repeat (BLANKING) @(posedge clk_core);

    // every searchable block, and the last row of the grid by itself
    searchable_rows = 0;
    for (int r = 0; r < GRID_ROWS; r++) begin
      if (16 * GRID_Y0 + 16 * r * ROW_STEP + 32 <= height) begin
        searchable_rows = r + 1;
      end
    end
    expected_blocks = searchable_rows * GRID_COLUMNS;
    valid_blocks = 0;
    for (int r = 0; r < GRID_ROWS; r++) begin
      for (int c = 0; c < GRID_COLUMNS; c++) begin
        valid_blocks = valid_blocks + int'(block_seen[r][c]);
      end
    end
    last_row_valid = 0;
    for (int c = 0; c < GRID_COLUMNS; c++) begin
      if (searchable_rows > 0 && block_seen[searchable_rows - 1][c]) begin
        last_row_valid = last_row_valid + 1;
      end else begin
        fail($sformatf("block (%0d, %0d) of the last grid row is not valid", c, searchable_rows - 1));
      end
    end
    $display("NOTE %0d vectors, %0d of %0d searchable blocks valid, %0d of %0d in the last grid row",
             vectors_seen, valid_blocks, expected_blocks, last_row_valid, GRID_COLUMNS);
    $display("NOTE last vector %0d core cycles from the last pixel beat, %0d with a displacement other than (%0d, %0d)",
             last_vector_cycle - last_pixel_cycle, wrong_vectors, SHIFT_X, SHIFT_Y);
    $display("NOTE output beats %0d, expected %0d", output_beats, 2 * WIDTH * height / 4);
    if (valid_blocks != expected_blocks) begin
      fail($sformatf("%0d of %0d searchable blocks valid", valid_blocks, expected_blocks));
    end
    if (wrong_vectors != 0) begin
      fail($sformatf("%0d vectors with a wrong displacement", wrong_vectors));
    end
    if (output_beats != longint'(2 * WIDTH * height / 4)) begin
      fail("output beat count differs from the pixels sent");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
