// ----------------------------------------------------------------------------
// bgc_pixel_path_tb.sv  Pixel path bench with a client-side memory
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bgc_pixel_path_tb;

  `include "bgc_lane_model.svh"

  localparam int  MAX_PIXELS     = 96 * 64;
  localparam int  READ_LATENCY   = 190;
  localparam int  WRITE_LATENCY  = 190;
  localparam int  LATENCY_LIMIT  = 18;

  logic clk = 1'b0;
  logic reset;

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Pixel path, wired as in the top level
  // --------------------------------------------------------------------------
  logic         link_up;
  logic         link_abort;
  logic         mem_error;
  logic [31:0]  s_tdata;
  logic         s_tvalid;
  logic         s_tready;
  logic [1:0]   s_tuser;
  logic [31:0]  m_tdata;
  logic         m_tvalid;
  logic         m_tlast;
  logic [2:0]   m_tuser;

  logic         fit_valid;
  logic [19:0]  fit_a;
  logic [19:0]  fit_b;
  logic [39:0]  fit_tx;
  logic [39:0]  fit_ty;

  logic         config_write;
  logic [7:0]   config_addr;
  logic [23:0]  config_data;
  logic         frame_begin;
  logic         frame_begin_abort;
  logic         frame_last_pixel;
  logic         frame_output_end;
  logic [11:0]  luma_rows_done;
  logic         frame_start;
  logic         frame_abort;
  logic         frame_restart;
  logic         match_enable;
  logic         frame_parity;
  logic         model_fallback;
  logic         memory_error;
  logic [11:0]  frame_width;
  logic [11:0]  frame_height;
  logic [11:0]  mem_base;
  logic [7:0]   grid_x0;
  logic [7:0]   grid_y0;
  logic [4:0]   grid_columns;
  logic [4:0]   grid_rows;
  logic [5:0]   grid_column_step;
  logic [5:0]   grid_row_step;
  logic [7:0]   fit_hypotheses;
  logic [8:0]   fit_min_inliers;
  logic [4:0]   fit_threshold;
  logic [15:0]  fit_seed;
  logic [15:0]  match_budget;
  logic [3:0]   lane_alpha;
  logic [3:0]   lane_rho;
  logic [7:0]   lane_match_factor;
  logic [7:0]   lane_new_variance;
  logic [15:0]  lane_new_weight;
  logic [15:0]  lane_background_weight;
  logic [7:0]   lane_min_variance;
  logic [19:0]  model_a;
  logic [19:0]  model_b;
  logic [39:0]  model_tx;
  logic [39:0]  model_ty;

  logic         pixel_advance;
  logic         pixel_stall;
  logic         pipeline_busy;
  logic         pixel_valid;
  logic         pixel_first;
  logic         pixel_row_first;
  logic [7:0]   pixel_value;
  logic         pixel_row_last;
  logic         pixel_frame_last;
  logic [3:0]   pixel_x_low;
  logic         warp_valid;
  logic         warp_inside;
  logic [11:0]  warp_sx;
  logic [11:0]  warp_sy;
  logic [14:0]  warp_tag;
  logic         warp_busy;
  logic         tile_busy;
  logic         lane_ready;
  logic         lane_valid;
  logic         lane_has_state;
  logic [119:0] lane_state;
  logic [14:0]  lane_tag;
  logic         lane_busy;
  logic         write_idle;
  logic         code_valid;
  logic [2:0]   code;
  logic         code_first;
  logic         code_row_last;
  logic         code_frame_last;
  logic [1:0]   code_lane;

  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [34:0]  rd_req_addr;
  logic [2:0]   rd_req_len;
  logic         rd_data_valid;
  logic         rd_data_ready;
  logic [255:0] rd_data;
  logic         rd_data_last;
  logic         wr_req_valid  [2];
  logic         wr_req_ready  [2];
  logic [34:0]  wr_req_addr   [2];
  logic [2:0]   wr_req_len    [2];
  logic         wr_data_valid [2];
  logic         wr_data_ready [2];
  logic [255:0] wr_data       [2];
  logic         wr_done       [2];

  assign pipeline_busy = pixel_valid || warp_busy || tile_busy || lane_busy;

  bgc_stream_in u_stream_in (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .s_axis_tdata(s_tdata), .s_axis_tvalid(s_tvalid), .s_axis_tready(s_tready), .s_axis_tuser(s_tuser),
    .link_up(link_up), .link_abort(link_abort),
    .config_write(config_write), .config_addr(config_addr), .config_data(config_data),
    .frame_width(frame_width), .frame_height(frame_height), .mem_base(mem_base), .frame_parity(frame_parity),
    .pipeline_busy(pipeline_busy), .frame_begin(frame_begin), .frame_begin_abort(frame_begin_abort),
    .frame_last_pixel(frame_last_pixel), .pixel_advance(pixel_advance), .pixel_stall(pixel_stall),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first), .pixel_row_first(pixel_row_first), .pixel_value(pixel_value),
    .pixel_row_last(pixel_row_last), .pixel_frame_last(pixel_frame_last), .pixel_x_low(pixel_x_low),
    .wr_req_valid(wr_req_valid[0]), .wr_req_ready(wr_req_ready[0]), .wr_req_addr(wr_req_addr[0]),
    .wr_req_len(wr_req_len[0]), .wr_data_valid(wr_data_valid[0]), .wr_data_ready(wr_data_ready[0]),
    .wr_data(wr_data[0]), .wr_done(wr_done[0]), .luma_rows_done(luma_rows_done)
  );

  bgc_config u_config (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .config_write(config_write), .config_addr(config_addr), .config_data(config_data),
    .frame_begin(frame_begin), .frame_begin_abort(frame_begin_abort), .link_abort(link_abort),
    .mem_error(mem_error), .frame_output_end(frame_output_end),
    .fit_valid(fit_valid), .fit_a(fit_a), .fit_b(fit_b), .fit_tx(fit_tx), .fit_ty(fit_ty),
    .frame_start(frame_start), .frame_abort(frame_abort), .frame_restart(frame_restart),
    .match_enable(match_enable), .frame_parity(frame_parity), .model_fallback(model_fallback),
    .memory_error(memory_error), .frame_width(frame_width), .frame_height(frame_height), .mem_base(mem_base),
    .grid_x0(grid_x0), .grid_y0(grid_y0), .grid_columns(grid_columns), .grid_rows(grid_rows),
    .grid_column_step(grid_column_step), .grid_row_step(grid_row_step), .fit_hypotheses(fit_hypotheses),
    .fit_min_inliers(fit_min_inliers), .fit_threshold(fit_threshold), .fit_seed(fit_seed),
    .match_budget(match_budget), .lane_alpha(lane_alpha), .lane_rho(lane_rho),
    .lane_match_factor(lane_match_factor), .lane_new_variance(lane_new_variance),
    .lane_new_weight(lane_new_weight), .lane_background_weight(lane_background_weight),
    .lane_min_variance(lane_min_variance), .model_a(model_a), .model_b(model_b), .model_tx(model_tx),
    .model_ty(model_ty)
  );

  bgc_warp #(.TAG_WIDTH(15)) u_warp (
    .clk(clk), .reset(reset), .scan_en(1'b0), .advance(pixel_advance), .kill(frame_abort),
    .model_a(model_a), .model_b(model_b), .model_tx(model_tx), .model_ty(model_ty),
    .frame_width(frame_width), .frame_height(frame_height),
    .in_valid(pixel_valid), .in_first(pixel_first), .in_row_first(pixel_row_first),
    .in_tag({pixel_x_low, pixel_frame_last, pixel_row_last, pixel_first, pixel_value}),
    .out_valid(warp_valid), .out_inside(warp_inside), .out_sx(warp_sx), .out_sy(warp_sy), .out_tag(warp_tag),
    .busy(warp_busy)
  );

  bgc_tile_cache #(.TAG_WIDTH(15)) u_tile_cache (
    .clk(clk), .reset(reset), .scan_en(1'b0), .frame_start(frame_start), .frame_abort(frame_abort),
    .frame_restart(frame_restart), .link_up(link_up), .write_idle(write_idle),
    .frame_width(frame_width), .frame_height(frame_height), .mem_base(mem_base), .frame_parity(frame_parity),
    .model_a(model_a), .model_b(model_b), .model_tx(model_tx), .model_ty(model_ty),
    .pixel_valid(warp_valid), .pixel_inside(warp_inside), .pixel_sx(warp_sx), .pixel_sy(warp_sy),
    .pixel_first(warp_tag[8]), .pixel_tag(warp_tag), .pixel_advance(pixel_advance), .pixel_stall(pixel_stall),
    .lane_ready(lane_ready), .lane_valid(lane_valid), .lane_has_state(lane_has_state),
    .lane_state(lane_state), .lane_tag(lane_tag), .busy(tile_busy),
    .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
    .rd_req_len(rd_req_len), .rd_data_valid(rd_data_valid), .rd_data_ready(rd_data_ready),
    .rd_data(rd_data), .rd_data_last(rd_data_last)
  );

  bgc_update_lane u_update_lane (
    .clk(clk), .reset(reset), .scan_en(1'b0), .kill(frame_abort), .link_up(link_up),
    .alpha(lane_alpha), .rho(lane_rho), .match_factor(lane_match_factor), .new_variance(lane_new_variance),
    .new_weight(lane_new_weight), .background_weight(lane_background_weight),
    .min_variance(lane_min_variance), .mem_base(mem_base), .frame_parity(frame_parity),
    .in_valid(lane_valid), .in_has_state(lane_has_state), .in_state(lane_state), .in_pixel(lane_tag[7:0]),
    .in_first(lane_tag[8]), .in_row_last(lane_tag[9]), .in_frame_last(lane_tag[10]),
    .in_x_low(lane_tag[14:11]), .in_ready(lane_ready),
    .code_valid(code_valid), .code(code), .code_first(code_first), .code_row_last(code_row_last),
    .code_frame_last(code_frame_last), .code_lane(code_lane),
    .wr_req_valid(wr_req_valid[1]), .wr_req_ready(wr_req_ready[1]), .wr_req_addr(wr_req_addr[1]),
    .wr_req_len(wr_req_len[1]), .wr_data_valid(wr_data_valid[1]), .wr_data_ready(wr_data_ready[1]),
    .wr_data(wr_data[1]), .wr_done(wr_done[1]), .write_idle(write_idle), .busy(lane_busy)
  );

  bgc_stream_out u_stream_out (
    .clk(clk), .reset(reset), .scan_en(1'b0), .code_valid(code_valid), .code(code), .code_first(code_first),
    .code_row_last(code_row_last), .code_frame_last(code_frame_last), .code_lane(code_lane),
    .model_fallback(model_fallback), .memory_error(memory_error), .frame_output_end(frame_output_end),
    .m_axis_tdata(m_tdata), .m_axis_tvalid(m_tvalid), .m_axis_tlast(m_tlast), .m_axis_tuser(m_tuser)
  );

  // --------------------------------------------------------------------------
  // Client-side memory
  // --------------------------------------------------------------------------
  typedef struct {
    longint addr;
    int     beats;
    longint due;
  } burst_t;

  logic [255:0] memory [longint];
  burst_t       read_queue [$];
  burst_t       write_queue [2][$];
  longint       done_queue [2][$];
  int           read_beat;
  int           write_beat [2];
  longint       cycle = 0;
  bit           memory_stall = 1'b0;
  int           errors = 0;
  longint       stall_cycles = 0;
  int           reads_issued = 0;

  function automatic logic [255:0] memory_read(input longint addr);
    return memory.exists(addr) ? memory[addr] : '0;
  endfunction

  // Counters move on the falling edge, so every rising-edge process sees
  // the same values.
  always @(negedge clk) begin
    cycle++;
    if (!pixel_advance || pixel_stall || !link_up) begin
      stall_cycles++;
    end
  end

  // fill register and its spare: a beat never arrives with both taken
  int spare_beats = 0;

  always @(posedge clk) begin
    if (u_tile_cache.receive && u_tile_cache.fill_hold && u_tile_cache.spare_valid) begin
      $error("state beat arrived with the fill register and its spare taken");
      errors++;
    end
    if (u_tile_cache.receive && u_tile_cache.fill_hold) begin
      spare_beats++;
    end
  end

  always @(posedge clk) begin
    if (reset || !link_up) begin
      read_queue.delete();
      read_beat     = 0;
      rd_data_valid <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        write_queue[c].delete();
        done_queue[c].delete();
        write_beat[c] = 0;
        wr_done[c] <= 1'b0;
      end
      if (!reset && (rd_req_valid || wr_req_valid[0] || wr_req_valid[1] || wr_data_valid[0] || wr_data_valid[1])) begin
        $error("client request while the link is down");
        errors++;
      end
    end else begin
      // read client 0: a beat is sent only after a cycle of ready, and taken
      if (rd_data_valid) begin
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end
      if (rd_req_valid && rd_req_ready) begin
        read_queue.push_back('{longint'(rd_req_addr), int'(rd_req_len) + 1, cycle + READ_LATENCY});
        reads_issued++;
      end
      if (rd_data_ready && (read_queue.size() != 0) && (read_queue[0].due <= cycle) && !(memory_stall && ($urandom_range(0, 2) == 0))) begin
        rd_data_valid <= 1'b1;
        rd_data       <= memory_read(read_queue[0].addr + read_beat);
        rd_data_last  <= read_beat == read_queue[0].beats - 1;
      end else begin
        rd_data_valid <= 1'b0;
      end

      // write clients
      for (int c = 0; c < 2; c++) begin
        if (wr_data_valid[c] && wr_data_ready[c]) begin
          if (write_queue[c].size() == 0) begin
            $error("client %0d: write data without an accepted request", c);
            errors++;
          end else begin
            memory[write_queue[c][0].addr + write_beat[c]] = wr_data[c];
            write_beat[c]++;
            if (write_beat[c] == write_queue[c][0].beats) begin
              void'(write_queue[c].pop_front());
              write_beat[c] = 0;
              done_queue[c].push_back(cycle + WRITE_LATENCY);
            end
          end
        end
        if (wr_req_valid[c] && wr_req_ready[c]) begin
          write_queue[c].push_back('{longint'(wr_req_addr[c]), int'(wr_req_len[c]) + 1, 0});
        end
        if ((done_queue[c].size() != 0) && (done_queue[c][0] <= cycle)) begin
          void'(done_queue[c].pop_front());
          wr_done[c] <= 1'b1;
        end else begin
          wr_done[c] <= 1'b0;
        end
      end
    end
    rd_req_ready     <= !(memory_stall && ($urandom_range(0, 3) == 0));
    wr_req_ready[0]  <= !(memory_stall && ($urandom_range(0, 3) == 0));
    wr_req_ready[1]  <= !(memory_stall && ($urandom_range(0, 3) == 0));
    wr_data_ready[0] <= !(memory_stall && ($urandom_range(0, 3) == 0));
    wr_data_ready[1] <= !(memory_stall && ($urandom_range(0, 3) == 0));
  end

  // --------------------------------------------------------------------------
  // Reference of the frame rules
  // --------------------------------------------------------------------------
  typedef struct {
    logic [31:0] data;
    bit          last;
    logic [2:0]  user;
    bit          truncatable;
    bit          error_free;
    int          frame;
    int          beat;
  } expected_t;

  expected_t      expected [$];
  logic [119:0]   reference_state [2][MAX_PIXELS];
  logic [7:0]     image [MAX_PIXELS];
  lane_settings_t settings;
  lane_settings_t shadow_settings;
  int             width = 1920;
  int             height = 1080;
  int             shadow_width = 1920;
  int             shadow_height = 1080;
  int             base = 0;
  int             shadow_base = 0;
  bit             shadow_restart = 1'b0;
  bit             restart_pending = 1'b1;
  bit             previous_restart = 1'b1;
  bit             previous_complete = 1'b0;
  int             previous_parity = 0;
  int             frame_count = 0;
  longint         model [4] = '{65536, 0, 0, 0};
  longint         accept_cycle [longint];
  longint         accept_stalls [longint];
  int             latency_max = 0;
  int             latency_count = 0;
  int             beats_out = 0;
  int             frames_checked = 0;
  int             last_pixel_accept = -100;

  function automatic int scene(input int frame, input int x, input int y);
    int u;
    int v;
    int value;
    u     = x + 3 * frame;
    v     = y - 2 * frame;
    value = 40 + ((u * 3 + v * 5) & 63) + (((u ^ v) >> 2) & 31) * 2;
    if ((x >= (8 * frame) % 80) && (x < (8 * frame) % 80 + 10) && (y >= 20) && (y < 28)) begin
      value = 240;
    end
    value = value + int'($urandom_range(0, 2)) - 1;
    return value;
  endfunction

  // Expected codes and states of one frame, in the order the block sees it.
  task automatic reference_frame(input int frame_id, input bit restart, input bit fallback, input int parity,
                                 input bit truncatable, input bit error_expected);
    logic [31:0] beat_data;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        longint       source_x;
        longint       source_y;
        bit           has_state;
        logic [119:0] state;
        logic [2:0]   pixel_code;
        source_x  = (model[0] * x - model[1] * y + model[2] + 32768) >>> 16;
        source_y  = (model[1] * x + model[0] * y + model[3] + 32768) >>> 16;
        has_state = !restart && (source_x >= 0) && (source_x < width) && (source_y >= 0) && (source_y < height);
        state     = has_state ? reference_state[1 - parity][source_y * width + source_x] : '0;
        lane_update(settings, has_state, state, int'(image[y * width + x]), reference_state[parity][y * width + x],
                    pixel_code);
        beat_data[8 * (x % 4) +: 8] = {5'd0, pixel_code};
        if (x % 4 == 3) begin
          expected_t entry;
          entry.data        = beat_data;
          entry.last        = x == width - 1;
          entry.user        = {1'b0, fallback, (x == 3) && (y == 0)};
          entry.truncatable = truncatable;
          entry.error_free  = !error_expected;
          entry.frame       = frame_id;
          entry.beat        = (y * width + x) / 4;
          if (error_expected && (x == width - 1) && (y == height - 1)) begin
            entry.user[2]    = 1'b1;
            entry.error_free = 1'b1;
          end
          expected.push_back(entry);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!reset && m_tvalid) begin
      bit done;
      done = 1'b0;
      while (!done) begin
        if (expected.size() == 0) begin
          $error("output beat %0d with nothing expected: %h", beats_out, m_tdata);
          errors++;
          done = 1'b1;
        end else begin
          expected_t entry;
          logic [2:0] mask;
          entry = expected[0];
          mask  = entry.error_free ? 3'b111 : 3'b011;
          if ((m_tdata == entry.data) && (m_tlast == entry.last) && ((m_tuser & mask) == (entry.user & mask))) begin
            longint key;
            key = longint'(entry.frame) * 100000 + entry.beat;
            if (accept_cycle.exists(key) && (accept_stalls[key] == stall_cycles)) begin
              int latency;
              latency = int'(cycle - accept_cycle[key]);
              if (latency > latency_max) begin
                latency_max = latency;
              end
              latency_count++;
              if (latency > LATENCY_LIMIT) begin
                $error("frame %0d beat %0d: latency %0d", entry.frame, entry.beat, latency);
                errors++;
              end
            end
            void'(expected.pop_front());
            done = 1'b1;
          end else if (entry.truncatable && m_tuser[0]) begin
            int frame;
            frame = entry.frame;
            while ((expected.size() != 0) && (expected[0].frame == frame)) begin
              void'(expected.pop_front());
            end
          end else begin
            $error("frame %0d beat %0d: got %h last %0d user %b, expected %h last %0d user %b", entry.frame,
                   entry.beat, m_tdata, m_tlast, m_tuser, entry.data, entry.last, entry.user);
            errors++;
            void'(expected.pop_front());
            done = 1'b1;
          end
        end
      end
      beats_out++;
    end
  end

  // --------------------------------------------------------------------------
  // Input driver
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge, where tready is stable for the next
  // rising edge, so the driver and the block agree on every acceptance.
  task automatic send_beat(input logic [31:0] data, input logic [1:0] user, input int spacing, input longint key);
    @(negedge clk);
    if (!user[1]) begin
      while (cycle - last_pixel_accept < spacing) begin
        @(negedge clk);
      end
    end
    s_tvalid = 1'b1;
    s_tdata  = data;
    s_tuser  = user;
    while (!s_tready) begin
      @(negedge clk);
    end
    @(posedge clk);
    if (!user[1]) begin
      last_pixel_accept = int'(cycle);
      if (key >= 0) begin
        accept_cycle[key]  = cycle;
        accept_stalls[key] = stall_cycles;
      end
    end
    @(negedge clk);
    s_tvalid = 1'b0;
  endtask

  task automatic write_register(input int addr, input int value);
    send_beat({8'(addr), 24'(value)}, 2'b10, 0, -1);
    case (addr)
      1: begin
        shadow_width  = value & 12'hFFF;
        shadow_height = value >> 12;
      end
      2: shadow_base = value;
      8: begin
        shadow_settings.alpha        = ((value & 15) == 0) ? 1 : value & 15;
        shadow_settings.rho          = (((value >> 4) & 15) == 0) ? 1 : (value >> 4) & 15;
        shadow_settings.match_factor = (value >> 8) & 255;
        shadow_settings.new_variance = (value >> 16) & 255;
      end
      9: shadow_settings.new_weight = value & 16'hFFFF;
      10: begin
        shadow_settings.background_weight = value & 16'hFFFF;
        shadow_settings.min_variance      = (value >> 16) & 255;
      end
      11: shadow_restart = value & 1;
      default: ;
    endcase
  endtask

  task automatic set_fit(input bit valid, input longint a, input longint b, input longint tx, input longint ty);
    @(negedge clk);
    fit_valid = valid;
    fit_a     = 20'(a);
    fit_b     = 20'(b);
    fit_tx    = 40'(tx);
    fit_ty    = 40'(ty);
  endtask

  // Compares the state and luma that the last complete frame left in memory.
  task automatic check_memory();
    int mismatches;
    if (!previous_complete) begin
      return;
    end
    mismatches = 0;
    for (int pixel = 0; pixel < width * height; pixel++) begin
      longint       state_addr;
      longint       luma_addr;
      logic [255:0] word;
      state_addr = ((longint'(base + previous_parity) & 4095) << 23) + pixel / 2;
      word       = memory_read(state_addr);
      if (word[128 * (pixel % 2) +: 128] != {8'd0, reference_state[previous_parity][pixel]}) begin
        mismatches++;
      end
      luma_addr = ((longint'(base + 2) & 4095) << 23) + (longint'(previous_parity) << 19) + pixel / 32;
      word      = memory_read(luma_addr);
      if (word[8 * (pixel % 32) +: 8] != image[pixel]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("frame %0d: %0d state or luma words differ in memory", frame_count - 1, mismatches);
      errors++;
    end
    if (luma_rows_done != 12'(height)) begin
      $error("frame %0d: luma_rows_done %0d", frame_count - 1, luma_rows_done);
      errors++;
    end
    frames_checked++;
  endtask

  // One frame: abort_after cuts it short by the next start of frame,
  // drop_after takes the link down after that many beats.
  task automatic run_frame(input int spacing, input int abort_after, input int drop_after, input int config_at,
                           input int error_at);
    bit restart;
    bit fallback;
    int parity;
    int frame_id;
    int beats;

    check_memory();

    // start of frame rules
    restart = restart_pending || shadow_restart || !previous_complete && (frame_count != 0)
              || (shadow_width != width) || (shadow_height != height);
    width    = shadow_width;
    height   = shadow_height;
    base     = shadow_base;
    settings = shadow_settings;
    if (restart || previous_restart) begin
      model    = '{65536, 0, 0, 0};
      fallback = 1'b1;
    end else if (fit_valid) begin
      model    = '{longint'($signed(fit_a)), longint'($signed(fit_b)), longint'($signed(fit_tx)),
                   longint'($signed(fit_ty))};
      fallback = 1'b0;
    end else begin
      fallback = 1'b1;
    end
    restart_pending  = 1'b0;
    shadow_restart   = 1'b0;
    previous_restart = restart;
    parity           = frame_count % 2;
    frame_id         = frame_count;
    frame_count++;

    for (int pixel = 0; pixel < width * height; pixel++) begin
      image[pixel] = 8'(scene(frame_id, pixel % width, pixel / width));
    end
    reference_frame(frame_id, restart, fallback, parity, (abort_after >= 0) || (drop_after >= 0), error_at >= 0);

    beats = width * height / 4;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == abort_after) begin
        break;
      end
      if (beat == config_at) begin
        write_register(8, 24'h3A1852);
        write_register(10, 24'h0A5000);
      end
      if (beat == error_at) begin
        @(negedge clk);
        mem_error = 1'b1;
        @(negedge clk);
        mem_error = 1'b0;
      end
      if (beat == drop_after) begin
        fork
          begin
            @(negedge clk);
            link_up = 1'b0;
            @(negedge clk);
            link_abort = 1'b1;
            @(negedge clk);
            link_abort = 1'b0;
            repeat (60) @(negedge clk);
            link_up = 1'b1;
          end
        join_none
        restart_pending = 1'b1;
      end
      // latency is bounded only for a source that keeps the spacing
      send_beat({image[4 * beat + 3], image[4 * beat + 2], image[4 * beat + 1], image[4 * beat]}, {1'b0, beat == 0},
                spacing, (spacing >= 4) ? longint'(frame_id) * 100000 + beat : -1);
    end
    previous_complete = (abort_after < 0) && (drop_after < 0);
    previous_parity   = parity;
  endtask

  task automatic blank(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  initial begin
    shadow_settings = '{5, 4, 36, 64, 2048, 16384, 4};
    settings        = shadow_settings;
    s_tvalid        = 1'b0;
    s_tdata         = '0;
    s_tuser         = '0;
    link_up         = 1'b0;
    link_abort      = 1'b0;
    mem_error       = 1'b0;
    fit_valid       = 1'b0;
    fit_a           = 20'd65536;
    fit_b           = '0;
    fit_tx          = '0;
    fit_ty          = '0;
    reset           = 1'b1;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);
    link_up = 1'b1;
    repeat (5) @(negedge clk);

    write_register(1, (48 << 12) | 64);
    write_register(2, 12'h7F3);
    write_register(8, 24'h202443);

    // restart frame, then identity with fallback, then fitted pans
    run_frame(4, -1, -1, -1, -1);
    blank(600);
    run_frame(4, -1, -1, -1, -1);
    blank(600);
    set_fit(1'b1, 65536, 0, 3 <<< 16, -(2 <<< 16));
    run_frame(4, -1, -1, 100, -1);
    set_fit(1'b0, 65536, 0, 0, 0);
    blank(600);

    // zoom in with roll, many sources outside, then zoom out with memory stalls
    set_fit(1'b1, 80000, 9000, -(6 <<< 16), -(3 <<< 16));
    run_frame(4, -1, -1, -1, 200);
    set_fit(1'b0, 65536, 0, 0, 0);
    blank(600);
    memory_stall = 1'b1;
    set_fit(1'b1, 52000, -7000, 9 <<< 16, 5 <<< 16);
    run_frame(4, -1, -1, -1, -1);
    set_fit(1'b0, 65536, 0, 0, 0);
    blank(600);
    memory_stall = 1'b0;

    // failed fit keeps the model, then an early start of frame aborts a frame
    run_frame(4, -1, -1, -1, -1);
    blank(600);
    set_fit(1'b1, 65536, 0, -(1 <<< 16), 1 <<< 16);
    run_frame(4, 300, -1, -1, -1);
    set_fit(1'b0, 65536, 0, 0, 0);
    run_frame(4, -1, -1, -1, -1);
    blank(600);

    // back-to-back beats, then a link loss in mid-frame
    run_frame(0, -1, -1, -1, -1);
    blank(600);
    set_fit(1'b1, 66000, 1200, 2 <<< 16, 0);
    run_frame(4, -1, 400, -1, -1);
    set_fit(1'b0, 65536, 0, 0, 0);
    blank(600);
    run_frame(4, -1, -1, -1, -1);
    blank(600);

    // frame size change, a slow source that lets the prefetcher reach the
    // ring limit, and a requested restart
    write_register(1, (64 << 12) | 96);
    set_fit(1'b1, 65536, 0, 1 <<< 16, 0);
    run_frame(4, -1, -1, -1, -1);
    blank(600);
    run_frame(20, -1, -1, -1, -1);
    blank(600);
    write_register(11, 1);
    run_frame(4, -1, -1, -1, -1);
    set_fit(1'b0, 65536, 0, 0, 0);
    blank(800);
    check_memory();

    if (expected.size() != 0) begin
      $error("%0d expected beats never came", expected.size());
      errors++;
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("frames %0d, memory checks %0d, output beats %0d, latency samples %0d, state reads %0d", frame_count,
             frames_checked, beats_out, latency_count, reads_issued);
    $display("state beats held in the spare register %0d", spare_beats);
    if (errors == 0 && frames_checked >= 9 && latency_count > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
