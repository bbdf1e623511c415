// ----------------------------------------------------------------------------
// bgc_matcher_tb.sv  Unit testbench of the block matcher
// ----------------------------------------------------------------------------

module bgc_matcher_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int SAD_COLUMNS = 16;

  int WIDTH = 160;
  localparam int HEIGHT  = 96;
  localparam int LATENCY = 40;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         frame_start = 1'b0;
  logic         match_enable = 1'b0;
  logic         frame_abort = 1'b0;
  logic [11:0]  mem_base = 12'h3a5;
  logic         frame_parity = 1'b0;
  logic [7:0]   grid_x0 = 8'd1;
  logic [7:0]   grid_y0 = 8'd1;
  logic [4:0]   grid_columns = 5'd9;
  logic [4:0]   grid_rows = 5'd3;
  logic [5:0]   grid_column_step = 6'd1;
  logic [5:0]   grid_row_step = 6'd2;
  logic [15:0]  match_budget = 16'd4000;
  logic         frame_last_pixel = 1'b0;
  logic [11:0]  luma_rows_done = 12'd0;
  logic         link_up = 1'b1;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [34:0]  rd_req_addr;
  logic [2:0]   rd_req_len;
  logic         rd_data_valid;
  logic         rd_data_ready;
  logic [255:0] rd_data;
  logic         rd_data_last;
  logic         vector_valid;
  logic [11:0]  vector_x;
  logic [11:0]  vector_y;
  logic [5:0]   vector_dx;
  logic [5:0]   vector_dy;
  logic         vector_row_start;
  logic         match_done;

  always #1 clk = ~clk;

  bgc_matcher #(.SAD_COLUMNS(SAD_COLUMNS)) dut (
    .clk, .reset, .scan_en(1'b0), .frame_start, .match_enable, .frame_abort,
    .frame_width(12'(WIDTH)), .frame_height(12'(HEIGHT)), .mem_base, .frame_parity,
    .grid_x0, .grid_y0, .grid_columns, .grid_rows, .grid_column_step, .grid_row_step,
    .match_budget, .frame_last_pixel, .luma_rows_done, .link_up,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_len,
    .rd_data_valid, .rd_data_ready, .rd_data, .rd_data_last,
    .vector_valid, .vector_x, .vector_y, .vector_dx, .vector_dy, .vector_row_start,
    .match_done
  );

  // --------------------------------------------------------------------------
  // Scenes
  // --------------------------------------------------------------------------
  int scene;
  int errors = 0;

  function automatic int hash(int a, int b, int c);
    int unsigned h;
    h = a * 32'h9e3779b1 ^ b * 32'h85ebca77 ^ c * 32'hc2b2ae3d;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    return int'(h & 32'hff);
  endfunction

  // Previous frame, and current frame as a function of the previous one
  function automatic int luma_prev(int x, int y);
    case (scene)
      1:       return 100;
      3:       return (x < 80) ? hash(x, y, 3) : hash(x / 2, y, 4);
      default: return hash(x, y, scene);
    endcase
  endfunction

  function automatic int luma_cur(int x, int y);
    int v;
    case (scene)
      0: begin
        v = luma_prev(x + 7, y - 4) + (hash(x, y, 99) % 9) - 4;
        return (v < 0) ? 0 : (v > 255) ? 255 : v;
      end
      1:       return 100;
      2:       return luma_prev(x + ((y < 48) ? 16 : -16), y + ((x < 80) ? 16 : -16));
      default: return luma_prev(x - 3, y + 11);
    endcase
  endfunction

  function automatic int luma(int set, int x, int y);
    if (x < 0 || y < 0 || x >= WIDTH || y >= HEIGHT) begin
      return 0;
    end
    return (set == int'(frame_parity)) ? luma_cur(x, y) : luma_prev(x, y);
  endfunction

  // --------------------------------------------------------------------------
  // Reference search
  // --------------------------------------------------------------------------
  typedef struct {
    int x;
    int y;
    int dx;
    int dy;
    int row_start;
  } vector_t;

  vector_t expected [$];
  vector_t received [$];

  task automatic build_expected();
    int cur [16][16];
    expected.delete();
    for (int r = 0; r < int'(grid_rows); r++) begin
      int first_in_row;
      first_in_row = 1;
      for (int c = 0; c < int'(grid_columns); c++) begin
        int bx, by, best, best_dx, best_dy;
        vector_t v;
        bx = 16 * (int'(grid_x0) + c * int'(grid_column_step));
        by = 16 * (int'(grid_y0) + r * int'(grid_row_step));
        if (bx < 16 || by < 16 || bx + 32 > WIDTH || by + 32 > HEIGHT) begin
          continue;
        end
        for (int j = 0; j < 16; j++) begin
          for (int i = 0; i < 16; i++) begin
            cur[j][i] = luma(int'(frame_parity), bx + i, by + j);
          end
        end
        best = -1;
        best_dx = 0;
        best_dy = 0;
        for (int dy = -16; dy <= 16; dy++) begin
          for (int dx = -16; dx <= 16; dx++) begin
            int sad;
            sad = 0;
            for (int j = 0; j < 16; j++) begin
              for (int i = 0; i < 16; i++) begin
                int d;
                d = cur[j][i] - luma(1 - int'(frame_parity), bx + i + dx, by + j + dy);
                sad += (d < 0) ? -d : d;
              end
            end
            if (best < 0 || sad < best) begin
              best = sad;
              best_dx = dx;
              best_dy = dy;
            end
          end
        end
        v.x = bx + 8;
        v.y = by + 8;
        v.dx = best_dx;
        v.dy = best_dy;
        v.row_start = first_in_row;
        first_in_row = 0;
        expected.push_back(v);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Read client memory
  // --------------------------------------------------------------------------
  typedef struct {
    longint beat;
    longint ready_at;
    bit     last;
  } beat_t;

  beat_t  pending [$];
  longint cycle = 0;
  int     requests = 0;
  int     splits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    rd_req_ready <= ($urandom % 4) != 0;
  end

  function automatic logic [255:0] beat_data(longint beat);
    logic [255:0] data;
    longint offset;
    int set;
    set = int'(beat >> 19) & 1;
    offset = (beat & 64'h3ffff) * 32;
    for (int b = 0; b < 32; b++) begin
      data[8*b +: 8] = 8'(luma(set, int'((offset + b) % WIDTH), int'((offset + b) / WIDTH)));
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!reset && rd_req_valid && rd_req_ready && link_up) begin
      longint beat;
      int y;
      beat = longint'(rd_req_addr);
      requests++;
      if (rd_req_addr[34:23] != mem_base + 12'd2 || rd_req_addr[22:20] != 3'd0
          || rd_req_addr[18] != 1'b0) begin
        $error("request address %h outside the luma buffers", rd_req_addr);
        errors++;
      end
      if (rd_req_len > 3'd1 || int'(beat & 127) + int'(rd_req_len) > 127) begin
        $error("request %h len %0d is too long or crosses 4 KiB", rd_req_addr, rd_req_len);
        errors++;
      end
      if (rd_req_len == 3'd0 && (beat & 127) == 127) begin
        splits++;
      end
      y = int'((beat & 64'h3ffff) * 32 / WIDTH);
      if (rd_req_addr[19] == frame_parity && y >= int'(luma_rows_done)) begin
        $error("row %0d of the current frame read before it was written", y);
        errors++;
      end
      for (int k = 0; k <= int'(rd_req_len); k++) begin
        beat_t b;
        b.beat = beat + k;
        b.ready_at = cycle + LATENCY;
        b.last = (k == int'(rd_req_len));
        pending.push_back(b);
      end
    end
  end

  always @(posedge clk) begin
    if (!link_up) begin
      pending.delete();
      rd_data_valid <= 1'b0;
    end else if (pending.size() > 0 && pending[0].ready_at <= cycle && ($urandom % 8) != 0) begin
      beat_t b;
      b = pending.pop_front();
      rd_data_valid <= 1'b1;
      rd_data <= beat_data(b.beat);
      rd_data_last <= b.last;
    end else begin
      rd_data_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rd_data_valid && !rd_data_ready) begin
      $error("read data refused");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Vector collection
  // --------------------------------------------------------------------------
  int done_count = 0;

  always @(posedge clk) begin
    if (vector_valid) begin
      vector_t v;
      v.x = int'(vector_x);
      v.y = int'(vector_y);
      v.dx = int'($signed(vector_dx));
      v.dy = int'($signed(vector_dy));
      v.row_start = int'(vector_row_start);
      received.push_back(v);
      if (done_count != 0) begin
        $error("vector after match_done");
        errors++;
      end
    end
    if (match_done) begin
      done_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Frame driver
  // --------------------------------------------------------------------------
  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(posedge clk);
    #0.1 signal = 1'b0;
  endtask

  task automatic start_frame(input int new_scene, input logic enable);
    @(posedge clk);
    #0.1;
    scene = new_scene;
    frame_parity = ~frame_parity;
    match_enable = enable;
    luma_rows_done = 12'd0;
    received.delete();
    done_count = 0;
    pulse(frame_start);
  endtask

  // Rows arrive 16 at a time, then the last pixel.
  task automatic write_rows(input int cycles_per_band);
    for (int y = 16; y <= HEIGHT; y += 16) begin
      repeat (cycles_per_band) @(posedge clk);
      #0.1 luma_rows_done = 12'(y);
    end
    pulse(frame_last_pixel);
  endtask

  task automatic check_vectors(input string name, input bit whole);
    int n;
    n = received.size();
    if (whole && n != expected.size()) begin
      $error("%s: %0d vectors, expected %0d", name, n, expected.size());
      errors++;
    end
    if (n > expected.size()) begin
      n = expected.size();
    end
    for (int k = 0; k < n; k++) begin
      if (received[k] != expected[k]) begin
        $error("%s: vector %0d is (%0d,%0d) d(%0d,%0d) r%0d, expected (%0d,%0d) d(%0d,%0d) r%0d",
               name, k, received[k].x, received[k].y, received[k].dx, received[k].dy,
               received[k].row_start, expected[k].x, expected[k].y, expected[k].dx,
               expected[k].dy, expected[k].row_start);
        errors++;
      end
    end
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (done_count == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    repeat (8) @(posedge clk);
    #0.1 reset = 1'b0;
    repeat (4) @(posedge clk);

    // Full frames over every scene
    for (int s = 0; s < 4; s++) begin
      start_frame(s, 1'b1);
      build_expected();
      write_rows(600);
      wait_done(200000);
      if (done_count != 1) begin
        $error("scene %0d: match_done count %0d", s, done_count);
        errors++;
      end
      check_vectors($sformatf("scene %0d", s), 1'b1);
      $display("scene %0d: %0d vectors at cycle %0d, first d(%0d,%0d), last d(%0d,%0d)", s,
               received.size(), cycle, received[0].dx, received[0].dy,
               received[received.size()-1].dx, received[received.size()-1].dy);
    end

    // Budget stop keeps a prefix
    match_budget = 16'd400;
    start_frame(0, 1'b1);
    build_expected();
    write_rows(10);
    wait_done(20000);
    if (done_count != 1 || received.size() >= expected.size()) begin
      $error("budget: done %0d, %0d of %0d vectors", done_count, received.size(), expected.size());
      errors++;
    end
    check_vectors("budget", 1'b0);
    $display("budget: %0d of %0d vectors", received.size(), expected.size());
    match_budget = 16'd4000;

    // Abort in mid-search, then a full frame while reads drain
    start_frame(3, 1'b1);
    write_rows(10);
    repeat (2500) @(posedge clk);
    pulse(frame_abort);
    repeat (3000) @(posedge clk);
    if (done_count != 0) begin
      $error("abort: match_done after frame_abort");
      errors++;
    end
    start_frame(2, 1'b1);
    build_expected();
    write_rows(100);
    wait_done(200000);
    check_vectors("after abort", 1'b1);

    // Early start of frame while searching: no done, next frame is whole
    start_frame(0, 1'b1);
    write_rows(10);
    repeat (2000) @(posedge clk);
    start_frame(1, 1'b1);
    build_expected();
    write_rows(100);
    wait_done(200000);
    if (done_count != 1) begin
      $error("early start: match_done count %0d", done_count);
      errors++;
    end
    check_vectors("early start", 1'b1);

    // Link loss drops everything
    start_frame(3, 1'b1);
    write_rows(10);
    repeat (1000) @(posedge clk);
    #0.1 link_up = 1'b0;
    repeat (50) @(posedge clk);
    #0.1 link_up = 1'b1;
    repeat (3000) @(posedge clk);
    if (done_count != 0 || received.size() != 0) begin
      $error("link loss: matcher went on");
      errors++;
    end
    start_frame(3, 1'b1);
    build_expected();
    write_rows(100);
    wait_done(200000);
    check_vectors("after link loss", 1'b1);

    // Disabled frame does nothing
    start_frame(0, 1'b0);
    write_rows(10);
    repeat (5000) @(posedge clk);
    if (done_count != 0 || received.size() != 0 || pending.size() != 0) begin
      $error("disabled frame: activity seen");
      errors++;
    end

    // Wide frame: blocks at x = 3200 to 3808
    WIDTH = 3840;
    grid_x0 = 8'd200;
    grid_column_step = 6'd19;
    grid_columns = 5'd3;
    start_frame(0, 1'b1);
    build_expected();
    write_rows(100);
    wait_done(200000);
    check_vectors("wide", 1'b1);
    $display("wide: %0d vectors, first at x %0d", received.size(), received[0].x);

    if (splits == 0) begin
      $error("no window row was split at a 4 KiB page");
      errors++;
    end
    $display("requests %0d, split rows %0d", requests, splits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
