// ----------------------------------------------------------------------------
// bgc_mem_core.sv  Memory port, core clock half
// ----------------------------------------------------------------------------

module bgc_mem_core (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // link handshake
  input  logic [1:0]   noc_phase,
  output logic [1:0]   core_phase,
  output logic         clear,
  output logic         link_up,
  output logic         link_abort,
  output logic         mem_error,

  // read client 0 (state)
  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [34:0]  rd0_req_addr,
  input  logic [2:0]   rd0_req_len,
  output logic         rd0_data_valid,
  input  logic         rd0_data_ready,
  output logic [255:0] rd0_data,
  output logic         rd0_data_last,

  // read client 1 (luma)
  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [34:0]  rd1_req_addr,
  input  logic [2:0]   rd1_req_len,
  output logic         rd1_data_valid,
  input  logic         rd1_data_ready,
  output logic [255:0] rd1_data,
  output logic         rd1_data_last,

  // write client 0 (luma)
  input  logic         wr0_req_valid,
  output logic         wr0_req_ready,
  input  logic [34:0]  wr0_req_addr,
  input  logic [2:0]   wr0_req_len,
  input  logic         wr0_data_valid,
  output logic         wr0_data_ready,
  input  logic [255:0] wr0_data,
  output logic         wr0_done,

  // write client 1 (state)
  input  logic         wr1_req_valid,
  output logic         wr1_req_ready,
  input  logic [34:0]  wr1_req_addr,
  input  logic [2:0]   wr1_req_len,
  input  logic         wr1_data_valid,
  output logic         wr1_data_ready,
  input  logic [255:0] wr1_data,
  output logic         wr1_done,

  // command FIFOs, push side
  output logic         rd_cmd_push,
  output logic [37:0]  rd_cmd_data,
  input  logic [3:0]   rd_cmd_free,
  output logic         wr_cmd_push,
  output logic [37:0]  wr_cmd_data,
  input  logic [3:0]   wr_cmd_free,

  // write data RAM, write port
  output logic         wr_ram_enable,
  output logic [5:0]   wr_ram_addr,
  output logic [255:0] wr_ram_data,
  output logic [6:0]   wr_ram_write_gray,
  input  logic [6:0]   wr_ram_read_gray,

  // read data RAM, read port
  output logic         rd_ram_enable,
  output logic [5:0]   rd_ram_addr,
  input  logic [255:0] rd_ram_data,
  input  logic [6:0]   rd_ram_write_gray,

  // response counts from the NoC side
  input  logic [5:0]   write_done_gray,
  input  logic [3:0]   read_error_gray,
  input  logic [3:0]   write_error_gray
);

  // ------------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------------
  logic link_run;
  logic link_next;
  logic draining;
  logic abort_seen;

  bgc_link_state u_link (
    .clk           (clk),
    .reset         (reset),
    .partner_phase (noc_phase),
    .drain_done    (1'b1),
    .phase         (core_phase),
    .run           (link_run),
    .draining      (draining),
    .clear         (clear)
  );

  // link_up is a register of its own for the clients. The enables below
  // fold link_next into their own registers, so they follow link_up cycle
  // for cycle and the handshake logic drives only a few loads. link_run is
  // still high in the first cycle of a core reset.
  assign link_next = link_run & ~reset;

  // A held NoC side seen from RUN can only mean a NoC reset. The abort is
  // raised only if the link was up, since clients have nothing to drop
  // otherwise, and one cycle after link_up falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_up    <= 1'b0;
      abort_seen <= 1'b0;
      link_abort <= 1'b0;
    end else begin
      link_up    <= link_next;
      abort_seen <= draining & link_up;
      link_abort <= abort_seen;
    end
  end

  // ------------------------------------------------------------------------
  // Read request arbitration
  // ------------------------------------------------------------------------
  // State reads go first, because a missing state word stops the input
  // stream, while the matcher has the blanking and its budget. A luma request
  // that has waited 255 cycles goes ahead of state, so the matcher keeps at
  // least one burst in about 256 cycles while state reads fill the port.
  //
  // Each client's req_ready is a flip-flop, and at most one is high. The
  // choice is made a cycle ahead from the valids of this cycle, so a state
  // request that rises while luma holds the turn waits one grant.
  logic [7:0]  rd_luma_wait;
  logic        rd_luma_due;
  logic        rd_luma_due_next;
  logic        rd_tag_full;
  logic        rd_cmd_ok;
  logic        rd_room_next;
  logic        rd_open_next;
  logic        rd_pick1;
  logic        rd_pick1_next;
  logic        rd_ready0;
  logic        rd_ready1;
  logic        rd_grant0;
  logic        rd_grant1;
  logic        rd_grant;
  logic        rd_request_valid;
  logic        rd_request_client;
  logic [37:0] rd_request_cmd;
  logic [6:0]  rd_credit;
  logic [6:0]  rd_charge;
  logic        rd_issue;

  assign rd_grant0     = rd_ready0 & rd0_req_valid;
  assign rd_grant1     = rd_ready1 & rd1_req_valid;
  assign rd_grant      = rd_grant0 | rd_grant1;
  assign rd0_req_ready = rd_ready0;
  assign rd1_req_ready = rd_ready1;

  assign rd_luma_due      = &rd_luma_wait;
  assign rd_luma_due_next = rd1_req_valid & ~rd_grant1 & (rd_luma_due | (rd_luma_wait == 8'd254));
  assign rd_pick1_next    = (rd0_req_valid | rd1_req_valid)
                          ? rd1_req_valid & (~rd0_req_valid | rd_luma_due_next)
                          : rd_pick1;

  always_ff @(posedge clk) begin
    if (reset | rd_grant1 | ~rd1_req_valid) begin
      rd_luma_wait <= 8'd0;
    end else if (~rd_luma_due) begin
      rd_luma_wait <= rd_luma_wait + 8'd1;
    end
  end

  // Request register. The command and tag FIFOs and the credit count take
  // the granted burst one cycle later, so a client's valid reaches only
  // this register and the next choice.
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_request_valid <= 1'b0;
    end else begin
      rd_request_valid <= rd_grant;
    end
  end

  // Read request clock
  logic rd_request_clk;

  bgc_clock_gate u_rd_request_gate (
    .clk         (clk),
    .enable      (rd_grant),
    .test_enable (scan_en),
    .gated_clk   (rd_request_clk)
  );

  always_ff @(posedge rd_request_clk) begin
    rd_request_client <= rd_ready1;
    rd_request_cmd    <= rd_ready1 ? {rd1_req_addr, rd1_req_len} : {rd0_req_addr, rd0_req_len};
  end

  assign rd_cmd_push = rd_request_valid;
  assign rd_cmd_data = rd_request_cmd;

  // A grant in the next cycle is pushed two cycles later. The command FIFO
  // counts the request register and a grant in this cycle as pushed
  // already, and the tag FIFO keeps two spare entries for the same reason.
  assign rd_cmd_ok = rd_cmd_free > {3'd0, rd_request_valid} + {3'd0, rd_grant};

  // Read credits: free entries of the read data RAM. A burst is accepted
  // only with a credit for each of its beats, so every beat that arrives has
  // room and rready never falls. The bursts in the request register and in
  // this cycle's grant are taken as eight beats each. The next grant needs
  // the length of the request that waits for it, or eight beats when that
  // request is not known yet. rd_room[n] compares the registered count for
  // n + 1 beats, so the clients' valid and length only select a flag.
  logic [7:0] rd_room;
  logic [2:0] rd_need;
  logic       rd_need_known;

  assign rd_charge = rd_request_valid ? {4'd0, rd_request_cmd[2:0]} + 7'd1 : 7'd0;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      case ({rd_request_valid, rd_grant, rd_issue})
        3'b000:  rd_room[n] = rd_credit >= 7'(n + 1);
        3'b001:  rd_room[n] = rd_credit >= 7'(n);
        3'b010,
        3'b100:  rd_room[n] = rd_credit >= 7'(n + 9);
        3'b011,
        3'b101:  rd_room[n] = rd_credit >= 7'(n + 8);
        3'b110:  rd_room[n] = rd_credit >= 7'(n + 17);
        default: rd_room[n] = rd_credit >= 7'(n + 16);
      endcase
    end
  end

  assign rd_need_known = rd_pick1_next ? rd1_req_valid & ~rd_grant1 : rd0_req_valid & ~rd_grant0;
  assign rd_need       = ~rd_need_known ? 3'd7 : rd_pick1_next ? rd1_req_len : rd0_req_len;
  assign rd_room_next  = rd_room[rd_need];

  assign rd_open_next = link_next & rd_cmd_ok & ~rd_tag_full & rd_room_next;

  always_ff @(posedge clk) begin
    if (clear) begin
      rd_credit <= 7'd64;
    end else begin
      rd_credit <= rd_credit - rd_charge + {6'd0, rd_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_pick1  <= 1'b0;
      rd_ready0 <= 1'b0;
      rd_ready1 <= 1'b0;
    end else begin
      rd_pick1  <= rd_pick1_next;
      rd_ready0 <= rd_open_next & ~rd_pick1_next;
      rd_ready1 <= rd_open_next & rd_pick1_next;
    end
  end

  // Read tags: client and length of each burst in flight. 32 entries let
  // short luma bursts fill at least half of the read data RAM.
  logic       rd_issue_last;
  logic       rd_tag_valid;
  logic [3:0] rd_tag_head;
  logic [2:0] rd_beat;

  bgc_tag_fifo #(
    .WIDTH      (4),
    .DEPTH_LOG2 (5),
    .SPARE      (2),
    .HEAD_FLOP  (1'b1)
  ) u_rd_tag (
    .clk       (clk),
    .clear     (clear),
    .push      (rd_request_valid),
    .push_data ({rd_request_client, rd_request_cmd[2:0]}),
    .pop       (rd_issue & rd_issue_last),
    .full      (rd_tag_full),
    .valid     (rd_tag_valid),
    .head      (rd_tag_head)
  );

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  // A beat read from the RAM stays at the RAM output until it moves into a
  // two-entry output buffer. The clients' data_ready is registered here
  // first, because the tile cache sits on the far side of the die: a beat
  // is sent only if its client was ready in the previous cycle, and the
  // client must take every beat it is sent.
  logic [6:0]   rd_write_sync;
  logic [6:0]   rd_read_count;
  logic [6:0]   rd_read_gray;
  logic [6:0]   rd_read_next;
  logic         rd_issue_ok;
  logic         rd_ram_valid;
  logic         rd_ram_valid_next;
  logic         rd_ram_client;
  logic         rd_ram_last;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][255:0] rd_buffer_data;
  /* verilator lint_on MULTIDRIVEN */
  logic         rd_buffer_write;
  logic         rd_buffer_read;
  logic         rd_buffer_read_next;
  logic         rd_head_zero;
  logic         rd_head_client;
  logic         rd_head_last;
  logic         rd_tail_client;
  logic         rd_tail_last;
  logic         rd_head_from_ram;
  logic         rd_head_from_tail;
  logic         rd_tail_from_ram;
  logic [1:0]   rd_buffer_count;
  logic [1:0]   rd_buffer_count_next;
  logic         rd_move;
  logic         rd_out_valid;
  logic         rd_ready_seen0;
  logic         rd_ready_seen1;
  logic         rd_out_pop;

  bgc_sync #(
    .WIDTH (7)
  ) u_rd_write_sync (
    .clk (clk),
    .d   (rd_ram_write_gray),
    .q   (rd_write_sync)
  );

  assign rd_issue      = rd_issue_ok & rd_tag_valid & (rd_read_gray != rd_write_sync);
  assign rd_issue_last = rd_beat == rd_tag_head[2:0];
  assign rd_read_next  = rd_read_count + 7'd1;
  assign rd_move       = rd_ram_valid & (rd_buffer_count != 2'd2);

  assign rd_out_pop    = rd_out_valid & (rd_head_client ? rd_ready_seen1 : rd_ready_seen0);

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_ready_seen0 <= 1'b0;
      rd_ready_seen1 <= 1'b0;
    end else begin
      rd_ready_seen0 <= rd0_data_ready;
      rd_ready_seen1 <= rd1_data_ready;
    end
  end

  assign rd_ram_valid_next    = rd_issue | (rd_ram_valid & ~rd_move);
  assign rd_buffer_count_next = rd_buffer_count + {1'b0, rd_move} - {1'b0, rd_out_pop};
  assign rd_buffer_read_next  = rd_buffer_read ^ rd_out_pop;

  assign rd_ram_enable = rd_issue;
  assign rd_ram_addr   = rd_read_count[5:0];

  // RAM read pointer and beat count
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_read_count <= 7'd0;
      rd_read_gray  <= 7'd0;
      rd_beat       <= 3'd0;
    end else if (rd_issue) begin
      rd_read_count <= rd_read_next;
      rd_read_gray  <= rd_read_next ^ (rd_read_next >> 1);
      rd_beat       <= rd_issue_last ? 3'd0 : rd_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      rd_ram_client <= rd_tag_head[3];
      rd_ram_last   <= rd_issue_last;
    end
  end

  // Buffer state. rd_issue_ok allows a read in the next cycle if the RAM
  // output will be empty then or its beat will move into the buffer.
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_ram_valid    <= 1'b0;
      rd_buffer_count <= 2'd0;
      rd_buffer_write <= 1'b0;
      rd_buffer_read  <= 1'b0;
      rd_head_zero    <= 1'b1;
      rd_out_valid    <= 1'b0;
      rd_issue_ok     <= 1'b0;
    end else begin
      rd_ram_valid    <= rd_ram_valid_next;
      rd_buffer_count <= rd_buffer_count_next;
      rd_buffer_write <= rd_buffer_write ^ rd_move;
      rd_buffer_read  <= rd_buffer_read_next;
      rd_head_zero    <= ~rd_buffer_read_next;
      rd_out_valid    <= link_next & (rd_buffer_count_next != 2'd0);
      rd_issue_ok     <= link_next & (~rd_ram_valid_next | (rd_buffer_count_next != 2'd2));
    end
  end

  // Buffer data, selected by rd_head_zero. It is a copy of the read pointer
  // for the 256 output multiplexers alone, so their load stays off the
  // control logic.
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic buffer_clk;

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_move & (rd_buffer_write == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      rd_buffer_data[k] <= rd_ram_data;
    end
  end

  // Client and last flag of the head and tail beats
  assign rd_head_from_ram  = rd_move & ((rd_buffer_count == 2'd0) | rd_out_pop);
  assign rd_head_from_tail = rd_out_pop & (rd_buffer_count == 2'd2);
  assign rd_tail_from_ram  = rd_move & ~rd_head_from_ram;

  always_ff @(posedge clk) begin
    if (rd_head_from_ram) begin
      rd_head_client <= rd_ram_client;
      rd_head_last   <= rd_ram_last;
    end else if (rd_head_from_tail) begin
      rd_head_client <= rd_tail_client;
      rd_head_last   <= rd_tail_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_tail_from_ram) begin
      rd_tail_client <= rd_ram_client;
      rd_tail_last   <= rd_ram_last;
    end
  end

  assign rd0_data_valid = rd_out_pop & ~rd_head_client;
  assign rd1_data_valid = rd_out_pop & rd_head_client;
  assign rd0_data       = rd_head_zero ? rd_buffer_data[0] : rd_buffer_data[1];
  assign rd1_data       = rd_head_zero ? rd_buffer_data[0] : rd_buffer_data[1];
  assign rd0_data_last  = rd_head_last;
  assign rd1_data_last  = rd_head_last;

  // ------------------------------------------------------------------------
  // Write request arbitration
  // ------------------------------------------------------------------------
  // As for reads, each req_ready is a flip-flop chosen a cycle ahead, and the
  // FIFOs take a granted burst from the request register. The clients take
  // turns while both wait.
  logic        wr_priority;
  logic        wr_priority_next;
  logic        wr_order_full;
  logic        wr_done_full;
  logic        wr_open_next;
  logic        wr_pick1;
  logic        wr_pick1_next;
  logic        wr_ready0;
  logic        wr_ready1;
  logic        wr_grant0;
  logic        wr_grant1;
  logic        wr_grant;
  logic        wr_request_valid;
  logic        wr_request_client;
  logic [37:0] wr_request_cmd;

  assign wr_grant0     = wr_ready0 & wr0_req_valid;
  assign wr_grant1     = wr_ready1 & wr1_req_valid;
  assign wr_grant      = wr_grant0 | wr_grant1;
  assign wr0_req_ready = wr_ready0;
  assign wr1_req_ready = wr_ready1;

  assign wr_priority_next = wr_grant ? wr_grant0 : wr_priority;
  assign wr_pick1_next    = (wr0_req_valid | wr1_req_valid)
                          ? wr1_req_valid & (~wr0_req_valid | wr_priority_next)
                          : wr_pick1;

  // A grant in the next cycle is pushed two cycles later, after the request
  // register and this cycle's grant. The order and done FIFOs keep two
  // spare entries for the same reason.
  assign wr_open_next = link_next & ~wr_order_full & ~wr_done_full
                      & (wr_cmd_free > {3'd0, wr_request_valid} + {3'd0, wr_grant});

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_priority <= 1'b0;
      wr_pick1    <= 1'b0;
      wr_ready0   <= 1'b0;
      wr_ready1   <= 1'b0;
    end else begin
      wr_priority <= wr_priority_next;
      wr_pick1    <= wr_pick1_next;
      wr_ready0   <= wr_open_next & ~wr_pick1_next;
      wr_ready1   <= wr_open_next & wr_pick1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_request_valid <= 1'b0;
    end else begin
      wr_request_valid <= wr_grant;
    end
  end

  // Write request clock
  logic wr_request_clk;

  bgc_clock_gate u_wr_request_gate (
    .clk         (clk),
    .enable      (wr_grant),
    .test_enable (scan_en),
    .gated_clk   (wr_request_clk)
  );

  always_ff @(posedge wr_request_clk) begin
    wr_request_client <= wr_ready1;
    wr_request_cmd    <= wr_ready1 ? {wr1_req_addr, wr1_req_len} : {wr0_req_addr, wr0_req_len};
  end

  assign wr_cmd_push = wr_request_valid;
  assign wr_cmd_data = wr_request_cmd;

  // ------------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------------
  // Data beats are taken in request order, so a client gets wr_data_ready
  // only while its own accepted burst is at the head of the order FIFO.
  logic         wr_order_valid;
  logic [3:0]   wr_order_head;
  logic [2:0]   wr_beat;
  logic         wr_space_ok;
  logic         wr_take;
  logic         wr_data_accept;
  logic         wr_data_last;
  logic [6:0]   wr_alloc;
  logic [6:0]   wr_alloc_next;
  logic [6:0]   wr_read_sync;
  logic [6:0]   wr_read_count;

  bgc_tag_fifo #(
    .WIDTH      (4),
    .DEPTH_LOG2 (2),
    .SPARE      (2)
  ) u_wr_order (
    .clk       (clk),
    .clear     (clear),
    .push      (wr_request_valid),
    .push_data ({wr_request_client, wr_request_cmd[2:0]}),
    .pop       (wr_data_accept & wr_data_last),
    .full      (wr_order_full),
    .valid     (wr_order_valid),
    .head      (wr_order_head)
  );

  assign wr_take        = wr_order_valid & wr_space_ok;
  assign wr0_data_ready = wr_take & ~wr_order_head[3];
  assign wr1_data_ready = wr_take & wr_order_head[3];
  assign wr_data_accept = wr_take & (wr_order_head[3] ? wr1_data_valid : wr0_data_valid);
  assign wr_data_last   = wr_beat == wr_order_head[2:0];
  assign wr_alloc_next  = wr_alloc + {6'd0, wr_data_accept};

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_beat <= 3'd0;
    end else if (wr_data_accept) begin
      wr_beat <= wr_data_last ? 3'd0 : wr_beat + 3'd1;
    end
  end

  // Write stage: each accepted beat is written to the RAM in the next cycle
  always_ff @(posedge clk) begin
    wr_ram_enable <= wr_data_accept;
  end

  // Write stage clock
  logic wr_stage_clk;

  bgc_clock_gate u_wr_stage_gate (
    .clk         (clk),
    .enable      (wr_data_accept),
    .test_enable (scan_en),
    .gated_clk   (wr_stage_clk)
  );

  always_ff @(posedge wr_stage_clk) begin
    wr_ram_addr <= wr_alloc[5:0];
    wr_ram_data <= wr_order_head[3] ? wr1_data : wr0_data;
  end

  // The published pointer follows the allocation pointer by one cycle, so it
  // moves on the edge that writes the staged beat.
  always_ff @(posedge clk) begin
    if (clear) begin
      wr_alloc          <= 7'd0;
      wr_ram_write_gray <= 7'd0;
    end else begin
      wr_alloc          <= wr_alloc_next;
      wr_ram_write_gray <= wr_alloc ^ (wr_alloc >> 1);
    end
  end

  // Free space from the NoC read pointer
  bgc_sync #(
    .WIDTH (7)
  ) u_wr_read_sync (
    .clk (clk),
    .d   (wr_ram_read_gray),
    .q   (wr_read_sync)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      wr_read_count[i] <= ^(wr_read_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_space_ok <= 1'b0;
    end else begin
      wr_space_ok <= link_next & (wr_alloc_next - wr_read_count < 7'd64);
    end
  end

  // ------------------------------------------------------------------------
  // Write responses
  // ------------------------------------------------------------------------
  logic       wr_done_valid;
  logic       wr_done_client;
  logic [5:0] wr_done_sync;
  logic [5:0] wr_done_count;
  logic       wr_done_now;

  bgc_sync #(
    .WIDTH (6)
  ) u_wr_done_sync (
    .clk (clk),
    .d   (write_done_gray),
    .q   (wr_done_sync)
  );

  bgc_tag_fifo #(
    .WIDTH      (1),
    .DEPTH_LOG2 (5),
    .SPARE      (2),
    .HEAD_FLOP  (1'b1)
  ) u_wr_done (
    .clk       (clk),
    .clear     (clear),
    .push      (wr_request_valid),
    .push_data (wr_request_client),
    .pop       (wr_done_now),
    .full      (wr_done_full),
    .valid     (wr_done_valid),
    .head      (wr_done_client)
  );

  assign wr_done_now = link_up & wr_done_valid
                     & ((wr_done_count ^ (wr_done_count >> 1)) != wr_done_sync);

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_done_count <= 6'd0;
    end else if (wr_done_now) begin
      wr_done_count <= wr_done_count + 6'd1;
    end
  end

  assign wr0_done = wr_done_now & ~wr_done_client;
  assign wr1_done = wr_done_now & wr_done_client;

  // ------------------------------------------------------------------------
  // Error responses
  // ------------------------------------------------------------------------
  // One pulse per error response, read errors first. The counts stay exact
  // while fewer than 16 responses of either kind wait.
  logic [3:0] read_error_sync;
  logic [3:0] write_error_sync;
  logic [3:0] read_error_count;
  logic [3:0] write_error_count;
  logic       read_error_now;
  logic       write_error_now;

  bgc_sync #(
    .WIDTH (8)
  ) u_error_sync (
    .clk (clk),
    .d   ({read_error_gray, write_error_gray}),
    .q   ({read_error_sync, write_error_sync})
  );

  assign read_error_now  = link_up
                         & ((read_error_count ^ (read_error_count >> 1)) != read_error_sync);
  assign write_error_now = link_up & ~read_error_now
                         & ((write_error_count ^ (write_error_count >> 1)) != write_error_sync);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_error_count  <= 4'd0;
      write_error_count <= 4'd0;
    end else begin
      read_error_count  <= read_error_count + {3'd0, read_error_now};
      write_error_count <= write_error_count + {3'd0, write_error_now};
    end
  end

  always_ff @(posedge clk) begin
    mem_error <= read_error_now | write_error_now;
  end

endmodule
