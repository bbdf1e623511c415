// ----------------------------------------------------------------------------
// bgc_update_lane_tb.sv  Unit bench of the update lane and write-back
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bgc_update_lane_tb;

  `include "bgc_lane_model.svh"

  localparam int PIXELS = 4096;

  logic clk = 1'b0;
  logic reset;

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [3:0]   alpha;
  logic [3:0]   rho;
  logic [7:0]   match_factor;
  logic [7:0]   new_variance;
  logic [15:0]  new_weight;
  logic [15:0]  background_weight;
  logic [7:0]   min_variance;
  logic [11:0]  mem_base;
  logic         frame_parity;
  logic         in_valid;
  logic         in_has_state;
  logic [119:0] in_state;
  logic [7:0]   in_pixel;
  logic         in_first;
  logic         in_row_last;
  logic         in_frame_last;
  logic [3:0]   in_x_low;
  logic         in_ready;
  logic         code_valid;
  logic [2:0]   code;
  logic         code_first;
  logic         code_row_last;
  logic         code_frame_last;
  logic [1:0]   code_lane;
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [34:0]  wr_req_addr;
  logic [2:0]   wr_req_len;
  logic         wr_data_valid;
  logic         wr_data_ready;
  logic [255:0] wr_data;
  logic         wr_done;
  logic         write_idle;
  logic         busy;
  logic         kill;

  bgc_update_lane dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .kill             (kill),
    .link_up          (1'b1),
    .alpha            (alpha),
    .rho              (rho),
    .match_factor     (match_factor),
    .new_variance     (new_variance),
    .new_weight       (new_weight),
    .background_weight(background_weight),
    .min_variance     (min_variance),
    .mem_base         (mem_base),
    .frame_parity     (frame_parity),
    .in_valid         (in_valid),
    .in_has_state     (in_has_state),
    .in_state         (in_state),
    .in_pixel         (in_pixel),
    .in_first         (in_first),
    .in_row_last      (in_row_last),
    .in_frame_last    (in_frame_last),
    .in_x_low         (in_x_low),
    .in_ready         (in_ready),
    .code_valid       (code_valid),
    .code             (code),
    .code_first       (code_first),
    .code_row_last    (code_row_last),
    .code_frame_last  (code_frame_last),
    .code_lane        (code_lane),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_len       (wr_req_len),
    .wr_data_valid    (wr_data_valid),
    .wr_data_ready    (wr_data_ready),
    .wr_data          (wr_data),
    .wr_done          (wr_done),
    .write_idle       (write_idle),
    .busy             (busy)
  );

  // --------------------------------------------------------------------------
  // Stimulus and expected results
  // --------------------------------------------------------------------------
  lane_settings_t settings;
  logic [119:0]   expected_state [PIXELS];
  logic [2:0]     expected_code  [PIXELS];
  int             errors = 0;
  int             codes_seen = 0;
  int             beats_seen = 0;
  int             matched_seen = 0;
  int             pending_beats = 0;
  int             segment_seen = 0;
  logic [34:0]    burst_addr;
  int             burst_beat;

  // Abort phase: beats due at the port in their order, pads as zero words
  logic [255:0]   due_beats [$];
  int             abort_phase = 0;
  logic           service_only;
  int             segment_beats = 0;
  int             pads_due = 0;
  int             pads_seen = 0;
  int             aborts_cut = 0;
  int             aborts_on_pads = 0;
  int             stall_left = 0;
  logic           stall_requests = 1'b0;
  int             hold_left = 0;
  logic           hold_trigger = 1'b0;
  logic           hold_seen = 1'b0;
  int             ready_low_cycles = 0;
  int             credit_held = 0;
  int             request_held = 0;

  function automatic logic [39:0] random_mode(input int pixel);
    int weight;
    int mean;
    int variance;
    int step;
    weight   = ($urandom_range(0, 5) == 0) ? 0 : int'($urandom_range(1, 65535));
    mean     = ($urandom_range(0, 2) == 0) ? int'($urandom_range(0, 4095))
             : 16 * pixel + int'($urandom_range(0, 120)) - 60;
    variance = ($urandom_range(0, 7) == 0) ? 4095 : int'($urandom_range(0, 600));
    // With K = 36, D = 48n and v = n*n sit exactly on the match limit.
    if ($urandom_range(0, 5) == 0) begin
      step     = int'($urandom_range(1, 4));
      variance = step * step + int'($urandom_range(0, 1));
      mean     = 16 * pixel + (($urandom_range(0, 1) == 0) ? 48 * step : -48 * step);
    end
    if (mean < 0) mean = 0;
    if (mean > 4095) mean = 4095;
    return {16'(weight), 12'(mean), 12'(variance)};
  endfunction

  // memory side of the write client
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_req_ready  <= 1'b0;
      wr_data_ready <= 1'b0;
      wr_done       <= 1'b0;
    end else begin
      if (hold_trigger != hold_seen) begin
        hold_seen     <= hold_trigger;
        hold_left     <= 300;
        wr_req_ready  <= 1'b1;
        wr_data_ready <= 1'b0;
      end else if (abort_phase != 0 && hold_left > 0) begin
        wr_req_ready  <= 1'b1;
        wr_data_ready <= 1'b0;
        hold_left     <= hold_left - 1;
      end else if (abort_phase != 0 && service_only) begin
        wr_req_ready  <= 1'b1;
        wr_data_ready <= 1'b1;
      end else if (abort_phase != 0 && stall_left > 0) begin
        wr_req_ready  <= !stall_requests && ($urandom_range(0, 1) != 0);
        wr_data_ready <= 1'b0;
        stall_left    <= stall_left - 1;
      end else begin
        wr_req_ready  <= $urandom_range(0, 3) != 0;
        wr_data_ready <= $urandom_range(0, 3) != 0;
        if (abort_phase != 0 && $urandom_range(0, 63) == 0) begin
          stall_left     <= int'($urandom_range(10, 80));
          stall_requests <= $urandom_range(0, 3) == 0;
        end
      end
      wr_done       <= wr_req_valid && wr_req_ready;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (wr_req_valid && wr_req_ready && abort_phase != 0) begin
        // frames of at most 40 pixels hold segments 0 to 2
        if (wr_req_len != 3'd7 || wr_req_addr[34:23] != 12'h124 || wr_req_addr[22:3] > 20'd2
            || wr_req_addr[2:0] != 3'd0) begin
          $error("abort phase: write request address %h length %0d", wr_req_addr, wr_req_len);
          errors++;
        end
        pending_beats += 8;
      end else if (wr_req_valid && wr_req_ready) begin
        if (wr_req_len != 3'd7 || wr_req_addr != {12'h123 + 12'd1, 20'(segment_seen), 3'd0}) begin
          $error("write request %0d: address %h length %0d", segment_seen, wr_req_addr, wr_req_len);
          errors++;
        end
        segment_seen++;
        pending_beats += 8;
      end
      if (wr_data_valid && wr_data_ready && abort_phase != 0) begin
        if (pending_beats == 0) begin
          $error("write data ahead of its request");
          errors++;
        end
        pending_beats--;
        if (due_beats.size() == 0) begin
          $error("abort phase: write beat %h with none due", wr_data);
          errors++;
        end else begin
          if (wr_data != due_beats[0]) begin
            $error("abort phase: write beat %h, expected %h", wr_data, due_beats[0]);
            errors++;
          end
          pads_seen += int'(due_beats[0] == '0);
          void'(due_beats.pop_front());
        end
      end else if (wr_data_valid && wr_data_ready) begin
        int pixel;
        if (pending_beats == 0) begin
          $error("write data ahead of its request");
          errors++;
        end
        pending_beats--;
        pixel = 2 * beats_seen;
        if (wr_data != {8'd0, expected_state[pixel + 1], 8'd0, expected_state[pixel]}) begin
          $error("state beat %0d: got %h expected %h %h", beats_seen, wr_data,
                 expected_state[pixel + 1], expected_state[pixel]);
          errors++;
        end
        beats_seen++;
      end
      // Beats leave in the order they reach the write-back, and a segment
      // cut by an abort is followed by zero pads up to eight beats.
      if (abort_phase != 0) begin
        if (dut.beat_in) begin
          due_beats.push_back({8'd0, dut.s5_state, 8'd0, dut.pair_state});
          segment_beats = (int'(dut.s5_x_low[3:1]) + 1) % 8;
        end
        if (kill && segment_beats != 0) begin
          aborts_cut++;
          aborts_on_pads += int'(pads_due != pads_seen);
          pads_due += 8 - segment_beats;
          for (int b = segment_beats; b < 8; b++) begin
            due_beats.push_back('0);
          end
        end
        if (kill) begin
          segment_beats = 0;
        end
        if (dut.fifo_count == 4'd8 && dut.fifo_push && !dut.fifo_pop) begin
          $error("write-back FIFO overflow");
          errors++;
        end
        if (dut.request_count == 2'd2 && dut.request_push && !dut.request_pop) begin
          $error("write request queue overflow");
          errors++;
        end
        if (dut.request_pop && dut.data_credit > ((wr_data_valid && wr_data_ready) ? 5'd24 : 5'd23)) begin
          $error("write data credit overflow");
          errors++;
        end
        if (service_only && !in_ready) begin
          ready_low_cycles++;
        end
        credit_held  += int'(dut.request_count != 2'd0 && dut.data_credit > 5'd23);
        request_held += int'(dut.request_count == 2'd2);
      end
      if (code_valid && abort_phase != 0) begin
        codes_seen++;
      end else if (code_valid) begin
        if (code != expected_code[codes_seen] || code_lane != 2'(codes_seen) || code_first != (codes_seen == 0)) begin
          $error("code %0d: got %b lane %0d expected %b", codes_seen, code, code_lane, expected_code[codes_seen]);
          errors++;
        end
        if (expected_code[codes_seen][2:1] != 2'd3) begin
          matched_seen++;
        end
        codes_seen++;
      end
    end
  end

  initial begin
    settings.alpha             = 5;
    settings.rho               = 3;
    settings.match_factor      = 36;
    settings.new_variance      = 64;
    settings.new_weight        = 2048;
    settings.background_weight = 16384;
    settings.min_variance      = 9;
    alpha             = 4'd5;
    rho               = 4'd3;
    match_factor      = 8'd36;
    new_variance      = 8'd64;
    new_weight        = 16'd2048;
    background_weight = 16'd16384;
    min_variance      = 8'd9;
    mem_base          = 12'h123;
    frame_parity      = 1'b1;
    in_valid          = 1'b0;
    in_row_last       = 1'b0;
    in_frame_last     = 1'b0;
    kill              = 1'b0;
    service_only      = 1'b0;
    reset             = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      logic [119:0] state;
      int           value;
      bit           has_state;
      value     = int'($urandom_range(0, 255));
      has_state = $urandom_range(0, 9) != 0;
      state     = {random_mode(value), random_mode(value), random_mode(value)};
      lane_update(settings, has_state, state, value, expected_state[pixel], expected_code[pixel]);
      // inputs change on the falling edge, where in_ready is settled
      @(negedge clk);
      in_valid = 1'b0;
      while (!in_ready || ($urandom_range(0, 3) == 0)) begin
        @(negedge clk);
      end
      in_valid     = 1'b1;
      in_has_state = has_state;
      in_state     = state;
      in_pixel     = 8'(value);
      in_first     = pixel == 0;
      in_x_low     = 4'(pixel);
    end
    @(negedge clk);
    in_valid = 1'b0;

    repeat (400) @(posedge clk);
    if (codes_seen != PIXELS || beats_seen != PIXELS / 2 || segment_seen != PIXELS / 16 || !write_idle) begin
      $error("counts: codes %0d beats %0d segments %0d idle %0d", codes_seen, beats_seen, segment_seen, write_idle);
      errors++;
    end
    if (matched_seen < PIXELS / 4) begin
      $error("too few matched pixels (%0d) to exercise the update", matched_seen);
      errors++;
    end
    $display("codes %0d, matched %0d, state beats %0d", codes_seen, matched_seen, beats_seen);

    // Abort phase: short frames, each ended by an abort, first under a
    // memory that takes every beat at once, then under random stalls.
    for (int pass = 0; pass < 2; pass++) begin
      @(negedge clk);
      abort_phase  = 1;
      service_only = pass == 0;
      for (int frame = 0; frame < 800; frame++) begin
        int length;
        // A data stall over frames of one beat each, with requests still
        // taken, fills the data credit.
        if (pass == 1 && frame % 200 == 100) begin
          hold_trigger = !hold_trigger;
        end
        length = (pass == 0) ? int'($urandom_range(1, 40)) : int'($urandom_range(1, 12));
        if (pass == 1 && frame % 200 >= 100 && frame % 200 < 110) begin
          length = 2;
        end
        for (int pixel = 0; pixel < length; pixel++) begin
          @(negedge clk);
          in_valid = 1'b0;
          while (!in_ready || ($urandom_range(0, 3) == 0)) begin
            @(negedge clk);
          end
          in_valid     = 1'b1;
          in_has_state = $urandom_range(0, 1) != 0;
          in_state     = {random_mode(pixel), random_mode(pixel), random_mode(pixel)};
          in_pixel     = 8'($urandom_range(0, 255));
          in_first     = pixel == 0;
          in_x_low     = 4'(pixel);
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat ($urandom_range(0, 6) + ((length == 2) ? 6 : 0)) @(negedge clk);
        kill = 1'b1;
        @(negedge clk);
        kill = 1'b0;
      end
      repeat (2000) @(posedge clk);
      if (due_beats.size() != 0 || pending_beats != 0 || !write_idle) begin
        $error("abort pass %0d: %0d beats still due, %0d requested beats pending, idle %0d", pass, due_beats.size(),
               pending_beats, write_idle);
        errors++;
      end
    end
    if (ready_low_cycles != 0) begin
      $error("in_ready low for %0d cycles after aborts under a memory that takes every beat", ready_low_cycles);
      errors++;
    end
    if (credit_held == 0 || request_held == 0) begin
      $error("stalls too short: request held for credit %0d cycles, request queue full %0d cycles", credit_held,
             request_held);
      errors++;
    end
    if (pads_seen != pads_due || aborts_on_pads == 0 || aborts_cut < 100) begin
      $error("pads: %0d due, %0d seen, %0d cut segments, %0d aborts with pads still due", pads_due, pads_seen,
             aborts_cut, aborts_on_pads);
      errors++;
    end
    $display("cut segments %0d, aborts with pads still due %0d, pad beats %0d, held for credit %0d, queue full %0d",
             aborts_cut, aborts_on_pads, pads_seen, credit_held, request_held);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog: abort phase %0d, ready %0d, FIFO %0d, pad %0d, credit %0d, requests %0d, due %0d",
             abort_phase, in_ready, dut.fifo_count, dut.pad, dut.data_credit, dut.request_count, due_beats.size());
    $finish;
  end

endmodule
