// ----------------------------------------------------------------------------
// bgc_stream_in.sv  Input buffer, unpacker and luma writer
// ----------------------------------------------------------------------------

module bgc_stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // input stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   s_axis_tuser,

  // link state
  input  logic         link_up,
  input  logic         link_abort,

  // configuration writes
  output logic         config_write,
  output logic [7:0]   config_addr,
  output logic [23:0]  config_data,

  // frame control
  input  logic [11:0]  frame_width,
  input  logic [11:0]  frame_height,
  input  logic [11:0]  mem_base,
  input  logic         frame_parity,
  input  logic         pipeline_busy,
  output logic         frame_begin,
  output logic         frame_begin_abort,
  output logic         frame_last_pixel,

  // pixel stream, one pixel a cycle
  input  logic         pixel_advance,
  input  logic         pixel_stall,
  output logic         pixel_valid,
  output logic         pixel_first,
  output logic         pixel_row_first,
  output logic [7:0]   pixel_value,
  output logic         pixel_row_last,
  output logic         pixel_frame_last,
  output logic [3:0]   pixel_x_low,

  // luma write client
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [34:0]  wr_req_addr,
  output logic [2:0]   wr_req_len,
  output logic         wr_data_valid,
  input  logic         wr_data_ready,
  output logic [255:0] wr_data,
  input  logic         wr_done,
  output logic [11:0]  luma_rows_done
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  // Entry: {configuration, start of frame, tdata}.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][33:0] buffer_entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write;
  logic        ready;

  logic        accept;
  logic [33:0] incoming;
  logic        head_valid;
  logic [33:0] head;
  logic        head_config;
  logic        buffer_pop;
  logic        buffer_push;
  logic        bypass;
  logic [1:0]  buffer_count_next;
  logic [1:0]  buffer_pixels;
  logic [1:0]  buffer_pixels_next;
  logic [2:0]  unpack_remaining_next;
  logic [3:0]  backlog_next;
  logic [1:0]  pixel_history;
  logic        pixel_accept;
  logic        spacing_window;

  assign accept      = s_axis_tvalid && ready;
  assign incoming    = {s_axis_tuser[1], s_axis_tuser[0] && !s_axis_tuser[1], s_axis_tdata};
  assign head_valid  = buffer_count != 2'd0;
  assign head        = buffer_entry[buffer_read];
  assign head_config = head[33];

  assign s_axis_tready = ready;

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  // The luma writer clears on the registered link. Pixels and requests move
  // only while both are up, so a start of frame is never taken once the
  // link is down and no luma word is started before the writer leaves its
  // clear.
  logic link_live;
  logic link_open;

  // kept apart from the other units' copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      link_live <= 1'b0;
    end else begin
      link_live <= link_up;
    end
  end

  assign link_open = link_up && link_live;

  // --------------------------------------------------------------------------
  // Unpacker
  // --------------------------------------------------------------------------
  logic        unpack_valid;
  logic [31:0] unpack_data;
  logic        unpack_sof;
  logic [1:0]  unpack_index;
  logic        in_frame;

  logic        unpack_start;
  logic        unpack_live;
  logic        unpack_discard;
  logic        unpack_emit;
  logic        unpack_done;
  logic        unpack_free;
  logic        sof_take;
  logic        luma_ready;
  logic        start_ready;

  // A start of frame waits for the pipeline to drain when the previous frame
  // ended normally, because every unit switches to the new frame's settings
  // at frame_begin. An early start of frame kills the pipeline instead.
  assign unpack_start   = unpack_valid && (unpack_index == 2'd0);
  assign unpack_live    = in_frame || (unpack_start && unpack_sof);
  assign start_ready    = !unpack_sof || in_frame || !pipeline_busy;
  assign unpack_discard = unpack_valid && !unpack_live && link_open;
  assign unpack_emit    = unpack_valid && unpack_live && link_open && pixel_advance
                          && (!unpack_start || (luma_ready && start_ready));
  assign unpack_done    = unpack_discard || (unpack_emit && (unpack_index == 2'd3));
  assign unpack_free    = !unpack_valid || unpack_done;
  assign sof_take       = unpack_emit && unpack_start && unpack_sof;

  // Configuration beats behind an untaken start of frame wait for it, so
  // they take effect one frame later as their order requires.
  logic config_pop;

  assign config_pop  = head_valid && head_config && !(unpack_valid && unpack_start && unpack_sof);
  assign buffer_pop  = head_valid && (head_config ? config_pop : unpack_free);
  assign bypass      = accept && !incoming[33] && unpack_free
                       && ((buffer_count == 2'd0) || ((buffer_count == 2'd1) && head_config && config_pop));
  assign buffer_push = accept && !bypass;

  assign buffer_count_next  = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
  assign buffer_pixels_next = buffer_pixels + {1'b0, buffer_push && !incoming[33]}
                              - {1'b0, buffer_pop && !head_config};

  // Ready falls in the cycle after each stall cycle, because state is
  // missing. After a stall it stays low until at most one pixel of earlier
  // beats is left to unpack, so the next pixel beat goes straight to the
  // unpacker and its latency is the stall-free one. Within three cycles of a
  // pixel beat a spaced source sends no pixel beat, so ready stays high
  // there. Configuration beats drain at one a cycle beside the unpacker and
  // do not count.
  always_comb begin
    if ((unpack_free && head_valid && !head_config) || bypass) begin
      unpack_remaining_next = 3'd4;
    end else if (unpack_done || !unpack_valid) begin
      unpack_remaining_next = 3'd0;
    end else if (unpack_emit) begin
      unpack_remaining_next = 3'd3 - {1'b0, unpack_index};
    end else begin
      unpack_remaining_next = 3'd4 - {1'b0, unpack_index};
    end
  end

  assign backlog_next = {1'b0, unpack_remaining_next} + {buffer_pixels_next, 2'd0};

  assign pixel_accept   = accept && !incoming[33];
  assign spacing_window = pixel_accept || (pixel_history != 2'd0);

  // Every accepted beat is written to the free entry, even one that goes
  // straight to the unpacker, so the input sideband reaches no enable.
  for (genvar k = 0; k < 2; k++) begin : g_buffer_entry
    logic entry_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && buffer_write == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_entry[k] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count  <= 2'd0;
      buffer_pixels <= 2'd0;
      pixel_history <= 2'd0;
      buffer_read   <= 1'b0;
      buffer_write <= 1'b0;
      ready        <= 1'b0;
    end else begin
      buffer_count  <= buffer_count_next;
      buffer_pixels <= buffer_pixels_next;
      pixel_history <= {pixel_history[0], pixel_accept};
      if (buffer_pop) begin
        buffer_read <= !buffer_read;
      end
      if (buffer_push) begin
        buffer_write <= !buffer_write;
      end
      ready <= link_up && !pixel_stall && (buffer_count_next != 2'd2) && ((backlog_next <= 4'd1) || spacing_window);
    end
  end

  // The shadow register is written at the pop edge, so a start of frame in
  // the next cycle already applies it.
  assign config_write = config_pop;
  assign config_addr  = head[31:24];
  assign config_data  = head[23:0];

  // unpack register
  always_ff @(posedge clk) begin
    if (reset) begin
      unpack_valid <= 1'b0;
      unpack_index <= 2'd0;
    end else if (unpack_free && head_valid && !head_config) begin
      unpack_valid <= 1'b1;
      unpack_index <= 2'd0;
    end else if (bypass) begin
      unpack_valid <= 1'b1;
      unpack_index <= 2'd0;
    end else if (unpack_done) begin
      unpack_valid <= 1'b0;
    end else if (unpack_emit) begin
      unpack_index <= unpack_index + 2'd1;
    end
  end

  // A free unpacker loads the input beat when the buffer has no pixel beat
  // for it, and only the valid bit tells whether it was taken. Its clock
  // runs only while a beat is offered or waits, which leaves the sideband
  // out of the enable as well.
  logic unpack_clk;

  bgc_clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (unpack_free && (head_valid || s_axis_tvalid)),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    if (head_valid && !head_config) begin
      unpack_data <= head[31:0];
      unpack_sof  <= head[32];
    end else begin
      unpack_data <= incoming[31:0];
      unpack_sof  <= incoming[32];
    end
  end

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  logic [11:0] x_count;
  logic [11:0] y_count;
  logic [11:0] pixel_x;
  logic [11:0] pixel_y;
  logic        row_last;
  logic        frame_last;

  assign pixel_x    = sof_take ? 12'd0 : x_count;
  assign pixel_y    = sof_take ? 12'd0 : y_count;
  assign row_last   = (pixel_x == frame_width - 12'd1);
  assign frame_last = row_last && (pixel_y == frame_height - 12'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      x_count  <= 12'd0;
      y_count  <= 12'd0;
    end else begin
      if (link_abort) begin
        in_frame <= 1'b0;
      end else if (sof_take) begin
        in_frame <= 1'b1;
      end else if (unpack_emit && frame_last) begin
        in_frame <= 1'b0;
      end
      if (unpack_emit) begin
        x_count <= row_last ? 12'd0 : pixel_x + 12'd1;
        y_count <= row_last ? pixel_y + 12'd1 : pixel_y;
      end
    end
  end

  assign frame_begin       = sof_take;
  assign frame_begin_abort = sof_take && in_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_last_pixel <= 1'b0;
    end else begin
      frame_last_pixel <= unpack_emit && frame_last;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel register
  // --------------------------------------------------------------------------
  // Pixel register clock
  logic pixel_clk;

  bgc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (unpack_emit),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_first      <= sof_take;
    pixel_row_first  <= (pixel_x == 12'd0);
    pixel_value      <= unpack_data[8*unpack_index +: 8];
    pixel_row_last   <= row_last;
    pixel_frame_last <= frame_last;
    pixel_x_low      <= pixel_x[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else if (link_abort) begin
      pixel_valid <= 1'b0;
    end else if (pixel_advance) begin
      pixel_valid <= unpack_emit;
    end
  end

  // --------------------------------------------------------------------------
  // Luma writer
  // --------------------------------------------------------------------------
  // Every pixel beat of a frame is collected as 32 bits of a 256-bit word,
  // and the eighth beat moves the word to the write register at once.
  // The word registers load from the beat at the head of the unpacker
  // whether or not it moves, so the advance and the link reach only the
  // control below. A beat that waits rewrites its own slot, and a word is
  // only ever loaded while no write is pending.
  /* verilator lint_off MULTIDRIVEN */
  logic [6:0][31:0] luma_collect;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]   collect_slot;
  logic         collect_write;
  logic         word_write;
  logic [2:0]   luma_index;
  logic         luma_load;
  logic         luma_request;
  logic         luma_pending;
  logic [18:0]  luma_offset;
  logic [5:0]   luma_inflight;
  logic [5:0]   luma_stale;
  logic [6:0]   luma_row_beats;
  logic [5:0]   luma_inflight_next;
  logic         luma_done_fresh;
  logic [2:0]   luma_slot;

  assign luma_slot     = sof_take ? 3'd0 : luma_index;
  assign collect_slot  = unpack_sof ? 3'd0 : luma_index;
  assign collect_write = unpack_start && (collect_slot != 3'd7);
  assign word_write    = unpack_start && !unpack_sof && (luma_index == 3'd7) && !luma_pending;
  assign luma_load    = unpack_emit && unpack_start && (luma_slot == 3'd7);
  assign luma_ready   = !(luma_pending && (luma_index == 3'd7) && !unpack_sof);

  assign wr_req_valid  = luma_request && link_open;
  assign wr_req_len    = 3'd0;
  assign wr_data_valid = luma_pending && !luma_request && link_open;

  // Collect slot clocks
  for (genvar k = 0; k < 7; k++) begin : g_luma_collect
    logic slot_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (collect_write && collect_slot == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      luma_collect[k] <= unpack_data;
    end
  end

  // Luma word clock
  logic word_clk;

  bgc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data     <= {unpack_data, luma_collect[6], luma_collect[5], luma_collect[4], luma_collect[3],
                    luma_collect[2], luma_collect[1], luma_collect[0]};
    wr_req_addr <= {mem_base + 12'd2, 3'd0, frame_parity, luma_offset};
  end

  assign luma_inflight_next = luma_inflight + {5'd0, luma_load} - {5'd0, wr_done};
  assign luma_done_fresh    = wr_done && (luma_stale == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      luma_index     <= 3'd0;
      luma_offset    <= 19'd0;
      luma_request   <= 1'b0;
      luma_pending   <= 1'b0;
      luma_inflight  <= 6'd0;
      luma_stale     <= 6'd0;
      luma_row_beats <= 7'd0;
      luma_rows_done <= 12'd0;
    end else begin
      if (unpack_emit && unpack_start) begin
        luma_index <= luma_slot + 3'd1;
      end
      if (sof_take) begin
        luma_offset <= 19'd0;
      end else if (luma_load) begin
        luma_offset <= luma_offset + 19'd1;
      end

      if (!link_live) begin
        luma_request  <= 1'b0;
        luma_pending  <= 1'b0;
        luma_inflight <= 6'd0;
        luma_stale    <= 6'd0;
      end else begin
        if (luma_load) begin
          luma_request <= 1'b1;
          luma_pending <= 1'b1;
        end else begin
          if (wr_req_ready) begin
            luma_request <= 1'b0;
          end
          if (wr_data_ready && !luma_request) begin
            luma_pending <= 1'b0;
          end
        end
        luma_inflight <= luma_inflight_next;
        // Acknowledgements still due for the previous frame are not counted.
        if (sof_take) begin
          luma_stale <= luma_inflight_next;
        end else if (wr_done && (luma_stale != 6'd0)) begin
          luma_stale <= luma_stale - 6'd1;
        end
      end

      if (sof_take) begin
        luma_row_beats <= 7'd0;
        luma_rows_done <= 12'd0;
      end else if (luma_done_fresh) begin
        if (luma_row_beats + 7'd1 == frame_width[11:5]) begin
          luma_row_beats <= 7'd0;
          luma_rows_done <= luma_rows_done + 12'd1;
        end else begin
          luma_row_beats <= luma_row_beats + 7'd1;
        end
      end
    end
  end

endmodule
