// ----------------------------------------------------------------------------
// bgc_tb_axi_memory.sv  AXI4 slave memory model with protocol checks
// ----------------------------------------------------------------------------

module bgc_tb_axi_memory (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_core_n,
  input  logic                   stall_enable,
  input  logic                   hold_reads,
  input  logic                   hold_writes,
  input  logic                   layout_check_enable,
  input  logic [11:0]            mem_base,
  input  longint                 state_limit,

  input  logic [39:0]            awaddr,
  input  logic [7:0]             awlen,
  input  logic                   awvalid,
  output logic                   awready,
  input  logic [255:0]           wdata,
  input  logic [31:0]            wstrb,
  input  logic                   wlast,
  input  logic                   wvalid,
  output logic                   wready,
  output logic [1:0]             bresp,
  output logic                   bvalid,
  input  logic                   bready,
  input  logic [39:0]            araddr,
  input  logic [7:0]             arlen,
  input  logic                   arvalid,
  output logic                   arready,
  output logic [255:0]           rdata,
  output logic [1:0]             rresp,
  output logic                   rlast,
  output logic                   rvalid,
  input  logic                   rready,

  output logic                   read_busy,
  output int                     state_bursts,
  output int                     luma_bursts,
  output longint unsigned        cycle_count,
  output longint unsigned        oldest_issue
);

  import bgc_tb_pkg::*;

  // protocol failures, printed a few times at most
  int reports;

  // state beats stored, for the count of pixels held in the design
  longint state_beats_written;

  function automatic void memory_failure(input string message);
    if (reports < 20) begin
      reports = reports + 1;
      report_failure(message);
    end else begin
      count_failure();
    end
  endfunction

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int              TABLE_BITS      = 17;
  localparam int              TABLE_SIZE      = 1 << TABLE_BITS;
  localparam int              QUEUE_SIZE      = 256;
  localparam int              INJECT_SIZE     = 64;
  localparam longint unsigned LATENCY         = 128;
  localparam longint unsigned DRAIN_WINDOW    = 4096;
  localparam longint unsigned NONE            = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [1:0]      OKAY            = 2'b00;
  localparam logic [1:0]      SLVERR          = 2'b10;
  localparam logic [1:0]      DECERR          = 2'b11;

  // ==========================================================================
  // Sparse memory: open-addressed table of 256-bit words by beat address
  // ==========================================================================

  logic [34:0]  table_key  [TABLE_SIZE];
  logic         table_used [TABLE_SIZE];
  logic [255:0] table_data [TABLE_SIZE];
  int           table_count;

  function automatic int find_slot(input logic [34:0] key);
    logic [63:0] product;
    int          slot;
    product = {29'd0, key} * 64'h9E37_79B9_7F4A_7C15;
    slot = int'(product[63:64-TABLE_BITS]);
    while (table_used[slot] && table_key[slot] != key) begin
      slot = (slot + 1) % TABLE_SIZE;
    end
    return slot;
  endfunction

  function automatic logic word_written(input logic [34:0] key);
    return table_used[find_slot(key)];
  endfunction

  function automatic logic [255:0] read_word(input logic [34:0] key);
    int slot;
    slot = find_slot(key);
    if (table_used[slot]) begin
      return table_data[slot];
    end
    return '0;
  endfunction

  task automatic write_word(input logic [34:0] key, input logic [255:0] data, input logic [31:0] strobe);
    int slot;
    if (strobe == '0) begin
      return;
    end
    slot = find_slot(key);
    if (!table_used[slot]) begin
      if (table_count >= TABLE_SIZE / 2) begin
        memory_failure("AXI memory model is full");
        return;
      end
      table_used[slot] = 1'b1;
      table_key[slot] = key;
      table_data[slot] = '0;
      table_count = table_count + 1;
    end
    for (int b = 0; b < 32; b++) begin
      if (strobe[b]) begin
        table_data[slot][8*b +: 8] = data[8*b +: 8];
      end
    end
  endtask

  // ==========================================================================
  // Transaction queues (circular)
  // ==========================================================================

  // read bursts
  logic [34:0]     read_address [QUEUE_SIZE];
  logic [2:0]      read_length  [QUEUE_SIZE];
  longint unsigned read_issued  [QUEUE_SIZE];
  int              read_head;
  int              read_count;
  int              read_beat;
  logic            read_started;
  logic [1:0]      read_status;

  // write addresses
  logic [34:0]     write_address [QUEUE_SIZE];
  logic [2:0]      write_length  [QUEUE_SIZE];
  int              write_region  [QUEUE_SIZE];
  longint unsigned write_issued  [QUEUE_SIZE];
  int              write_head;
  int              write_count;
  int              write_beat;

  // write data beats not yet matched to an address
  logic [255:0]    data_word   [QUEUE_SIZE];
  logic [31:0]     data_strobe [QUEUE_SIZE];
  logic            data_last   [QUEUE_SIZE];
  longint unsigned data_time   [QUEUE_SIZE];
  int              data_head;
  int              data_count;

  // write responses
  longint unsigned response_due    [QUEUE_SIZE];
  longint unsigned response_issued [QUEUE_SIZE];
  int              response_head;
  int              response_count;
  logic            response_started;
  logic [1:0]      response_status;

  // ==========================================================================
  // Error injection
  // ==========================================================================

  int unsigned read_inject  [INJECT_SIZE];
  logic        read_armed   [INJECT_SIZE];
  logic        read_keyed   [INJECT_SIZE];
  logic [34:0] read_key     [INJECT_SIZE];
  logic [1:0]  read_reply   [INJECT_SIZE];
  int unsigned write_inject [INJECT_SIZE];
  logic        write_armed  [INJECT_SIZE];
  logic [1:0]  write_reply  [INJECT_SIZE];
  int          read_inject_count;
  int          write_inject_count;
  int unsigned read_responses;
  int unsigned write_responses;
  int unsigned read_errors_sent;
  int unsigned write_errors_sent;

  // Called by the testbench for an error-injection line of the case. Kind 1
  // answers the read burst of the given number, kind 2 the write response
  // of the given number, and kind 3 the next read burst of state segment
  // index of the given buffer set, at the base in force when armed.
  task automatic arm_error(input int kind, input int unsigned index, input logic decode, input logic buffer_set);
    logic [39:0] address;
    if ((kind == 1 || kind == 3) && read_inject_count < INJECT_SIZE) begin
      address = {mem_base, 28'd0} + (buffer_set ? 40'h00_1000_0000 : 40'd0) + 40'(index) * 40'd256;
      read_inject[read_inject_count] = index;
      read_armed[read_inject_count] = 1'b1;
      read_keyed[read_inject_count] = kind == 3;
      read_key[read_inject_count] = address[39:5];
      read_reply[read_inject_count] = decode ? DECERR : SLVERR;
      read_inject_count = read_inject_count + 1;
      if (kind == 1 && index < read_responses) begin
        $display("NOTE read error %0d armed after %0d read responses, so it is never sent", index, read_responses);
      end
    end else if (kind == 2 && write_inject_count < INJECT_SIZE) begin
      write_inject[write_inject_count] = index;
      write_armed[write_inject_count] = 1'b1;
      write_reply[write_inject_count] = decode ? DECERR : SLVERR;
      write_inject_count = write_inject_count + 1;
      if (index < write_responses) begin
        $display("NOTE write error %0d armed after %0d write responses, so it is never sent", index, write_responses);
      end
    end else begin
      memory_failure($sformatf("error injection of kind %0d is not understood", kind));
    end
  endtask

  function automatic logic [1:0] take_read_error(input int unsigned index, input logic [34:0] key);
    logic [1:0] reply;
    reply = OKAY;
    for (int i = 0; i < read_inject_count; i++) begin
      if (read_armed[i] && (read_keyed[i] ? read_key[i] == key : read_inject[i] == index)) begin
        read_armed[i] = 1'b0;
        reply = read_reply[i];
      end
    end
    return reply;
  endfunction

  function automatic logic [1:0] take_write_error(input int unsigned index);
    logic [1:0] reply;
    reply = OKAY;
    for (int i = 0; i < write_inject_count; i++) begin
      if (write_armed[i] && write_inject[i] == index) begin
        write_armed[i] = 1'b0;
        reply = write_reply[i];
      end
    end
    return reply;
  endfunction

  function automatic int unused_injections();
    int unused;
    unused = 0;
    for (int i = 0; i < read_inject_count; i++) begin
      unused = unused + int'(read_armed[i]);
    end
    for (int i = 0; i < write_inject_count; i++) begin
      unused = unused + int'(write_armed[i]);
    end
    return unused;
  endfunction

  // ==========================================================================
  // Burst checks
  // ==========================================================================

  // The address map follows the memory layout of the specification: state
  // sets below BASE + 0x2000_0000, luma sets in the next 32 MiB.
  localparam int REGION_STATE   = 0;
  localparam int REGION_LUMA    = 1;
  localparam int REGION_UNKNOWN = 2;

  function automatic int check_burst(input string channel, input logic [39:0] address, input logic [7:0] length,
                                     input logic is_write);
    logic [39:0] offset;
    if (address[4:0] != 5'd0) begin
      memory_failure($sformatf("AXI %s address %h is not 32-byte aligned", channel, address));
    end
    if (length > 8'd7) begin
      memory_failure($sformatf("AXI %s length %0d is above 7", channel, length));
    end
    if (int'(address[11:5]) + int'(length) >= 128) begin
      memory_failure($sformatf("AXI %s burst at %h of %0d beats crosses a 4 KiB boundary", channel, address, length + 1));
    end
    if (!layout_check_enable) begin
      return REGION_UNKNOWN;
    end
    offset = address - {mem_base, 28'd0};
    if (offset < 40'h00_2000_0000) begin
      if (length != 8'd7 || offset[7:0] != 8'd0) begin
        memory_failure($sformatf("AXI %s state burst at %h of %0d beats is not one aligned 16-pixel segment",
                                 channel, address, length + 1));
      end
      if (longint'(offset[27:0]) >= state_limit) begin
        memory_failure($sformatf("AXI %s state burst at %h lies beyond every frame size used", channel, address));
      end
      return REGION_STATE;
    end
    if (offset < 40'h00_2200_0000) begin
      if (is_write && length != 8'd0) begin
        memory_failure($sformatf("AXI %s luma burst at %h has %0d beats, not one", channel, address, length + 1));
      end
      if (longint'(offset[23:0]) >= state_limit / 16) begin
        memory_failure($sformatf("AXI %s luma burst at %h lies beyond every frame size used", channel, address));
      end
      return REGION_LUMA;
    end
    memory_failure($sformatf("AXI %s address %h lies outside the state and luma buffers", channel, address));
    return REGION_UNKNOWN;
  endfunction

  // Every state word keeps bits 127:120 zero and its modes in order of
  // weight (bits 40i+39:40i+24 of mode i).
  function automatic void check_state_beat(input logic [34:0] beat_address, input logic [255:0] data);
    logic [127:0] word;
    for (int half = 0; half < 2; half++) begin
      word = data[128*half +: 128];
      if (word[127:120] != 8'd0 || word[39:24] < word[79:64] || word[79:64] < word[119:104]) begin
        memory_failure($sformatf("AXI state word at %h has nonzero spare bits or modes out of weight order: %h",
                                 {beat_address, 5'd0} + 40'(16 * half), word));
      end
    end
  endfunction

  // ==========================================================================
  // Channel stalls for the NoC stall run
  // ==========================================================================

  int unsigned address_stretch;
  int unsigned data_stretch;
  int unsigned read_stretch;
  logic        address_open;
  logic        data_open;
  logic        read_open;

  // ==========================================================================
  // Handshake stability
  // ==========================================================================

  logic            ar_waiting;
  logic [39:0]     ar_held_address;
  logic [7:0]      ar_held_length;
  logic            aw_waiting;
  logic [39:0]     aw_held_address;
  logic [7:0]      aw_held_length;
  logic            w_waiting;
  logic [255:0]    w_held_data;
  logic [31:0]     w_held_strobe;
  logic            w_held_last;
  longint unsigned core_reset_cycle;
  logic            core_reset_seen;
  longint unsigned now;

  initial begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      table_used[i] = 1'b0;
    end
    table_count = 0;
    reports = 0;
    read_inject_count = 0;
    write_inject_count = 0;
    read_responses = 0;
    write_responses = 0;
    read_errors_sent = 0;
    write_errors_sent = 0;
    state_bursts = 0;
    luma_bursts = 0;
    state_beats_written = 0;
    now = 0;
    core_reset_seen = 1'b0;
    core_reset_cycle = 0;
    cycle_count = 0;
    clear_transactions();
    awready = 1'b1;
    wready = 1'b1;
    arready = 1'b1;
    rvalid = 1'b0;
    bvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
    bresp = OKAY;
    read_busy = 1'b0;
    oldest_issue = NONE;
  end

  task automatic clear_transactions();
    read_head = 0;
    read_count = 0;
    read_beat = 0;
    read_started = 1'b0;
    read_status = OKAY;
    write_head = 0;
    write_count = 0;
    write_beat = 0;
    data_head = 0;
    data_count = 0;
    response_head = 0;
    response_count = 0;
    response_started = 1'b0;
    response_status = OKAY;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    address_open = 1'b1;
    data_open = 1'b1;
    read_open = 1'b1;
    address_stretch = 0;
    data_stretch = 0;
    read_stretch = 0;
  endtask

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    core_reset_cycle = now;
  end

  // ==========================================================================
  // Slave
  // ==========================================================================

  always @(posedge clk) begin
    logic [255:0]    random_word;
    longint unsigned oldest;
    int              slot;
    int              region;

    now = now + 1;
    cycle_count <= now;
    for (int i = 0; i < 8; i++) begin
      random_word[32*i +: 32] = $urandom;
    end

    if (!rst_n) begin
      // A NoC reset discards every outstanding transaction, memory stays.
      clear_transactions();
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      rdata <= random_word;
      rresp <= OKAY;
      rlast <= 1'b0;
      bresp <= OKAY;
      awready <= 1'b1;
      wready <= 1'b1;
      arready <= 1'b1;
      read_busy <= 1'b0;
      oldest_issue <= NONE;
    end else begin

      // valid held until ready, payload stable
      if (ar_waiting && (!arvalid || araddr != ar_held_address || arlen != ar_held_length)) begin
        memory_failure("AXI arvalid dropped or its payload changed before arready");
      end
      if (aw_waiting && (!awvalid || awaddr != aw_held_address || awlen != aw_held_length)) begin
        memory_failure("AXI awvalid dropped or its payload changed before awready");
      end
      if (w_waiting && (!wvalid || wdata != w_held_data || wstrb != w_held_strobe || wlast != w_held_last)) begin
        memory_failure("AXI wvalid dropped or its payload changed before wready");
      end
      ar_waiting = arvalid && !arready;
      ar_held_address = araddr;
      ar_held_length = arlen;
      aw_waiting = awvalid && !awready;
      aw_held_address = awaddr;
      aw_held_length = awlen;
      w_waiting = wvalid && !wready;
      w_held_data = wdata;
      w_held_strobe = wstrb;
      w_held_last = wlast;

      // read address
      if (arvalid && arready) begin
        void'(check_burst("read", araddr, arlen, 1'b0));
        if (read_count == QUEUE_SIZE) begin
          memory_failure("AXI memory model: too many outstanding reads");
        end else begin
          slot = (read_head + read_count) % QUEUE_SIZE;
          read_address[slot] = araddr[39:5];
          read_length[slot] = arlen[2:0];
          read_issued[slot] = now;
          read_count = read_count + 1;
        end
      end

      // write address
      if (awvalid && awready) begin
        region = check_burst("write", awaddr, awlen, 1'b1);
        state_bursts = state_bursts + int'(region == REGION_STATE);
        luma_bursts = luma_bursts + int'(region == REGION_LUMA);
        if (write_count == QUEUE_SIZE) begin
          memory_failure("AXI memory model: too many outstanding write bursts");
        end else begin
          slot = (write_head + write_count) % QUEUE_SIZE;
          write_address[slot] = awaddr[39:5];
          write_length[slot] = awlen[2:0];
          write_region[slot] = region;
          write_issued[slot] = now;
          write_count = write_count + 1;
        end
      end

      // write data
      if (wvalid && wready) begin
        if (wstrb != '1 && wstrb != '0) begin
          memory_failure($sformatf("AXI wstrb %h is neither all ones nor zero", wstrb));
        end
        if (wstrb == '0 && !(core_reset_seen && (!rst_core_n || now - core_reset_cycle < DRAIN_WINDOW))) begin
          memory_failure("AXI write beat with wstrb zero outside the drain of a core reset");
        end
        if (data_count == QUEUE_SIZE) begin
          memory_failure("AXI memory model: too many write beats ahead of their address");
        end else begin
          slot = (data_head + data_count) % QUEUE_SIZE;
          data_word[slot] = wdata;
          data_strobe[slot] = wstrb;
          data_last[slot] = wlast;
          data_time[slot] = now;
          data_count = data_count + 1;
        end
      end

      // read data taken
      if (rvalid && !rready) begin
        memory_failure("AXI rready low while read data is offered");
      end
      if (rvalid && rready) begin
        if (read_beat == int'(read_length[read_head])) begin
          read_head = (read_head + 1) % QUEUE_SIZE;
          read_count = read_count - 1;
          read_beat = 0;
          read_started = 1'b0;
        end else begin
          read_beat = read_beat + 1;
        end
      end

      // write response taken
      if (bvalid && bready) begin
        response_head = (response_head + 1) % QUEUE_SIZE;
        response_count = response_count - 1;
        response_started = 1'b0;
      end

      // data beats to memory in address order
      while (write_count > 0 && data_count > 0) begin
        write_word(write_address[write_head] + 35'(write_beat), data_word[data_head], data_strobe[data_head]);
        if (write_region[write_head] == REGION_STATE && data_strobe[data_head] != '0) begin
          check_state_beat(write_address[write_head] + 35'(write_beat), data_word[data_head]);
          state_beats_written = state_beats_written + 1;
        end
        if (data_last[data_head] != (write_beat == int'(write_length[write_head]))) begin
          memory_failure($sformatf("AXI wlast %0d on beat %0d of a %0d-beat burst at %h", data_last[data_head],
                                   write_beat, write_length[write_head] + 1, {write_address[write_head], 5'd0}));
        end
        if (write_beat == int'(write_length[write_head])) begin
          if (response_count == QUEUE_SIZE) begin
            memory_failure("AXI memory model: too many pending write responses");
          end else begin
            slot = (response_head + response_count) % QUEUE_SIZE;
            response_due[slot] = (data_time[data_head] > write_issued[write_head] ? data_time[data_head]
                                                                                 : write_issued[write_head]) + LATENCY;
            response_issued[slot] = write_issued[write_head];
            response_count = response_count + 1;
          end
          write_head = (write_head + 1) % QUEUE_SIZE;
          write_count = write_count - 1;
          write_beat = 0;
        end else begin
          write_beat = write_beat + 1;
        end
        data_head = (data_head + 1) % QUEUE_SIZE;
        data_count = data_count - 1;
      end

      // read data out, first beat LATENCY cycles after the address
      if (rvalid && !rready) begin
        // hold the offered beat
      end else if (read_count > 0 && now + 1 >= read_issued[read_head] + LATENCY) begin
        if (!read_started) begin
          read_started = 1'b1;
          read_status = take_read_error(read_responses, read_address[read_head]);
          read_responses = read_responses + 1;
          if (read_status != OKAY) begin
            read_errors_sent = read_errors_sent + 1;
            $display("NOTE read error %s sent on read burst %0d at %h", read_status == DECERR ? "DECERR" : "SLVERR",
                     read_responses - 1, {read_address[read_head], 5'd0});
          end
        end
        // Every word that the design reads was written earlier in the run.
        if (!word_written(read_address[read_head] + 35'(read_beat))) begin
          memory_failure($sformatf("AXI read of never-written memory at %h",
                                   {read_address[read_head] + 35'(read_beat), 5'd0}));
        end
        rvalid <= 1'b1;
        rdata <= read_word(read_address[read_head] + 35'(read_beat));
        rresp <= read_status;
        rlast <= (read_beat == int'(read_length[read_head]));
      end else begin
        rvalid <= 1'b0;
        rdata <= random_word;
        rresp <= 2'(random_word[1:0]);
        rlast <= random_word[2];
      end

      // write response out
      if (bvalid && !bready) begin
        // hold the offered response
      end else if (response_count > 0 && now + 1 >= response_due[response_head]) begin
        if (!response_started) begin
          response_started = 1'b1;
          response_status = take_write_error(write_responses);
          write_responses = write_responses + 1;
          if (response_status != OKAY) begin
            write_errors_sent = write_errors_sent + 1;
            $display("NOTE write error sent on write burst %0d", write_responses - 1);
          end
        end
        bvalid <= 1'b1;
        bresp <= response_status;
      end else begin
        bvalid <= 1'b0;
        bresp <= 2'(random_word[4:3]);
      end

      // ready stretches
      if (stall_enable) begin
        if (address_stretch == 0) begin
          address_open = !address_open;
          address_stretch = $urandom_range(1500, 100);
        end
        if (data_stretch == 0) begin
          data_open = !data_open;
          data_stretch = $urandom_range(1500, 100);
        end
        address_stretch = address_stretch - 1;
        data_stretch = data_stretch - 1;
        awready <= address_open && !hold_writes;
        wready <= data_open && !hold_writes;
      end else begin
        awready <= !hold_writes;
        wready <= !hold_writes;
      end

      // Short read address stalls let the matcher's one- and two-beat
      // bursts fill the read command FIFO to its last entry.
      if (stall_enable) begin
        if (read_stretch == 0) begin
          read_open = !read_open;
          read_stretch = read_open ? $urandom_range(600, 40) : $urandom_range(200, 20);
        end
        read_stretch = read_stretch - 1;
        arready <= read_open && !hold_reads;
      end else begin
        arready <= !hold_reads;
      end

      // activity seen by the tready check
      read_busy <= read_count > 0;
      oldest = NONE;
      if (read_count > 0 && read_issued[read_head] < oldest) begin
        oldest = read_issued[read_head];
      end
      if (write_count > 0 && write_issued[write_head] < oldest) begin
        oldest = write_issued[write_head];
      end
      if (data_count > 0 && data_time[data_head] < oldest) begin
        oldest = data_time[data_head];
      end
      if (response_count > 0 && response_issued[response_head] < oldest) begin
        oldest = response_issued[response_head];
      end
      oldest_issue <= oldest;
    end
  end

endmodule
