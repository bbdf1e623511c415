// ----------------------------------------------------------------------------
// bgc_fitter.sv  RANSAC similarity fit over the block vectors
// ----------------------------------------------------------------------------

module bgc_fitter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_abort,
  input  logic [7:0]   fit_hypotheses,
  input  logic [8:0]   fit_min_inliers,
  input  logic [4:0]   fit_threshold,
  input  logic [15:0]  fit_seed,
  input  logic         vector_valid,
  input  logic [11:0]  vector_x,
  input  logic [11:0]  vector_y,
  input  logic [5:0]   vector_dx,
  input  logic [5:0]   vector_dy,
  input  logic         vector_row_start,
  input  logic         match_done,
  output logic         fit_valid,
  output logic [19:0]  fit_a,
  output logic [19:0]  fit_b,
  output logic [39:0]  fit_tx,
  output logic [39:0]  fit_ty
);

  // Value ranges used for the widths below: block centres p are 24..3816 in
  // x and 24..2136 in y, dx and dy are -16..16, so |p_i - p_j| <= 3792 and
  // |q_i - q_j| <= 3824, and M <= 256.

  // --------------------------------------------------------------------------
  // Fit control
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FIT_IDLE,
    FIT_WAIT,
    FIT_HYPOTHESES,
    FIT_BEST,
    FIT_REFIT,
    FIT_FINAL
  } fit_state_t;

  typedef enum logic [2:0] {
    ROTATION_IDLE,
    ROTATION_SCORE,
    ROTATION_SUMS,
    ROTATION_DOTS,
    ROTATION_CROSS
  } rotation_t;

  fit_state_t fit_state;
  logic       abort;
  logic       fit_success;

  assign abort = frame_start || frame_abort;

  // --------------------------------------------------------------------------
  // Vector store
  // --------------------------------------------------------------------------
  // The store is a ring that turns every cycle, with slot k at the output
  // when phase = k. An entry keeps only dx and dy: the centres and row starts
  // follow the grid and are regenerated in step with the ring from the first
  // centre, the two grid steps and the length of the first row. The ring
  // holds 256 entries while vectors arrive and is cut to the last 128 for a
  // fit of few vectors, so a turn, and so a hypothesis, takes 128 or 256
  // cycles.
  logic [7:0]  phase;
  logic [7:0]  ring_last;
  logic [11:0] store [256];
  logic [11:0] store_out;
  logic [8:0]  vector_count;
  logic        insert_pending;
  logic [11:0] insert_entry;
  logic        insert;
  logic        ring_ready;
  logic [11:0] first_x;
  logic [11:0] first_y;
  logic [11:0] step_x;
  logic [11:0] step_y;
  logic [7:0]  row_width;
  logic [3:0]  row_last;
  logic        row_closed;
  logic [11:0] last_x;
  logic [11:0] last_y;
  logic        ring_run;
  logic        insert_deferred;
  logic [11:0] deferred_entry;
  logic        deferred_write;
  logic [11:0] ring_input;
  logic        store_clk;
  logic        vector_clk;

  assign store_out      = ~store[255];
  assign insert         = insert_pending && phase == vector_count[7:0] && ring_last == 8'd255;
  assign ring_ready     = !insert_pending && phase == 8'd255 && ring_last == 8'd255;
  assign deferred_write = insert_deferred && phase + 8'd1 == vector_count[7:0];
  assign ring_input     = (insert && ring_run) ? insert_entry : deferred_write ? deferred_entry : store_out;

  // Store clock
  // The ring stops only for whole turns, so it is back in step with phase at
  // every turn boundary. An insert that falls in a stopped turn is counted
  // on time and written a turn later, in a turn that is never scored. Its
  // entry is kept aside because the next vector can arrive before then.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      ring_run        <= 1'b0;
      insert_deferred <= 1'b0;
    end else begin
      if (phase == ring_last) begin
        ring_run <= fit_state != FIT_IDLE || insert_pending || insert_deferred;
      end
      if (insert && !ring_run) begin
        insert_deferred <= 1'b1;
      end else if (deferred_write) begin
        insert_deferred <= 1'b0;
      end
    end
    if (insert && !ring_run) begin
      deferred_entry <= insert_entry;
    end
  end

  bgc_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (ring_run),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Odd entries hold the complement, so each QN-only scan flip-flop drives
  // the next entry without an inverter.
  always_ff @(posedge store_clk) begin
    store[0] <= ring_input;
    for (int k = 1; k < 256; k++) begin
      store[k] <= ~store[k-1];
    end
    if (ring_last == 8'd127) begin
      store[128] <= ring_input;
    end
  end

  // The length changes only at the end of a full turn, when vector k sits
  // at entry 254 - k and so inside the shorter ring.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      phase     <= 8'd0;
      ring_last <= 8'd255;
    end else begin
      phase <= (phase == ring_last) ? 8'd0 : phase + 8'd1;
      if (fit_state == FIT_WAIT && ring_ready) begin
        ring_last <= (vector_count <= 9'd128) ? 8'd127 : 8'd255;
      end
    end
  end

  // Vectors arrive at least 1,056 cycles apart, so one waiting entry is
  // enough. Vectors past the 256th are dropped.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      vector_count   <= 9'd0;
      insert_pending <= 1'b0;
    end else begin
      if (insert) begin
        insert_pending <= 1'b0;
        vector_count   <= vector_count + 9'd1;
      end else if (vector_valid && vector_count != 9'd256) begin
        insert_pending <= 1'b1;
      end
    end
  end

  // Every row of valid blocks starts in the same grid column, and every row
  // but the last is full, so the first row gives the row length and the jump
  // back to the row start.
  bgc_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_valid),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    insert_entry <= {vector_dx, vector_dy};
    last_x       <= vector_x;
    last_y       <= vector_y;
    if (vector_count == 9'd0) begin
      first_x    <= vector_x;
      first_y    <= vector_y;
      row_last   <= 4'd0;
      row_closed <= 1'b0;
    end else if (vector_row_start) begin
      step_y     <= vector_y - last_y;
      row_width  <= last_x[11:4] - first_x[11:4];
      row_closed <= 1'b1;
    end else begin
      step_x <= vector_x - last_x;
      if (!row_closed) begin
        row_last <= row_last + 4'd1;
      end
    end
  end

  // Centre generator
  logic              ring_row_start;
  logic signed [5:0] ring_dx;
  logic signed [5:0] ring_dy;
  logic [3:0]        ring_column;
  logic [11:0]       ring_x;
  logic [11:0]       ring_y;
  logic [3:0]        held_column;
  logic [11:0]       held_x;
  logic [11:0]       held_y;

  assign {ring_dx, ring_dy} = store_out;
  assign ring_column    = (phase == 8'd0 || held_column == row_last) ? 4'd0 : held_column + 4'd1;
  assign ring_row_start = ring_column == 4'd0;
  assign ring_x = (phase == 8'd0 || ring_row_start) ? first_x : held_x + step_x;
  assign ring_y = (phase == 8'd0) ? first_y : ring_row_start ? held_y + step_y : held_y;

  always_ff @(posedge clk) begin
    held_column <= ring_column;
    held_x      <= ring_x;
    held_y      <= ring_y;
  end

  // --------------------------------------------------------------------------
  // Turns
  // --------------------------------------------------------------------------
  rotation_t  rotation;
  logic       next_degenerate;
  logic       model_degenerate;
  logic       next_ready;
  logic [8:0] best_count;
  logic       boundary;       // last phase of a turn
  logic       boundary_next;  // first phase of a turn
  logic [7:0] hypothesis_total;
  logic [7:0] scored;
  logic [1:0] refit_pass;

  assign boundary      = phase == ring_last;
  assign boundary_next = phase == 8'd0;
  assign hypothesis_total = (fit_hypotheses == 8'd0) ? 8'd1
                          : (fit_hypotheses > 8'd128) ? 8'd128 : fit_hypotheses;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      rotation <= ROTATION_IDLE;
    end else if (boundary) begin
      if (fit_state == FIT_HYPOTHESES && next_ready) begin
        rotation <= ROTATION_SCORE;
      end else if (fit_state == FIT_REFIT && (next_ready || refit_pass != 2'd0)) begin
        case (refit_pass)
          2'd0:    rotation <= ROTATION_SUMS;
          2'd1:    rotation <= ROTATION_DOTS;
          2'd2:    rotation <= ROTATION_CROSS;
          default: rotation <= ROTATION_IDLE;
        endcase
      end else begin
        rotation <= ROTATION_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      model_degenerate <= (fit_state == FIT_REFIT) ? 1'b0 : next_degenerate;
    end
  end

  // --------------------------------------------------------------------------
  // Residual pipeline, one vector a cycle
  // --------------------------------------------------------------------------
  // Along the grid the residuals change by fixed steps, so they are
  // accumulated: the column step adds the increment and a row start adds the
  // wrap, both set up with the model. Every term is a multiple of 16, so the
  // sums are kept in units of 16, and a residual below 2^32 fits 29 bits.
  // The turn's model is taken at phase 0, and each vector's term is chosen a
  // stage ahead of its sum.
  typedef struct packed {
    rotation_t         mode;
    logic              valid;
    logic              last;
    logic              first;
    logic [7:0]        index;
    logic [11:0]       px;
    logic [11:0]       py;
    logic signed [5:0] dx;
    logic signed [5:0] dy;
  } vector_tag_t;

  /* verilator lint_off UNUSEDSIGNAL */
  vector_tag_t tag_1, tag_2, tag_3, tag_4;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [28:0] next_increment_x, next_increment_y;
  logic signed [28:0] next_wrap_x, next_wrap_y;
  logic signed [28:0] next_start_x, next_start_y;
  logic signed [28:0] increment_x, increment_y;
  logic signed [28:0] wrap_x, wrap_y;
  logic signed [28:0] term_x, term_y;
  logic signed [28:0] sum_x_residual, sum_y_residual;

  // Stage 1: vector, centre and term
  always_ff @(posedge clk) begin
    tag_1.mode  <= rotation;
    tag_1.valid <= rotation != ROTATION_IDLE && {1'b0, phase} < vector_count
                   && !(rotation == ROTATION_SCORE && model_degenerate);
    tag_1.last  <= boundary;
    tag_1.first <= boundary_next;
    tag_1.index <= phase;
    tag_1.px    <= ring_x;
    tag_1.py    <= ring_y;
    tag_1.dx    <= ring_dx;
    tag_1.dy    <= ring_dy;
    term_x      <= ring_row_start ? wrap_x : increment_x;
    term_y      <= ring_row_start ? wrap_y : increment_y;
  end

  // Turn model
  logic term_clk;

  bgc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (boundary_next),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    increment_x <= next_increment_x;
    increment_y <= next_increment_y;
    wrap_x      <= next_wrap_x;
    wrap_y      <= next_wrap_y;
  end

  // Stage 2: sums, started from the first vector's value
  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    if (tag_1.first) begin
      sum_x_residual <= next_start_x;
      sum_y_residual <= next_start_y;
    end else begin
      sum_x_residual <= sum_x_residual + term_x;
      sum_y_residual <= sum_y_residual + term_y;
    end
  end

  // Stage 3: residuals, less dx and dy << 16
  logic signed [28:0] residual_x, residual_y;

  always_ff @(posedge clk) begin
    tag_3      <= tag_2;
    residual_x <= {sum_x_residual[28:12] - 17'(tag_2.dx), sum_x_residual[11:0]};
    residual_y <= {sum_y_residual[28:12] - 17'(tag_2.dy), sum_y_residual[11:0]};
  end

  // Stage 4: inlier test, |residual| <= T << 10 in units of 16
  logic inlier;
  logic inlier_sums;
  logic inlier_test;

  function automatic logic inside_limit(input logic signed [28:0] value, input logic [4:0] threshold);
    if (value[28:15] == 14'd0) begin
      return value[14:10] < threshold || (value[14:10] == threshold && value[9:0] == 10'd0);
    end
    return value[28:15] == 14'h3fff && 6'(value[14:10]) + 6'(threshold) >= 6'd32;
  endfunction

  assign inlier_test = tag_3.valid && inside_limit(residual_x, fit_threshold) && inside_limit(residual_y, fit_threshold);

  always_ff @(posedge clk) begin
    tag_4       <= tag_3;
    inlier      <= inlier_test;
    inlier_sums <= inlier_test && tag_3.mode == ROTATION_SUMS;
  end

  // --------------------------------------------------------------------------
  // Hypothesis count and best
  // --------------------------------------------------------------------------
  // A hypothesis is named by its drawn pair, which follows it from the
  // engine to the count, and the winner is rebuilt from its pair for the
  // refit.
  logic [8:0]  inlier_count;
  logic [8:0]  final_count;
  logic        count_end;
  logic [15:0] engine_pair;
  logic [15:0] live_pair;
  logic [15:0] scored_pair;
  logic [15:0] best_pair;
  logic        candidate_end;
  logic [8:0]  candidate_count;
  logic [15:0] candidate_pair;

  assign final_count = (tag_4.first ? 9'd0 : inlier_count) + 9'(inlier);
  assign count_end   = tag_4.mode == ROTATION_SCORE && tag_4.last;

  always_ff @(posedge clk) begin
    inlier_count    <= final_count;
    candidate_end   <= count_end;
    candidate_count <= final_count;
    candidate_pair  <= scored_pair;
    if (boundary) begin
      live_pair <= engine_pair;
    end
    if (tag_4.first) begin
      scored_pair <= live_pair;
    end
  end

  // Ties keep the earlier hypothesis.
  always_ff @(posedge clk) begin
    if (reset || fit_state == FIT_WAIT) begin
      best_count <= 9'd0;
      scored     <= 8'd0;
    end else if (candidate_end) begin
      scored <= scored + 8'd1;
      if (candidate_count > best_count) begin
        best_count <= candidate_count;
        best_pair  <= candidate_pair;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shared 13 x 13 multipliers
  // --------------------------------------------------------------------------
  // Factors are registered, then each product is made from four partial
  // products over three-bit slices of b in one cycle and their sum in the
  // next. The sum of the two products follows, with a setup product shifted
  // and inverted on the way.
  logic signed [12:0] factor_a [2];
  logic signed [12:0] factor_b [2];
  logic               factor_setup;
  logic signed [12:0] operand_a [2];
  logic signed [12:0] operand_b [2];
  logic               operand_setup;
  logic signed [15:0] partial [2][3];     // a * b[3k+2:3k]
  logic signed [16:0] partial_high [2];   // a * b[12:9]
  logic               partial_setup;
  logic signed [25:0] full_product [2];
  logic signed [28:0] product [2];
  logic               product_invert;
  logic signed [28:0] product_sum;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      full_product[m] = (26'(partial_high[m]) <<< 9) + (26'(partial[m][2]) <<< 6)
                        + (26'(partial[m][1]) <<< 3) + 26'(partial[m][0]);
    end
  end

  always_ff @(posedge clk) begin
    operand_setup <= factor_setup;
    partial_setup <= operand_setup;
    for (int m = 0; m < 2; m++) begin
      operand_a[m]    <= factor_a[m];
      operand_b[m]    <= factor_b[m];
      for (int k = 0; k < 3; k++) begin
        partial[m][k] <= operand_a[m] * $signed({1'b0, operand_b[m][3*k +: 3]});
      end
      partial_high[m] <= operand_a[m] * $signed(operand_b[m][12:9]);
    end
    product[0]  <= partial_setup ? {full_product[0][16:0], 12'd0} : 29'(full_product[0]);
    product[1]  <= 29'(full_product[1]);
    product_sum <= (product[0] + product[1]) ^ {29{product_invert}};
  end

  // --------------------------------------------------------------------------
  // Draws
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    DRAW_IDLE,
    DRAW_STEP,
    DRAW_SCALE,
    DRAW_TAKE,
    DRAW_PICK,
    DRAW_READY
  } draw_state_t;

  draw_state_t draw_state;
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic        draw_second;
  logic [8:0]  scale_bits;
  logic [8:0]  scale_count_of;
  logic [15:0] scale_addend;
  logic [15:0] scale_sum;
  logic [15:0] scale_next;
  logic [3:0]  scale_count;
  logic [7:0]  draw_i;
  logic [7:0]  draw_j;
  logic [7:0]  drawn;
  logic        draw_take;
  logic        draw_begin;
  logic        draw_load;
  logic        draw_clk;

  function automatic logic [15:0] lfsr_steps(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int k = 0; k < 16; k++) begin
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    end
    return next;
  endfunction

  // (s * n) >> 16 one bit of n a cycle, least significant first, with the
  // addend of each bit chosen a cycle ahead. Each step keeps
  // floor(partial / 2), so after nine steps the sum is floor(s * n / 2^9)
  // and the draw is its bits 14:7.
  assign lfsr_next      = lfsr_steps(lfsr);
  assign scale_count_of = draw_second ? vector_count - 9'd1 : vector_count;
  assign scale_next     = 16'(({1'b0, scale_sum} + {1'b0, scale_addend}) >> 1);

  assign draw_begin = fit_state == FIT_WAIT && ring_ready && vector_count >= 9'd2;
  assign draw_load  = !(reset || abort) && (draw_state == DRAW_IDLE ? draw_begin : draw_state != DRAW_READY);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      draw_state <= DRAW_IDLE;
    end else begin
      case (draw_state)
        DRAW_IDLE: begin
          if (draw_begin) begin
            draw_state <= DRAW_STEP;
          end
        end
        DRAW_STEP: begin
          draw_state <= DRAW_SCALE;
        end
        DRAW_SCALE: begin
          if (scale_count == 4'd8) begin
            draw_state <= DRAW_TAKE;
          end
        end
        DRAW_TAKE: begin
          draw_state <= draw_second ? DRAW_PICK : DRAW_STEP;
        end
        DRAW_PICK: begin
          draw_state <= DRAW_READY;
        end
        DRAW_READY: begin
          if (draw_take) begin
            draw_state <= (drawn == hypothesis_total) ? DRAW_IDLE : DRAW_STEP;
          end
        end
        default: begin
          draw_state <= DRAW_IDLE;
        end
      endcase
    end
  end

  bgc_clock_gate u_draw_gate (
    .clk         (clk),
    .enable      (draw_load),
    .test_enable (scan_en),
    .gated_clk   (draw_clk)
  );

  always_ff @(posedge draw_clk) begin
    case (draw_state)
      DRAW_IDLE: begin
        lfsr        <= (fit_seed == 16'd0) ? 16'hace1 : fit_seed;
        drawn       <= 8'd0;
        draw_second <= 1'b0;
      end
      DRAW_STEP: begin
        lfsr         <= lfsr_next;
        scale_bits   <= scale_count_of;
        scale_addend <= scale_count_of[0] ? lfsr_next : 16'd0;
        scale_sum    <= 16'd0;
        scale_count  <= 4'd0;
      end
      DRAW_SCALE: begin
        scale_sum    <= scale_next;
        scale_bits   <= scale_bits >> 1;
        scale_addend <= scale_bits[1] ? lfsr : 16'd0;
        scale_count  <= scale_count + 4'd1;
      end
      DRAW_TAKE: begin
        draw_second <= !draw_second;
        if (!draw_second) begin
          draw_i <= scale_sum[14:7];
        end else begin
          draw_j <= scale_sum[14:7];
        end
      end
      DRAW_PICK: begin
        draw_j <= (draw_j >= draw_i) ? draw_j + 8'd1 : draw_j;
        drawn  <= drawn + 8'd1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Capture of the drawn pair
  // --------------------------------------------------------------------------
  // A capture window runs over one turn of stage-1 indices, from the end of
  // phase 0 to the end of the next phase 0. The winner's pair is captured
  // once more after the last hypothesis.
  logic        capture_active;
  logic [7:0]  capture_i;
  logic [7:0]  capture_j;
  logic [11:0] pair_pix, pair_piy, pair_qix, pair_qiy;
  logic [11:0] pair_pjx, pair_pjy, pair_qjx, pair_qjy;
  logic        best_take;
  logic        hypothesis_go;

  assign draw_take     = boundary_next && fit_state == FIT_HYPOTHESES && draw_state == DRAW_READY;
  assign best_take     = boundary_next && fit_state == FIT_BEST;
  assign hypothesis_go = boundary_next && capture_active;

  always_ff @(posedge clk) begin
    if (reset || abort || fit_state == FIT_IDLE || fit_state == FIT_WAIT) begin
      capture_active <= 1'b0;
    end else if (boundary_next) begin
      capture_active <= draw_take || best_take;
    end
    if (draw_take) begin
      capture_i <= draw_i;
      capture_j <= draw_j;
    end
    if (best_take) begin
      {capture_i, capture_j} <= best_pair;
    end
    if (hypothesis_go) begin
      engine_pair <= {capture_i, capture_j};
    end
  end

  // Pair points
  logic pair_i_clk;
  logic pair_j_clk;

  bgc_clock_gate u_pair_i_gate (
    .clk         (clk),
    .enable      (tag_1.index == capture_i),
    .test_enable (scan_en),
    .gated_clk   (pair_i_clk)
  );

  bgc_clock_gate u_pair_j_gate (
    .clk         (clk),
    .enable      (tag_1.index == capture_j),
    .test_enable (scan_en),
    .gated_clk   (pair_j_clk)
  );

  always_ff @(posedge pair_i_clk) begin
    pair_pix <= tag_1.px;
    pair_piy <= tag_1.py;
    pair_qix <= tag_1.px + 12'(tag_1.dx);
    pair_qiy <= tag_1.py + 12'(tag_1.dy);
  end

  always_ff @(posedge pair_j_clk) begin
    pair_pjx <= tag_1.px;
    pair_pjy <= tag_1.py;
    pair_qjx <= tag_1.px + 12'(tag_1.dx);
    pair_qjy <= tag_1.py + 12'(tag_1.dy);
  end

  // --------------------------------------------------------------------------
  // Hypothesis from a pair
  // --------------------------------------------------------------------------
  // The squares, dots and crosses are issued on consecutive cycles and come
  // back from the multipliers four cycles later. The cross uses -dq.x, so
  // every pair of products is added.
  typedef enum logic [3:0] {
    HYP_IDLE,
    HYP_DIFFERENCE,
    HYP_SQUARES,
    HYP_DOTS,
    HYP_CROSSES,
    HYP_FLUSH,
    HYP_NORM,
    HYP_DOT,
    HYP_DIVIDE_A,
    HYP_WAIT_A,
    HYP_WAIT_B,
    HYP_SETUP
  } hypothesis_state_t;

  hypothesis_state_t  hypothesis_state;
  logic               engine_busy;
  logic signed [12:0] dpx, dpy, dqx, dqy;
  logic [24:0]        norm;        // dp.x^2 + dp.y^2 < 2^25
  logic signed [25:0] dot;         // |dp.dq| < 2^25
  logic signed [25:0] wedge;
  logic signed [19:0] model_a;
  logic signed [19:0] model_b;
  logic [7:0]         point_x;     // p_i - p_0 in units of 16
  logic [7:0]         point_y;
  logic signed [5:0]  point_dx;
  logic signed [5:0]  point_dy;
  logic [3:0]         setup_step;

  assign engine_busy = hypothesis_state != HYP_IDLE;

  logic               divide_start;
  logic               divide_wide;
  logic signed [43:0] divide_numerator;
  logic [41:0]        divide_divisor;
  logic               divide_done;
  logic signed [39:0] divide_quotient;
  logic signed [19:0] divide_clamped;

  always_ff @(posedge clk) begin
    if (reset || abort || fit_state == FIT_WAIT) begin
      hypothesis_state <= HYP_IDLE;
      next_ready       <= 1'b0;
    end else begin
      if (boundary) begin
        next_ready <= 1'b0;
      end
      case (hypothesis_state)
        HYP_IDLE: begin
          if (hypothesis_go) begin
            hypothesis_state <= HYP_DIFFERENCE;
          end
        end
        HYP_DIFFERENCE: begin
          hypothesis_state <= HYP_SQUARES;
        end
        HYP_SQUARES: begin
          hypothesis_state <= HYP_DOTS;
        end
        HYP_DOTS: begin
          hypothesis_state <= HYP_CROSSES;
        end
        HYP_CROSSES: begin
          hypothesis_state <= HYP_FLUSH;
        end
        HYP_FLUSH: begin
          hypothesis_state <= HYP_NORM;
        end
        HYP_NORM: begin
          hypothesis_state <= HYP_DOT;
        end
        HYP_DOT: begin
          hypothesis_state <= HYP_DIVIDE_A;
        end
        HYP_DIVIDE_A: begin
          if (norm == 25'd0) begin
            hypothesis_state <= HYP_IDLE;
            next_degenerate  <= 1'b1;
            next_ready       <= 1'b1;
          end else begin
            hypothesis_state <= HYP_WAIT_A;
            next_degenerate  <= 1'b0;
          end
        end
        HYP_WAIT_A: begin
          if (divide_done) begin
            hypothesis_state <= HYP_WAIT_B;
          end
        end
        HYP_WAIT_B: begin
          if (divide_done) begin
            hypothesis_state <= HYP_SETUP;
            setup_step       <= 4'd0;
          end
        end
        HYP_SETUP: begin
          setup_step <= setup_step + 4'd1;
          if (setup_step == 4'd13) begin
            hypothesis_state <= HYP_IDLE;
            next_ready       <= 1'b1;
          end
        end
        default: begin
          hypothesis_state <= HYP_IDLE;
        end
      endcase
    end
  end

  // Hypothesis operands and model
  logic hypothesis_live;
  logic difference_load;
  logic model_load;
  logic difference_clk;
  logic model_clk;

  assign hypothesis_live = !(reset || abort || fit_state == FIT_WAIT);
  assign difference_load = hypothesis_live && hypothesis_state == HYP_DIFFERENCE;
  assign model_load      = hypothesis_live && (hypothesis_state == HYP_NORM || hypothesis_state == HYP_DOT
                           || hypothesis_state == HYP_DIVIDE_A
                           || ((hypothesis_state == HYP_WAIT_A || hypothesis_state == HYP_WAIT_B) && divide_done));

  bgc_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  bgc_clock_gate u_model_gate (
    .clk         (clk),
    .enable      (model_load),
    .test_enable (scan_en),
    .gated_clk   (model_clk)
  );

  always_ff @(posedge difference_clk) begin
    dpx      <= 13'(pair_pix) - 13'(pair_pjx);
    dpy      <= 13'(pair_piy) - 13'(pair_pjy);
    dqx      <= 13'(pair_qix) - 13'(pair_qjx);
    dqy      <= 13'(pair_qiy) - 13'(pair_qjy);
    point_x  <= pair_pix[11:4] - first_x[11:4];
    point_y  <= pair_piy[11:4] - first_y[11:4];
    point_dx <= 6'(pair_qix - pair_pix);
    point_dy <= 6'(pair_qiy - pair_piy);
  end

  always_ff @(posedge model_clk) begin
    case (hypothesis_state)
      HYP_NORM: begin
        norm <= product_sum[24:0];
      end
      HYP_DOT: begin
        dot <= product_sum[25:0];
      end
      HYP_DIVIDE_A: begin
        wedge <= product_sum[25:0];
      end
      HYP_WAIT_A: begin
        model_a <= divide_clamped;
      end
      HYP_WAIT_B: begin
        model_b <= divide_clamped;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Scoring setup of a model
  // --------------------------------------------------------------------------
  // With A' = A - 65536, in units of 16 and modulo 2^29:
  //   increment = (A' sx, B sx)           wrap = (-A' w - B sy, A' sy - B w)
  //   start     = (dx_i << 12 - A' x_i + B y_i, dy_i << 12 - B x_i - A' y_i)
  // where sx, sy are the grid steps, w the row width and (x_i, y_i) = p_i - p_0.
  // Each product C u is split as (C[20:12] u << 12) + C[11:0] u over the two
  // multipliers, issued one a cycle from step 0 to 9 and summed four cycles
  // later. A negative term comes inverted, with its carry added to the sum.
  // The sum is preloaded with the base of the next step's value.
  logic signed [20:0] model_a_prime;
  logic               setup_use_b;
  logic signed [20:0] setup_coefficient;
  logic [7:0]         setup_factor;
  logic               setup_valid_1, setup_valid_2, setup_valid_3, setup_valid_4;
  logic [3:0]         setup_step_1, setup_step_2, setup_step_3, setup_step_4;
  logic               setup_invert_4;
  logic [28:0]        setup_sum;
  logic [28:0]        setup_value;

  assign model_a_prime     = 21'(model_a) - 21'sd65536;
  assign setup_use_b       = setup_step == 4'd1 || setup_step == 4'd3 || setup_step == 4'd4
                             || setup_step == 4'd7 || setup_step == 4'd8;
  assign setup_coefficient = setup_use_b ? 21'(model_b) : model_a_prime;

  always_comb begin
    case (setup_step)
      4'd0, 4'd1: setup_factor = step_x[11:4];
      4'd2, 4'd4: setup_factor = row_width;
      4'd3, 4'd5: setup_factor = step_y[11:4];
      4'd6, 4'd8: setup_factor = point_x;
      default:    setup_factor = point_y;
    endcase
  end

  always_ff @(posedge clk) begin
    setup_valid_1  <= hypothesis_state == HYP_SETUP && setup_step <= 4'd9;
    setup_valid_2  <= setup_valid_1;
    setup_valid_3  <= setup_valid_2;
    setup_valid_4  <= setup_valid_3;
    setup_step_1   <= setup_step;
    setup_step_2   <= setup_step_1;
    setup_step_3   <= setup_step_2;
    setup_step_4   <= setup_step_3;
    setup_invert_4 <= product_invert;
  end

  assign product_invert = setup_valid_3 && (setup_step_3 == 4'd2 || setup_step_3 == 4'd3
                          || setup_step_3 == 4'd4 || setup_step_3 == 4'd6 || setup_step_3 == 4'd8
                          || setup_step_3 == 4'd9);
  assign setup_value    = setup_sum + product_sum + 29'(setup_invert_4);

  // Model setup results
  logic setup_clk;

  bgc_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (hypothesis_state == HYP_WAIT_B || setup_valid_4),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (hypothesis_state == HYP_WAIT_B) begin
      setup_sum <= 29'd0;
    end else if (setup_valid_4) begin
      case (setup_step_4)
        4'd0, 4'd1, 4'd3: setup_sum <= 29'd0;
        4'd5:             setup_sum <= {17'(point_dx), 12'd0};
        4'd7:             setup_sum <= {17'(point_dy), 12'd0};
        default:          setup_sum <= setup_value;
      endcase
      case (setup_step_4)
        4'd0:    next_increment_x <= setup_value;
        4'd1:    next_increment_y <= setup_value;
        4'd3:    next_wrap_x      <= setup_value;
        4'd5:    next_wrap_y      <= setup_value;
        4'd7:    next_start_x     <= setup_value;
        4'd9:    next_start_y     <= setup_value;
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Refit sums over the winner's inliers
  // --------------------------------------------------------------------------
  // Sums: x and y < 256 x 3816 < 2^20, dx and dy within +/-4096,
  // sum(p.p) < 256 x (3816^2 + 2136^2) < 2^33, sum(p.d) and sum(p x d)
  // within +/-256 x 16 x (3816 + 2136) < 2^25. sum(p.q) gathers p.p in the
  // first pass and p.d in the second. The cross uses -dx, so every pair of
  // products is added.
  typedef struct packed {
    rotation_t mode;
    logic      take;
    logic      last;
  } refit_tag_t;

  logic [19:0]        sum_x, sum_y;
  logic signed [13:0] sum_dx, sum_dy;
  logic [32:0]        sum_pp;
  logic signed [33:0] sum_pq;
  logic signed [25:0] sum_cross;
  logic [19:0]        upper_x, upper_y;
  refit_tag_t         refit_tag [4];   // operand, partial, product and sum stages
  logic               sums_clear;
  logic               sums_done;

  always_comb begin
    factor_setup = 1'b0;
    factor_a[0]  = dpx;
    factor_a[1]  = dpy;
    factor_b[0]  = dpx;
    factor_b[1]  = dpy;
    if (hypothesis_state == HYP_SETUP) begin
      factor_setup = 1'b1;
      factor_a[0]  = 13'($signed(setup_coefficient[20:12]));
      factor_a[1]  = {1'b0, setup_coefficient[11:0]};
      factor_b[0]  = {5'd0, setup_factor};
      factor_b[1]  = {5'd0, setup_factor};
    end else if (engine_busy) begin
      case (hypothesis_state)
        HYP_DOTS: begin
          factor_b[0] = dqx;
          factor_b[1] = dqy;
        end
        HYP_CROSSES: begin
          factor_b[0] = dqy;
          factor_b[1] = -dqx;
        end
        default: begin
        end
      endcase
    end else begin
      factor_a[0] = 13'(tag_4.px);
      factor_a[1] = 13'(tag_4.py);
      case (tag_4.mode)
        ROTATION_DOTS: begin
          factor_b[0] = 13'(tag_4.dx);
          factor_b[1] = 13'(tag_4.dy);
        end
        ROTATION_CROSS: begin
          factor_b[0] = 13'(tag_4.dy);
          factor_b[1] = -13'(tag_4.dx);
        end
        default: begin
          factor_b[0] = 13'(tag_4.px);
          factor_b[1] = 13'(tag_4.py);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    refit_tag[0].mode <= tag_4.mode;
    refit_tag[0].take <= inlier && tag_4.mode != ROTATION_SCORE && tag_4.mode != ROTATION_IDLE;
    refit_tag[0].last <= tag_4.last;
    for (int k = 1; k < 4; k++) begin
      refit_tag[k] <= refit_tag[k-1];
    end
  end

  // The sums are cleared a cycle into the hypotheses, from a flag of their
  // own to keep the load off the state register.
  // The upper sums follow the sums a cycle later, so their clock runs a cycle
  // after each change of the sums.
  logic sums_load;
  logic sums_changed;
  logic sums_clk;
  logic upper_clk;

  assign sums_load = sums_clear || inlier_sums || refit_tag[3].take;

  always_ff @(posedge clk) begin
    sums_clear   <= fit_state == FIT_HYPOTHESES;
    sums_changed <= sums_load;
  end

  bgc_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_load),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  bgc_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (sums_changed),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_x <= sum_x + 20'(sum_dx);
    upper_y <= sum_y + 20'(sum_dy);
  end

  always_ff @(posedge sums_clk) begin
    if (sums_clear) begin
      sum_x     <= 20'd0;
      sum_y     <= 20'd0;
      sum_dx    <= 14'sd0;
      sum_dy    <= 14'sd0;
      sum_pp    <= 33'd0;
      sum_pq    <= 34'sd0;
      sum_cross <= 26'sd0;
    end else begin
      if (inlier_sums) begin
        sum_x  <= sum_x + 20'(tag_4.px);
        sum_y  <= sum_y + 20'(tag_4.py);
        sum_dx <= sum_dx + 14'(tag_4.dx);
        sum_dy <= sum_dy + 14'(tag_4.dy);
      end
      if (refit_tag[3].take) begin
        case (refit_tag[3].mode)
          ROTATION_SUMS: begin
            sum_pp <= sum_pp + 33'(product_sum);
            sum_pq <= sum_pq + 34'(product_sum);
          end
          ROTATION_DOTS: begin
            sum_pq <= sum_pq + 34'(product_sum);
          end
          default: begin
            sum_cross <= sum_cross + product_sum[25:0];
          end
        endcase
      end
    end
  end

  assign sums_done = refit_tag[3].mode == ROTATION_CROSS && refit_tag[3].last;

  // --------------------------------------------------------------------------
  // Refit program
  // --------------------------------------------------------------------------
  // den = M*Spp - Sx*Sx - Sy*Sy, then the numerators of a and b, then those
  // of tx and ty, one product at a time. Every partial sum stays below 2^42.
  logic [3:0]         step;
  logic               mac_start;
  logic               mac_clear;
  logic               mac_subtract;
  logic signed [43:0] mac_multiplicand;
  logic [19:0]        mac_multiplier;
  logic               mac_done;
  logic signed [43:0] mac_sum;
  logic               mac_wait;
  logic               divide_wait;
  logic               denominator_check;
  logic [40:0]        denominator;
  logic signed [19:0] refit_a, refit_b;

  always_comb begin
    mac_clear        = 1'b0;
    mac_subtract     = 1'b1;
    mac_multiplicand = 44'(sum_x);
    mac_multiplier   = sum_x;
    case (step)
      4'd0: begin
        mac_clear        = 1'b1;
        mac_subtract     = 1'b0;
        mac_multiplicand = 44'(sum_pp);
        mac_multiplier   = 20'(best_count);
      end
      4'd1: begin
      end
      4'd2: begin
        mac_multiplicand = 44'(sum_y);
        mac_multiplier   = sum_y;
      end
      4'd3: begin
        mac_clear        = 1'b1;
        mac_subtract     = 1'b0;
        mac_multiplicand = 44'(sum_pq);
        mac_multiplier   = 20'(best_count);
      end
      4'd4: begin
        mac_multiplicand = 44'(upper_x);
      end
      4'd5: begin
        mac_multiplicand = 44'(upper_y);
        mac_multiplier   = sum_y;
      end
      4'd6: begin
        mac_clear        = 1'b1;
        mac_subtract     = 1'b0;
        mac_multiplicand = 44'(sum_cross);
        mac_multiplier   = 20'(best_count);
      end
      4'd7: begin
        mac_multiplicand = 44'(upper_y);
      end
      4'd8: begin
        mac_subtract     = 1'b0;
        mac_multiplicand = 44'(upper_x);
        mac_multiplier   = sum_y;
      end
      4'd9: begin
        mac_clear        = 1'b1;
        mac_subtract     = 1'b0;
        mac_multiplicand = 44'(upper_x);
        mac_multiplier   = 20'd65536;
      end
      4'd10: begin
        mac_subtract   = !refit_a[19];
        mac_multiplier = 20'(refit_a[19] ? -refit_a : refit_a);
      end
      4'd11: begin
        mac_subtract     = refit_b[19];
        mac_multiplicand = 44'(sum_y);
        mac_multiplier   = 20'(refit_b[19] ? -refit_b : refit_b);
      end
      4'd12: begin
        mac_clear        = 1'b1;
        mac_subtract     = 1'b0;
        mac_multiplicand = 44'(upper_y);
        mac_multiplier   = 20'd65536;
      end
      4'd13: begin
        mac_subtract   = !refit_b[19];
        mac_multiplier = 20'(refit_b[19] ? -refit_b : refit_b);
      end
      default: begin
        mac_subtract     = !refit_a[19];
        mac_multiplicand = 44'(sum_y);
        mac_multiplier   = 20'(refit_a[19] ? -refit_a : refit_a);
      end
    endcase
  end

  bgc_fit_mac u_mac (
    .clk          (clk),
    .reset        (reset || abort),
    .scan_en      (scan_en),
    .start        (mac_start),
    .clear        (mac_clear),
    .subtract     (mac_subtract),
    .multiplicand (mac_multiplicand),
    .multiplier   (mac_multiplier),
    .done         (mac_done),
    .sum          (mac_sum)
  );

  // Divider inputs: a hypothesis divides (dot or wedge) << 16 by the norm,
  // the refit divides its numerators << 16 by den and tx, ty by M.
  always_comb begin
    divide_start     = 1'b0;
    divide_wide      = 1'b0;
    divide_numerator = mac_sum;
    divide_divisor   = 42'(denominator);
    if (engine_busy) begin
      divide_divisor   = 42'(norm);
      divide_start     = (hypothesis_state == HYP_DIVIDE_A && norm != 25'd0)
                         || (hypothesis_state == HYP_WAIT_A && divide_done);
      divide_numerator = (hypothesis_state == HYP_DIVIDE_A) ? 44'(dot) : 44'(wedge);
    end else if (fit_state == FIT_FINAL && mac_done) begin
      if (step == 4'd5 || step == 4'd8) begin
        divide_start = 1'b1;
      end else if (step == 4'd11 || step == 4'd14) begin
        divide_start   = 1'b1;
        divide_wide    = 1'b1;
        divide_divisor = 42'(best_count);
      end
    end
  end

  bgc_fit_divider u_divider (
    .clk       (clk),
    .reset     (reset || abort),
    .scan_en   (scan_en),
    .start     (divide_start),
    .wide      (divide_wide),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .clamped   (divide_clamped)
  );

  // --------------------------------------------------------------------------
  // Fit sequence
  // --------------------------------------------------------------------------
  logic [8:0] minimum_inliers;

  assign minimum_inliers = (fit_min_inliers < 9'd2) ? 9'd2 : fit_min_inliers;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      fit_state         <= FIT_IDLE;
      mac_start         <= 1'b0;
      mac_wait          <= 1'b0;
      divide_wait       <= 1'b0;
      denominator_check <= 1'b0;
      fit_success       <= 1'b0;
    end else begin
      mac_start   <= 1'b0;
      fit_success <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (match_done) begin
            fit_state <= FIT_WAIT;
          end
        end

        FIT_WAIT: begin
          if (ring_ready) begin
            if (vector_count < 9'd2) begin
              fit_state <= FIT_IDLE;
            end else begin
              fit_state <= FIT_HYPOTHESES;
            end
          end
        end

        FIT_HYPOTHESES: begin
          if (scored == hypothesis_total) begin
            if (best_count < minimum_inliers) begin
              fit_state <= FIT_IDLE;
            end else begin
              fit_state <= FIT_BEST;
            end
          end
        end

        FIT_BEST: begin
          if (boundary_next) begin
            fit_state  <= FIT_REFIT;
            refit_pass <= 2'd0;
          end
        end

        FIT_REFIT: begin
          if (boundary && (next_ready || refit_pass != 2'd0)) begin
            refit_pass <= (refit_pass == 2'd3) ? refit_pass : refit_pass + 2'd1;
          end
          if (sums_done) begin
            fit_state <= FIT_FINAL;
            step      <= 4'd0;
            mac_start <= 1'b1;
            mac_wait  <= 1'b1;
          end
        end

        FIT_FINAL: begin
          if (mac_wait && mac_done) begin
            mac_wait <= 1'b0;
            case (step)
              4'd2: begin
                denominator_check <= 1'b1;
              end
              4'd5, 4'd8, 4'd11, 4'd14: begin
                divide_wait <= 1'b1;
              end
              default: begin
                step      <= step + 4'd1;
                mac_start <= 1'b1;
                mac_wait  <= 1'b1;
              end
            endcase
          end
          if (denominator_check) begin
            denominator_check <= 1'b0;
            if (denominator == 41'd0) begin
              fit_state <= FIT_IDLE;
            end else begin
              step      <= 4'd3;
              mac_start <= 1'b1;
              mac_wait  <= 1'b1;
            end
          end
          if (divide_wait && divide_done) begin
            divide_wait <= 1'b0;
            if (step == 4'd14) begin
              fit_state   <= FIT_IDLE;
              fit_success <= 1'b1;
            end else begin
              step      <= step + 4'd1;
              mac_start <= 1'b1;
              mac_wait  <= 1'b1;
            end
          end
        end

        default: begin
          fit_state <= FIT_IDLE;
        end
      endcase
    end
  end

  // Refit results
  logic final_live;
  logic denominator_load;
  logic quotient_load;
  logic results_clk;

  assign final_live       = !(reset || abort) && fit_state == FIT_FINAL;
  assign denominator_load = final_live && mac_wait && mac_done && step == 4'd2;
  assign quotient_load    = final_live && divide_wait && divide_done;

  bgc_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (denominator_load || quotient_load),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (denominator_load) begin
      denominator <= mac_sum[40:0];
    end
    if (quotient_load) begin
      case (step)
        4'd5:    refit_a <= divide_clamped;
        4'd8:    refit_b <= divide_clamped;
        4'd11:   fit_tx  <= divide_quotient;
        default: fit_ty  <= divide_quotient;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      fit_valid <= 1'b0;
    end else if (fit_success) begin
      fit_valid <= 1'b1;
    end
  end

  bgc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fit_success),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fit_a <= refit_a;
    fit_b <= refit_b;
  end

endmodule
