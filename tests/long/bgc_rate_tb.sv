// ----------------------------------------------------------------------------
// bgc_rate_tb.sv  Input rate against read latency and block matching
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bgc_rate_tb;

  // ==========================================================================
  // Run parameters
  // ==========================================================================

  int          width;
  int          height;
  int          x0;
  int          y0;
  int          columns;
  int          rows;
  int          column_step;
  int          row_step;
  int          budget;
  longint      latency;
  longint      offer_num;
  longint      offer_den;
  longint      blanking;

  localparam longint STALL_LIMIT = 400_000;

  // Pixel beat k is offered no earlier than k x offer_num / offer_den cycles
  // after the frame's first beat: 4 / 1 is the full input rate and 80 / 9 is
  // 0.45 pixel a cycle. A held source so catches up at the full rate.
  initial begin
    if (!$value$plusargs("width=%d", width)) width = 1024;
    if (!$value$plusargs("height=%d", height)) height = 128;
    if (!$value$plusargs("x0=%d", x0)) x0 = 1;
    if (!$value$plusargs("y0=%d", y0)) y0 = 1;
    if (!$value$plusargs("columns=%d", columns)) columns = 16;
    if (!$value$plusargs("rows=%d", rows)) rows = 16;
    if (!$value$plusargs("column_step=%d", column_step)) column_step = 15;
    if (!$value$plusargs("row_step=%d", row_step)) row_step = 1;
    if (!$value$plusargs("budget=%d", budget)) budget = 8192;
    if (!$value$plusargs("latency=%d", latency)) latency = 128;
    if (!$value$plusargs("offer_num=%d", offer_num)) offer_num = 4;
    if (!$value$plusargs("offer_den=%d", offer_den)) offer_den = 1;
    // the matcher's budget, the fitter's bound (Interface Specification 3.3)
    // and a margin
    blanking = 16 * longint'(budget) + 36_422 + 10_000;
  end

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

  // 1.1 GHz and 800 MHz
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
  // Scene: one still picture of random texture
  // ==========================================================================

  function automatic logic [7:0] texture(input int x, input int y);
    logic [31:0] h;
    h = 32'(x) * 32'h9E37_79B1 ^ 32'(y) * 32'h85EB_CA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  // ==========================================================================
  // Memory on the NoC port
  // ==========================================================================

  // Writes are taken at once and answered in the cycle after their last
  // beat. A read burst's first beat comes latency cycles after its address.

  logic [255:0]    store [longint];
  longint          read_address [$];
  longint          read_length  [$];
  longint          read_due     [$];
  longint          write_address [$];
  longint          write_length  [$];
  logic [255:0]    write_data    [$];
  logic [31:0]     write_strobe  [$];
  int              responses_due;
  longint          noc_cycle;
  int              write_beat;
  int              read_beat;

  initial begin
    noc_cycle = 0;
    write_beat = 0;
    read_beat = 0;
    responses_due = 0;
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
    longint       key;
    logic [255:0] word;
    noc_cycle = noc_cycle + 1;

    if (m_axi_arvalid && m_axi_arready) begin
      read_address.push_back(longint'(m_axi_araddr));
      read_length.push_back(longint'(m_axi_arlen) + 1);
      // rvalid rises at this edge count and is taken at the next edge
      read_due.push_back(noc_cycle + latency - 1);
    end
    if (m_axi_awvalid && m_axi_awready) begin
      write_address.push_back(longint'(m_axi_awaddr));
      write_length.push_back(longint'(m_axi_awlen) + 1);
    end
    if (m_axi_wvalid && m_axi_wready) begin
      write_data.push_back(m_axi_wdata);
      write_strobe.push_back(m_axi_wstrb);
    end

    // data beats to memory in address order
    while (write_address.size() != 0 && write_data.size() != 0) begin
      key = (write_address[0] >> 5) + longint'(write_beat);
      word = store.exists(key) ? store[key] : '0;
      for (int b = 0; b < 32; b++) begin
        if (write_strobe[0][b]) begin
          word[8*b +: 8] = write_data[0][8*b +: 8];
        end
      end
      store[key] = word;
      void'(write_data.pop_front());
      void'(write_strobe.pop_front());
      write_beat = write_beat + 1;
      if (write_beat == int'(write_length[0])) begin
        void'(write_address.pop_front());
        void'(write_length.pop_front());
        responses_due = responses_due + 1;
        write_beat = 0;
      end
    end

    if (m_axi_bvalid && m_axi_bready) begin
      responses_due = responses_due - 1;
    end
    m_axi_bvalid <= responses_due != 0;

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
      key = (read_address[0] >> 5) + longint'(read_beat);
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= store.exists(key) ? store[key] : '0;
      m_axi_rlast <= read_beat + 1 == int'(read_length[0]);
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  longint core_cycle;
  int     vectors_seen;
  longint output_beats;

  initial begin
    core_cycle = 0;
    vectors_seen = 0;
    output_beats = 0;
  end

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (dut.vector_valid) begin
      vectors_seen = vectors_seen + 1;
    end
    if (m_axis_tvalid) begin
      output_beats = output_beats + 1;
    end
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  // The driver samples the handshake in the same edge as the design.
  logic        driving;
  int          drive_beat;
  int          drive_gap;
  longint      drive_wait;
  longint      drive_start;
  int          mark_from;
  int          mark_to;
  longint      cycle_from;
  longint      cycle_to;

  initial begin
    driving = 1'b0;
    drive_beat = 0;
    drive_gap = 0;
    drive_wait = 0;
    drive_start = 0;
  end

  function automatic logic [31:0] pixel_beat(input int beat);
    logic [31:0] data;
    int          x;
    int          y;
    x = (4 * beat) % width;
    y = (4 * beat) / width;
    for (int k = 0; k < 4; k++) begin
      data[8*k +: 8] = texture(x + k, y);
    end
    return data;
  endfunction

  always @(posedge clk_core) begin
    if (driving) begin
      if (s_axis_tvalid && s_axis_tready) begin
        s_axis_tvalid <= 1'b0;
        if (drive_beat == 0) begin
          drive_start = core_cycle;
        end
        if (drive_beat == mark_from) begin
          cycle_from = core_cycle;
        end
        if (drive_beat == mark_to) begin
          cycle_to = core_cycle;
        end
        drive_beat = drive_beat + 1;
        drive_gap = 3;
        drive_wait = 0;
        if (drive_beat == width * height / 4) begin
          driving = 1'b0;
        end
      end else if (!s_axis_tvalid) begin
        if (drive_gap > 1) begin
          drive_gap = drive_gap - 1;
        end else if (drive_beat == 0
                     || core_cycle + 1 >= drive_start + longint'(drive_beat) * offer_num / offer_den) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= pixel_beat(drive_beat);
          s_axis_tuser <= {1'b0, drive_beat == 0};
          s_axis_tlast <= (4 * drive_beat + 4) % width == 0;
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

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic config_beat(input logic [7:0] address, input logic [23:0] value, input logic last);
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 2'b10;
    s_axis_tlast = last;
    s_axis_tdata = {address, value};
    @(posedge clk_core);
    while (!s_axis_tready) begin
      @(posedge clk_core);
    end
  endtask

  // Searchable blocks by Interface Specification 6.4, with its field rules
  function automatic int searchable_blocks();
    int c_count;
    int r_count;
    int c_step;
    int r_step;
    int count;
    int bx;
    int by;
    c_count = columns > 16 ? 16 : columns;
    r_count = rows > 16 ? 16 : rows;
    c_step = column_step == 0 ? 1 : column_step;
    r_step = row_step == 0 ? 1 : row_step;
    count = 0;
    for (int r = 0; r < r_count; r++) begin
      for (int c = 0; c < c_count; c++) begin
        bx = 16 * x0 + 16 * c * c_step;
        by = 16 * y0 + 16 * r * r_step;
        if (bx >= 16 && by >= 16 && bx + 32 <= width && by + 32 <= height) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // A restart frame, the identity frame that reads its state, and the frame
  // warped by the model fitted during the identity frame, which for a still
  // picture is the identity again. The rate is taken over the pixel beats
  // from 20% to 95% of each frame.
  initial begin : stimulus
    int     beats;
    int     blocks;
    int     vectors_before;
    real    rate [3];
    int     vectors [3];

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

    wait (s_axis_tready);
    config_beat(8'h01, {12'(height), 12'(width)}, 1'b0);
    config_beat(8'h03, {8'(0), 8'(y0), 8'(x0)}, 1'b0);
    config_beat(8'h04, {2'b00, 6'(row_step), 6'(column_step), 5'(rows), 5'(columns)}, 1'b0);
    config_beat(8'h07, {8'd0, 16'(budget)}, 1'b1);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    repeat (10) @(posedge clk_core);

    beats = width * height / 4;
    mark_from = beats / 5;
    mark_to = beats * 19 / 20;
    blocks = searchable_blocks();
    for (int frame = 0; frame < 3; frame++) begin
      vectors_before = vectors_seen;
      drive_beat = 0;
      drive_gap = 0;
      driving = 1'b1;
      wait (!driving);
      rate[frame] = 4.0 * real'(mark_to - mark_from) / real'(cycle_to - cycle_from);
      repeat (blanking) @(posedge clk_core);
      vectors[frame] = vectors_seen - vectors_before;
      $display("NOTE frame %0d: %0d x %0d, %0.3f pixel a core cycle over beats %0d to %0d, %0d vectors",
               frame, width, height, rate[frame], mark_from, mark_to, vectors[frame]);
    end
    repeat (2000) @(posedge clk_core);

    if (vectors[0] != 0) begin
      fail($sformatf("%0d vectors in the restart frame", vectors[0]));
    end
    for (int frame = 1; frame < 3; frame++) begin
      if (vectors[frame] != blocks) begin
        fail($sformatf("frame %0d: %0d vectors for %0d searchable blocks", frame, vectors[frame], blocks));
      end
    end
    if (output_beats != 3 * longint'(beats)) begin
      fail($sformatf("%0d output beats for %0d pixel beats", output_beats, 3 * beats));
    end
    $display("RATE %0d x %0d latency %0d offer %0d/%0d blocks %0d identity %0.3f fitted %0.3f",
             width, height, latency, offer_num, offer_den, blocks, rate[1], rate[2]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
