// ----------------------------------------------------------------------------
// bgc_mem_port_tb.sv  Unit testbench of the memory port
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module bgc_mem_port_tb;

  // ==========================================================================
  // Clocks, resets and settings
  // ==========================================================================
  localparam int CORE_HALF_PS = 455;
  localparam int NOC_HALF_PS  = 625;
  localparam int RESET_MIN_PS = 40000;

  logic clk_core = 1'b0;
  logic clk_noc  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n  = 1'b0;
  logic core_reset;
  logic noc_reset;

  int unsigned seed = 1;
  int          errors = 0;

  initial begin
    forever #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  initial begin
    #137;
    forever #(NOC_HALF_PS) clk_noc = ~clk_noc;
  end

  bgc_reset_sync u_core_sync (.clk(clk_core), .rst_n(rst_core_n), .test_mode(1'b0), .reset(core_reset));
  bgc_reset_sync u_noc_sync  (.clk(clk_noc),  .rst_n(rst_noc_n),  .test_mode(1'b0), .reset(noc_reset));

  task automatic fail(input string text);
    $display("BENCH FAIL at %0t ps: %s", $time, text);
    errors++;
    if (errors > 10) begin
      $finish;
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         link_up, link_abort, mem_error;
  logic         rd_req_valid [2], rd_req_ready [2], rd_data_valid [2], rd_data_ready [2], rd_data_last [2];
  logic [34:0]  rd_req_addr [2];
  logic [2:0]   rd_req_len [2];
  logic [255:0] rd_data [2];
  logic         wr_req_valid [2], wr_req_ready [2], wr_data_valid [2], wr_data_ready [2], wr_done [2];
  logic [34:0]  wr_req_addr [2];
  logic [2:0]   wr_req_len [2];
  logic [255:0] wr_data [2];

  logic [39:0]  awaddr, araddr;
  logic [7:0]   awlen, arlen;
  logic         awvalid, awready, wlast, wvalid, wready, bvalid, bready;
  logic         arvalid, arready, rlast, rvalid, rready;
  logic [255:0] wdata, rdata;
  logic [31:0]  wstrb;
  logic [1:0]   bresp, rresp;

  bgc_mem_port dut (
    .clk_core (clk_core), .clk_noc (clk_noc),
    .core_reset (core_reset), .noc_reset (noc_reset), .rst_noc_n (rst_noc_n), .scan_en (1'b0),
    .link_up (link_up), .link_abort (link_abort), .mem_error (mem_error),
    .rd0_req_valid (rd_req_valid[0]), .rd0_req_ready (rd_req_ready[0]), .rd0_req_addr (rd_req_addr[0]),
    .rd0_req_len (rd_req_len[0]), .rd0_data_valid (rd_data_valid[0]), .rd0_data_ready (rd_data_ready[0]),
    .rd0_data (rd_data[0]), .rd0_data_last (rd_data_last[0]),
    .rd1_req_valid (rd_req_valid[1]), .rd1_req_ready (rd_req_ready[1]), .rd1_req_addr (rd_req_addr[1]),
    .rd1_req_len (rd_req_len[1]), .rd1_data_valid (rd_data_valid[1]), .rd1_data_ready (rd_data_ready[1]),
    .rd1_data (rd_data[1]), .rd1_data_last (rd_data_last[1]),
    .wr0_req_valid (wr_req_valid[0]), .wr0_req_ready (wr_req_ready[0]), .wr0_req_addr (wr_req_addr[0]),
    .wr0_req_len (wr_req_len[0]), .wr0_data_valid (wr_data_valid[0]), .wr0_data_ready (wr_data_ready[0]),
    .wr0_data (wr_data[0]), .wr0_done (wr_done[0]),
    .wr1_req_valid (wr_req_valid[1]), .wr1_req_ready (wr_req_ready[1]), .wr1_req_addr (wr_req_addr[1]),
    .wr1_req_len (wr_req_len[1]), .wr1_data_valid (wr_data_valid[1]), .wr1_data_ready (wr_data_ready[1]),
    .wr1_data (wr_data[1]), .wr1_done (wr_done[1]),
    .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awvalid (awvalid), .m_axi_awready (awready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_wvalid (wvalid),
    .m_axi_wready (wready), .m_axi_bresp (bresp), .m_axi_bvalid (bvalid), .m_axi_bready (bready),
    .m_axi_araddr (araddr), .m_axi_arlen (arlen), .m_axi_arvalid (arvalid), .m_axi_arready (arready),
    .m_axi_rdata (rdata), .m_axi_rresp (rresp), .m_axi_rlast (rlast), .m_axi_rvalid (rvalid),
    .m_axi_rready (rready)
  );

  // ==========================================================================
  // Data patterns
  // ==========================================================================
  // Reads use a fixed region whose content is a function of the address;
  // writes go to fresh addresses only, so any repeated write is a duplicate.
  localparam logic [34:0] READ_BASE  = 35'h0_0000_1000;
  localparam logic [34:0] WRITE_BASE [2] = '{35'h1_0000_0000, 35'h2_0000_0000};

  function automatic logic [255:0] pattern(input logic [34:0] addr);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = addr[31:0] * (2 * i + 3) ^ (32'h9E37_79B9 * (i + 1)) ^ {29'd0, addr[34:32]};
    end
    return value;
  endfunction

  // ==========================================================================
  // AXI memory model (clk_noc)
  // ==========================================================================
  typedef struct { logic [34:0] addr; logic [2:0] len; int due; } burst_t;
  typedef struct { logic [255:0] data; logic [31:0] strb; logic last; } wbeat_t;

  logic [255:0] memory [logic [34:0]];
  bit           intended [logic [34:0]];
  bit           written  [logic [34:0]];
  burst_t       read_queue [$];
  burst_t       aw_queue [$];
  wbeat_t       w_queue [$];
  int           b_due [$];
  bit           b_err_queue [$];
  int           noc_cycle = 0;
  int           read_beat = 0;
  bit           traffic_errors = 1'b0;
  int           errors_sent = 0;
  int           strobe_zero_beats = 0;
  bit           stall_mode = 1'b0;
  bit           reader_stall = 1'b0;
  bit           luma_flood = 1'b0;
  int           read_rate [2] = '{20, 10};

  // previous-cycle handshake state for the stability rules
  logic         prev_awvalid, prev_awready, prev_wvalid, prev_wready, prev_arvalid, prev_arready;
  logic [39:0]  prev_awaddr, prev_araddr;
  logic [7:0]   prev_awlen, prev_arlen;
  logic [255:0] prev_wdata;
  logic         prev_wlast;
  logic [31:0]  prev_wstrb;
  logic         noc_pin_low_seen;

  always @(negedge rst_noc_n) begin
    noc_pin_low_seen = 1'b1;
  end

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clk_noc) begin
    noc_cycle++;

    // rules of the stable handshake, unless the reset pin fell in between
    if (!noc_pin_low_seen && rst_noc_n) begin
      if (prev_awvalid && !prev_awready && (!awvalid || awaddr != prev_awaddr || awlen != prev_awlen)) begin
        fail("awvalid or its payload changed before awready");
      end
      if (prev_arvalid && !prev_arready && (!arvalid || araddr != prev_araddr || arlen != prev_arlen)) begin
        fail("arvalid or its payload changed before arready");
      end
      if (prev_wvalid && !prev_wready && (!wvalid || wdata != prev_wdata || wlast != prev_wlast || wstrb != prev_wstrb)) begin
        fail("wvalid or its payload changed before wready");
      end
    end
    noc_pin_low_seen = !rst_noc_n;

    // address channels
    if (awvalid && awready) begin
      if (awlen > 8'd7 || awaddr[4:0] != 5'd0) begin
        fail("bad awlen or unaligned awaddr");
      end
      aw_queue.push_back('{awaddr[39:5], awlen[2:0], 0});
    end
    if (arvalid && arready) begin
      if (arlen > 8'd7 || araddr[4:0] != 5'd0) begin
        fail("bad arlen or unaligned araddr");
      end
      read_queue.push_back('{araddr[39:5], arlen[2:0], noc_cycle + 6 + int'($urandom % 40)});
    end

    // write data: beats may come before their address
    if (wvalid && wready) begin
      w_queue.push_back('{wdata, wstrb, wlast});
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      wbeat_t      beat;
      logic [34:0] beat_addr;
      beat = w_queue.pop_front();
      beat_addr = aw_queue[0].addr + 35'(aw_queue[0].due);
      if (beat.strb == 32'hFFFF_FFFF) begin
        if (!intended.exists(beat_addr)) begin
          fail($sformatf("write to an address never requested: %h", beat_addr));
        end else if (written.exists(beat_addr)) begin
          fail($sformatf("second write to %h", beat_addr));
        end else if (beat.data != pattern(beat_addr)) begin
          fail($sformatf("write data mismatch at %h", beat_addr));
        end
        memory[beat_addr] = beat.data;
        written[beat_addr] = 1'b1;
      end else if (beat.strb == 32'd0) begin
        strobe_zero_beats++;
      end else begin
        fail("partial write strobe");
      end
      if (beat.last != (aw_queue[0].due == int'(aw_queue[0].len))) begin
        fail("wlast does not match awlen");
      end
      if (beat.last) begin
        void'(aw_queue.pop_front());
        b_due.push_back(noc_cycle + 3 + int'($urandom % 30));
        b_err_queue.push_back(traffic_errors && chance(4));
      end else begin
        aw_queue[0].due++;
      end
    end

    // write responses in order
    if (bvalid && bready) begin
      void'(b_due.pop_front());
      void'(b_err_queue.pop_front());
    end

    // read data in order, one beat a cycle at most
    if (rvalid && rready) begin
      if (rlast) begin
        void'(read_queue.pop_front());
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end

    prev_awvalid = awvalid;
    prev_awready = awready;
    prev_awaddr  = awaddr;
    prev_awlen   = awlen;
    prev_arvalid = arvalid;
    prev_arready = arready;
    prev_araddr  = araddr;
    prev_arlen   = arlen;
    prev_wvalid  = wvalid;
    prev_wready  = wready;
    prev_wdata   = wdata;
    prev_wlast   = wlast;
    prev_wstrb   = wstrb;

    // The interconnect is reset with the NoC domain and forgets every burst.
    if (!rst_noc_n) begin
      read_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      b_due.delete();
      b_err_queue.delete();
      read_beat = 0;
    end

    // drive the slave outputs for the next cycle
    awready <= stall_mode ? chance(10) : chance(70);
    wready  <= stall_mode ? chance(10) : chance(80);
    arready <= chance(60);
    if (b_due.size() > 0 && (!bvalid || bready) && b_due[0] <= noc_cycle) begin
      bvalid <= 1'b1;
      bresp  <= b_err_queue[0] ? 2'b10 : 2'b00;
      if (b_err_queue[0]) begin
        errors_sent++;
      end
      b_err_queue[0] = 1'b0;
    end else if (bvalid && bready) begin
      bvalid <= 1'b0;
    end
    if (read_queue.size() > 0 && read_queue[0].due <= noc_cycle && chance(85)) begin
      logic [34:0] addr;
      bit          error_beat;
      addr = read_queue[0].addr + 35'(read_beat);
      error_beat = traffic_errors && chance(2);
      rvalid <= 1'b1;
      if (memory.exists(addr)) begin
        rdata <= memory[addr];
      end else begin
        rdata <= pattern(addr);
      end
      rresp  <= error_beat ? 2'b10 : 2'b00;
      rlast  <= read_beat == int'(read_queue[0].len);
      if (error_beat) begin
        errors_sent++;
      end
    end else begin
      rvalid <= 1'b0;
    end
    if (!rst_noc_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end
  end

  // The read model counts a beat as sent only when rready takes it, so a
  // beat offered into a reset is not sent twice.
  always @(posedge clk_noc) begin
    if (rvalid && !rready && rst_noc_n) begin
      fail("rready low out of reset");
    end
  end

  // No valid or ready while the reset pin is low, checked 1 ps after any
  // change of them and confirmed 1 ps later, so that a reset edge in the
  // same time step as the check is not taken for a fault
  function automatic bit axi_active();
    return !rst_noc_n && (awvalid || wvalid || arvalid || bready || rready);
  endfunction

  always @(rst_noc_n, awvalid, wvalid, arvalid, bready, rready) begin
    #1;
    if (axi_active()) begin
      #1;
      if (axi_active()) begin
        fail($sformatf("AXI valid or ready while rst_noc_n is low: aw %b w %b ar %b b %b r %b",
                       awvalid, wvalid, arvalid, bready, rready));
      end
    end
  end

  // ==========================================================================
  // Clients (clk_core)
  // ==========================================================================
  typedef struct { logic [34:0] addr; logic [2:0] len; int beat; } request_t;

  request_t    rd_outstanding [2][$];
  request_t    wr_data_queue [2][$];
  request_t    wr_done_queue [2][$];
  logic        rd_req_pending [2];
  logic        wr_req_pending [2];
  logic [34:0] wr_next_addr [2];
  bit          traffic_on = 1'b0;
  int          reads_done = 0;
  int          writes_done = 0;
  int          error_pulses = 0;
  int          aborts = 0;
  int          drops = 0;
  logic        link_up_prev = 1'b0;
  logic        link_up_prev2 = 1'b0;

  logic        rd_ready_prev [2] = '{1'b0, 1'b0};
  logic        rd_state_prev = 1'b0;

  for (genvar c = 0; c < 2; c++) begin : g_client
    assign rd_req_valid[c] = rd_req_pending[c] & link_up;
    assign wr_req_valid[c] = wr_req_pending[c] & link_up;

    always @(posedge clk_core) begin
      // handshakes of this edge
      if (rd_req_valid[c] && rd_req_ready[c]) begin
        rd_outstanding[c].push_back('{rd_req_addr[c], rd_req_len[c], 0});
        rd_req_pending[c] <= 1'b0;
      end
      // a beat is sent only after a cycle of ready, and always taken
      if (rd_data_valid[c] && !rd_ready_prev[c]) begin
        fail($sformatf("read data for client %0d sent without ready in the cycle before", c));
      end
      rd_ready_prev[c] <= rd_data_ready[c];
      if (rd_data_valid[c]) begin
        if (rd_outstanding[c].size() == 0) begin
          fail($sformatf("read data for client %0d with no request", c));
        end else begin
          request_t head;
          head = rd_outstanding[c][0];
          if (rd_data[c] != pattern(head.addr + 35'(head.beat))) begin
            fail($sformatf("read data mismatch, client %0d addr %h beat %0d got %h want %h", c, head.addr, head.beat, rd_data[c][63:0], pattern(head.addr + 35'(head.beat)) >> 0));
          end
          if (rd_data_last[c] != (head.beat == int'(head.len))) begin
            fail($sformatf("rd_data_last wrong, client %0d", c));
          end
          if (head.beat == int'(head.len)) begin
            void'(rd_outstanding[c].pop_front());
            reads_done++;
          end else begin
            rd_outstanding[c][0].beat++;
          end
        end
      end
      if (wr_req_valid[c] && wr_req_ready[c]) begin
        wr_data_queue[c].push_back('{wr_req_addr[c], wr_req_len[c], 0});
        wr_done_queue[c].push_back('{wr_req_addr[c], wr_req_len[c], 0});
        for (int k = 0; k <= int'(wr_req_len[c]); k++) begin
          intended[wr_req_addr[c] + 35'(k)] = 1'b1;
        end
        wr_req_pending[c] <= 1'b0;
        wr_next_addr[c] <= wr_req_addr[c] + 35'(wr_req_len[c]) + 35'd1;
      end
      if (wr_data_valid[c] && wr_data_ready[c]) begin
        if (wr_data_queue[c].size() == 0) begin
          fail($sformatf("write data of client %0d taken before its request", c));
        end else if (wr_data[c] != pattern(wr_data_queue[c][0].addr + 35'(wr_data_queue[c][0].beat))) begin
          fail("bench write data sequencing");
        end else if (wr_data_queue[c][0].beat == int'(wr_data_queue[c][0].len)) begin
          void'(wr_data_queue[c].pop_front());
        end else begin
          wr_data_queue[c][0].beat++;
        end
      end
      if (wr_done[c]) begin
        if (wr_done_queue[c].size() == 0) begin
          fail($sformatf("wr_done for client %0d with no burst", c));
        end else begin
          request_t head;
          head = wr_done_queue[c].pop_front();
          for (int k = 0; k <= int'(head.len); k++) begin
            if (!written.exists(head.addr + 35'(k))) begin
              fail($sformatf("wr_done before the write of %h reached memory", head.addr + 35'(k)));
            end
          end
          writes_done++;
        end
      end

      // Clients forget everything when the link falls or the core resets.
      if (core_reset || !link_up) begin
        if (rd_outstanding[0].size() + rd_outstanding[1].size() + wr_done_queue[0].size() + wr_done_queue[1].size() > 0 && c == 0) begin
          drops++;
        end
        rd_outstanding[c].delete();
        wr_data_queue[c].delete();
        wr_done_queue[c].delete();
        rd_req_pending[c] <= 1'b0;
        wr_req_pending[c] <= 1'b0;
      end else if (traffic_on) begin
        if ((!rd_req_pending[c] || rd_req_ready[c]) && chance(read_rate[c])) begin
          rd_req_pending[c] <= 1'b1;
          rd_req_addr[c] <= READ_BASE + 35'($urandom % 4096);
          rd_req_len[c] <= c == 0 ? 3'd7 : luma_flood ? 3'd0 : 3'($urandom % 8);
        end
        if ((!wr_req_pending[c] || wr_req_ready[c]) && chance(c == 0 ? 8 : 20)) begin
          wr_req_pending[c] <= 1'b1;
          wr_req_addr[c] <= (wr_req_valid[c] && wr_req_ready[c])
                          ? wr_req_addr[c] + 35'(wr_req_len[c]) + 35'd1 : wr_next_addr[c];
          wr_req_len[c] <= c == 0 ? 3'd0 : 3'(7 - ($urandom % 3) * 3);
        end
      end

      // data valid and read ready for the next cycle
      wr_data_valid[c] <= (wr_data_queue[c].size() > 0 || wr_req_pending[c]) && chance(75) && !core_reset;
      rd_data_ready[c] <= reader_stall ? chance(3) : chance(c == 0 ? 85 : 70);
    end

    // data side: beats of accepted bursts, and sometimes the first beat of a
    // request not yet accepted
    always_comb begin
      if (wr_data_queue[c].size() > 0) begin
        wr_data[c] = pattern(wr_data_queue[c][0].addr + 35'(wr_data_queue[c][0].beat));
      end else begin
        wr_data[c] = pattern(wr_req_addr[c]);
      end
    end

  end

  // ==========================================================================
  // Read arbitration: state first, luma ahead once it has waited LUMA_AGE
  // cycles, and every burst reserves exactly its own beats
  // ==========================================================================
  localparam int LUMA_AGE           = 255;
  localparam int LUMA_BOUND         = LUMA_AGE + 400;
  localparam int LUMA_BOUND_STALLED = LUMA_AGE + 1200;

  int luma_wait = 0;
  int luma_wait_max = 0;
  int luma_aged_grants = 0;
  int short_room_grants = 0;
  int bursts_in_flight_max = 0;
  int rd_free;

  always @(posedge clk_core) begin
    // The turn is chosen a cycle ahead, so a state request that has just
    // risen may still see one luma grant.
    rd_state_prev <= rd_req_valid[0];
    if (rd_req_valid[1] && rd_req_ready[1] && rd_req_valid[0] && rd_state_prev && luma_wait < LUMA_AGE) begin
      fail($sformatf("luma read granted ahead of a state read after %0d cycles of waiting", luma_wait));
    end
    if (rd_req_valid[0] && rd_req_ready[0] && rd_req_valid[1] && luma_wait >= LUMA_AGE) begin
      fail($sformatf("state read granted while a luma read has waited %0d cycles", luma_wait));
    end
    if (rd_req_valid[1] && rd_req_ready[1] && rd_req_valid[0]) begin
      luma_aged_grants++;
    end
    // free entries after the burst still in the request register
    rd_free = int'(dut.u_core.rd_credit)
            - (dut.u_core.rd_request_valid ? int'(dut.u_core.rd_request_cmd[2:0]) + 1 : 0);
    if ((rd_req_valid[0] && rd_req_ready[0]) || (rd_req_valid[1] && rd_req_ready[1])) begin
      if (rd_free < int'(rd_req_ready[1] ? rd_req_len[1] : rd_req_len[0]) + 1) begin
        fail($sformatf("read burst of %0d beats granted with %0d free entries",
                       (rd_req_ready[1] ? rd_req_len[1] : rd_req_len[0]) + 1, rd_free));
      end
      if (rd_free < 8) begin
        short_room_grants++;
      end
    end
    if (rd_outstanding[0].size() + rd_outstanding[1].size() > bursts_in_flight_max) begin
      bursts_in_flight_max = rd_outstanding[0].size() + rd_outstanding[1].size();
    end
    if (rd_req_valid[1] && !rd_req_ready[1]) begin
      luma_wait++;
      if (luma_wait > luma_wait_max) begin
        luma_wait_max = luma_wait;
      end
      // A reader that takes 3% of its beats returns credits so slowly that
      // the wait is set by the reader, not by the arbitration.
      if (luma_wait == (reader_stall ? LUMA_BOUND_STALLED : LUMA_BOUND)) begin
        fail($sformatf("luma read waited %0d cycles", luma_wait));
      end
    end else begin
      luma_wait = 0;
    end
  end

  // status checks
  int core_reset_cycles = 0;
  int noc_low_cycles = 0;

  always @(posedge clk_core) begin
    core_reset_cycles = core_reset ? core_reset_cycles + 1 : 0;
    noc_low_cycles = rst_noc_n ? 0 : noc_low_cycles + 1;
    if (link_up && (core_reset_cycles > 2 || noc_low_cycles > 14)) begin
      fail("link_up high while a reset is held");
    end
    if (!link_up && (rd_data_valid[0] || rd_data_valid[1] || wr_done[0] || wr_done[1]
                     || rd_req_ready[0] || rd_req_ready[1] || wr_req_ready[0] || wr_req_ready[1]
                     || wr_data_ready[0] || wr_data_ready[1])) begin
      fail("client handshake while link_up is low");
    end
    if (link_abort) begin
      aborts++;
      if (!(link_up_prev2 && !link_up_prev)) begin
        fail("link_abort without the link falling");
      end
    end
    if (link_up_prev2 && !link_up_prev && !link_abort && !core_reset && core_reset_cycles == 0
        && u_core_sync.stage == 3'b000) begin
      fail("link fell without core reset and without link_abort");
    end
    if (mem_error) begin
      error_pulses++;
    end
    link_up_prev2 <= link_up_prev;
    link_up_prev  <= link_up;
  end

  // ==========================================================================
  // Crossing values: one bit changes per source cycle while the far side runs
  // ==========================================================================
  function automatic int changed_bits(input logic [6:0] old_value, input logic [6:0] new_value);
    return $countones(old_value ^ new_value);
  endfunction

  logic [6:0] core_sent [4];
  logic [6:0] noc_sent [7];
  logic [6:0] core_now [4];
  logic [6:0] noc_now [7];

  always_comb begin
    core_now[0] = {3'd0, dut.u_rd_cmd.write_gray};
    core_now[1] = {3'd0, dut.u_wr_cmd.write_gray};
    core_now[2] = dut.wr_ram_write_gray;
    core_now[3] = {5'd0, dut.core_phase};
    noc_now[0]  = {3'd0, dut.u_rd_cmd.read_gray};
    noc_now[1]  = {3'd0, dut.u_wr_cmd.read_gray};
    noc_now[2]  = dut.wr_ram_read_gray;
    noc_now[3]  = dut.rd_ram_write_gray;
    noc_now[4]  = {1'b0, dut.write_done_gray};
    noc_now[5]  = {3'd0, dut.read_error_gray};
    noc_now[6]  = {5'd0, dut.noc_phase};
  end

  always @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (changed_bits(core_sent[i], core_now[i]) > 1 && (dut.noc_phase == 2'b00 || i == 3)) begin
        fail($sformatf("core crossing value %0d jumped %h to %h while the NoC side runs", i, core_sent[i], core_now[i]));
      end
      core_sent[i] = core_now[i];
    end
  end

  always @(posedge clk_noc) begin
    for (int i = 0; i < 7; i++) begin
      if (changed_bits(noc_sent[i], noc_now[i]) > 1 && (dut.core_phase == 2'b00 || i == 6)) begin
        fail($sformatf("NoC crossing value %0d jumped %h to %h while the core side runs", i, noc_sent[i], noc_now[i]));
      end
      noc_sent[i] = noc_now[i];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int resets_core = 0;
  int resets_noc = 0;
  int resets_both = 0;
  int busy_at_reset = 0;

  task automatic wait_link(input string where);
    int waited;
    waited = 0;
    while (!link_up) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("link did not come back after %s", where));
        $finish;
      end
    end
  endtask

  // kind: 0 core, 1 NoC, 2 both
  task automatic apply_reset(input int kind, input int length_ps);
    int skew;
    if (rd_outstanding[0].size() + rd_outstanding[1].size() + wr_done_queue[0].size() + wr_done_queue[1].size() > 0) begin
      busy_at_reset++;
    end
    skew = int'($urandom % 3000);
    case (kind)
      0: begin
        resets_core++;
        rst_core_n = 1'b0;
        #(length_ps);
        rst_core_n = 1'b1;
      end
      1: begin
        resets_noc++;
        rst_noc_n = 1'b0;
        #(length_ps);
        rst_noc_n = 1'b1;
      end
      default: begin
        resets_both++;
        if (chance(50)) begin
          rst_core_n = 1'b0;
          #(skew);
          rst_noc_n = 1'b0;
        end else begin
          rst_noc_n = 1'b0;
          #(skew);
          rst_core_n = 1'b0;
        end
        #(length_ps);
        if (chance(50)) begin
          rst_core_n = 1'b1;
          #(skew);
          rst_noc_n = 1'b1;
        end else begin
          rst_noc_n = 1'b1;
          #(skew);
          rst_core_n = 1'b1;
        end
      end
    endcase
  endtask

  task automatic drain_and_check(input string where);
    traffic_on = 1'b0;
    stall_mode = 1'b0;
    repeat (3000) @(posedge clk_core);
    for (int c = 0; c < 2; c++) begin
      if (rd_outstanding[c].size() != 0 || wr_done_queue[c].size() != 0 || wr_data_queue[c].size() != 0) begin
        fail($sformatf("%s: client %0d left with %0d reads and %0d writes outstanding", where, c,
                       rd_outstanding[c].size(), wr_done_queue[c].size()));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < 2; c++) begin
      rd_req_pending[c] = 1'b0;
      wr_req_pending[c] = 1'b0;
      wr_next_addr[c] = WRITE_BASE[c];
      wr_req_addr[c] = WRITE_BASE[c];
      rd_req_addr[c] = READ_BASE;
      rd_req_len[c] = 3'd0;
      wr_req_len[c] = 3'd0;
    end
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    bvalid  = 1'b0;
    rvalid  = 1'b0;
    bresp   = 2'b00;
    rresp   = 2'b00;
    rlast   = 1'b0;
    rdata   = '0;

    // power-up: both resets
    #(RESET_MIN_PS + 20000);
    rst_core_n = 1'b1;
    #(3000);
    rst_noc_n = 1'b1;
    wait_link("power-up");

    // phase 1: traffic with error responses, every response counted
    traffic_errors = 1'b1;
    traffic_on = 1'b1;
    repeat (6000) @(posedge clk_core);
    traffic_errors = 1'b0;
    drain_and_check("first traffic");
    if (error_pulses != errors_sent || errors_sent == 0) begin
      fail($sformatf("mem_error pulses %0d against %0d error responses", error_pulses, errors_sent));
    end
    $display("phase 1: %0d reads, %0d writes, %0d error responses", reads_done, writes_done, errors_sent);

    // phase 1b: state reads back to back, luma reads of every length
    read_rate = '{100, 30};
    traffic_on = 1'b1;
    repeat (20000) @(posedge clk_core);
    drain_and_check("state flood");
    $display("phase 1b: luma waited at most %0d cycles, %0d luma grants ahead of state, %0d grants with fewer than 8 free entries",
             luma_wait_max, luma_aged_grants, short_room_grants);
    if (luma_aged_grants == 0 || short_room_grants == 0) begin
      fail("the luma age limit or a short reservation was never exercised");
    end

    // phase 1c: single-beat luma reads back to back, more than 24 bursts in flight
    luma_flood = 1'b1;
    read_rate = '{0, 100};
    traffic_on = 1'b1;
    repeat (4000) @(posedge clk_core);
    drain_and_check("luma flood");
    luma_flood = 1'b0;
    read_rate = '{20, 10};
    $display("phase 1c: at most %0d read bursts in flight", bursts_in_flight_max);
    if (bursts_in_flight_max <= 24) begin
      fail("no more than 24 read bursts were in flight");
    end

    // phase 2: each reset kind swept over a transfer between the clocks
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 36; step++) begin
        traffic_on = 1'b1;
        wait_link("sweep");
        repeat (40 + $urandom % 200) @(posedge clk_core);
        @(posedge clk_core iff (wr_data_valid[1] && wr_data_ready[1]) || (rd_req_valid[0] && rd_req_ready[0]));
        #(step * 311);
        apply_reset(kind, step % 4 == 0 ? RESET_MIN_PS : RESET_MIN_PS + int'($urandom % 30000));
        wait_link("swept reset");
      end
    end

    // phase 3: a reset of one domain swept over the handshake of the other
    for (int step = 0; step < 48; step++) begin
      traffic_on = 1'b1;
      wait_link("handshake sweep");
      repeat (20 + $urandom % 100) @(posedge clk_core);
      apply_reset(step % 2, RESET_MIN_PS);
      #(step * 457);
      apply_reset(1 - step % 2, RESET_MIN_PS + int'($urandom % 5000));
    end

    // phase 4: random resets from random traffic states, with NoC stalls
    for (int i = 0; i < 60; i++) begin
      traffic_on = 1'b1;
      stall_mode = chance(30);
      reader_stall = chance(25);
      wait_link("random");
      repeat ($urandom % 1500) @(posedge clk_core);
      #($urandom % 1250);
      apply_reset(int'($urandom % 3), chance(30) ? RESET_MIN_PS : RESET_MIN_PS + int'($urandom % 60000));
    end
    stall_mode = 1'b0;
    reader_stall = 1'b0;
    wait_link("last random reset");

    // phase 5: quiet traffic after all resets, nothing may be lost
    errors_sent = 0;
    error_pulses = 0;
    traffic_errors = 1'b1;
    traffic_on = 1'b1;
    repeat (6000) @(posedge clk_core);
    traffic_errors = 1'b0;
    drain_and_check("final traffic");
    if (error_pulses != errors_sent || errors_sent == 0) begin
      fail($sformatf("final mem_error pulses %0d against %0d error responses", error_pulses, errors_sent));
    end

    $display("resets: core %0d, NoC %0d, both %0d, %0d with traffic outstanding, %0d dropped work",
             resets_core, resets_noc, resets_both, busy_at_reset, drops);
    $display("link_abort pulses %0d", aborts);
    $display("reads %0d, writes %0d, beats sent with wstrb 0: %0d", reads_done, writes_done, strobe_zero_beats);
    if (resets_noc + resets_both > 0 && aborts == 0) begin
      fail("no link_abort seen");
    end
    if (strobe_zero_beats == 0) begin
      fail("no write drain with wstrb 0 was exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    fail("watchdog");
    $finish;
  end

endmodule
