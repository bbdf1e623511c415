// ----------------------------------------------------------------------------
// bgc_update_lane.sv  Mixture update and state write-back
// ----------------------------------------------------------------------------

module bgc_update_lane (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           kill,
  input  logic           link_up,

  // settings in force
  input  logic [3:0]     alpha,
  input  logic [3:0]     rho,
  input  logic [7:0]     match_factor,
  input  logic [7:0]     new_variance,
  input  logic [15:0]    new_weight,
  input  logic [15:0]    background_weight,
  input  logic [7:0]     min_variance,
  input  logic [11:0]    mem_base,
  input  logic           frame_parity,

  // pixel with its state
  input  logic           in_valid,
  input  logic           in_has_state,
  input  logic [119:0]   in_state,
  input  logic [7:0]     in_pixel,
  input  logic           in_first,
  input  logic           in_row_last,
  input  logic           in_frame_last,
  input  logic [3:0]     in_x_low,
  output logic           in_ready,

  // pixel code
  output logic           code_valid,
  output logic [2:0]     code,
  output logic           code_first,
  output logic           code_row_last,
  output logic           code_frame_last,
  output logic [1:0]     code_lane,

  // write client 1
  output logic           wr_req_valid,
  input  logic           wr_req_ready,
  output logic [34:0]    wr_req_addr,
  output logic [2:0]     wr_req_len,
  output logic           wr_data_valid,
  input  logic           wr_data_ready,
  output logic [255:0]   wr_data,
  input  logic           wr_done,
  output logic           write_idle,
  output logic           busy
);

  // Flags that travel with a pixel: {x_low, frame_last, row_last, first}.
  localparam int FLAGS = 7;

  // --------------------------------------------------------------------------
  // Local copies
  // --------------------------------------------------------------------------
  // The match factor and the link come from the far side of the die and are
  // registered here first. Settings change only at a start of frame, several
  // cycles before the frame's first pixel reaches stage 1. The write-back
  // clears a cycle after the link falls, which loses nothing because the
  // memory port offers no handshake while its link is down. The link copy
  // is marked so that synthesis keeps it apart from the other units' copies.
  logic [2:0][7:0] match_factor_local;
  logic [2:0][3:0] alpha_local;
  logic [2:0][3:0] rho_local;
  logic [15:0]     new_weight_local;
  logic [15:0]     background_weight_local;
  logic [7:0]      min_variance_local;
  logic [7:0]      new_variance_local;
  logic            link_live;

  // One copy of each shift and factor per mode keeps the load of the shifters
  // and multipliers off a single register. The copies are marked so that
  // synthesis keeps them.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      match_factor_local[i] <= match_factor;
      alpha_local[i]        <= alpha;
      rho_local[i]          <= rho;
    end
  end

  always_ff @(posedge clk) begin
    new_weight_local        <= new_weight;
    background_weight_local <= background_weight;
    min_variance_local      <= min_variance;
    new_variance_local      <= new_variance;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      link_live <= 1'b0;
    end else begin
      link_live <= link_up;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: differences, weight steps, variance products
  // --------------------------------------------------------------------------
  logic              s1_valid;
  logic              s1_new;
  logic [FLAGS-1:0]  s1_flags;
  logic [11:0]       s1_level;
  logic [11:0]       s1_distance   [3];
  logic signed [12:0] s1_difference [3];
  logic [11:0]       s1_mean       [3];
  logic [11:0]       s1_variance   [3];
  logic [15:0]       s1_weight_up  [3];
  logic [15:0]       s1_weight_down[3];
  logic [13:0]       s1_product_high[3];
  logic [13:0]       s1_product_low [3];
  logic              s1_occupied   [3];

  logic [11:0]       level;

  assign level = {in_pixel, 4'd0};

  // Stage 1 clock
  logic s1_clk;

  bgc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_new   <= !in_has_state;
    s1_flags <= {in_x_low, in_frame_last, in_row_last, in_first};
    s1_level <= level;
    for (int i = 0; i < 3; i++) begin
      logic [15:0]        weight;
      logic [11:0]        mean;
      logic [11:0]        variance;
      logic signed [12:0] difference;
      weight     = in_state[40*i+24 +: 16];
      mean       = in_state[40*i+12 +: 12];
      variance   = in_state[40*i    +: 12];
      difference = $signed({1'b0, level}) - $signed({1'b0, mean});
      s1_difference[i]   <= difference;
      s1_distance[i]     <= difference[12] ? mean - level : level - mean;
      s1_mean[i]         <= mean;
      s1_variance[i]     <= variance;
      s1_weight_up[i]    <= weight + ((~weight) >> alpha_local[i]);
      s1_weight_down[i]  <= weight - (weight >> alpha_local[i]);
      s1_product_high[i] <= variance[11:6] * match_factor_local[i];
      s1_product_low[i]  <= variance[5:0] * match_factor_local[i];
      s1_occupied[i]     <= weight != 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: distance squares by halves, new means
  // --------------------------------------------------------------------------
  // D*D = Dh*Dh*4096 + Dh*Dl*128 + Dl*Dl with D = 64*Dh + Dl, and v*K is
  // formed the same way, so no stage holds more than a 6x8 multiply.
  logic              s2_valid;
  logic              s2_new;
  logic [FLAGS-1:0]  s2_flags;
  logic [11:0]       s2_level;
  logic [11:0]       s2_square_high [3];
  logic [11:0]       s2_square_cross[3];
  logic [11:0]       s2_square_low  [3];
  logic [19:0]       s2_limit       [3];
  logic [11:0]       s2_mean        [3];
  logic [11:0]       s2_mean_new    [3];
  logic [11:0]       s2_variance    [3];
  logic [15:0]       s2_weight_up   [3];
  logic [15:0]       s2_weight_down [3];
  logic              s2_occupied    [3];
  logic              s2_weak        [3];
  logic [1:0]        s2_rank_matched[3];

  // Stage 2 clock
  logic s2_clk;

  bgc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_new   <= s1_new;
    s2_flags <= s1_flags;
    s2_level <= s1_level;
    for (int i = 0; i < 3; i++) begin
      logic [11:0] step;
      step = 12'(s1_difference[i] >>> rho_local[i]);
      s2_square_high[i]  <= s1_distance[i][11:6] * s1_distance[i][11:6];
      s2_square_cross[i] <= s1_distance[i][11:6] * s1_distance[i][5:0];
      s2_square_low[i]   <= s1_distance[i][5:0] * s1_distance[i][5:0];
      s2_limit[i]        <= {s1_product_high[i], 6'd0} + {6'd0, s1_product_low[i]};
      s2_mean[i]         <= s1_mean[i];
      s2_mean_new[i]     <= s1_mean[i] + step;
      s2_variance[i]     <= s1_variance[i];
      s2_weight_up[i]    <= s1_weight_up[i];
      s2_weight_down[i]  <= s1_weight_down[i];
      s2_occupied[i]     <= s1_occupied[i];
      s2_weak[i]         <= s1_weight_up[i] < background_weight_local;
    end
    // Position of mode i after the sort, were it the matched mode: earlier
    // modes go ahead on equal weight, later ones only on a larger weight.
    s2_rank_matched[0] <= {1'b0, s1_weight_down[1] > s1_weight_up[0]} + {1'b0, s1_weight_down[2] > s1_weight_up[0]};
    s2_rank_matched[1] <= {1'b0, s1_weight_down[0] >= s1_weight_up[1]} + {1'b0, s1_weight_down[2] > s1_weight_up[1]};
    s2_rank_matched[2] <= {1'b0, s1_weight_down[0] >= s1_weight_up[2]} + {1'b0, s1_weight_down[1] >= s1_weight_up[2]};
  end

  // --------------------------------------------------------------------------
  // Stage 3: match test and code
  // --------------------------------------------------------------------------
  logic              s3_valid;
  logic              s3_new;
  logic              s3_first;
  logic [3:0]        s3_x_low;
  logic [11:0]       s3_level;
  logic [23:0]       s3_square      [3];
  logic              s3_match       [3];
  logic [11:0]       s3_mean        [3];
  logic [11:0]       s3_mean_new    [3];
  logic [11:0]       s3_variance    [3];
  logic [15:0]       s3_weight_up   [3];
  logic [15:0]       s3_weight_down [3];

  logic [23:0]       square         [3];
  logic signed [26:0] margin        [3];
  logic [2:0]        match;
  logic [2:0]        code_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      square[i] = {s2_square_high[i], 12'd0} + {5'd0, s2_square_cross[i], 7'd0} + {12'd0, s2_square_low[i]};

      // The test takes the limit less all three partial squares in one sum,
      // so that synthesis builds one carry-save tree and a single carry chain.
      margin[i] = $signed({1'b0, s2_limit[i], 6'd0}) - $signed({3'd0, s2_square_high[i], 12'd0})
                - $signed({8'd0, s2_square_cross[i], 7'd0}) - $signed({15'd0, s2_square_low[i]});
      match[i]  = s2_occupied[i] && !margin[i][26];
    end
    if (s2_new) begin
      code_next = 3'b110;
    end else if (match[0]) begin
      code_next = {s2_rank_matched[0], s2_weak[0]};
    end else if (match[1]) begin
      code_next = {s2_rank_matched[1], s2_weak[1]};
    end else if (match[2]) begin
      code_next = {s2_rank_matched[2], s2_weak[2]};
    end else begin
      code_next = 3'b111;
    end
  end

  // Stage 3 clock
  logic s3_clk;

  bgc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_new   <= s2_new;
    s3_first <= s2_flags[0];
    s3_x_low <= s2_flags[6:3];
    s3_level <= s2_level;
    code            <= code_next;
    code_first      <= s2_flags[0];
    code_row_last   <= s2_flags[1];
    code_frame_last <= s2_flags[2];
    code_lane       <= s2_flags[4:3];
    for (int i = 0; i < 3; i++) begin
      s3_square[i]      <= square[i];
      s3_match[i]       <= match[i];
      s3_mean[i]        <= s2_mean[i];
      s3_mean_new[i]    <= s2_mean_new[i];
      s3_variance[i]    <= s2_variance[i];
      s3_weight_up[i]   <= s2_weight_up[i];
      s3_weight_down[i] <= s2_weight_down[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: mode selection and order
  // --------------------------------------------------------------------------
  // Mode 0 takes NEW and mode 1 takes ZERO for a pixel without state, so
  // NEW and ZERO differ in both bits, as do KEEP and UPDATE. Otherwise one
  // bit of modes 0 and 1 would always be equal and synthesis would merge the
  // two flip-flops.
  localparam logic [1:0] VARIANCE_KEEP   = 2'b00;
  localparam logic [1:0] VARIANCE_UPDATE = 2'b11;
  localparam logic [1:0] VARIANCE_NEW    = 2'b01;
  localparam logic [1:0] VARIANCE_ZERO   = 2'b10;

  logic              s4_valid;
  logic              s4_first;
  logic [3:0]        s4_x_low;
  logic [15:0]       s4_weight      [3];
  logic [11:0]       s4_mean        [3];
  logic [11:0]       s4_variance    [3];
  logic [11:0]       s4_step        [3];
  logic [1:0]        s4_variance_op [3];
  logic [1:0]        s4_rank        [3];

  logic [2:0]        selected;
  logic              no_match;
  logic [15:0]       weight         [3];
  logic [11:0]       mean           [3];
  logic [1:0]        variance_op    [3];
  logic [1:0]        rank           [3];
  logic              order_01;
  logic              order_02;
  logic              order_12;

  assign selected[0] = s3_match[0];
  assign selected[1] = !s3_match[0] && s3_match[1];
  assign selected[2] = !s3_match[0] && !s3_match[1] && s3_match[2];
  assign no_match    = !(s3_match[0] || s3_match[1] || s3_match[2]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      weight[i]      = selected[i] ? s3_weight_up[i] : s3_weight_down[i];
      mean[i]        = selected[i] ? s3_mean_new[i] : s3_mean[i];
      variance_op[i] = selected[i] ? VARIANCE_UPDATE : VARIANCE_KEEP;
    end
    if (no_match) begin
      weight[2]      = new_weight_local;
      mean[2]        = s3_level;
      variance_op[2] = VARIANCE_NEW;
    end
    if (s3_new) begin
      weight[0]      = new_weight_local;
      mean[0]        = s3_level;
      variance_op[0] = VARIANCE_NEW;
      for (int i = 1; i < 3; i++) begin
        weight[i]      = 16'd0;
        mean[i]        = 12'd0;
        variance_op[i] = VARIANCE_ZERO;
      end
    end
  end

  // Stable descending order: position = number of modes placed ahead.
  // The code takes the same order one stage earlier.
  assign order_01 = weight[0] >= weight[1];
  assign order_02 = weight[0] >= weight[2];
  assign order_12 = weight[1] >= weight[2];
  assign rank[0]  = {1'b0, !order_01} + {1'b0, !order_02};
  assign rank[1]  = {1'b0, order_01} + {1'b0, !order_12};
  assign rank[2]  = {1'b0, order_02} + {1'b0, order_12};

  // Stage 4 clock
  logic s4_clk;

  bgc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_first <= s3_first;
    s4_x_low <= s3_x_low;
    for (int i = 0; i < 3; i++) begin
      logic signed [12:0] spread;
      spread = $signed({1'b0, (s3_square[i][23:20] != 4'd0) ? 12'hFFF : s3_square[i][19:8]})
             - $signed({1'b0, s3_variance[i]});
      s4_weight[i]      <= weight[i];
      s4_mean[i]        <= mean[i];
      s4_variance[i]    <= s3_variance[i];
      s4_step[i]        <= 12'(spread >>> rho_local[i]);
      s4_variance_op[i] <= variance_op[i];
      s4_rank[i]        <= rank[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: new variances and sorted state word
  // --------------------------------------------------------------------------
  logic              s5_valid;
  logic              s5_first;
  logic [3:0]        s5_x_low;
  logic [119:0]      s5_state;

  logic [39:0]       mode [3];
  logic [119:0]      state_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [11:0] updated;
      logic [11:0] variance;
      updated = s4_variance[i] + s4_step[i];
      case (s4_variance_op[i])
        VARIANCE_UPDATE: variance = (updated < {4'd0, min_variance_local}) ? {4'd0, min_variance_local} : updated;
        VARIANCE_NEW:    variance = {4'd0, new_variance_local};
        VARIANCE_ZERO:   variance = 12'd0;
        default:         variance = s4_variance[i];
      endcase
      mode[i] = {s4_weight[i], s4_mean[i], variance};
    end
    state_next = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (s4_rank[i] == 2'(j)) begin
          state_next[40*j +: 40] = state_next[40*j +: 40] | mode[i];
        end
      end
    end
  end

  // Stage 5 clock
  logic s5_clk;

  bgc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_first <= s4_first;
    s5_x_low <= s4_x_low;
    s5_state <= state_next;
  end

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      s5_valid   <= 1'b0;
    end else begin
      s1_valid   <= in_valid && !kill;
      s2_valid   <= s1_valid && !kill;
      s3_valid   <= s2_valid && !kill;
      s4_valid   <= s3_valid && !kill;
      s5_valid   <= s4_valid && !kill;
    end
  end

  assign code_valid = s3_valid;
  assign busy       = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid;

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  // A segment's request is queued with its first beat and its eight beats
  // follow. A segment cut short by an abort is padded to eight beats,
  // because its request may already be accepted. The pad beats never enter
  // the FIFO. Their number is kept with the segment's last beat (fifo_pad)
  // and counted out at the FIFO's output after that beat (pad), so they hold
  // no entry and take no place in the admission count.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][239:0] fifo_entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0][2:0]   fifo_pad;
  logic [2:0]   fifo_read;
  logic [2:0]   fifo_write;
  logic [3:0]   fifo_count;
  logic [3:0]   fifo_next;
  logic         fifo_push;
  logic         fifo_pop;

  logic [119:0] pair_state;
  logic         pair_valid;
  logic [11:0]  base;
  logic [19:0]  segment;
  logic         segment_open;
  logic [2:0]   segment_beat;
  logic [2:0]   pad;

  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][34:0] request_entry;
  /* verilator lint_on MULTIDRIVEN */
  logic         request_read;
  logic         request_write;
  logic [1:0]   request_count;
  logic         request_push;
  logic         request_pop;
  logic         request_waiting;
  logic         data_waiting;
  logic [4:0]   data_credit;

  logic         data_send;
  logic         pad_out;
  logic         pad_send;
  logic         cut;
  logic [2:0]   pad_due;
  logic         pad_mark;
  logic         pad_load;
  logic [2:0]   pad_slot;
  logic [2:0]   pad_value;

  logic         pixel_in;
  logic         beat_in;
  logic [2:0]   beat_index;
  logic [4:0]   occupancy;
  logic         open_now;
  logic [2:0]   beat_now;
  logic [5:0]   bursts_outstanding;
  logic [5:0]   bursts_kept;
  logic [5:0]   bursts_granted;
  logic [4:0]   credit_kept;
  logic [4:0]   credit_granted;
  logic [3:0]   fifo_kept;

  // The memory port's readies and done select between counts formed ahead.
  assign bursts_kept    = wr_done ? bursts_outstanding - 6'd1 : bursts_outstanding;
  assign bursts_granted = wr_done ? bursts_outstanding : bursts_outstanding + 6'd1;
  assign credit_kept    = data_send ? data_credit - 5'd1 : data_credit;
  assign credit_granted = data_send ? data_credit + 5'd7 : data_credit + 5'd8;
  assign fifo_kept      = fifo_count + {3'd0, fifo_push};
  assign fifo_next      = fifo_pop ? fifo_kept - 4'd1 : fifo_kept;

  assign pixel_in   = s5_valid;
  assign beat_in    = pixel_in && s5_x_low[0];
  assign beat_index = s5_x_low[3:1];
  assign fifo_push  = beat_in;
  assign request_push = beat_in && (beat_index == 3'd0);
  assign open_now     = beat_in ? (beat_index != 3'd7) : segment_open;
  assign beat_now     = beat_in ? beat_index + 3'd1 : segment_beat;

  // Pads of a cut segment
  // The pad count is kept with the segment's last beat, the newest entry.
  // Where that beat has left the FIFO, or leaves now, the count goes to the
  // output counter, which is then zero because the last beat popped carried
  // no count. An abort while pads are still due marks a later entry, so the
  // pads of every abort keep their place in the order.
  assign cut       = kill && open_now;
  assign pad_due   = 3'(4'd8 - {1'b0, beat_now});
  assign pad_mark  = cut && !beat_in && (fifo_next != 4'd0);
  assign pad_load  = cut && !beat_in && (fifo_next == 4'd0);
  assign pad_slot  = beat_in ? fifo_write : fifo_write - 3'd1;
  assign pad_value = cut ? pad_due : 3'd0;

  // The raw link gates the valids for the port. The pops leave it out,
  // because the port's readies are low while its link is down, so the
  // counters below see only registers of this unit and the readies.
  // Pads take no entry, so the FIFO can hold short segments of several
  // aborted frames. A request is therefore offered only while its eight
  // beats fit in the 5-bit data credit.
  assign request_waiting = (request_count != 2'd0) && (data_credit <= 5'd23) && link_live;
  assign pad_out         = pad != 3'd0;
  assign data_waiting    = (pad_out || (fifo_count != 4'd0)) && (data_credit != 5'd0) && link_live;
  assign wr_req_valid  = request_waiting && link_up;
  assign wr_req_addr   = request_entry[request_read];
  assign wr_req_len    = 3'd7;
  assign request_pop   = request_waiting && wr_req_ready;
  assign wr_data_valid = data_waiting && link_up;
  assign data_send     = data_waiting && wr_data_ready;
  assign pad_send      = data_send && pad_out;
  assign fifo_pop      = data_send && !pad_out;

  // A pad beat carries a zero state word, three empty modes.
  assign wr_data = pad_out ? 256'd0
                           : {8'd0, fifo_entry[fifo_read][239:120], 8'd0, fifo_entry[fifo_read][119:0]};

  // Write-back entry clocks
  for (genvar k = 0; k < 8; k++) begin : g_fifo_entry
    logic entry_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_entry[k] <= {s5_state, pair_state};
    end
  end

  // Pad counts of the entries
  logic pad_clk;

  bgc_clock_gate u_pad_gate (
    .clk         (clk),
    .enable      (fifo_push || pad_mark),
    .test_enable (scan_en),
    .gated_clk   (pad_clk)
  );

  always_ff @(posedge pad_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pad_slot == 3'(k)) begin
        fifo_pad[k] <= pad_value;
      end
    end
  end

  // Even pixel of a beat
  logic pair_clk;

  bgc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pixel_in && !s5_x_low[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_state <= s5_state;
  end

  // Frame base
  logic base_clk;

  bgc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (pixel_in && s5_first),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= mem_base + {11'd0, frame_parity};
  end

  // Request entry clocks
  for (genvar k = 0; k < 2; k++) begin : g_request_entry
    logic entry_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_push && request_write == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_entry[k] <= {base, segment, 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_live) begin
      fifo_read     <= 3'd0;
      fifo_write    <= 3'd0;
      fifo_count    <= 4'd0;
      pair_valid    <= 1'b0;
      segment       <= 20'd0;
      segment_open  <= 1'b0;
      segment_beat  <= 3'd0;
      pad           <= 3'd0;
      bursts_outstanding <= 6'd0;
      request_read  <= 1'b0;
      request_write <= 1'b0;
      request_count <= 2'd0;
      data_credit   <= 5'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_next;

      if (kill) begin
        pair_valid <= 1'b0;
      end else if (pixel_in) begin
        pair_valid <= !s5_x_low[0];
      end

      // segment counter, reset by the first pixel of a frame
      if (pixel_in && s5_first) begin
        segment <= 20'd0;
      end else if (request_push) begin
        segment <= segment + 20'd1;
      end

      if (pad_load) begin
        pad <= pad_due;
      end else if (pad_send) begin
        pad <= pad - 3'd1;
      end else if (fifo_pop) begin
        pad <= fifo_pad[fifo_read];
      end

      if (kill) begin
        segment_open <= 1'b0;
      end else begin
        segment_open <= open_now;
      end
      segment_beat <= beat_now;

      bursts_outstanding <= request_pop ? bursts_granted : bursts_kept;

      if (request_push) begin
        request_write <= !request_write;
      end
      if (request_pop) begin
        request_read <= !request_read;
      end
      request_count <= request_count + {1'b0, request_push} - {1'b0, request_pop};
      data_credit   <= request_pop ? credit_granted : credit_kept;
    end
  end

  assign write_idle = (request_count == 2'd0) && (fifo_count == 4'd0) && !segment_open && !pad_out
                      && (bursts_outstanding == 6'd0);

  // Admission counts the pixels held in the FIFO and the pair register.
  // Pad beats hold no entry and are left out. The ready is registered from
  // the occupancy of the cycle before, so a pixel admitted at the tile
  // cache's lookup stage finds up to nine pixels ahead of it that the ready
  // did not count: eight in the transport, bank-select and lane output
  // registers and in stages 1 to 5, and one that reached the pair register or
  // the FIFO at the last edge. With itself that makes ten, and an occupancy
  // of 6 plus 10 fills the 16 pixels of the FIFO exactly, whatever the NoC
  // takes. An abort clears every pixel in flight, so those ten come from one
  // frame and hold at most one first beat of a segment. One free request
  // entry at admission therefore keeps the two-entry request queue from
  // overflowing.
  assign occupancy = {fifo_count, 1'b0} + {4'd0, pair_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (occupancy <= 5'd6) && (request_count <= 2'd1);
    end
  end

endmodule
