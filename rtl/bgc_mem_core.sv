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
  input  logic         rd_cmd_full,
  output logic         wr_cmd_push,
  output logic [37:0]  wr_cmd_data,
  input  logic         wr_cmd_full,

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
  logic run;
  logic draining;

  bgc_link_state u_link (
    .clk           (clk),
    .reset         (reset),
    .partner_phase (noc_phase),
    .drain_done    (1'b1),
    .phase         (core_phase),
    .run           (run),
    .draining      (draining),
    .clear         (clear)
  );

  logic link_was_up;

  assign link_up = run;

  // A held NoC side seen from RUN can only mean a NoC reset. The abort is
  // raised only if the link was up, since clients have nothing to drop
  // otherwise.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_was_up <= 1'b0;
      link_abort  <= 1'b0;
    end else begin
      link_was_up <= run;
      link_abort  <= draining & link_was_up;
    end
  end

  // ------------------------------------------------------------------------
  // Read request arbitration
  // ------------------------------------------------------------------------
  // State reads go first, because a missing state word stops the input
  // stream, while the matcher has the blanking and its budget. A luma request
  // that has waited 255 cycles goes ahead of state, so the matcher keeps at
  // least one burst in about 256 cycles while state reads fill the port.
  logic [7:0] rd_room;
  logic [7:0] rd_luma_wait;
  logic       rd_luma_due;
  logic       rd_tag_full;
  logic       rd_accept_any;
  logic       rd_fit0;
  logic       rd_fit1;
  logic       rd_grant0;
  logic       rd_grant1;
  logic       rd_grant;
  logic [2:0] rd_grant_len;

  assign rd_luma_due   = &rd_luma_wait;
  assign rd_accept_any = run & ~rd_cmd_full & ~rd_tag_full;
  assign rd_fit0       = rd_room[rd0_req_len];
  assign rd_fit1       = rd_room[rd1_req_len];
  assign rd_grant0     = rd_accept_any & rd0_req_valid & rd_fit0 & ~(rd1_req_valid & rd_luma_due);
  assign rd_grant1     = rd_accept_any & rd1_req_valid & rd_fit1 & (~rd0_req_valid | rd_luma_due);
  assign rd_grant      = rd_grant0 | rd_grant1;
  assign rd_grant_len  = rd_grant1 ? rd1_req_len : rd0_req_len;

  assign rd0_req_ready = rd_grant0;
  assign rd1_req_ready = rd_grant1;
  assign rd_cmd_push   = rd_grant;
  assign rd_cmd_data   = rd_grant1 ? {rd1_req_addr, rd1_req_len} : {rd0_req_addr, rd0_req_len};

  always_ff @(posedge clk) begin
    if (reset | rd_grant1 | ~rd1_req_valid) begin
      rd_luma_wait <= 8'd0;
    end else if (~rd_luma_due) begin
      rd_luma_wait <= rd_luma_wait + 8'd1;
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
    .DEPTH_LOG2 (5)
  ) u_rd_tag (
    .clk       (clk),
    .clear     (clear),
    .push      (rd_grant),
    .push_data ({rd_grant1, rd_grant_len}),
    .pop       (rd_issue & rd_issue_last),
    .full      (rd_tag_full),
    .valid     (rd_tag_valid),
    .head      (rd_tag_head)
  );

  // Read credits: free entries of the read data RAM. A burst is accepted
  // only with a credit for each of its beats, so every beat that arrives has
  // room and rready never falls. rd_room[n] is set while n + 1 are free.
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
        rd_room[n] <= rd_credit_next > 7'(n);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  logic [6:0]   rd_write_sync;
  logic [6:0]   rd_read_count;
  logic [6:0]   rd_read_gray;
  logic [6:0]   rd_read_next;
  logic         rd_stage_valid;
  logic         rd_stage_client;
  logic         rd_stage_last;
  logic         rd_out_valid;
  logic         rd_out_client;
  logic         rd_out_last;
  logic [255:0] rd_out_data;
  logic         rd_out_ready;
  logic         rd_out_pop;
  logic         rd_move;

  bgc_sync #(
    .WIDTH (7)
  ) u_rd_write_sync (
    .clk (clk),
    .d   (rd_ram_write_gray),
    .q   (rd_write_sync)
  );

  assign rd_out_ready  = rd_out_client ? rd1_data_ready : rd0_data_ready;
  assign rd_out_pop    = run & rd_out_valid & rd_out_ready;
  assign rd_move       = rd_stage_valid & (~rd_out_valid | rd_out_pop);
  assign rd_issue      = run & rd_tag_valid & (rd_read_gray != rd_write_sync)
                       & (~rd_stage_valid | ~rd_out_valid | rd_out_pop);
  assign rd_issue_last = rd_beat == rd_tag_head[2:0];
  assign rd_read_next  = rd_read_count + 7'd1;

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

  // RAM output stage
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_stage_valid <= 1'b0;
    end else if (rd_issue | rd_move) begin
      rd_stage_valid <= rd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      rd_stage_client <= rd_tag_head[3];
      rd_stage_last   <= rd_issue_last;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_out_valid <= 1'b0;
    end else if (rd_move | rd_out_pop) begin
      rd_out_valid <= rd_move;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_move) begin
      rd_out_data   <= rd_ram_data;
      rd_out_client <= rd_stage_client;
      rd_out_last   <= rd_stage_last;
    end
  end

  assign rd0_data_valid = run & rd_out_valid & ~rd_out_client;
  assign rd1_data_valid = run & rd_out_valid & rd_out_client;
  assign rd0_data       = rd_out_data;
  assign rd1_data       = rd_out_data;
  assign rd0_data_last  = rd_out_last;
  assign rd1_data_last  = rd_out_last;

  // ------------------------------------------------------------------------
  // Write request arbitration
  // ------------------------------------------------------------------------
  logic       wr_priority;
  logic       wr_order_full;
  logic       wr_done_full;
  logic       wr_accept_any;
  logic       wr_grant0;
  logic       wr_grant1;
  logic       wr_grant;
  logic [2:0] wr_grant_len;

  assign wr_accept_any = run & ~wr_cmd_full & ~wr_order_full & ~wr_done_full;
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

  assign wr_take        = run & wr_order_valid & wr_space_ok;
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
      wr_space_ok <= wr_alloc_next - wr_read_count < 7'd64;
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
    .DEPTH_LOG2 (5)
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

  assign wr_done_now = run & wr_done_valid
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

  assign read_error_now  = run
                         & ((read_error_count ^ (read_error_count >> 1)) != read_error_sync);
  assign write_error_now = run & ~read_error_now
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
