// ----------------------------------------------------------------------------
// bgc_tile_cache.sv  State prefetcher, segment ring and bank read
// ----------------------------------------------------------------------------

module bgc_tile_cache #(
  parameter int TAG_WIDTH = 15
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // frame control
  input  logic                  frame_start,
  input  logic                  frame_abort,
  input  logic                  frame_restart,
  input  logic                  link_up,
  input  logic                  write_idle,
  input  logic [11:0]           frame_width,
  input  logic [11:0]           frame_height,
  input  logic [11:0]           mem_base,
  input  logic                  frame_parity,
  input  logic signed [19:0]    model_a,
  input  logic signed [19:0]    model_b,
  input  logic signed [39:0]    model_tx,
  input  logic signed [39:0]    model_ty,

  // source positions from the warp, in pixel order
  input  logic                  pixel_valid,
  input  logic                  pixel_inside,
  input  logic [11:0]           pixel_sx,
  input  logic [11:0]           pixel_sy,
  input  logic                  pixel_first,
  input  logic [TAG_WIDTH-1:0]  pixel_tag,
  output logic                  pixel_advance,
  output logic                  pixel_stall,

  // pixels with their state, to the update lane
  input  logic                  lane_ready,
  output logic                  lane_valid,
  output logic                  lane_has_state,
  output logic [119:0]          lane_state,
  output logic [TAG_WIDTH-1:0]  lane_tag,
  output logic                  busy,

  // read client 0
  output logic                  rd_req_valid,
  input  logic                  rd_req_ready,
  output logic [34:0]           rd_req_addr,
  output logic [2:0]            rd_req_len,
  input  logic                  rd_data_valid,
  output logic                  rd_data_ready,
  input  logic [255:0]          rd_data,
  input  logic                  rd_data_last
);

  // Segments are counted from 0 in each frame, in the order of the source
  // segment changes seen by the lane and the prefetcher alike. Segment n is
  // held in ring slot n mod 128. The 8-bit counts below never differ by more
  // than 128, so their differences are exact.

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  // The link is registered on entry to keep the memory port's status off the
  // clears below. The port offers no handshake while its link is down, so
  // clearing a cycle late loses nothing, and the raw link still gates the
  // request valid. Each unit keeps its own copy, so it is marked to stop
  // synthesis merging the copies into one far flop.
  logic link_live;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      link_live <= 1'b0;
    end else begin
      link_live <= link_up;
    end
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------
  // The upstream advance is a register, so the stall decision below reaches
  // only this unit and the input ready. A pixel that arrives while the
  // lookup stalls waits here, and the stream input and warp stop in the
  // next cycle. The advance is kept as its own register, the inverse of
  // hold_valid, so the select below and the upstream enables have separate
  // drivers.
  logic                 hold_valid;
  logic                 hold_inside;
  logic                 hold_first;
  logic [11:0]          hold_sx;
  logic [11:0]          hold_sy;
  logic [TAG_WIDTH-1:0] hold_tag;

  logic                 take_valid;
  logic                 take_inside;
  logic [11:0]          take_sx;
  logic [11:0]          take_sy;
  logic                 take_first;
  logic [TAG_WIDTH-1:0] take_tag;

  assign take_valid  = hold_valid || pixel_valid;
  assign take_inside = hold_valid ? hold_inside : pixel_inside;
  assign take_sx     = hold_valid ? hold_sx : pixel_sx;
  assign take_sy     = hold_valid ? hold_sy : pixel_sy;
  assign take_first  = hold_valid ? hold_first : pixel_first;
  assign take_tag    = hold_valid ? hold_tag : pixel_tag;

  // Hold clock
  logic hold_clk;

  bgc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold_valid && pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_inside <= pixel_inside;
    hold_first  <= pixel_first;
    hold_sx     <= pixel_sx;
    hold_sy     <= pixel_sy;
    hold_tag    <= pixel_tag;
  end

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------
  logic                 lookup_valid;
  logic                 lookup_read;
  logic [7:0]           lookup_segment;
  logic [3:0]           lookup_offset;
  logic [TAG_WIDTH-1:0] lookup_tag;

  logic [19:0]          lane_last_segment;
  logic [7:0]           lane_segment;
  logic [19:0]          pixel_segment;
  logic [19:0]          pixel_previous;
  logic [7:0]           pixel_count;
  logic [7:0]           pixel_count_next;
  logic                 pixel_change;

  logic [7:0]           filled;
  logic [7:0]           released;
  logic                 present;
  logic                 admit;
  logic                 stall;
  logic                 lookup_advance;

  // A source row never reaches 4095, so all ones marks no previous segment.
  assign pixel_segment    = {take_sy, take_sx[11:4]};
  assign pixel_previous   = take_first ? '1 : lane_last_segment;
  assign pixel_count      = take_first ? 8'hFF : lane_segment;
  assign pixel_count_next = pixel_count + 8'd1;
  assign pixel_change     = take_inside && (pixel_segment != pixel_previous);

  assign present        = filled != lookup_segment;
  assign admit          = lookup_valid && (!lookup_read || present) && lane_ready;
  assign stall          = lookup_valid && !admit && !frame_abort;
  assign lookup_advance = !stall;
  assign pixel_stall    = stall;

  always_ff @(posedge clk) begin
    if (reset || frame_abort) begin
      hold_valid    <= 1'b0;
      pixel_advance <= 1'b1;
    end else begin
      hold_valid    <= stall && take_valid;
      pixel_advance <= !(stall && take_valid);
    end
  end

  // Lookup clock
  logic lookup_clk;

  bgc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_advance && take_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_read       <= take_inside && !frame_restart;
    lookup_offset     <= take_sx[3:0];
    lookup_tag        <= take_tag;
    lookup_segment    <= pixel_change ? pixel_count_next : pixel_count;
    lane_last_segment <= pixel_change ? pixel_segment : pixel_previous;
    lane_segment      <= pixel_change ? pixel_count_next : pixel_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (frame_abort) begin
      lookup_valid <= 1'b0;
    end else if (lookup_advance) begin
      lookup_valid <= take_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Transport stage
  // --------------------------------------------------------------------------
  logic                 transport_valid;
  logic                 transport_read;
  logic [2:0]           transport_bank;
  logic [7:0]           transport_addr;
  logic [TAG_WIDTH-1:0] transport_tag;

  // Transport clock
  logic transport_clk;

  bgc_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_read <= lookup_read;
    transport_bank <= lookup_offset[2:0];
    transport_addr <= {lookup_segment[6:0], lookup_offset[3]};
    transport_tag  <= lookup_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transport_valid <= 1'b0;
      released        <= 8'd0;
    end else begin
      transport_valid <= admit && !frame_abort;
      if (frame_start) begin
        released <= 8'd0;
      end else if (admit && lookup_read) begin
        released <= lookup_segment;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Pixel k of a segment is in bank k mod 8 at word 2*slot + k/8. A lane
  // read owns its bank for the cycle, and a fill beat for that bank pair
  // waits in the fill register.
  logic           fill_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [255:0]   fill_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]     fill_beat;
  logic [6:0]     fill_slot;
  logic           fill_conflict;
  logic           fill_retire;

  logic [7:0]     lane_read_bank;
  logic [7:0]     fill_write_bank;
  logic [127:0]   bank_rdata [8];

  assign fill_conflict = transport_valid && transport_read && (transport_bank[2:1] == fill_beat[1:0]);
  assign fill_retire   = fill_valid && !fill_conflict;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    assign lane_read_bank[k]  = transport_valid && transport_read && (transport_bank == 3'(k));
    assign fill_write_bank[k] = fill_retire && (fill_beat[1:0] == 2'(k / 2));

    bgc_sram_256x128 u_bank (
      .clk   (clk),
      .enable(lane_read_bank[k] || fill_write_bank[k]),
      .write (!lane_read_bank[k]),
      .addr  (lane_read_bank[k] ? transport_addr : {fill_slot, fill_beat[2]}),
      .wdata (fill_data[128*(k%2) +: 128]),
      .rdata (bank_rdata[k])
    );
  end

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------
  logic                 read_valid;
  logic                 read_state;
  logic [7:0]           read_select;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [119:0]         selected;

  // Bank select clock
  logic read_clk;

  bgc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_state  <= transport_read;
    read_select <= lane_read_bank;
    read_tag    <= transport_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= transport_valid && !frame_abort;
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < 8; k++) begin
      selected = selected | ({120{read_select[k]}} & bank_rdata[k][119:0]);
    end
  end

  // Lane output clock
  logic lane_clk;

  bgc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_has_state <= read_state;
    lane_state     <= selected;
    lane_tag       <= read_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_valid && !frame_abort;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch position
  // --------------------------------------------------------------------------
  // The prefetcher runs the lane's warp sequence from the start of frame and
  // stops at its last pixel, ahead of the lane by at most 128 segments.
  logic        prefetch_active;
  logic        prefetch_first;
  logic [11:0] prefetch_x;
  logic [11:0] prefetch_y;
  logic        prefetch_advance;
  logic        prefetch_kill;
  logic        prefetch_step;
  logic        prefetch_row_last;
  logic        prefetch_last;

  assign prefetch_kill     = frame_start || !link_live;
  assign prefetch_step     = prefetch_active && !prefetch_kill;
  assign prefetch_row_last = prefetch_x == frame_width - 12'd1;
  assign prefetch_last     = prefetch_row_last && (prefetch_y == frame_height - 12'd1);

  // Prefetch position clock
  logic position_clk;

  bgc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (reset || prefetch_kill || (prefetch_step && prefetch_advance)),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (reset) begin
      prefetch_active <= 1'b0;
      prefetch_first  <= 1'b0;
      prefetch_x      <= 12'd0;
      prefetch_y      <= 12'd0;
    end else if (prefetch_kill) begin
      prefetch_active <= frame_start && !frame_restart && link_live;
      prefetch_first  <= 1'b1;
      prefetch_x      <= 12'd0;
      prefetch_y      <= 12'd0;
    end else begin
      prefetch_first <= 1'b0;
      if (prefetch_last) begin
        prefetch_active <= 1'b0;
      end
      prefetch_x <= prefetch_row_last ? 12'd0 : prefetch_x + 12'd1;
      if (prefetch_row_last) begin
        prefetch_y <= prefetch_y + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch warp
  // --------------------------------------------------------------------------
  logic        warp_valid;
  logic        warp_inside;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] warp_sx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] warp_sy;
  logic        warp_first;
  logic        warp_busy;

  bgc_warp #(
    .TAG_WIDTH(1)
  ) u_prefetch_warp (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .advance     (prefetch_advance),
    .kill        (prefetch_kill),
    .model_a     (model_a),
    .model_b     (model_b),
    .model_tx    (model_tx),
    .model_ty    (model_ty),
    .frame_width (frame_width),
    .frame_height(frame_height),
    .in_valid    (prefetch_step),
    .in_first    (prefetch_first),
    .in_row_first(prefetch_x == 12'd0),
    .in_tag      (prefetch_first),
    .out_valid   (warp_valid),
    .out_inside  (warp_inside),
    .out_sx      (warp_sx),
    .out_sy      (warp_sy),
    .out_tag     (warp_first),
    .busy        (warp_busy)
  );

  // --------------------------------------------------------------------------
  // Prefetch segment changes and addresses
  // --------------------------------------------------------------------------
  // Byte address of state (sx, sy) is BASE + set*2^28 + (sy*W + sx)*16, so
  // the beat address of a segment is {base + set, sy*(W/32)*16 + (sx/16)*8}.
  logic [19:0] prefetch_last_segment;
  logic [19:0] warp_segment;
  logic [19:0] warp_previous;
  logic        warp_change;

  logic        change_valid;
  logic [11:0] change_sy;
  logic [7:0]  change_column;

  logic        row_valid;
  logic [18:0] row_offset;
  logic [7:0]  row_column;

  logic [11:0] read_base;

  assign warp_segment = {warp_sy, warp_sx[11:4]};
  assign warp_previous = warp_first ? '1 : prefetch_last_segment;
  assign warp_change   = warp_valid && warp_inside && (warp_segment != warp_previous);

  always_ff @(posedge clk) begin
    read_base <= mem_base + {11'd0, !frame_parity};
  end

  // Segment change clock
  logic change_clk;

  bgc_clock_gate u_change_gate (
    .clk         (clk),
    .enable      (prefetch_advance && warp_change),
    .test_enable (scan_en),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk) begin
    change_sy     <= warp_sy;
    change_column <= warp_sx[11:4];
  end

  // Row offset clock
  logic row_clk;

  bgc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (prefetch_advance && change_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_offset <= change_sy * frame_width[11:5];
    row_column <= change_column;
  end

  // Last prefetch segment clock
  logic segment_clk;

  bgc_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (prefetch_advance && warp_valid),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    prefetch_last_segment <= warp_change ? warp_segment : warp_previous;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      change_valid <= 1'b0;
      row_valid    <= 1'b0;
    end else if (prefetch_kill) begin
      change_valid <= 1'b0;
      row_valid    <= 1'b0;
    end else if (prefetch_advance) begin
      change_valid <= warp_change;
      row_valid    <= change_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  // Four entries with a registered almost-full stop keep rd_req_ready off
  // the prefetch pipeline enables. The first read of a frame waits until the
  // previous frame's state writes are acknowledged, because AXI does not
  // order a read behind a write to the same address.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][34:0] request_entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  request_read;
  logic [1:0]  request_write;
  logic [2:0]  request_count;
  logic [2:0]  request_count_pushed;
  logic        request_push;
  logic        request_pop;
  logic        request_waiting;
  logic [7:0]  issued;
  logic        ring_space;
  logic        write_wait;

  // The ring space flag is registered from issued and released of the
  // previous cycle, so it stops one segment short of the 128 in the ring.
  // The pop leaves out the raw link, because the port's ready is low while
  // its link is down.
  assign prefetch_advance     = request_count <= 3'd2;
  assign request_push         = prefetch_advance && row_valid && !prefetch_kill;
  assign request_waiting      = (request_count != 3'd0) && ring_space && !write_wait && link_live;
  assign rd_req_valid         = request_waiting && link_up;
  assign rd_req_addr          = request_entry[request_read];
  assign rd_req_len           = 3'd7;
  assign request_pop          = request_waiting && rd_req_ready;
  assign request_count_pushed = request_count + {2'd0, request_push};

  // Request entry clocks
  for (genvar k = 0; k < 4; k++) begin : g_request_entry
    logic entry_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_push && request_write == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_entry[k] <= {read_base, {row_offset, 4'd0} + {12'd0, row_column, 3'd0}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_read  <= 2'd0;
      request_write <= 2'd0;
      request_count <= 3'd0;
      issued        <= 8'd0;
      ring_space    <= 1'b1;
      write_wait    <= 1'b0;
    end else if (prefetch_kill) begin
      write_wait    <= frame_start;
      request_read  <= 2'd0;
      request_write <= 2'd0;
      request_count <= 3'd0;
      issued        <= 8'd0;
      ring_space    <= 1'b1;
    end else begin
      if (request_push) begin
        request_write <= request_write + 2'd1;
      end
      if (request_pop) begin
        request_read <= request_read + 2'd1;
        issued       <= issued + 8'd1;
      end
      ring_space    <= issued - released < 8'd127;
      request_count <= request_pop ? request_count_pushed - 3'd1 : request_count_pushed;
      if (write_idle) begin
        write_wait <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------
  // Data returns in request order, so the segment being received is always
  // the next one to fill. Beats of a frame cut short by an early start of
  // frame still arrive and fill the ring, which is harmless because the
  // following restart frame reads nothing and lasts longer than the read
  // latency.
  logic [2:0]   receive_beat;
  logic [6:0]   receive_slot;
  logic         receive;
  logic         fill_hold;
  logic         fill_valid_next;
  logic [2:0]   fill_beat_next;
  logic         conflict_next;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [255:0] spare_data;
  logic [2:0]   spare_beat;
  logic [6:0]   spare_slot;

  // The memory port registers rd_data_ready and then sends without asking,
  // so a beat may arrive two cycles after ready is set. A spare register
  // behind the fill register takes a beat that arrives while the fill
  // register waits on a bank conflict. Ready is set only if the two
  // registers will still have room for that beat. Whether the fill register
  // retires in the next cycle is known now from the lane read admitted in
  // this cycle.
  assign receive          = rd_data_valid;
  assign fill_hold        = fill_valid && !fill_retire;
  assign fill_valid_next  = link_live && (fill_hold || spare_valid || receive);
  assign spare_valid_next = link_live && (fill_hold ? spare_valid || receive : spare_valid && receive);
  assign fill_beat_next   = fill_hold ? fill_beat : spare_valid ? spare_beat : receive_beat;
  assign conflict_next    = admit && !frame_abort && lookup_read && (lookup_offset[2:1] == fill_beat_next[1:0]);

  // The fill register's load enable and source are registered copies of
  // !fill_hold and spare_valid, formed a cycle ahead and replicated per
  // 32-bit slice, so no control register drives all 256 bits. Each slice
  // holds the pair {enable, source}, and the copies are marked so that
  // synthesis keeps them.
  logic [7:0][1:0] fill_control;
  logic [7:0]      fill_take;
  logic [7:0]      fill_from_spare;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      fill_control[k] <= {!(fill_valid_next && conflict_next), spare_valid_next};
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_fill_control
    assign fill_take[k]       = fill_control[k][1];
    assign fill_from_spare[k] = fill_control[k][0];
  end

  // Spare clock
  logic spare_clk;

  bgc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (receive),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= rd_data;
    spare_slot <= receive_slot;
    spare_beat <= receive_beat;
  end

  // Fill slice clocks. A slice is clocked only when it takes a beat, from
  // the spare register or the port, and a take without either leaves the
  // fill register empty, so its data is never read.
  for (genvar k = 0; k < 8; k++) begin : g_fill_slice
    logic slice_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_take[k] && (fill_from_spare[k] || receive)),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      fill_data[32*k +: 32] <= fill_from_spare[k] ? spare_data[32*k +: 32] : rd_data[32*k +: 32];
    end

    if (k == 0) begin : g_slot
      always_ff @(posedge slice_clk) begin
        fill_slot <= fill_from_spare[0] ? spare_slot : receive_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_beat <= fill_beat_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      rd_data_ready <= 1'b0;
    end else begin
      fill_valid    <= fill_valid_next;
      spare_valid   <= spare_valid_next;
      rd_data_ready <= !fill_valid_next
                       || (!spare_valid_next && (!rd_data_ready || !conflict_next))
                       || (spare_valid_next && !rd_data_ready && !conflict_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_live) begin
      receive_beat <= 3'd0;
      receive_slot <= 7'd0;
      filled       <= 8'd0;
    end else begin
      if (frame_start) begin
        receive_beat <= 3'd0;
        receive_slot <= 7'd0;
      end else if (receive) begin
        receive_beat <= receive_beat + 3'd1;
        if (rd_data_last) begin
          receive_slot <= receive_slot + 7'd1;
        end
      end

      if (frame_start) begin
        filled <= 8'd0;
      end else if (fill_retire && (fill_beat == 3'd7)) begin
        filled <= filled + 8'd1;
      end
    end
  end

  assign busy = hold_valid || lookup_valid || transport_valid || read_valid || lane_valid || warp_busy;

endmodule
