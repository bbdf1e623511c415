// ----------------------------------------------------------------------------
// bgc_matcher.sv  Block matcher: fetch, window buffers, SAD row
// ----------------------------------------------------------------------------

module bgc_matcher #(
  parameter int SAD_COLUMNS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         match_enable,
  input  logic         frame_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  frame_width,
  input  logic [11:0]  frame_height,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  mem_base,
  input  logic         frame_parity,
  input  logic [7:0]   grid_x0,
  input  logic [7:0]   grid_y0,
  input  logic [4:0]   grid_columns,
  input  logic [4:0]   grid_rows,
  input  logic [5:0]   grid_column_step,
  input  logic [5:0]   grid_row_step,
  input  logic [15:0]  match_budget,
  input  logic         frame_last_pixel,
  input  logic [11:0]  luma_rows_done,
  input  logic         link_up,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [34:0]  rd_req_addr,
  output logic [2:0]   rd_req_len,
  input  logic         rd_data_valid,
  output logic         rd_data_ready,
  input  logic [255:0] rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rd_data_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         vector_valid,
  output logic [11:0]  vector_x,
  output logic [11:0]  vector_y,
  output logic [5:0]   vector_dx,
  output logic [5:0]   vector_dy,
  output logic         vector_row_start,
  output logic         match_done
);

  localparam int PASSES   = (33 + SAD_COLUMNS - 1) / SAD_COLUMNS;
  localparam int SEGMENT  = SAD_COLUMNS + 15;
  localparam int SPAN     = PASSES * SAD_COLUMNS + 31;
  localparam int TAG_BITS = 10;

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  // The link is registered on entry. The memory port offers no handshake
  // while its link is down, so stopping a cycle later loses nothing, and the
  // raw link still gates the request valid.
  logic link_live;

  // kept apart from the other units' copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      link_live <= 1'b0;
    end else begin
      link_live <= link_up;
    end
  end

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  logic        running;
  logic        frame_pending;
  logic        last_pixel_seen;
  logic [19:0] budget_count;
  logic [8:0]  outstanding;
  logic        all_done;
  logic        finish;
  logic        leave_run;
  logic        enter_run;

  assign finish    = last_pixel_seen && (budget_count == 20'd0 || all_done);
  assign leave_run = running && (frame_start || frame_abort || finish);
  assign enter_run = !running && frame_pending && outstanding == 9'd0
                     && !frame_start && !frame_abort;

  always_ff @(posedge clk) begin
    if (reset || !link_live) begin
      running       <= 1'b0;
      frame_pending <= 1'b0;
      match_done    <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_pending <= match_enable;
      end else if (frame_abort || enter_run) begin
        frame_pending <= 1'b0;
      end

      if (leave_run) begin
        running <= 1'b0;
      end else if (enter_run) begin
        running <= 1'b1;
      end

      match_done <= leave_run && !frame_start && !frame_abort;
    end
  end

  // Budget after the last pixel
  logic budget_clear;
  logic budget_load;
  logic budget_clk;

  assign budget_clear = reset || frame_start || frame_abort;
  assign budget_load  = budget_clear || frame_last_pixel || budget_count != 20'd0;

  bgc_clock_gate u_budget_gate (
    .clk         (clk),
    .enable      (budget_load),
    .test_enable (scan_en),
    .gated_clk   (budget_clk)
  );

  always_ff @(posedge budget_clk) begin
    if (budget_clear) begin
      last_pixel_seen <= 1'b0;
      budget_count    <= 20'd0;
    end else if (frame_last_pixel) begin
      last_pixel_seen <= 1'b1;
      budget_count    <= {match_budget, 4'd0};
    end else begin
      budget_count <= budget_count - 20'd1;
    end
  end

  // Outstanding read beats
  logic       request_accepted;
  logic [8:0] outstanding_held;
  logic [8:0] outstanding_granted;

  assign request_accepted    = rd_req_valid && rd_req_ready;
  assign outstanding_held    = outstanding - 9'(rd_data_valid);
  assign outstanding_granted = outstanding_held + 9'(rd_req_len) + 9'd1;
  assign rd_data_ready       = 1'b1;

  // The memory port drops every outstanding read when the link goes down.
  always_ff @(posedge clk) begin
    if (reset || !link_live) begin
      outstanding <= 9'd0;
    end else begin
      outstanding <= request_accepted ? outstanding_granted : outstanding_held;
    end
  end

  // --------------------------------------------------------------------------
  // Grid walk and read requests
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FETCH_WALK,
    FETCH_WAIT,
    FETCH_BLOCK,
    FETCH_WINDOW,
    FETCH_END
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [4:0]   walk_column;
  logic [4:0]   walk_row;
  logic [11:0]  block_x;        // block origin / 16, at most 255 + 16 x 63
  logic [11:0]  block_y;
  logic         row_open;
  logic         block_row_start;
  logic [17:0]  row_base;       // beat offset of the block's top row
  logic [14:0]  row_product_high;
  logic [14:0]  row_product_low;
  logic         wait_settled;
  logic [10:0]  width_half;     // frame width / 2, local copy
  logic [17:0]  request_beat;
  logic [5:0]   request_count;
  logic         request_half;
  logic         request_split;
  logic [2:0]   issue_seq;
  logic [2:0]   data_seq;
  logic [2:0]   search_seq;
  logic [2:0]   emit_seq;
  logic [11:0]  luma_base;
  logic [6:0]   row_pitch;      // beats per frame row
  logic         searchable;
  logic         rows_ready;
  logic         buffer_free;
  logic         walk_last_column;
  logic         walk_live;
  logic         block_take;

  // Block descriptors
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][7:0] slot_x;
  logic [7:0][7:0] slot_y;
  logic [7:0]      slot_row_start;
  /* verilator lint_on MULTIDRIVEN */

  assign luma_base        = mem_base + 12'd2;
  assign row_pitch        = width_half[10:4];
  assign searchable       = block_x != 12'd0 && block_y != 12'd0
                            && block_x + 12'd2 <= 12'(frame_width[11:4])
                            && block_y + 12'd2 <= 12'(frame_height[11:4]);
  assign rows_ready       = luma_rows_done >= {block_y[7:0], 4'd0} + 12'd16;
  assign buffer_free      = 3'(issue_seq - search_seq) < 3'd2;
  assign walk_last_column = walk_column == grid_columns - 5'd1;

  // A window row is split where its second beat would start a new 4 KiB page.
  assign request_split = !request_half && request_beat[6:0] == 7'h7f;

  // Requests wait in a two-entry queue, so the memory port's ready moves
  // only the queue and the outstanding count, never the grid walk.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][37:0] request_entry;
  /* verilator lint_on MULTIDRIVEN */
  logic        request_read;
  logic        request_write;
  logic [1:0]  request_queued;
  logic        request_push;
  logic        request_window;
  logic [2:0]  request_len;

  assign request_window = fetch_state == FETCH_WINDOW;
  assign request_len    = (request_window && !request_half && !request_split) ? 3'd1 : 3'd0;
  assign request_push   = (fetch_state == FETCH_BLOCK || request_window) && request_queued != 2'd2;
  assign rd_req_valid   = running && request_queued != 2'd0 && link_up;

  assign {rd_req_addr, rd_req_len} = request_entry[request_read];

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
      request_entry[k] <= {luma_base, 3'b000, frame_parity ^ request_window, 1'b0,
                           request_beat + 18'(request_half), request_len};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      request_read   <= 1'b0;
      request_write  <= 1'b0;
      request_queued <= 2'd0;
    end else begin
      if (request_push) begin
        request_write <= !request_write;
      end
      if (request_accepted) begin
        request_read <= !request_read;
      end
      request_queued <= request_queued + {1'b0, request_push} - {1'b0, request_accepted};
    end
  end

  // Row base of the block. The width is registered here, away from the
  // configuration, and the product is formed from registers in two halves
  // a cycle ahead: the walk holds block_y for its last cycle and the wait
  // state lasts at least two cycles, the first of which adds the halves
  // into row_base.
  always_ff @(posedge clk) begin
    width_half       <= frame_width[11:1];
    row_product_high <= 15'(block_y[7:4]) * 15'(width_half);
    row_product_low  <= 15'(block_y[3:0]) * 15'(width_half);
    wait_settled     <= fetch_state == FETCH_WAIT;
  end

  assign walk_live  = !(reset || !running);
  assign block_take = fetch_state == FETCH_WAIT && rows_ready && buffer_free && wait_settled;

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      fetch_state <= FETCH_WALK;
      issue_seq   <= 3'd0;
      walk_column <= 5'd0;
      walk_row    <= 5'd0;
      row_open    <= 1'b1;
      block_x     <= 12'(grid_x0);
      block_y     <= 12'(grid_y0);
    end else begin
      case (fetch_state)
        FETCH_WALK: begin
          if (walk_row == grid_rows || grid_columns == 5'd0) begin
            fetch_state <= FETCH_END;
          end else if (searchable) begin
            fetch_state     <= FETCH_WAIT;
            block_row_start <= row_open;
            row_open        <= 1'b0;
          end else begin
            walk_column <= walk_last_column ? 5'd0 : walk_column + 5'd1;
            walk_row    <= walk_last_column ? walk_row + 5'd1 : walk_row;
            block_x     <= walk_last_column ? 12'(grid_x0) : block_x + 12'(grid_column_step);
            block_y     <= walk_last_column ? block_y + 12'(grid_row_step) : block_y;
            row_open    <= walk_last_column ? 1'b1 : row_open;
          end
        end

        FETCH_WAIT: begin
          if (block_take) begin
            fetch_state <= FETCH_BLOCK;
          end
        end

        FETCH_BLOCK: begin
          if (request_push && request_count == 6'd15) begin
            fetch_state <= FETCH_WINDOW;
          end
        end

        FETCH_WINDOW: begin
          if (request_push && !request_split && request_count == 6'd47) begin
            fetch_state <= FETCH_WALK;
            issue_seq   <= issue_seq + 3'd1;
            walk_column <= walk_last_column ? 5'd0 : walk_column + 5'd1;
            walk_row    <= walk_last_column ? walk_row + 5'd1 : walk_row;
            block_x     <= walk_last_column ? 12'(grid_x0) : block_x + 12'(grid_column_step);
            block_y     <= walk_last_column ? block_y + 12'(grid_row_step) : block_y;
            row_open    <= walk_last_column ? 1'b1 : row_open;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Block row base clock
  logic row_base_clk;

  bgc_clock_gate u_row_base_gate (
    .clk         (clk),
    .enable      (walk_live && fetch_state == FETCH_WAIT),
    .test_enable (scan_en),
    .gated_clk   (row_base_clk)
  );

  always_ff @(posedge row_base_clk) begin
    row_base <= 18'({row_product_high, 4'd0}) + 18'(row_product_low);
  end

  // Request position clock
  logic fetch_clk;

  bgc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (walk_live && (block_take || request_push)),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    case (fetch_state)
      FETCH_BLOCK: begin
        request_count <= (request_count == 6'd15) ? 6'd0 : request_count + 6'd1;
        if (request_count == 6'd15) begin
          request_beat <= row_base - 18'(width_half) + 18'(8'(block_x[7:0] - 8'd1) >> 1);
        end else begin
          request_beat <= request_beat + 18'(row_pitch);
        end
      end

      FETCH_WINDOW: begin
        if (request_split) begin
          request_half <= 1'b1;
        end else begin
          request_half  <= 1'b0;
          request_beat  <= request_beat + 18'(row_pitch);
          request_count <= request_count + 6'd1;
        end
      end

      default: begin
        request_beat  <= row_base + 18'(block_x[7:1]);
        request_count <= 6'd0;
        request_half  <= 1'b0;
      end
    endcase
  end

  // Block descriptor clocks
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic slot_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (walk_live && block_take && issue_seq == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_x[k]         <= block_x[7:0];
      slot_y[k]         <= block_y[7:0];
      slot_row_start[k] <= block_row_start;
    end
  end

  // --------------------------------------------------------------------------
  // Read data into the block queue and window buffers
  // --------------------------------------------------------------------------
  // Beats 0 to 15 of a block are its rows, beats 16 to 111 its window rows.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [6:0]   data_count;
  logic [6:0]   window_beat;
  logic         queue_write;
  logic         window_write;
  logic [127:0] queue_wdata;

  // The beat is registered because it comes from the memory port in the south.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= running && rd_data_valid;
    end
  end

  // Read beat clock
  logic beat_clk;

  bgc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (running && rd_data_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      data_count <= 7'd0;
      data_seq   <= 3'd0;
    end else if (beat_valid) begin
      data_count <= (data_count == 7'd111) ? 7'd0 : data_count + 7'd1;
      data_seq   <= (data_count == 7'd111) ? data_seq + 3'd1 : data_seq;
    end
  end

  assign queue_write  = beat_valid && data_count < 7'd16;
  assign window_write = beat_valid && data_count >= 7'd16;
  assign window_beat  = data_count - 7'd16;
  assign queue_wdata  = slot_x[data_seq][0] ? beat_data[255:128] : beat_data[127:0];

  // --------------------------------------------------------------------------
  // Search sequencer
  // --------------------------------------------------------------------------
  // Passes outer, vertical offsets, then block rows. A queue write takes the
  // single port, so the search issues a bubble in that cycle.
  logic       search_active;
  logic [2:0] search_pass;
  logic [5:0] search_oy;
  logic [3:0] search_row;
  logic       search_buffer;
  logic       search_offset;
  logic       issue;
  logic       issue_last;

  assign issue      = search_active && !queue_write;
  assign issue_last = issue && search_row == 4'd15 && search_oy == 6'd32
                      && search_pass == 3'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      search_active <= 1'b0;
      search_seq    <= 3'd0;
    end else if (!search_active) begin
      if (search_seq != data_seq) begin
        search_active <= 1'b1;
      end
    end else if (issue_last) begin
      search_active <= 1'b0;
      search_seq    <= search_seq + 3'd1;
    end
  end

  // Search position clock
  logic search_clk;

  bgc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (walk_live && (search_active ? issue : search_seq != data_seq)),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (!search_active) begin
      search_pass   <= 3'd0;
      search_oy     <= 6'd0;
      search_row    <= 4'd0;
      search_buffer <= search_seq[0];
      search_offset <= !slot_x[search_seq][0];
    end else begin
      search_row <= search_row + 4'd1;
      if (search_row == 4'd15) begin
        search_oy <= (search_oy == 6'd32) ? 6'd0 : search_oy + 6'd1;
        if (search_oy == 6'd32) begin
          search_pass <= search_pass + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  logic [255:0] window_rdata [2][2];
  logic [63:0]  queue_rdata  [2];

  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write_here;
      logic read_here;

      assign write_here = window_write && data_seq[0] == 1'(w) && window_beat[0] == 1'(h);
      assign read_here  = issue && search_buffer == 1'(w);

      bgc_sram_64x256 u_ram (
        .clk    (clk),
        .enable (write_here || read_here),
        .write  (write_here),
        .addr   (write_here ? window_beat[6:1] : search_oy + 6'(search_row)),
        .wdata  (beat_data),
        .rdata  (window_rdata[w][h])
      );
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_queue
    bgc_sram_128x64 u_ram (
      .clk    (clk),
      .enable (queue_write || issue),
      .write  (queue_write),
      .addr   (queue_write ? {data_seq, data_count[3:0]} : {search_seq, search_row}),
      .wdata  (queue_wdata[64*h +: 64]),
      .rdata  (queue_rdata[h])
    );
  end

  // --------------------------------------------------------------------------
  // Row pipeline tags
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       first;
    logic       last;
    logic [2:0] pass;
    logic [5:0] oy;
    logic       block_end;
    logic       buffer;
    logic       offset;
  } row_tag_t;

  // Stage read is the macro output, stage 1 the selected rows, stages 2 and
  // 3 the column adders and stage 4 the accumulated SAD.
  logic     valid_read, valid_1, valid_2, valid_3, valid_4;
  /* verilator lint_off UNUSEDSIGNAL */
  row_tag_t tag_read, tag_1, tag_2, tag_3, tag_4;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      valid_read <= 1'b0;
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      valid_4    <= 1'b0;
    end else begin
      valid_read <= issue;
      valid_1    <= valid_read;
      valid_2    <= valid_1;
      valid_3    <= valid_2;
      valid_4    <= valid_3;
    end
  end

  // Row stage clocks, shared with the SAD columns
  logic read_clk;
  logic stage_1_clk;
  logic stage_2_clk;
  logic stage_3_clk;
  logic stage_4_clk;

  bgc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  bgc_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (valid_read),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  bgc_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  bgc_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  bgc_clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge read_clk) begin
    tag_read.first     <= search_row == 4'd0;
    tag_read.last      <= search_row == 4'd15;
    tag_read.pass      <= search_pass;
    tag_read.oy        <= search_oy;
    tag_read.block_end <= issue_last;
    tag_read.buffer    <= search_buffer;
    tag_read.offset    <= search_offset;
  end

  always_ff @(posedge stage_1_clk) begin
    tag_1 <= tag_read;
  end

  always_ff @(posedge stage_2_clk) begin
    tag_2 <= tag_1;
  end

  always_ff @(posedge stage_3_clk) begin
    tag_3 <= tag_2;
  end

  always_ff @(posedge stage_4_clk) begin
    tag_4 <= tag_3;
  end

  // --------------------------------------------------------------------------
  // Window segment and block row
  // --------------------------------------------------------------------------
  // The 512-bit window row is cut down to the pixels of this pass next to the
  // macros, and the register feeds every column.
  logic [511:0]       window_row;
  logic [SPAN*8-1:0]  window_span;
  logic [SEGMENT*8-1:0] segment_next;
  logic [SEGMENT*8-1:0] segment;
  logic [127:0]       block_row;

  assign window_row  = tag_read.buffer ? {window_rdata[1][1], window_rdata[1][0]}
                                       : {window_rdata[0][1], window_rdata[0][0]};
  assign window_span = (SPAN*8)'(window_row);

  always_comb begin
    segment_next = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (tag_read.pass == 3'(p)) begin
        segment_next = tag_read.offset ? window_span[(16 + p*SAD_COLUMNS)*8 +: SEGMENT*8]
                                       : window_span[p*SAD_COLUMNS*8 +: SEGMENT*8];
      end
    end
  end

  always_ff @(posedge stage_1_clk) begin
    segment   <= segment_next;
    block_row <= {queue_rdata[1], queue_rdata[0]};
  end

  // --------------------------------------------------------------------------
  // SAD columns
  // --------------------------------------------------------------------------
  logic [15:0]            column_sad   [SAD_COLUMNS];
  logic [SAD_COLUMNS-1:0] column_final;

  for (genvar c = 0; c < SAD_COLUMNS; c++) begin : g_column
    bgc_match_column u_column (
      .pair_clk   (stage_2_clk),
      .quad_clk   (stage_3_clk),
      .sad_clk    (stage_4_clk),
      .block_row  (block_row),
      .window_row (segment[8*c +: 128]),
      .restart    (tag_3.first),
      .sad        (column_sad[c])
    );

    // Columns past dx = 16 in the last pass take no part.
    assign column_final[c] = valid_4 && tag_4.last
                             && 6'(tag_4.pass) * 6'(SAD_COLUMNS) + 6'(c) <= 6'd32;
  end

  // --------------------------------------------------------------------------
  // Minimum over the columns, then over offsets
  // --------------------------------------------------------------------------
  logic                tree_valid;
  logic [TAG_BITS-1:0] tree_tag;
  logic [15:0]         tree_sad;
  logic [4:0]          tree_column;
  logic [2:0]          tree_pass;
  logic [5:0]          tree_oy;
  logic                tree_block_end;

  bgc_match_min #(
    .COLUMNS  (SAD_COLUMNS),
    .TAG_BITS (TAG_BITS)
  ) u_min (
    .clk        (clk),
    .reset      (reset || !running),
    .scan_en    (scan_en),
    .leaf_valid (column_final),
    .leaf_sad   (column_sad),
    .in_valid   (valid_4 && tag_4.last),
    .in_tag     ({tag_4.pass, tag_4.oy, tag_4.block_end}),
    .out_valid  (tree_valid),
    .out_tag    (tree_tag),
    .out_sad    (tree_sad),
    .out_column (tree_column)
  );

  assign {tree_pass, tree_oy, tree_block_end} = tree_tag;

  // Key order is SAD, then dy, then dx. Equal SAD and dy can only come from
  // a later pass, whose dx is larger, so the held candidate stays.
  logic [15:0] best_sad;
  logic [5:0]  best_oy;
  logic [5:0]  best_ox;
  logic        emit;
  logic        take;

  assign take = tree_valid && ((tree_pass == 3'd0 && tree_oy == 6'd0)
                               || tree_sad < best_sad
                               || (tree_sad == best_sad && tree_oy < best_oy));

  // Best candidate clock
  logic best_clk;

  bgc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sad <= tree_sad;
    best_oy  <= tree_oy;
    best_ox  <= 6'(tree_pass) * 6'(SAD_COLUMNS) + 6'(tree_column);
  end

  // --------------------------------------------------------------------------
  // Vectors to the fitter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      emit         <= 1'b0;
      vector_valid <= 1'b0;
      emit_seq     <= 3'd0;
    end else begin
      emit         <= tree_valid && tree_block_end;
      vector_valid <= emit && !leave_run;
      emit_seq     <= emit ? emit_seq + 3'd1 : emit_seq;
    end
  end

  // Vector clock
  logic vector_clk;

  bgc_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // The centres' constant low bits stay out of the registers. A gated
  // flip-flop with a constant input is unknown until its first load, and
  // synthesis replaces it by the constant, which the RTL comparison cannot
  // pair with the RTL register.
  logic [7:0] vector_block_x;
  logic [7:0] vector_block_y;

  always_ff @(posedge vector_clk) begin
    vector_block_x   <= slot_x[emit_seq];
    vector_block_y   <= slot_y[emit_seq];
    vector_dx        <= best_ox - 6'd16;
    vector_dy        <= best_oy - 6'd16;
    vector_row_start <= slot_row_start[emit_seq];
  end

  assign vector_x = {vector_block_x, 4'd8};
  assign vector_y = {vector_block_y, 4'd8};

  assign all_done = fetch_state == FETCH_END && emit_seq == issue_seq && !emit;

endmodule
