// ----------------------------------------------------------------------------
// bgc_mem_noc.sv  Memory port, NoC clock half and AXI4 master
// ----------------------------------------------------------------------------

module bgc_mem_noc (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rst_n,

  // link handshake
  input  logic [1:0]   core_phase,
  output logic [1:0]   noc_phase,
  output logic         clear,

  // command FIFOs, pop side
  output logic         rd_cmd_pop,
  input  logic         rd_cmd_valid,
  input  logic [37:0]  rd_cmd_data,
  output logic         wr_cmd_pop,
  input  logic         wr_cmd_valid,
  input  logic [37:0]  wr_cmd_data,

  // write data RAM, read port
  output logic         wr_ram_enable,
  output logic [5:0]   wr_ram_addr,
  input  logic [255:0] wr_ram_data,
  input  logic [6:0]   wr_ram_write_gray,
  output logic [6:0]   wr_ram_read_gray,

  // read data RAM, write port
  output logic         rd_ram_enable,
  output logic [5:0]   rd_ram_addr,
  output logic [255:0] rd_ram_data,
  output logic [6:0]   rd_ram_write_gray,

  // response counts to the core side
  output logic [5:0]   write_done_gray,
  output logic [3:0]   read_error_gray,
  output logic [3:0]   write_error_gray,

  // AXI4 master
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // ------------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------------
  logic       run;
  logic       draining;
  logic       idle;
  logic [5:0] pending_reads;
  logic [5:0] pending_writes;

  bgc_link_state u_link (
    .clk           (clk),
    .reset         (reset),
    .partner_phase (core_phase),
    .drain_done    (idle),
    .phase         (noc_phase),
    .run           (run),
    .draining      (draining),
    .clear         (clear)
  );

  // A core reset alone holds the link down only after every issued burst
  // has ended on the bus.
  assign idle = (pending_reads == 6'd0) & (pending_writes == 6'd0);

  // Responses are always taken out of reset
  assign m_axi_rready = rst_n & ~reset;
  assign m_axi_bready = rst_n & ~reset;

  // ------------------------------------------------------------------------
  // Read address
  // ------------------------------------------------------------------------
  logic        ar_valid;
  logic [34:0] ar_addr;
  logic [2:0]  ar_len;
  logic        ar_load;
  logic        r_valid;
  logic        r_last;
  logic        r_error;

  assign ar_load    = run & rd_cmd_valid & ~ar_valid;
  assign rd_cmd_pop = ar_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (m_axi_arready & m_axi_arvalid) begin
      ar_valid <= 1'b0;
    end
  end

  // Read address clock
  logic ar_clk;

  bgc_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= rd_cmd_data[37:3];
    ar_len  <= rd_cmd_data[2:0];
  end

  assign m_axi_arvalid = ar_valid & rst_n;
  assign m_axi_araddr  = {ar_addr, 5'd0};
  assign m_axi_arlen   = {5'd0, ar_len};

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_reads <= 6'd0;
    end else begin
      pending_reads <= pending_reads + {5'd0, ar_load} - {5'd0, r_valid & r_last};
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  // Every beat is registered and written to the read data RAM in the next
  // cycle. The core reserved the space when it issued the burst.
  //
  // Only r_valid takes the handshake, because rready carries the raw reset
  // pin. The data registers load on every rvalid, and the counts advance
  // from r_valid, so a fall of the pin can drop a beat but never tear a
  // count.
  logic [6:0] rd_alloc;
  logic [6:0] rd_alloc_next;
  logic [3:0] read_error_count;
  logic [3:0] read_error_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  // Read data clock
  logic r_clk;

  bgc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid & ~reset),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    rd_ram_data <= m_axi_rdata;
    r_last      <= m_axi_rlast;
    r_error     <= |m_axi_rresp;
  end

  assign rd_ram_enable   = r_valid;
  assign rd_ram_addr     = rd_alloc[5:0];
  assign rd_alloc_next   = rd_alloc + {6'd0, r_valid};
  assign read_error_next = read_error_count + {3'd0, r_valid & r_error};

  // The pointer is published on the edge that writes the beat.
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_alloc          <= 7'd0;
      rd_ram_write_gray <= 7'd0;
      read_error_count  <= 4'd0;
      read_error_gray   <= 4'd0;
    end else begin
      rd_alloc          <= rd_alloc_next;
      rd_ram_write_gray <= rd_alloc_next ^ (rd_alloc_next >> 1);
      read_error_count  <= read_error_next;
      read_error_gray   <= read_error_next ^ (read_error_next >> 1);
    end
  end

  // ------------------------------------------------------------------------
  // Write address
  // ------------------------------------------------------------------------
  // A burst is issued only once all of its beats are in the write data RAM.
  logic [6:0]  wr_write_sync;
  logic [6:0]  wr_write_count;
  logic [6:0]  wr_claim;
  logic [6:0]  wr_available;
  logic        aw_valid;
  logic [34:0] aw_addr;
  logic [2:0]  aw_len;
  logic        aw_load;
  logic        len_full;
  logic        len_valid;
  logic [2:0]  len_head;
  logic        b_valid;
  logic        b_error;

  bgc_sync #(
    .WIDTH (7)
  ) u_wr_write_sync (
    .clk (clk),
    .d   (wr_ram_write_gray),
    .q   (wr_write_sync)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      wr_write_count[i] <= ^(wr_write_sync >> i);
    end
  end

  assign wr_available = wr_write_count - wr_claim;
  assign aw_load      = run & wr_cmd_valid & ~aw_valid & ~len_full
                      & (wr_available > {4'd0, wr_cmd_data[2:0]});
  assign wr_cmd_pop   = aw_load;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_claim <= 7'd0;
    end else if (aw_load) begin
      wr_claim <= wr_claim + {4'd0, wr_cmd_data[2:0]} + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_valid <= 1'b0;
    end else if (aw_load) begin
      aw_valid <= 1'b1;
    end else if (m_axi_awready & m_axi_awvalid) begin
      aw_valid <= 1'b0;
    end
  end

  // Write address clock
  logic aw_clk;

  bgc_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= wr_cmd_data[37:3];
    aw_len  <= wr_cmd_data[2:0];
  end

  assign m_axi_awvalid = aw_valid & rst_n;
  assign m_axi_awaddr  = {aw_addr, 5'd0};
  assign m_axi_awlen   = {5'd0, aw_len};

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_writes <= 6'd0;
    end else begin
      pending_writes <= pending_writes + {5'd0, aw_load} - {5'd0, b_valid};
    end
  end

  // ------------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------------
  logic         w_issue;
  logic         w_issue_last;
  logic [2:0]   w_beat;
  logic [6:0]   w_read_count;
  logic [6:0]   w_read_next;
  logic         w_stage_valid;
  logic         w_stage_last;
  logic         w_out_valid;
  logic         w_out_last;
  logic         w_out_strobe;
  logic [255:0] w_out_data;
  logic         w_out_pop;
  logic         w_move;

  // Burst lengths in issue order
  bgc_tag_fifo #(
    .WIDTH      (3),
    .DEPTH_LOG2 (1)
  ) u_len (
    .clk       (clk),
    .clear     (reset),
    .push      (aw_load),
    .push_data (wr_cmd_data[2:0]),
    .pop       (w_issue & w_issue_last),
    .full      (len_full),
    .valid     (len_valid),
    .head      (len_head)
  );

  // The pop leaves out the raw reset pin, which gates wvalid alone. A beat
  // popped while the pin is low belongs to traffic that the NoC reset
  // discards at both ends.
  assign w_out_pop    = w_out_valid & m_axi_wready;
  assign w_move       = w_stage_valid & (~w_out_valid | w_out_pop);
  assign w_issue      = len_valid & (~w_stage_valid | ~w_out_valid | w_out_pop);
  assign w_issue_last = w_beat == len_head;
  assign w_read_next  = w_read_count + 7'd1;

  assign wr_ram_enable = w_issue;
  assign wr_ram_addr   = w_read_count[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      w_beat <= 3'd0;
    end else if (w_issue) begin
      w_beat <= w_issue_last ? 3'd0 : w_beat + 3'd1;
    end
  end

  // RAM read pointer, published once the beat has left the RAM
  always_ff @(posedge clk) begin
    if (clear) begin
      w_read_count     <= 7'd0;
      wr_ram_read_gray <= 7'd0;
    end else begin
      if (w_issue) begin
        w_read_count <= w_read_next;
      end
      wr_ram_read_gray <= w_read_count ^ (w_read_count >> 1);
    end
  end

  // RAM output stage
  always_ff @(posedge clk) begin
    if (reset) begin
      w_stage_valid <= 1'b0;
    end else if (w_issue | w_move) begin
      w_stage_valid <= w_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (w_issue) begin
      w_stage_last <= w_issue_last;
    end
  end

  // Output register. Beats sent while the core is in reset carry no strobe.
  always_ff @(posedge clk) begin
    if (reset) begin
      w_out_valid <= 1'b0;
    end else if (w_move | w_out_pop) begin
      w_out_valid <= w_move;
    end
  end

  // Write data clock
  logic w_out_clk;

  bgc_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_move),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    w_out_data   <= wr_ram_data;
    w_out_last   <= w_stage_last;
    w_out_strobe <= ~draining;
  end

  assign m_axi_wvalid = w_out_valid & rst_n;
  assign m_axi_wdata  = w_out_data;
  assign m_axi_wlast  = w_out_last;
  assign m_axi_wstrb  = {32{w_out_strobe}};

  // ------------------------------------------------------------------------
  // Write response
  // ------------------------------------------------------------------------
  logic [5:0] write_done_count;
  logic [5:0] write_done_next;
  logic [3:0] write_error_count;
  logic [3:0] write_error_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_error <= |m_axi_bresp;
  end

  assign write_done_next  = write_done_count + {5'd0, b_valid};
  assign write_error_next = write_error_count + {3'd0, b_valid & b_error};

  always_ff @(posedge clk) begin
    if (clear) begin
      write_done_count  <= 6'd0;
      write_done_gray   <= 6'd0;
      write_error_count <= 4'd0;
      write_error_gray  <= 4'd0;
    end else begin
      write_done_count  <= write_done_next;
      write_done_gray   <= write_done_next ^ (write_done_next >> 1);
      write_error_count <= write_error_next;
      write_error_gray  <= write_error_next ^ (write_error_next >> 1);
    end
  end

endmodule
