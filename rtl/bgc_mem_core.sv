// ----------------------------------------------------------------------------
// bgc_mem_core.sv  Memory port, core clock half
// ----------------------------------------------------------------------------

module bgc_mem_core (
  input  logic         clk,
  input  logic         reset,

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
  logic [7:0]  rd_room;
  logic        rd_accept;
  logic        rd_cmd_ok;
  logic [7:0]  rd_luma_wait;
  logic        rd_luma_due;
  logic        rd_tag_full;
  logic        rd_select1;
  logic        rd_grant0;
  logic        rd_grant1;
  logic        rd_grant;
  logic [2:0]  rd_grant_len;
  logic        rd_request_valid;
  logic        rd_request_client;
  logic [37:0] rd_request_cmd;

  assign rd_luma_due   = &rd_luma_wait;
  assign rd_select1    = rd1_req_valid & (~rd0_req_valid | rd_luma_due);
  assign rd_grant0     = rd_accept & rd0_req_valid & rd_room[rd0_req_len] & ~(rd1_req_valid & rd_luma_due);
  assign rd_grant1     = rd_accept & rd1_req_valid & rd_room[rd1_req_len] & (~rd0_req_valid | rd_luma_due);
  assign rd_grant      = rd_grant0 | rd_grant1;
  assign rd_grant_len  = rd_select1 ? rd1_req_len : rd0_req_len;

  assign rd0_req_ready = rd_grant0;
  assign rd1_req_ready = rd_grant1;

  always_ff @(posedge clk) begin
    if (reset | rd_grant1 | ~rd1_req_valid) begin
      rd_luma_wait <= 8'd0;
    end else if (~rd_luma_due) begin
      rd_luma_wait <= rd_luma_wait + 8'd1;
    end
  end

  // Request register. The command and tag FIFOs take the granted burst one
  // cycle later, so their entry enables start at a flip-flop.
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_request_valid <= 1'b0;
    end else begin
      rd_request_valid <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    rd_request_client <= rd_select1;
    rd_request_cmd    <= rd_select1 ? {rd1_req_addr, rd1_req_len} : {rd0_req_addr, rd0_req_len};
  end

  assign rd_cmd_push = rd_request_valid;
  assign rd_cmd_data = rd_request_cmd;

  // rd_accept allows a grant in the next cycle. It counts the command in the
  // request register and a grant in this cycle as pushed already, so the
  // command FIFO keeps a free entry for the next grant. The tag FIFO keeps
  // two spare entries for the same reason.
  assign rd_cmd_ok = rd_cmd_free > {3'd0, rd_request_valid} + {3'd0, rd_grant};

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_accept <= 1'b0;
    end else begin
      rd_accept <= link_next & rd_cmd_ok & ~rd_tag_full;
    end
  end

  // Read tags: client and length of each burst in flight. 32 entries let
  // short luma bursts fill at least half of the read data RAM.
  logic       rd_issue;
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

  // Read credits: free entries of the read data RAM. A burst is accepted
  // only with a credit for each of its beats, so every beat that arrives has
  // room and rready never falls. rd_room[n] is set while n + 1 are free. It
  // is compared on the registered count and takes a grant in this cycle as
  // eight beats, so that no adder sits between a client's request and the
  // room flags.
  logic [6:0] rd_credit;
  logic [6:0] rd_credit_next;

  assign rd_credit_next = rd_credit
                        - (rd_grant ? {4'd0, rd_grant_len} + 7'd1 : 7'd0)
                        + {6'd0, rd_issue};

  always_ff @(posedge clk) begin
    if (clear) begin
      rd_credit <= 7'd64;
      rd_room   <= 8'hFF;
    end else begin
      rd_credit <= rd_credit_next;
      for (int n = 0; n < 8; n++) begin
        case ({rd_grant, rd_issue})
          2'b00:   rd_room[n] <= rd_credit > 7'(n);
          2'b01:   rd_room[n] <= rd_credit >= 7'(n);
          2'b10:   rd_room[n] <= rd_credit > 7'(n + 8);
          default: rd_room[n] <= rd_credit >= 7'(n + 8);
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  // A beat read from the RAM stays at the RAM output until it moves into a
  // two-entry output buffer. The RAM read enable and the buffer enables
  // depend only on flip-flops, and the clients' data_ready reaches only the
  // buffer count and read pointer.
  logic [6:0]   rd_write_sync;
  logic [6:0]   rd_read_count;
  logic [6:0]   rd_read_gray;
  logic [6:0]   rd_read_next;
  logic         rd_issue_ok;
  logic         rd_ram_valid;
  logic         rd_ram_valid_next;
  logic         rd_ram_client;
  logic         rd_ram_last;
  logic [255:0] rd_buffer_data [2];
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
  logic         rd_out_ready;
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

  assign rd_out_ready  = rd_head_client ? rd1_data_ready : rd0_data_ready;
  assign rd_out_pop    = rd_out_valid & rd_out_ready;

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
    always_ff @(posedge clk) begin
      if (rd_move & (rd_buffer_write == 1'(k))) begin
        rd_buffer_data[k] <= rd_ram_data;
      end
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

  assign rd0_data_valid = rd_out_valid & ~rd_head_client;
  assign rd1_data_valid = rd_out_valid & rd_head_client;
  assign rd0_data       = rd_head_zero ? rd_buffer_data[0] : rd_buffer_data[1];
  assign rd1_data       = rd_head_zero ? rd_buffer_data[0] : rd_buffer_data[1];
  assign rd0_data_last  = rd_head_last;
  assign rd1_data_last  = rd_head_last;

  // ------------------------------------------------------------------------
  // Write request arbitration
  // ------------------------------------------------------------------------
  logic       wr_priority;
  logic       wr_order_full;
  logic       wr_done_full;
  logic       wr_accept;
  logic       wr_accept_any;
  logic       wr_grant0;
  logic       wr_grant1;
  logic       wr_grant;
  logic [2:0] wr_grant_len;

  assign wr_accept_any = wr_accept & ~wr_order_full & ~wr_done_full;
  assign wr_grant0     = wr_accept_any & wr0_req_valid & (~wr1_req_valid | ~wr_priority);
  assign wr_grant1     = wr_accept_any & wr1_req_valid & (~wr0_req_valid | wr_priority);
  assign wr_grant      = wr_grant0 | wr_grant1;
  assign wr_grant_len  = wr_grant1 ? wr1_req_len : wr0_req_len;

  assign wr0_req_ready = wr_grant0;
  assign wr1_req_ready = wr_grant1;
  assign wr_cmd_push   = wr_grant;
  assign wr_cmd_data   = wr_grant1 ? {wr1_req_addr, wr1_req_len} : {wr0_req_addr, wr0_req_len};

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_priority <= 1'b0;
    end else if (wr_grant) begin
      wr_priority <= wr_grant0;
    end
  end

  // A grant in the next cycle needs a free command entry after this cycle's
  // push.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_accept <= 1'b0;
    end else begin
      wr_accept <= link_next & (wr_cmd_free > {3'd0, wr_grant});
    end
  end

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
    .DEPTH_LOG2 (2)
  ) u_wr_order (
    .clk       (clk),
    .clear     (clear),
    .push      (wr_grant),
    .push_data ({wr_grant1, wr_grant_len}),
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

  always_ff @(posedge clk) begin
    if (wr_data_accept) begin
      wr_ram_addr <= wr_alloc[5:0];
      wr_ram_data <= wr_order_head[3] ? wr1_data : wr0_data;
    end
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
    .HEAD_FLOP  (1'b1)
  ) u_wr_done (
    .clk       (clk),
    .clear     (clear),
    .push      (wr_grant),
    .push_data (wr_grant1),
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
