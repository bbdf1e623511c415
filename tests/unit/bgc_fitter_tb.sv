// ----------------------------------------------------------------------------
// bgc_fitter_tb.sv  Unit testbench of the motion fitter
// ----------------------------------------------------------------------------

module bgc_fitter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         frame_start = 1'b0;
  logic         frame_abort = 1'b0;
  logic [7:0]   fit_hypotheses = 8'd16;
  logic [8:0]   fit_min_inliers = 9'd2;
  logic [4:0]   fit_threshold = 5'd4;
  logic [15:0]  fit_seed = 16'hace1;
  logic         vector_valid = 1'b0;
  logic [11:0]  vector_x = '0;
  logic [11:0]  vector_y = '0;
  logic [5:0]   vector_dx = '0;
  logic [5:0]   vector_dy = '0;
  logic         vector_row_start = 1'b0;
  logic         match_done = 1'b0;
  logic         fit_valid;
  logic [19:0]  fit_a;
  logic [19:0]  fit_b;
  logic [39:0]  fit_tx;
  logic [39:0]  fit_ty;

  always #1 clk = ~clk;

  bgc_fitter dut (
    .clk, .reset, .scan_en, .frame_start, .frame_abort, .fit_hypotheses, .fit_min_inliers, .fit_threshold,
    .fit_seed, .vector_valid, .vector_x, .vector_y, .vector_dx, .vector_dy, .vector_row_start,
    .match_done, .fit_valid, .fit_a, .fit_b, .fit_tx, .fit_ty
  );

  int     errors = 0;
  int     cases = 0;
  longint cycle = 0;
  longint longest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A hypothesis must be ready before its scoring turn starts.
  always @(posedge clk) begin
    if (!reset && dut.fit_state == dut.FIT_HYPOTHESES && dut.boundary
        && dut.hypothesis_state != dut.HYP_IDLE) begin
      $error("hypothesis arithmetic overran its turn");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  typedef struct {
    int x;
    int y;
    int dx;
    int dy;
    int row_start;
  } vector_t;

  vector_t vectors [$];

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(posedge clk);
    #0.1 signal = 1'b0;
  endtask

  task automatic send_vectors();
    pulse(frame_start);
    foreach (vectors[k]) begin
      repeat (260) @(posedge clk);
      #0.1;
      vector_x = 12'(vectors[k].x);
      vector_y = 12'(vectors[k].y);
      vector_dx = 6'(vectors[k].dx);
      vector_dy = 6'(vectors[k].dy);
      vector_row_start = 1'(vectors[k].row_start);
      pulse(vector_valid);
    end
    repeat (20) @(posedge clk);
  endtask

  // Runs one fit and returns whether it succeeded.
  task automatic run_fit(output bit ok, output longint took);
    longint start;
    #0.1;
    pulse(match_done);
    start = cycle;
    do begin
      @(posedge clk);
    end while (!fit_valid && !(dut.fit_state == dut.FIT_IDLE && cycle > start + 4) && cycle < start + 80000);
    took = cycle - start;
    repeat (2) @(posedge clk);
    ok = fit_valid;
    if (took > longest) begin
      longest = took;
    end
  endtask

  task automatic expect_fit(input string name, input bit ok_expected, input int a, input int b,
                            input longint tx, input longint ty);
    bit ok;
    longint took;
    send_vectors();
    run_fit(ok, took);
    cases++;
    if (ok != ok_expected) begin
      $error("%s: fit_valid %0d, expected %0d", name, ok, ok_expected);
      errors++;
    end else if (ok && (int'($signed(fit_a)) != a || int'($signed(fit_b)) != b
                        || longint'($signed(fit_tx)) != tx || longint'($signed(fit_ty)) != ty)) begin
      $error("%s: model (%0d, %0d, %0d, %0d), expected (%0d, %0d, %0d, %0d)", name,
             $signed(fit_a), $signed(fit_b), $signed(fit_tx), $signed(fit_ty), a, b, tx, ty);
      errors++;
    end
    $display("%s: N %0d, H %0d, ok %0d, %0d cycles", name, vectors.size(), fit_hypotheses, ok, took);
  endtask

  // Grid of centres with a displacement function
  function automatic void grid(input int columns, input int rows, input int x0, input int y0,
                               input int step_x, input int step_y);
    vectors.delete();
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < columns; c++) begin
        vector_t v;
        v.x = x0 + c * step_x;
        v.y = y0 + r * step_y;
        v.dx = 0;
        v.dy = 0;
        v.row_start = (c == 0);
        vectors.push_back(v);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cases from the reference model
  // --------------------------------------------------------------------------
  logic [63:0] words [65536];

  task automatic model_cases();
    int w;
    w = 0;
    $readmemh("fitter_cases.hex", words);
    while (words[w] != 64'hffffffffffffffff) begin
      int count;
      bit ok;
      int a, b;
      longint tx, ty;
      count = int'(words[w][8:0]);
      fit_hypotheses = words[w][16:9];
      fit_min_inliers = words[w][25:17];
      fit_threshold = words[w][30:26];
      fit_seed = words[w][46:31];
      w++;
      vectors.delete();
      for (int k = 0; k < count; k++) begin
        vector_t v;
        v.x = int'(words[w][11:0]);
        v.y = int'(words[w][23:12]);
        v.dx = int'($signed(words[w][29:24]));
        v.dy = int'($signed(words[w][35:30]));
        v.row_start = int'(words[w][36]);
        vectors.push_back(v);
        w++;
      end
      ok = words[w][0];
      a = int'($signed(words[w][20:1]));
      b = int'($signed(words[w][40:21]));
      tx = longint'($signed(words[w+1][39:0]));
      ty = longint'($signed(words[w+2][39:0]));
      w += 3;
      expect_fit($sformatf("model case %0d", cases), ok, a, b, tx, ty);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    bit     ok;
    longint took;

    repeat (8) @(posedge clk);
    #0.1 reset = 1'b0;

    // Pure pan (3, -2): a = 1, b = 0, tx = 3 << 16, ty = -2 << 16
    grid(4, 3, 40, 56, 32, 48);
    foreach (vectors[k]) begin
      vectors[k].dx = 3;
      vectors[k].dy = -2;
    end
    expect_fit("pan", 1'b1, 65536, 0, 196608, -131072);

    // Zoom 17/16 about (88, 72): a = 69632, tx = -88 x 4096, ty = -72 x 4096
    grid(8, 6, 24, 24, 16, 16);
    foreach (vectors[k]) begin
      vectors[k].dx = (vectors[k].x - 88) / 16;
      vectors[k].dy = (vectors[k].y - 72) / 16;
    end
    expect_fit("zoom", 1'b1, 69632, 0, -360448, -294912);

    // Roll with b = 1/16 about (88, 72): tx = 72 x 4096, ty = -88 x 4096
    foreach (vectors[k]) begin
      vectors[k].dx = -(vectors[k].y - 72) / 16;
      vectors[k].dy = (vectors[k].x - 88) / 16;
    end
    expect_fit("roll", 1'b1, 65536, 4096, 294912, -360448);

    // Pan with one outlier of four in a single column: the outlier is out
    grid(1, 5, 3800, 40, 0, 512);
    foreach (vectors[k]) begin
      vectors[k].dx = -5;
      vectors[k].dy = 7;
    end
    vectors[2].dx = 16;
    fit_min_inliers = 9'd4;
    expect_fit("column pan", 1'b1, 65536, 0, -327680, 458752);

    // Too few inliers for the minimum
    fit_min_inliers = 9'd6;
    expect_fit("minimum inliers", 1'b0, 0, 0, 0, 0);
    fit_min_inliers = 9'd2;

    // One vector
    grid(1, 1, 40, 40, 0, 0);
    expect_fit("one vector", 1'b0, 0, 0, 0, 0);

    // Every centre equal: each hypothesis has n2 = 0 and no inliers
    grid(4, 2, 200, 200, 0, 0);
    expect_fit("one centre", 1'b0, 0, 0, 0, 0);

    // Refit with den = 0 cannot arise from two or more distinct inliers, so a
    // start of frame in mid-fit clears the fit instead.
    grid(16, 16, 24, 24, 224, 128);
    fit_hypotheses = 8'd128;
    send_vectors();
    pulse(match_done);
    repeat (3000) @(posedge clk);
    pulse(frame_start);
    repeat (40000) @(posedge clk);
    if (fit_valid) begin
      $error("abort: fit_valid after a start of frame in mid-fit");
      errors++;
    end

    // Worst case: 256 vectors and 128 hypotheses
    foreach (vectors[k]) begin
      vectors[k].dx = 2;
      vectors[k].dy = 1;
    end
    expect_fit("full", 1'b1, 65536, 0, 131072, 65536);
    if (longest > 60000) begin
      $error("fit took %0d cycles", longest);
      errors++;
    end

    // A start of frame clears fit_valid
    pulse(frame_start);
    if (fit_valid) begin
      $error("fit_valid not cleared by frame_start");
      errors++;
    end

    // More than 256 vectors: the first 256 count
    grid(16, 17, 24, 24, 224, 120);
    foreach (vectors[k]) begin
      vectors[k].dx = (k < 256) ? 1 : -9;
      vectors[k].dy = (k < 256) ? -1 : 9;
    end
    fit_hypotheses = 8'd4;
    expect_fit("overfull", 1'b1, 65536, 0, 65536, -65536);

    model_cases();

    $display("FIGURE fit_cycles_max %0d", longest);
    if (errors == 0) begin
      $display("%0d cases, BENCH PASS", cases);
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
