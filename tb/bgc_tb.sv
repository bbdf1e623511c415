// ----------------------------------------------------------------------------
// bgc_tb.sv  Self-checking top-level testbench for bgc
// ----------------------------------------------------------------------------

module bgc_tb;

  import bgc_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          MAX_LINES        = 65536;
  localparam int          MAX_FRAMES       = 4096;
  localparam int          MAX_CANDIDATES   = 64;
  localparam logic [63:0] SENTINEL         = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam longint      NOC_HALF_PS      = 625;
  localparam longint      NOC_START_PS     = 137;
  localparam longint      INITIAL_RESET_PS = 50_300;
  localparam longint      EDGE_GUARD_PS    = 2;
  localparam longint      PHASE_STEP_PS    = 50;
  localparam longint      PIXEL_SPACING    = 4;
  localparam longint      LATENCY_LIMIT    = 18;
  localparam longint      READ_WINDOW      = 256;
  localparam longint      STALL_LIMIT      = 200_000;
  localparam longint      END_TIMEOUT      = 20_000;
  localparam longint      DRAIN_CYCLES     = 2_000;
  localparam longint      DRAIN_LIMIT      = 200_000;
  localparam int          MINIMUM_RESET    = 32;
  localparam longint      NOC_RESET_GRACE  = 20;
  localparam int          NOC_SYNC_CYCLES  = 4;
  localparam longint      RECOVERY_CORE    = 16;
  localparam longint      RECOVERY_NOC     = 11;
  localparam longint      RECOVERY_BOTH    = 12;
  localparam int          REPORTS_PER_KIND = 5;
  localparam int          MISMATCH_REPORTS = 100;
  localparam logic [23:0] FRAME_SIZE_RESET = 24'h870F00;
  localparam int          MAX_CASES        = 8;
  localparam longint      CASE_GAP         = 3_000;

  // input line kinds
  localparam int KIND_BEAT        = 0;
  localparam int KIND_CORE_RESET  = 1;
  localparam int KIND_NOC_RESET   = 2;
  localparam int KIND_BOTH_RESETS = 3;
  localparam int KIND_ERROR       = 4;

  // driver states
  localparam int DRIVE_IDLE  = 0;
  localparam int DRIVE_NEXT  = 1;
  localparam int DRIVE_WAIT  = 2;
  localparam int DRIVE_BEAT  = 3;
  localparam int DRIVE_RESET = 4;
  localparam int DRIVE_DONE  = 5;

  // failure kinds, each printed a few times at most
  localparam int CHECK_RESET_GATING = 0;
  localparam int CHECK_RESTART      = 1;
  localparam int CHECK_READ_WINDOW  = 2;
  localparam int CHECK_LATENCY      = 3;
  localparam int CHECK_MISMATCH     = 4;
  localparam int CHECK_DRAIN        = 5;
  localparam int CHECK_CASE         = 6;
  localparam int CHECK_LUMA         = 7;
  localparam int CHECK_BURSTS       = 8;
  localparam int CHECK_AXI_PORT     = 9;
  localparam int CHECK_RECOVERY     = 10;
  localparam int CHECK_KINDS        = 11;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core;
  logic         clk_noc;
  logic         rst_core_n;
  logic         rst_noc_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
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

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = 16'd0;

  bgc dut (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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
  // Memory on the NoC port
  // ==========================================================================

  logic            stall_run;
  logic            hold_reads;
  logic            hold_writes;
  logic            layout_check;
  logic [11:0]     mem_base;
  longint          state_limit;
  int              state_bursts;
  int              luma_bursts;
  logic            memory_read_busy;
  longint unsigned noc_cycle;
  longint unsigned oldest_issue;

  bgc_tb_axi_memory u_memory (
    .clk                 (clk_noc),
    .rst_n               (rst_noc_n),
    .rst_core_n          (rst_core_n),
    .stall_enable        (stall_run),
    .hold_reads          (hold_reads),
    .hold_writes         (hold_writes),
    .layout_check_enable (layout_check),
    .mem_base            (mem_base),
    .state_limit         (state_limit),
    .awaddr              (m_axi_awaddr),
    .awlen               (m_axi_awlen),
    .awvalid             (m_axi_awvalid),
    .awready             (m_axi_awready),
    .wdata               (m_axi_wdata),
    .wstrb               (m_axi_wstrb),
    .wlast               (m_axi_wlast),
    .wvalid              (m_axi_wvalid),
    .wready              (m_axi_wready),
    .bresp               (m_axi_bresp),
    .bvalid              (m_axi_bvalid),
    .bready              (m_axi_bready),
    .araddr              (m_axi_araddr),
    .arlen               (m_axi_arlen),
    .arvalid             (m_axi_arvalid),
    .arready             (m_axi_arready),
    .rdata               (m_axi_rdata),
    .rresp               (m_axi_rresp),
    .rlast               (m_axi_rlast),
    .rvalid              (m_axi_rvalid),
    .rready              (m_axi_rready),
    .read_busy           (memory_read_busy),
    .state_bursts        (state_bursts),
    .luma_bursts         (luma_bursts),
    .cycle_count         (noc_cycle),
    .oldest_issue        (oldest_issue)
  );

  // ==========================================================================
  // Run setup
  // ==========================================================================

  string       test_name;
  real         period_ns;
  longint      core_period_ps;
  longint      core_low_ps;
  logic        burst_run;
  logic        latency_run;
  logic        workload_run;
  logic        pairing_valid;
  longint      cycle_limit;

  logic        signature_run;
  logic [63:0] core_signature;
  logic [63:0] noc_signature;
  longint      core_signature_cycle;
  longint      noc_signature_cycle;
  logic [63:0] input_line      [MAX_LINES];
  logic [63:0] expected_line   [MAX_LINES];
  int          input_count;
  int          expected_count;
  logic [63:0] case_line       [MAX_LINES];
  logic        case_boundary   [MAX_LINES];
  string       case_names      [MAX_CASES];
  int          case_count;
  int unsigned read_error_base;
  int unsigned write_error_base;
  int          expected_frame  [MAX_LINES];
  int          expected_beat   [MAX_LINES];
  int          next_frame_line [MAX_LINES];
  int          check_reports   [CHECK_KINDS];

  function automatic logic [3:0] line_kind(input logic [63:0] entry);
    return entry[39:36];
  endfunction

  function automatic longint line_wait(input logic [63:0] entry);
    return longint'(entry[63:40]);
  endfunction

  function automatic logic is_pixel_beat(input logic [63:0] entry);
    return line_kind(entry) == 4'(KIND_BEAT) && !entry[34];
  endfunction

  task automatic fail_check(input int kind, input string message);
    // The run stops at its first failure, so the signatures of that cycle
    // are printed for the gate comparison.
    if (signature_run && failure_count == 0) begin
      $display("SIGNATURE stop core %0d %h noc %0d %h", core_signature_cycle, core_signature, noc_signature_cycle,
               noc_signature);
    end
    if (check_reports[kind] < (kind == CHECK_MISMATCH ? MISMATCH_REPORTS : REPORTS_PER_KIND)) begin
      check_reports[kind] = check_reports[kind] + 1;
      report_failure(message);
    end else begin
      count_failure();
    end
  endtask

  // Every process that needs the core period reads it here, so that none
  // depends on the order in which the initial blocks start.
  function automatic void read_period();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    core_low_ps = core_period_ps - core_period_ps / 2;
  endfunction

  // Case files are read relative to the project root, where the run starts.
  function automatic logic file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // A run may name several cases, separated by commas. They run one after
  // the other, each from a reset of both domains, as if alone.
  function automatic void split_cases(input string names);
    int first;
    case_count = 0;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (case_count < MAX_CASES && i > first) begin
          case_names[case_count] = names.substr(first, i - 1);
          case_count = case_count + 1;
        end
        first = i + 1;
      end
    end
  endfunction

  // Appends one case file, up to its end line, to the input or the
  // expected lines from position count.
  function automatic int append_case(input string path, input logic expected, input int count);
    int total;
    for (int i = 0; i < MAX_LINES; i++) begin
      case_line[i] = SENTINEL;
    end
    $readmemh(path, case_line);
    total = count;
    for (int i = 0; i < MAX_LINES && case_line[i] !== SENTINEL; i++) begin
      if (total >= MAX_LINES - 1) begin
        return -1;
      end
      if (expected) begin
        expected_line[total] = case_line[i];
      end else begin
        input_line[total] = case_line[i];
      end
      total = total + 1;
    end
    return total;
  endfunction

  initial begin : setup
    string  input_path;
    string  expected_path;
    int     frame;
    int     beat;
    int     input_frames;
    int     expected_frames;
    longint total_wait;

    for (int i = 0; i < CHECK_KINDS; i++) begin
      check_reports[i] = 0;
    end
    read_period();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    burst_run = test_name == "burst";
    stall_run = test_name == "noc_stall";
    latency_run = test_name == "latency";
    workload_run = test_name == "workload";
    read_error_base = 0;
    write_error_base = 0;

    split_cases(test_name);
    if (case_count == 0) begin
      finish_run("no +test=NAME given");
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      input_line[i] = SENTINEL;
      expected_line[i] = SENTINEL;
      case_boundary[i] = 1'b0;
    end
    input_count = 0;
    expected_count = 0;
    for (int k = 0; k < case_count; k++) begin
      input_path = {"tests/cases/", case_names[k], "/input.hex"};
      expected_path = {"tests/cases/", case_names[k], "/expected.hex"};
      if (!file_exists(input_path) || !file_exists(expected_path)) begin
        finish_run({"case files of ", case_names[k], " are missing"});
      end

      // reset of both domains between cases
      if (k > 0) begin
        input_line[input_count] = {24'(CASE_GAP), 4'(KIND_BOTH_RESETS), 20'd0, 16'(MINIMUM_RESET)};
        case_boundary[input_count] = 1'b1;
        input_count = input_count + 1;
      end
      input_count = append_case(input_path, 1'b0, input_count);
      expected_count = append_case(expected_path, 1'b1, expected_count);
      if (input_count < 0 || expected_count < 0) begin
        finish_run({"the cases of ", test_name, " hold more than ", $sformatf("%0d", MAX_LINES), " lines"});
      end
    end

    // frame and beat of every expected line
    frame = -1;
    beat = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_line[i][33] || frame < 0) begin
        frame = frame + 1;
        beat = 0;
      end
      expected_frame[i] = frame;
      expected_beat[i] = beat;
      beat = beat + 1;
    end
    expected_frames = frame + 1;
    next_frame_line[expected_count] = expected_count;
    for (int i = expected_count - 1; i >= 0; i--) begin
      next_frame_line[i] = (i + 1 < expected_count && expected_line[i + 1][33]) ? i + 1 : next_frame_line[i + 1];
    end

    // Latency pairs the k-th accepted start of frame with the k-th frame of
    // the expected output, which holds when both have the same frame count.
    input_frames = 0;
    total_wait = 0;
    for (int i = 0; i < input_count; i++) begin
      if (is_pixel_beat(input_line[i]) && input_line[i][33]) begin
        input_frames = input_frames + 1;
      end
      total_wait = total_wait + line_wait(input_line[i]);
    end
    pairing_valid = input_frames == expected_frames;
    if (!pairing_valid) begin
      $display("NOTE latency not paired: %0d frames in input.hex, %0d in expected.hex", input_frames, expected_frames);
    end
    cycle_limit = 2 * (total_wait + PIXEL_SPACING * longint'(input_count)) + 500_000;
    $display("NOTE test %s: %0d input lines, %0d expected beats, %0d frames, core period %0d ps", test_name,
             input_count, expected_count, expected_frames, core_period_ps);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    clk_core = 1'b0;
    read_period();
    forever begin
      #(core_low_ps * 1ps);
      clk_core = 1'b1;
      #((core_period_ps - core_low_ps) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin : noc_clock
    clk_noc = 1'b0;
    #(NOC_START_PS * 1ps);
    forever begin
      clk_noc = 1'b1;
      #(NOC_HALF_PS * 1ps);
      clk_noc = 1'b0;
      #(NOC_HALF_PS * 1ps);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Reset edges are moved off every clock edge by a few picoseconds, so that
  // the bench and the design never see one edge in a different order.
  function automatic longint clear_of_edges(input longint time_ps);
    longint t;
    longint core_phase;
    longint noc_phase;
    logic   near;
    t = time_ps;
    for (int attempt = 0; attempt < 16; attempt++) begin
      core_phase = t % core_period_ps;
      noc_phase = (t + 2 * NOC_HALF_PS - NOC_START_PS) % NOC_HALF_PS;
      near = core_phase <= EDGE_GUARD_PS || core_phase >= core_period_ps - EDGE_GUARD_PS
          || (core_phase - core_low_ps <= EDGE_GUARD_PS && core_low_ps - core_phase <= EDGE_GUARD_PS)
          || noc_phase <= EDGE_GUARD_PS || noc_phase >= NOC_HALF_PS - EDGE_GUARD_PS;
      if (near) begin
        t = t + 2 * EDGE_GUARD_PS + 1;
      end
    end
    return t;
  endfunction

  // ==========================================================================
  // Input tracking (frames, configuration in force, restart frames)
  // ==========================================================================

  logic [23:0]  frame_size;
  logic [23:0]  previous_size;
  logic [23:0]  pending_size;
  logic         pending_size_valid;
  logic [11:0]  pending_base;
  logic         pending_base_valid;
  logic         control_restart;
  logic         restart_pending;
  logic         in_frame;
  logic         frame_restart;
  longint       frame_total;
  longint       frame_done;
  longint       frame_start_cycle;
  int           frames_started;
  int           frame_first_pixel [MAX_FRAMES];
  int           frame_accepted    [MAX_FRAMES];
  logic [23:0]  frame_size_of     [MAX_FRAMES];
  logic         frame_parity      [MAX_FRAMES];
  logic         frame_clean       [MAX_FRAMES];
  int           frames_since_reset;
  logic         resets_in_run;
  longint       state_bursts_expected;
  longint       luma_frames_checked;
  int           pixels_recorded;
  longint       accept_cycle      [MAX_LINES];
  logic [31:0]  accept_data       [MAX_LINES];
  longint       accept_low_count  [MAX_LINES];
  longint       last_pixel_accept;
  logic         pixel_accepted;
  longint       pixel_beats_in;
  longint       discarded_beats;
  longint       config_beats_in;
  longint       complete_frames;
  longint       throughput_pixels;
  longint       throughput_cycles;
  logic         reset_excuse;
  logic         restart_window;
  logic         read_pending;
  longint       read_pending_cycle;
  logic         core_drain_check;
  longint       core_drain_mark;
  int           luma_deferred;

  initial begin
    frame_size = FRAME_SIZE_RESET;
    previous_size = FRAME_SIZE_RESET;
    pending_size = FRAME_SIZE_RESET;
    pending_size_valid = 1'b0;
    pending_base = 12'd0;
    pending_base_valid = 1'b0;
    mem_base = 12'd0;
    layout_check = 1'b1;
    control_restart = 1'b0;
    restart_pending = 1'b1;
    in_frame = 1'b0;
    frame_restart = 1'b0;
    frame_total = 0;
    frame_done = 0;
    frame_start_cycle = 0;
    frames_started = 0;
    frames_since_reset = 0;
    resets_in_run = 1'b0;
    state_bursts_expected = 0;
    luma_frames_checked = 0;
    state_limit = 0;
    pixels_recorded = 0;
    last_pixel_accept = 0;
    pixel_accepted = 1'b0;
    pixel_beats_in = 0;
    discarded_beats = 0;
    config_beats_in = 0;
    complete_frames = 0;
    throughput_pixels = 0;
    throughput_cycles = 0;
    reset_excuse = 1'b1;
    restart_window = 1'b0;
    read_pending = 1'b0;
    read_pending_cycle = 0;
    core_drain_check = 1'b0;
    core_drain_mark = 0;
    luma_deferred = -1;
  end

  task automatic end_frame(input longint now);
    in_frame = 1'b0;
    restart_window = 1'b0;
    complete_frames = complete_frames + 1;
    state_bursts_expected = state_bursts_expected + frame_total / 4;
    if (!frame_restart) begin
      throughput_pixels = throughput_pixels + 4 * frame_total;
      throughput_cycles = throughput_cycles + now - frame_start_cycle + PIXEL_SPACING;
    end
  endtask

  // The luma buffer of a complete frame must hold exactly its pixels once
  // the next frame starts, because the next matcher reads it.
  task automatic check_luma(input int frame);
    logic [39:0]  address;
    logic [255:0] word;
    logic [31:0]  beat;
    longint       pixels;
    int           index;
    pixels = longint'(frame_size_of[frame][11:0]) * longint'(frame_size_of[frame][23:12]);
    for (longint offset = 0; offset < pixels; offset = offset + 32) begin
      address = {mem_base, 28'd0} + 40'h00_2000_0000 + (frame_parity[frame] ? 40'h00_0100_0000 : 40'd0) + 40'(offset);
      word = u_memory.read_word(address[39:5]);
      for (int b = 0; b < 8; b++) begin
        index = frame_first_pixel[frame] + int'(offset / 4) + b;
        beat = accept_data[index];
        if (word[32*b +: 32] != beat) begin
          fail_check(CHECK_LUMA, $sformatf("luma of frame %0d at %h holds %h for pixel beat %0d, which carried %h",
                                           frame, address + 40'(4 * b), word[32*b +: 32], offset / 4 + longint'(b), beat));
          return;
        end
      end
    end
    luma_frames_checked = luma_frames_checked + 1;
  endtask

  task automatic start_frame(input longint now);
    logic aborted;
    logic base_changed;
    aborted = in_frame;
    base_changed = pending_base_valid && pending_base != mem_base;
    // A restart frame reads no luma, so a requested restart may follow its
    // frame closely; that frame's luma is then checked before the buffer set
    // is written again.
    if (luma_deferred >= 0) begin
      check_luma(luma_deferred);
      luma_deferred = -1;
    end
    if (frames_started > 0 && frames_started <= MAX_FRAMES && !aborted && frame_clean[frames_started - 1]
        && layout_check && !pending_base_valid) begin
      if (control_restart) begin
        luma_deferred = frames_started - 1;
      end else begin
        check_luma(frames_started - 1);
      end
    end
    if (pending_size_valid) begin
      frame_size = pending_size;
      pending_size_valid = 1'b0;
    end
    if (pending_base_valid) begin
      if (pending_base != mem_base) begin
        layout_check = 1'b0;
      end
      mem_base = pending_base;
      pending_base_valid = 1'b0;
    end
    frame_restart = restart_pending || control_restart || aborted || frame_size != previous_size
                    || base_changed;
    previous_size = frame_size;
    restart_pending = 1'b0;
    control_restart = 1'b0;
    restart_window = frame_restart;
    frame_total = longint'(frame_size[11:0]) * longint'(frame_size[23:12]) / 4;
    frame_done = 0;
    frame_start_cycle = now;
    in_frame = 1'b1;
    if (frames_started < MAX_FRAMES) begin
      frame_first_pixel[frames_started] = pixels_recorded;
      frame_accepted[frames_started] = 0;
      frame_size_of[frames_started] = frame_size;
      frame_parity[frames_started] = frames_since_reset % 2 == 1;
      frame_clean[frames_started] = 1'b1;
    end
    if (16 * frame_total * 4 > state_limit) begin
      state_limit = 16 * frame_total * 4;
    end
    frames_started = frames_started + 1;
    frames_since_reset = frames_since_reset + 1;
  endtask

  task automatic accept_beat(input int line, input longint now, input longint low_count);
    logic [63:0] entry;
    entry = input_line[line];
    if (entry[34]) begin
      config_beats_in = config_beats_in + 1;
      case (entry[31:24])
        8'h01: begin
          pending_size = entry[23:0];
          pending_size_valid = 1'b1;
        end
        8'h02: begin
          pending_base = entry[11:0];
          pending_base_valid = 1'b1;
        end
        8'h0B: begin
          control_restart = entry[0];
        end
        default: begin
        end
      endcase
    end else begin
      pixel_beats_in = pixel_beats_in + 1;
      last_pixel_accept = now;
      pixel_accepted = 1'b1;
      if (entry[33]) begin
        start_frame(now);
      end
      if (in_frame) begin
        if (frames_started <= MAX_FRAMES && pixels_recorded < MAX_LINES) begin
          accept_cycle[pixels_recorded] = now;
          accept_data[pixels_recorded] = entry[31:0];
          accept_low_count[pixels_recorded] = low_count;
          frame_accepted[frames_started - 1] = frame_accepted[frames_started - 1] + 1;
          pixels_recorded = pixels_recorded + 1;
        end
        frame_done = frame_done + 1;
        if (frame_done >= frame_total) begin
          end_frame(now);
        end
      end else begin
        discarded_beats = discarded_beats + 1;
      end
    end
  endtask

  // Called at the assertion of a reset line of the case.
  task automatic apply_reset(input int kind);
    resets_in_run = 1'b1;
    if (frames_started > 0 && frames_started <= MAX_FRAMES) begin
      frame_clean[frames_started - 1] = 1'b0;
    end
    if (kind == KIND_CORE_RESET || kind == KIND_BOTH_RESETS) begin
      frames_since_reset = 0;
      frame_size = FRAME_SIZE_RESET;
      pending_size_valid = 1'b0;
      if (mem_base != 12'd0 || pending_base_valid) begin
        layout_check = 1'b0;
      end
      mem_base = 12'd0;
      pending_base_valid = 1'b0;
      control_restart = 1'b0;
      pixel_accepted = 1'b0;
    end
    core_drain_check = kind == KIND_CORE_RESET;
    core_drain_mark = longint'(noc_cycle);
    in_frame = 1'b0;
    restart_pending = 1'b1;
    restart_window = 1'b0;
    reset_excuse = 1'b1;
    read_pending = 1'b0;
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  int     reset_kind;
  longint reset_length;
  longint reset_phase;
  logic   reset_busy;
  logic   reset_in_force;
  int     reset_requests;
  int     resets_served;
  int     release_kind;
  longint release_ps;
  logic   recovery_pending;

  initial begin : reset_control
    longint start_ps;
    longint stop_ps;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    reset_busy = 1'b1;
    reset_in_force = 1'b0;
    reset_requests = 0;
    resets_served = 0;
    recovery_pending = 1'b0;
    read_period();
    stop_ps = INITIAL_RESET_PS;
    if (stop_ps < (MINIMUM_RESET + 8) * core_period_ps) begin
      stop_ps = (MINIMUM_RESET + 8) * core_period_ps;
    end
    stop_ps = clear_of_edges(stop_ps);
    #((stop_ps - now_ps()) * 1ps);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    release_kind = KIND_BOTH_RESETS;
    release_ps = now_ps();
    recovery_pending = 1'b1;
    reset_busy = 1'b0;
    forever begin
      wait (reset_requests != resets_served);
      start_ps = clear_of_edges(now_ps() + EDGE_GUARD_PS + reset_phase * PHASE_STEP_PS);
      #((start_ps - now_ps()) * 1ps);
      apply_reset(reset_kind);
      reset_in_force = 1'b1;
      if (reset_kind == KIND_CORE_RESET || reset_kind == KIND_BOTH_RESETS) begin
        rst_core_n = 1'b0;
      end
      if (reset_kind == KIND_NOC_RESET || reset_kind == KIND_BOTH_RESETS) begin
        rst_noc_n = 1'b0;
      end
      // The length is given in NoC cycles, and a slow core clock still gets
      // the minimum number of its own cycles.
      stop_ps = reset_length * 2 * NOC_HALF_PS;
      if (stop_ps < MINIMUM_RESET * core_period_ps) begin
        stop_ps = MINIMUM_RESET * core_period_ps;
      end
      stop_ps = clear_of_edges(now_ps() + stop_ps);
      #((stop_ps - now_ps()) * 1ps);
      rst_core_n = 1'b1;
      rst_noc_n = 1'b1;
      release_kind = reset_kind;
      release_ps = now_ps();
      recovery_pending = 1'b1;
      reset_in_force = 1'b0;
      resets_served = resets_served + 1;
      reset_busy = 1'b0;
    end
  end

  // Handshake outputs are gated by the raw reset pins, so they must be low
  // just after a pin falls, before any clock edge.
  always @(negedge rst_core_n) begin
    #(1ps);
    if (s_axis_tready || m_axis_tvalid) begin
      fail_check(CHECK_RESET_GATING, "s_axis_tready or m_axis_tvalid high just after rst_core_n fell");
    end
  end

  always @(negedge rst_noc_n) begin
    #(1ps);
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
      fail_check(CHECK_RESET_GATING, "an AXI handshake output high just after rst_noc_n fell");
    end
  end

  always @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      assert (!(m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready))
      else fail_check(CHECK_RESET_GATING, "AXI valid or ready output high while rst_noc_n is asserted");
    end
  end

  // ==========================================================================
  // Reset recovery
  // ==========================================================================

  // A core reset alone is timed from its last drained response if that
  // comes after the release, so the NoC edge of every response is kept.
  longint last_response_ps;
  longint recovery_worst [4];
  int     recovery_samples [4];

  initial begin
    last_response_ps = 0;
    for (int i = 0; i < 4; i++) begin
      recovery_worst[i] = 0;
      recovery_samples[i] = 0;
    end
  end

  always @(posedge clk_noc) begin
    if ((m_axi_rvalid && m_axi_rready && m_axi_rlast) || (m_axi_bvalid && m_axi_bready)) begin
      last_response_ps = now_ps();
    end
  end

  function automatic string release_name(input int kind);
    case (kind)
      KIND_CORE_RESET: return "rst_core_n";
      KIND_NOC_RESET:  return "rst_noc_n";
      default:         return "both resets";
    endcase
  endfunction

  function automatic longint recovery_bound(input int kind);
    case (kind)
      KIND_CORE_RESET: return RECOVERY_CORE;
      KIND_NOC_RESET:  return RECOVERY_NOC;
      default:         return RECOVERY_BOTH;
    endcase
  endfunction

  // Called in the core cycle that first samples s_axis_tready high after a
  // release. The bench samples before the edge updates, so tready rose on
  // the previous edge, and the recovery counts the core edges after the
  // reference up to that one.
  task automatic check_recovery(input longint cycle);
    longint rise_ps;
    longint reference_ps;
    longint recovery;
    string  reference;
    rise_ps = now_ps() - core_period_ps;
    reference_ps = release_ps;
    reference = {"the release of ", release_name(release_kind)};
    if (release_kind == KIND_CORE_RESET && last_response_ps > release_ps) begin
      reference_ps = last_response_ps;
      reference = "the last drained AXI response";
    end
    recovery = (rise_ps - reference_ps + core_period_ps - 1) / core_period_ps;
    $display("NOTE %s: s_axis_tready rose at core cycle %0d, %0d core cycles after %s at %0d ps", test_name, cycle - 1,
             recovery, reference, reference_ps);
    recovery_samples[release_kind] = recovery_samples[release_kind] + 1;
    if (recovery > recovery_worst[release_kind]) begin
      recovery_worst[release_kind] = recovery;
    end
    assert (recovery <= recovery_bound(release_kind))
    else fail_check(CHECK_RECOVERY, $sformatf("%s: s_axis_tready rose at core cycle %0d, %0d core cycles after %s, above the bound of %0d",
                                              test_name, cycle - 1, recovery, reference, recovery_bound(release_kind)));
  endtask

  // ==========================================================================
  // AXI outputs held in every NoC cycle
  // ==========================================================================

  // Read data is requested only against reserved space, so rready stays high
  // from the end of the reset synchronizer on, also while a core reset runs.
  int noc_live_cycles;

  initial begin
    noc_live_cycles = 0;
  end

  always @(posedge clk_noc) begin
    noc_live_cycles = rst_noc_n ? noc_live_cycles + 1 : 0;
    if (noc_live_cycles > NOC_SYNC_CYCLES) begin
      assert (m_axi_rready)
      else fail_check(CHECK_AXI_PORT, $sformatf("m_axi_rready low at NoC cycle %0d, %0d cycles after rst_noc_n rose",
                                                noc_cycle, noc_live_cycles));
    end
    assert (m_axi_araddr[4:0] == 5'd0 && m_axi_arlen[7:3] == 5'd0 && m_axi_awaddr[4:0] == 5'd0
            && m_axi_awlen[7:3] == 5'd0)
    else fail_check(CHECK_AXI_PORT, $sformatf("AXI address bits 4:0 or length bits 7:3 not zero at NoC cycle %0d: araddr %h arlen %h awaddr %h awlen %h",
                                              noc_cycle, m_axi_araddr, m_axi_arlen, m_axi_awaddr, m_axi_awlen));
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  // The expected lines that the next output beat may match form a set,
  // because a truncatable frame may end after any of its beats.
  int     candidates      [MAX_CANDIDATES];
  int     candidate_count;
  int     closure         [MAX_CANDIDATES];
  int     closure_count;
  int     successors      [MAX_CANDIDATES];
  int     successor_count;
  longint output_beats;
  longint mismatches;
  longint latency_samples;
  longint latency_max;
  longint last_output_cycle;

  initial begin
    candidates[0] = 0;
    candidate_count = 1;
    output_beats = 0;
    mismatches = 0;
    latency_samples = 0;
    latency_max = 0;
    last_output_cycle = 0;
  end

  function automatic void add_closure(input int line);
    for (int i = 0; i < closure_count; i++) begin
      if (closure[i] == line) begin
        return;
      end
    end
    if (closure_count < MAX_CANDIDATES) begin
      closure[closure_count] = line;
      closure_count = closure_count + 1;
    end
  endfunction

  function automatic void expand_candidates();
    int line;
    closure_count = 0;
    for (int c = 0; c < candidate_count; c++) begin
      line = candidates[c];
      add_closure(line);
      while (line < expected_count && expected_line[line][36]) begin
        line = next_frame_line[line];
        add_closure(line);
      end
    end
  endfunction

  // NoC stalls can hold write bursts back for any time, so a run whose burst
  // count is known ends only once every burst is written, or at the limit.
  function automatic logic writes_drained();
    if (resets_in_run || complete_frames != longint'(frames_started) || !layout_check) begin
      return 1'b1;
    end
    return longint'(state_bursts) == state_bursts_expected && 2 * longint'(luma_bursts) == state_bursts_expected
           && longint'(u_memory.write_responses) == state_bursts_expected + state_bursts_expected / 2;
  endfunction

  function automatic logic expected_done();
    expand_candidates();
    for (int i = 0; i < closure_count; i++) begin
      if (closure[i] == expected_count) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic beat_matches(input int line, input logic [31:0] data, input logic last,
                                        input logic [2:0] user);
    logic [63:0] entry;
    logic [2:0]  mask;
    entry = expected_line[line];
    mask = entry[37] ? 3'b011 : 3'b111;
    return data == entry[31:0] && last == entry[32] && ((user ^ entry[35:33]) & mask) == 3'b000;
  endfunction

  function automatic string describe_line(input int line);
    logic [63:0] entry;
    string       text;
    entry = expected_line[line];
    text = $sformatf("frame %0d beat %0d (expected line %0d): expected tdata %h tlast %0d tuser %03b",
                     expected_frame[line], expected_beat[line], line, entry[31:0], entry[32], entry[35:33]);
    if (entry[37]) begin
      text = {text, " (error bit free)"};
    end
    return text;
  endfunction

  task automatic check_latency(input int line, input longint now, input longint low_count);
    int     frame;
    int     beat;
    int     index;
    longint latency;
    frame = expected_frame[line];
    beat = expected_beat[line];
    if (frame >= frames_started || frame >= MAX_FRAMES || beat >= frame_accepted[frame]) begin
      fail_check(CHECK_LATENCY, $sformatf("output beat %0d, frame %0d beat %0d, leaves before its pixel beat is accepted",
                                          output_beats, frame, beat));
      return;
    end
    index = frame_first_pixel[frame] + beat;
    latency = now - accept_cycle[index];
    if (low_count != accept_low_count[index]) begin
      return;
    end
    latency_samples = latency_samples + 1;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail_check(CHECK_LATENCY, $sformatf("output beat %0d, frame %0d beat %0d, leaves %0d core cycles after its pixel beat, above %0d",
                                          output_beats, frame, beat, latency, LATENCY_LIMIT));
    end
  endtask

  task automatic check_output_beat(input longint now, input longint low_count);
    int    matched;
    int    matched_line;
    int    primary;
    int    line;
    string got;

    expand_candidates();
    successor_count = 0;
    matched = 0;
    matched_line = 0;
    for (int c = 0; c < closure_count; c++) begin
      line = closure[c];
      if (line < expected_count && beat_matches(line, m_axis_tdata, m_axis_tlast, m_axis_tuser)) begin
        matched = matched + 1;
        matched_line = line;
        if (successor_count < MAX_CANDIDATES) begin
          successors[successor_count] = line + 1;
          successor_count = successor_count + 1;
        end
      end
    end

    if (matched == 0) begin
      mismatches = mismatches + 1;
      got = $sformatf("got tdata %h tlast %0d tuser %03b", m_axis_tdata, m_axis_tlast, m_axis_tuser);
      primary = -1;
      for (int c = 0; c < closure_count; c++) begin
        line = closure[c];
        if (line < expected_count && (!m_axis_tuser[0] || expected_line[line][33]) && (primary < 0 || line < primary)) begin
          primary = line;
        end
      end
      for (int c = 0; c < closure_count; c++) begin
        line = closure[c];
        if (line < expected_count && primary < 0) begin
          primary = line;
        end
      end
      if (primary < 0) begin
        fail_check(CHECK_MISMATCH, $sformatf("output beat %0d comes after the last expected beat, %s", output_beats, got));
        successors[0] = expected_count;
      end else begin
        fail_check(CHECK_MISMATCH, $sformatf("output beat %0d mismatches %s, %s", output_beats, describe_line(primary), got));
        successors[0] = primary + 1;
      end
      successor_count = 1;
    end else if (matched == 1 && !expected_line[matched_line][36] && pairing_valid && !burst_run) begin
      check_latency(matched_line, now, low_count);
    end

    for (int c = 0; c < successor_count; c++) begin
      candidates[c] = successors[c];
    end
    candidate_count = successor_count;
    output_beats = output_beats + 1;
    last_output_cycle = now;
  endtask

  // ==========================================================================
  // Input driver and per-cycle checks
  // ==========================================================================

  longint      core_cycle;
  longint      tready_low_count;
  longint      progress_cycle;
  longint      read_activity_cycle;
  logic        read_activity_seen;
  int          drive_state;
  int          line_number;
  int          presented_line;
  int          reset_line;
  logic        beat_presented;
  logic        early_beat_taken;
  logic        early_beat_offered;
  longint      completion_cycle;
  longint      act_cycle;
  longint      done_cycle;
  logic        drain_started;
  longint      drain_cycle;
  logic [31:0] idle_pattern;
  longint      noc_reset_cycles;

  task automatic present_beat(input int line);
    logic [63:0] entry;
    entry = input_line[line];
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= entry[31:0];
    s_axis_tlast <= entry[32];
    s_axis_tuser <= entry[34:33];
    beat_presented = 1'b1;
    presented_line = line;
  endtask

  // Earliest cycle at which a beat line raises tvalid: a wait of w puts the
  // earliest acceptance w cycles after the previous line completed, and
  // pixel beats keep the minimum spacing except in the burst run.
  function automatic longint beat_act_cycle(input logic [63:0] entry);
    longint wait_cycles;
    longint act;
    wait_cycles = line_wait(entry);
    act = completion_cycle + (wait_cycles > 0 ? wait_cycles : 1) - 1;
    if (is_pixel_beat(entry) && !burst_run && pixel_accepted && act < last_pixel_accept + PIXEL_SPACING - 1) begin
      act = last_pixel_accept + PIXEL_SPACING - 1;
    end
    return act;
  endfunction

  initial begin
    core_cycle = 0;
    tready_low_count = 0;
    progress_cycle = 0;
    read_activity_cycle = 0;
    read_activity_seen = 1'b0;
    drive_state = DRIVE_IDLE;
    line_number = 0;
    presented_line = 0;
    reset_line = 0;
    beat_presented = 1'b0;
    early_beat_taken = 1'b0;
    early_beat_offered = 1'b0;
    completion_cycle = 0;
    act_cycle = 0;
    done_cycle = 0;
    drain_started = 1'b0;
    drain_cycle = 0;
    idle_pattern = 32'h1F2E_3D4C;
    noc_reset_cycles = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'd0;
  end

  always @(posedge clk_core) begin : bench
    logic [63:0] entry;
    logic        read_activity;
    logic [3:0]  kind;

    // reset gating of the core-side handshakes
    if (!rst_core_n) begin
      assert (!s_axis_tready && !m_axis_tvalid)
      else fail_check(CHECK_RESET_GATING, "s_axis_tready or m_axis_tvalid high while rst_core_n is asserted");
    end

    // A NoC reset reaches tready through synchronizers, so the check waits.
    noc_reset_cycles = rst_noc_n ? 0 : noc_reset_cycles + 1;
    if (noc_reset_cycles > NOC_RESET_GRACE) begin
      assert (!s_axis_tready)
      else fail_check(CHECK_RESET_GATING, $sformatf("s_axis_tready high %0d core cycles into a NoC reset",
                                                    noc_reset_cycles));
    end

    // recovery time after every release
    if (recovery_pending && !reset_busy && rst_core_n && rst_noc_n && s_axis_tready) begin
      recovery_pending = 1'b0;
      check_recovery(core_cycle);
    end

    // tready after a reset, and the drain of a core reset alone
    if (reset_excuse && !reset_busy && rst_core_n && rst_noc_n && s_axis_tready) begin
      reset_excuse = 1'b0;
      restart_window = 1'b1;
      if (core_drain_check && oldest_issue < longint'(core_drain_mark)) begin
        fail_check(CHECK_DRAIN, "s_axis_tready rose after a core reset before the NoC side finished the AXI transactions issued before it");
      end
      core_drain_check = 1'b0;
    end

    // tready falls only while state is missing
    read_activity = m_axi_arvalid || memory_read_busy;
    if (read_activity) begin
      read_activity_cycle = core_cycle;
      read_activity_seen = 1'b1;
    end
    if (!reset_excuse && rst_core_n && rst_noc_n && !burst_run && !stall_run) begin
      if (restart_window) begin
        assert (s_axis_tready)
        else fail_check(CHECK_RESTART, $sformatf("s_axis_tready low at core cycle %0d in a restart frame, which reads no state",
                                                 core_cycle));
      end
      if (!s_axis_tready && !read_pending && (!read_activity_seen || core_cycle - read_activity_cycle > READ_WINDOW)) begin
        read_pending = 1'b1;
        read_pending_cycle = core_cycle;
      end
      if (read_pending && read_activity) begin
        read_pending = 1'b0;
      end
      if (read_pending && core_cycle - read_pending_cycle >= READ_WINDOW) begin
        fail_check(CHECK_READ_WINDOW, $sformatf("s_axis_tready low at core cycle %0d with no AXI read within %0d cycles",
                                                read_pending_cycle, READ_WINDOW));
        read_pending = 1'b0;
      end
    end else begin
      read_pending = 1'b0;
    end

    // accepted beat
    if (beat_presented && s_axis_tvalid && s_axis_tready) begin
      accept_beat(presented_line, core_cycle, tready_low_count);
      beat_presented = 1'b0;
      progress_cycle = core_cycle;
      if (drive_state == DRIVE_BEAT) begin
        completion_cycle = core_cycle;
        line_number = presented_line + 1;
        drive_state = DRIVE_NEXT;
      end else begin
        early_beat_taken = 1'b1;
      end
    end

    // output beat
    if (m_axis_tvalid && rst_core_n) begin
      check_output_beat(core_cycle, tready_low_count);
      progress_cycle = core_cycle;
    end

    // start after the initial reset, resume after a case reset
    if (drive_state == DRIVE_IDLE && !reset_busy) begin
      completion_cycle = core_cycle;
      line_number = 0;
      drive_state = DRIVE_NEXT;
    end
    if (drive_state == DRIVE_RESET && !reset_busy) begin
      completion_cycle = core_cycle;
      // Error numbers of a case count from its own first response.
      if (case_boundary[reset_line]) begin
        read_error_base = u_memory.read_responses;
        write_error_base = u_memory.write_responses;
      end
      if (beat_presented) begin
        line_number = presented_line;
        drive_state = DRIVE_BEAT;
      end else begin
        line_number = early_beat_taken ? reset_line + 2 : reset_line + 1;
        drive_state = DRIVE_NEXT;
      end
      early_beat_taken = 1'b0;
    end

    // A beat that follows a reset with no wait is offered through the reset,
    // so that it meets the first cycle after release. Through a NoC reset
    // alone it waits until tready must be low, because a beat taken before
    // the core side sees that reset belongs to the aborted frame.
    if (drive_state == DRIVE_RESET && reset_in_force && !early_beat_offered
        && (reset_kind != KIND_NOC_RESET || noc_reset_cycles > NOC_RESET_GRACE)) begin
      early_beat_offered = 1'b1;
      if (reset_line + 1 < input_count && line_kind(input_line[reset_line + 1]) == 4'(KIND_BEAT)
          && line_wait(input_line[reset_line + 1]) == 0) begin
        present_beat(reset_line + 1);
      end
    end

    // case lines due in this cycle
    while (drive_state == DRIVE_NEXT || (drive_state == DRIVE_WAIT && core_cycle >= act_cycle)) begin
      entry = input_line[line_number];
      kind = line_kind(entry);
      if (drive_state == DRIVE_NEXT) begin
        if (line_number >= input_count) begin
          drive_state = DRIVE_DONE;
          done_cycle = core_cycle;
        end else begin
          act_cycle = kind == 4'(KIND_BEAT) ? beat_act_cycle(entry) : completion_cycle + line_wait(entry);
          drive_state = DRIVE_WAIT;
        end
      end else if (kind == 4'(KIND_BEAT)) begin
        present_beat(line_number);
        drive_state = DRIVE_BEAT;
      end else if (kind == 4'(KIND_CORE_RESET) || kind == 4'(KIND_NOC_RESET) || kind == 4'(KIND_BOTH_RESETS)) begin
        reset_kind = int'(kind);
        reset_length = longint'(entry[15:0]);
        reset_phase = longint'(entry[23:16]);
        if (entry[15:0] < 16'(MINIMUM_RESET)) begin
          $display("NOTE reset on line %0d is %0d NoC cycles, below the minimum of %0d", line_number, entry[15:0],
                   MINIMUM_RESET);
        end
        reset_line = line_number;
        reset_busy = 1'b1;
        early_beat_offered = 1'b0;
        reset_requests = reset_requests + 1;
        drive_state = DRIVE_RESET;
      end else if (kind == 4'(KIND_ERROR)) begin
        u_memory.arm_error(int'(entry[1:0]), int'(entry[31:8])
                           + (entry[1:0] == 2'd1 ? read_error_base : entry[1:0] == 2'd2 ? write_error_base : 0),
                           entry[2], entry[3]);
        completion_cycle = core_cycle;
        line_number = line_number + 1;
        drive_state = DRIVE_NEXT;
      end else begin
        fail_check(CHECK_CASE, $sformatf("input line %0d has the unknown kind %0d", line_number, kind));
        completion_cycle = core_cycle;
        line_number = line_number + 1;
        drive_state = DRIVE_NEXT;
      end
    end
    if (drive_state == DRIVE_WAIT || drive_state == DRIVE_RESET || drive_state == DRIVE_IDLE) begin
      progress_cycle = core_cycle;
    end

    // idle input bus carries a pattern the design must ignore
    idle_pattern = {idle_pattern[30:0], idle_pattern[31] ^ idle_pattern[21] ^ idle_pattern[1] ^ idle_pattern[0]};
    if (!beat_presented) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= idle_pattern;
      s_axis_tlast <= idle_pattern[7];
      s_axis_tuser <= idle_pattern[12:11];
    end

    // end of the run
    if (drive_state == DRIVE_DONE) begin
      if (expected_done()) begin
        if (!drain_started) begin
          drain_started = 1'b1;
          drain_cycle = core_cycle;
        end else if (core_cycle - drain_cycle >= DRAIN_CYCLES && (writes_drained() || core_cycle - drain_cycle >= DRAIN_LIMIT)) begin
          finish_run("");
        end
      end else if (core_cycle - done_cycle > END_TIMEOUT && core_cycle - last_output_cycle > END_TIMEOUT) begin
        expand_candidates();
        finish_run($sformatf("output stopped %0d cycles before %s", core_cycle - last_output_cycle,
                             describe_line(closure[0] < expected_count ? closure[0] : candidates[0])));
      end
    end

    // watchdog
    if (core_cycle - progress_cycle > STALL_LIMIT) begin
      finish_run($sformatf("watchdog: no progress for %0d core cycles on input line %0d (tready %0d)", STALL_LIMIT,
                           line_number, s_axis_tready));
    end
    if (core_cycle > cycle_limit) begin
      finish_run($sformatf("watchdog: run exceeds %0d core cycles", cycle_limit));
    end

    if (!s_axis_tready) begin
      tready_low_count = tready_low_count + 1;
    end
    core_cycle = core_cycle + 1;
  end

  // ==========================================================================
  // Admission at its limit (NoC stall run)
  // ==========================================================================

  // In the third frame the read channel is held until the lane waits for
  // state, then the write channel too, and then the reads are released. The
  // lane takes the pixels behind a tile-cache miss into a write path that
  // cannot drain, so its admission closes at its limit. A pixel whose code
  // has left and whose state word is not yet written is held in the design.
  localparam int     HOLD_FRAME        = 3;
  localparam longint HOLD_START_BEAT   = 256;
  localparam longint HOLD_WRITES_AT    = 3000;
  localparam longint RELEASE_READS_AT  = 3500;
  localparam longint RELEASE_WRITES_AT = 8000;
  localparam longint SETTLED_CYCLES    = 2000;

  int     hold_step;
  longint hold_cycle;
  longint miss_cycles;
  longint held_pixels;
  longint held_max;
  longint held_at_release;
  longint last_held_change;

  initial begin
    hold_reads = 1'b0;
    hold_writes = 1'b0;
    hold_step = 0;
    hold_cycle = 0;
    miss_cycles = 0;
    held_pixels = 0;
    held_max = 0;
    held_at_release = 0;
    last_held_change = 0;
  end

  always @(posedge clk_core) begin
    if (stall_run) begin
      held_pixels = 4 * output_beats - 2 * u_memory.state_beats_written;
      case (hold_step)
        0: begin
          if (frames_started == HOLD_FRAME && frame_done >= HOLD_START_BEAT) begin
            hold_reads <= 1'b1;
            hold_cycle = core_cycle;
            hold_step = 1;
          end
        end
        1: begin
          if (!s_axis_tready) begin
            miss_cycles = miss_cycles + 1;
          end
          if (core_cycle - hold_cycle >= HOLD_WRITES_AT) begin
            hold_writes <= 1'b1;
            hold_step = 2;
          end
        end
        2: begin
          if (core_cycle - hold_cycle >= RELEASE_READS_AT) begin
            hold_reads <= 1'b0;
            held_max = 0;
            hold_step = 3;
          end
        end
        3: begin
          if (held_pixels > held_max) begin
            held_max = held_pixels;
            last_held_change = core_cycle;
          end
          if (core_cycle - hold_cycle >= RELEASE_WRITES_AT) begin
            held_at_release = held_pixels;
            hold_writes <= 1'b0;
            hold_step = 4;
            $display("NOTE admission: %0d core cycles of tready low on missing state, then %0d pixels held with the write channel stopped, the last one taken %0d cycles before the release",
                     miss_cycles, held_max, core_cycle - last_held_change);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The hold must have reached a tile-cache miss, and the held count must
  // have stopped growing well before the release, which shows the
  // admission closed rather than the run ending first.
  function automatic string admission_verdict();
    if (hold_step != 4) begin
      return "the admission hold of the NoC stall run did not complete";
    end
    if (miss_cycles == 0) begin
      return "the read hold of the NoC stall run never left the lane waiting for state";
    end
    if (held_at_release != held_max || hold_cycle + RELEASE_WRITES_AT - last_held_change < SETTLED_CYCLES) begin
      return $sformatf("pixels held at the write release (%0d) still grew %0d cycles before it", held_max,
                       hold_cycle + RELEASE_WRITES_AT - last_held_change);
    end
    return "";
  endfunction

  // ==========================================================================
  // Port signatures
  // ==========================================================================

  // With +signature, every cycle folds the outputs of its clock into a
  // running signature, printed every 1,024 cycles and in the first four
  // cycles after each release, so that two builds of the design can be
  // compared cycle for cycle on every output port. Payloads count only
  // while their valid is high, because registers that hold data alone need
  // no reset and may load anything while their unit is in reset.
  localparam logic [63:0] MIX              = 64'h9E37_79B9_7F4A_7C15;
  localparam int          SIGNATURE_PERIOD = 1024;
  localparam int          RELEASE_CYCLES   = 4;

  int          core_since_release;
  int          noc_since_release;
  logic        core_pins_low;
  logic        noc_pins_low;

  initial begin
    signature_run = $test$plusargs("signature");
    core_signature = '0;
    noc_signature = '0;
    core_signature_cycle = 0;
    noc_signature_cycle = 0;
    core_since_release = RELEASE_CYCLES;
    noc_since_release = RELEASE_CYCLES;
    core_pins_low = 1'b1;
    noc_pins_low = 1'b1;
  end

  function automatic logic [63:0] fold(input logic [63:0] signature, input logic [447:0] ports);
    logic [63:0] value;
    value = signature;
    for (int i = 0; i < 7; i++) begin
      value = (value ^ ports[64*i +: 64]) * MIX;
      value = value ^ (value >> 29);
    end
    return value;
  endfunction

  // A release of either pin restarts the count in both domains, because
  // each reset reaches the other domain through the crossing.
  always @(posedge clk_core) begin
    if (signature_run) begin
      core_signature = fold(core_signature, 448'({scan_out, s_axis_tready, m_axis_tvalid,
                                                  m_axis_tvalid ? {m_axis_tdata, m_axis_tlast, m_axis_tuser} : 36'd0}));
      if ((!rst_core_n || !rst_noc_n) != core_pins_low) begin
        core_pins_low = !rst_core_n || !rst_noc_n;
        core_since_release = core_pins_low ? RELEASE_CYCLES : 0;
      end
      if (core_since_release < RELEASE_CYCLES) begin
        $display("SIGNATURE core release %0d %h", core_signature_cycle, core_signature);
        core_since_release = core_since_release + 1;
      end else if (core_signature_cycle % SIGNATURE_PERIOD == 0) begin
        $display("SIGNATURE core %0d %h", core_signature_cycle, core_signature);
      end
      core_signature_cycle = core_signature_cycle + 1;
    end
  end

  always @(posedge clk_noc) begin
    if (signature_run) begin
      noc_signature = fold(noc_signature, 448'({m_axi_awvalid, m_axi_awvalid ? {m_axi_awaddr, m_axi_awlen} : 48'd0,
                                                m_axi_wvalid, m_axi_wvalid ? {m_axi_wdata, m_axi_wstrb, m_axi_wlast} : 289'd0,
                                                m_axi_bready, m_axi_arvalid, m_axi_arvalid ? {m_axi_araddr, m_axi_arlen} : 48'd0,
                                                m_axi_rready}));
      if ((!rst_core_n || !rst_noc_n) != noc_pins_low) begin
        noc_pins_low = !rst_core_n || !rst_noc_n;
        noc_since_release = noc_pins_low ? RELEASE_CYCLES : 0;
      end
      if (noc_since_release < RELEASE_CYCLES) begin
        $display("SIGNATURE noc release %0d %h", noc_signature_cycle, noc_signature);
        noc_since_release = noc_since_release + 1;
      end else if (noc_signature_cycle % SIGNATURE_PERIOD == 0) begin
        $display("SIGNATURE noc %0d %h", noc_signature_cycle, noc_signature);
      end
      noc_signature_cycle = noc_signature_cycle + 1;
    end
  end

  // ==========================================================================
  // Figures and verdict
  // ==========================================================================

  task automatic finish_run(input string reason);
    string verdict;
    verdict = reason;
    $display("NOTE pixel beats in %0d (discarded %0d), configuration beats %0d, frames %0d (%0d complete)",
             pixel_beats_in, discarded_beats, config_beats_in, frames_started, complete_frames);
    $display("NOTE output beats %0d, mismatches %0d, latency samples %0d, largest latency %0d core cycles",
             output_beats, mismatches, latency_samples, latency_max);
    $display("NOTE AXI read bursts %0d, write bursts %0d, read errors sent %0d, write errors sent %0d",
             u_memory.read_responses, u_memory.write_responses, u_memory.read_errors_sent,
             u_memory.write_errors_sent);
    if (reason == "" && luma_deferred >= 0) begin
      check_luma(luma_deferred);
    end
    if (reason == "" && frames_started > 0 && frames_started <= MAX_FRAMES && !in_frame
        && frame_clean[frames_started - 1] && layout_check && !pending_base_valid) begin
      check_luma(frames_started - 1);
    end
    $display("NOTE luma buffers checked for %0d frames, state bursts written %0d, luma bursts written %0d",
             luma_frames_checked, state_bursts, luma_bursts);
    $display("NOTE worst reset recovery in core cycles: rst_core_n %0d of %0d, rst_noc_n %0d of %0d, both %0d of %0d",
             recovery_worst[KIND_CORE_RESET], recovery_samples[KIND_CORE_RESET], recovery_worst[KIND_NOC_RESET],
             recovery_samples[KIND_NOC_RESET], recovery_worst[KIND_BOTH_RESETS], recovery_samples[KIND_BOTH_RESETS]);
    if (verdict == "" && recovery_pending && !reset_busy) begin
      verdict = {"s_axis_tready never rose after the release of ", release_name(release_kind)};
    end
    // Every pixel writes its state once, in bursts of 16 pixels, and its
    // luma once, in beats of 32 pixels, so runs without resets or aborted
    // frames write a known number of bursts.
    if (reason == "" && !resets_in_run && complete_frames == longint'(frames_started) && layout_check
        && (longint'(state_bursts) != state_bursts_expected || 2 * longint'(luma_bursts) != state_bursts_expected)) begin
      fail_check(CHECK_BURSTS, $sformatf("%0d state and %0d luma write bursts for frames that need %0d and %0d",
                                         state_bursts, luma_bursts, state_bursts_expected, state_bursts_expected / 2));
    end
    if (u_memory.unused_injections() != 0) begin
      $display("NOTE %0d armed error responses were never sent", u_memory.unused_injections());
    end
    if (verdict == "" && stall_run) begin
      verdict = admission_verdict();
    end
    if (verdict == "" && latency_run) begin
      if (latency_samples == 0) begin
        verdict = "no latency sample was taken";
      end else begin
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    // Accepted pixel rate while the source offers beats at the minimum
    // spacing: pixels of complete frames that read state, over the cycles
    // from each frame's first accepted beat to one spacing after its last.
    // Blanking and restart frames are left out.
    if (verdict == "" && workload_run) begin
      if (throughput_cycles == 0) begin
        verdict = "no complete frame to measure the pixel rate";
      end else begin
        $display("FIGURE pixels_per_kcycle %0d", throughput_pixels * 1000 / throughput_cycles);
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (signature_run) begin
      $display("SIGNATURE end core %0d %h noc %0d %h", core_signature_cycle, core_signature, noc_signature_cycle,
               noc_signature);
    end
    if (verdict == "" && failure_count != 0) begin
      verdict = $sformatf("%0d failures, the first: %s", failure_count, first_failure);
    end
    if (verdict == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", verdict);
    end
    $finish;
  endtask

endmodule
