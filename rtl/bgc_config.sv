// ----------------------------------------------------------------------------
// bgc_config.sv  Configuration registers and frame controller
// ----------------------------------------------------------------------------

module bgc_config (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // register writes from configuration beats
  input  logic                config_write,
  input  logic [7:0]          config_addr,
  input  logic [23:0]         config_data,

  // frame events
  input  logic                frame_begin,
  input  logic                frame_begin_abort,
  input  logic                link_abort,
  input  logic                mem_error,
  input  logic                frame_output_end,

  // fitted model of the previous frame
  input  logic                fit_valid,
  input  logic signed [19:0]  fit_a,
  input  logic signed [19:0]  fit_b,
  input  logic signed [39:0]  fit_tx,
  input  logic signed [39:0]  fit_ty,

  // frame control
  output logic                frame_start,
  output logic                frame_abort,
  output logic                frame_restart,
  output logic                match_enable,
  output logic                frame_parity,
  output logic                model_fallback,
  output logic                memory_error,

  // registers in force
  output logic [11:0]         frame_width,
  output logic [11:0]         frame_height,
  output logic [11:0]         mem_base,
  output logic [7:0]          grid_x0,
  output logic [7:0]          grid_y0,
  output logic [4:0]          grid_columns,
  output logic [4:0]          grid_rows,
  output logic [5:0]          grid_column_step,
  output logic [5:0]          grid_row_step,
  output logic [7:0]          fit_hypotheses,
  output logic [8:0]          fit_min_inliers,
  output logic [4:0]          fit_threshold,
  output logic [15:0]         fit_seed,
  output logic [15:0]         match_budget,
  output logic [3:0]          lane_alpha,
  output logic [3:0]          lane_rho,
  output logic [7:0]          lane_match_factor,
  output logic [7:0]          lane_new_variance,
  output logic [15:0]         lane_new_weight,
  output logic [15:0]         lane_background_weight,
  output logic [7:0]          lane_min_variance,

  // model in force
  output logic signed [19:0]  model_a,
  output logic signed [19:0]  model_b,
  output logic signed [39:0]  model_tx,
  output logic signed [39:0]  model_ty
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_FRAME_SIZE      = 8'h01;
  localparam logic [7:0] ADDR_MEM_BASE        = 8'h02;
  localparam logic [7:0] ADDR_GRID_ORIGIN     = 8'h03;
  localparam logic [7:0] ADDR_GRID_SIZE       = 8'h04;
  localparam logic [7:0] ADDR_FIT_CONTROL     = 8'h05;
  localparam logic [7:0] ADDR_FIT_SEED        = 8'h06;
  localparam logic [7:0] ADDR_MATCH_BUDGET    = 8'h07;
  localparam logic [7:0] ADDR_LANE_SHIFT      = 8'h08;
  localparam logic [7:0] ADDR_LANE_WEIGHT     = 8'h09;
  localparam logic [7:0] ADDR_LANE_BACKGROUND = 8'h0A;
  localparam logic [7:0] ADDR_CONTROL         = 8'h0B;

  localparam logic [23:0] RESET_FRAME_SIZE      = 24'h870F00;
  localparam logic [11:0] RESET_MEM_BASE        = 12'h000;
  localparam logic [15:0] RESET_GRID_ORIGIN     = 16'h0101;
  localparam logic [21:0] RESET_GRID_SIZE       = 22'h083E10;
  localparam logic [21:0] RESET_FIT_CONTROL     = 22'h100840;
  localparam logic [15:0] RESET_FIT_SEED        = 16'hACE1;
  localparam logic [15:0] RESET_MATCH_BUDGET    = 16'h0BB8;
  localparam logic [23:0] RESET_LANE_SHIFT      = 24'h402445;
  localparam logic [15:0] RESET_LANE_WEIGHT     = 16'h0800;
  localparam logic [23:0] RESET_LANE_BACKGROUND = 24'h044000;

  localparam logic signed [19:0] IDENTITY_A = 20'sd65536;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------
  logic [23:0] shadow_frame_size;
  logic [11:0] shadow_mem_base;
  logic [15:0] shadow_grid_origin;
  logic [21:0] shadow_grid_size;
  logic [21:0] shadow_fit_control;
  logic [15:0] shadow_fit_seed;
  logic [15:0] shadow_match_budget;
  logic [23:0] shadow_lane_shift;
  logic [15:0] shadow_lane_weight;
  logic [23:0] shadow_lane_background;
  logic        shadow_restart;

  // Shadow clocks, indexed by register address from FRAME_SIZE (0x01) to
  // LANE_BACKGROUND (0x0A). The reset is part of each enable, because the
  // registers reset through their D inputs.
  logic [10:1] shadow_load;
  logic [10:1] shadow_clk;

  for (genvar k = 1; k <= 10; k++) begin : g_shadow_gate
    assign shadow_load[k] = reset || (config_write && config_addr == 8'(k));

    bgc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load[k]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[k])
    );
  end

  always_ff @(posedge shadow_clk[ADDR_FRAME_SIZE[3:0]]) begin
    shadow_frame_size <= reset ? RESET_FRAME_SIZE : config_data;
  end

  always_ff @(posedge shadow_clk[ADDR_MEM_BASE[3:0]]) begin
    shadow_mem_base <= reset ? RESET_MEM_BASE : config_data[11:0];
  end

  always_ff @(posedge shadow_clk[ADDR_GRID_ORIGIN[3:0]]) begin
    shadow_grid_origin <= reset ? RESET_GRID_ORIGIN : config_data[15:0];
  end

  always_ff @(posedge shadow_clk[ADDR_GRID_SIZE[3:0]]) begin
    shadow_grid_size <= reset ? RESET_GRID_SIZE : config_data[21:0];
  end

  always_ff @(posedge shadow_clk[ADDR_FIT_CONTROL[3:0]]) begin
    shadow_fit_control <= reset ? RESET_FIT_CONTROL : config_data[21:0];
  end

  always_ff @(posedge shadow_clk[ADDR_FIT_SEED[3:0]]) begin
    shadow_fit_seed <= reset ? RESET_FIT_SEED : config_data[15:0];
  end

  always_ff @(posedge shadow_clk[ADDR_MATCH_BUDGET[3:0]]) begin
    shadow_match_budget <= reset ? RESET_MATCH_BUDGET : config_data[15:0];
  end

  always_ff @(posedge shadow_clk[ADDR_LANE_SHIFT[3:0]]) begin
    shadow_lane_shift <= reset ? RESET_LANE_SHIFT : config_data;
  end

  always_ff @(posedge shadow_clk[ADDR_LANE_WEIGHT[3:0]]) begin
    shadow_lane_weight <= reset ? RESET_LANE_WEIGHT : config_data[15:0];
  end

  always_ff @(posedge shadow_clk[ADDR_LANE_BACKGROUND[3:0]]) begin
    shadow_lane_background <= reset ? RESET_LANE_BACKGROUND : config_data;
  end

  // CONTROL bit 0 clears itself at the start of frame that applies it.
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_restart <= 1'b0;
    end else if (config_write && (config_addr == ADDR_CONTROL)) begin
      shadow_restart <= config_data[0];
    end else if (frame_begin) begin
      shadow_restart <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers in force
  // --------------------------------------------------------------------------
  logic [4:0] columns;
  logic [4:0] rows;
  logic [5:0] column_step;
  logic [5:0] row_step;
  logic [7:0] hypotheses;
  logic [3:0] alpha;
  logic [3:0] rho;
  logic [7:0] new_variance;
  logic [7:0] min_variance;

  assign columns      = (shadow_grid_size[4:0] > 5'd16) ? 5'd16 : shadow_grid_size[4:0];
  assign rows         = (shadow_grid_size[9:5] > 5'd16) ? 5'd16 : shadow_grid_size[9:5];
  assign column_step  = (shadow_grid_size[15:10] == 6'd0) ? 6'd1 : shadow_grid_size[15:10];
  assign row_step     = (shadow_grid_size[21:16] == 6'd0) ? 6'd1 : shadow_grid_size[21:16];
  assign hypotheses = (shadow_fit_control[7:0] == 8'd0) ? 8'd1
                    : (shadow_fit_control[7:0] > 8'd128) ? 8'd128
                    : shadow_fit_control[7:0];
  assign alpha        = (shadow_lane_shift[3:0] == 4'd0) ? 4'd1 : shadow_lane_shift[3:0];
  assign rho          = (shadow_lane_shift[7:4] == 4'd0) ? 4'd1 : shadow_lane_shift[7:4];
  assign min_variance = shadow_lane_background[23:16];
  assign new_variance = (shadow_lane_shift[23:16] > min_variance) ? shadow_lane_shift[23:16] : min_variance;

  // Settings clock
  logic settings_clk;

  bgc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (reset || frame_begin),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      frame_width            <= RESET_FRAME_SIZE[11:0];
      frame_height           <= RESET_FRAME_SIZE[23:12];
      mem_base               <= RESET_MEM_BASE;
      grid_x0                <= RESET_GRID_ORIGIN[7:0];
      grid_y0                <= RESET_GRID_ORIGIN[15:8];
      grid_columns           <= RESET_GRID_SIZE[4:0];
      grid_rows              <= RESET_GRID_SIZE[9:5];
      grid_column_step       <= RESET_GRID_SIZE[15:10];
      grid_row_step          <= RESET_GRID_SIZE[21:16];
      fit_hypotheses         <= RESET_FIT_CONTROL[7:0];
      fit_min_inliers        <= RESET_FIT_CONTROL[16:8];
      fit_threshold          <= RESET_FIT_CONTROL[21:17];
      fit_seed               <= RESET_FIT_SEED;
      match_budget           <= RESET_MATCH_BUDGET;
      lane_alpha             <= RESET_LANE_SHIFT[3:0];
      lane_rho               <= RESET_LANE_SHIFT[7:4];
      lane_match_factor      <= RESET_LANE_SHIFT[15:8];
      lane_new_variance      <= RESET_LANE_SHIFT[23:16];
      lane_new_weight        <= RESET_LANE_WEIGHT;
      lane_background_weight <= RESET_LANE_BACKGROUND[15:0];
      lane_min_variance      <= RESET_LANE_BACKGROUND[23:16];
    end else begin
      frame_width            <= shadow_frame_size[11:0];
      frame_height           <= shadow_frame_size[23:12];
      mem_base               <= shadow_mem_base;
      grid_x0                <= shadow_grid_origin[7:0];
      grid_y0                <= shadow_grid_origin[15:8];
      grid_columns           <= columns;
      grid_rows              <= rows;
      grid_column_step       <= column_step;
      grid_row_step          <= row_step;
      fit_hypotheses         <= hypotheses;
      fit_min_inliers        <= shadow_fit_control[16:8];
      fit_threshold          <= shadow_fit_control[21:17];
      fit_seed               <= (shadow_fit_seed == 16'd0) ? RESET_FIT_SEED : shadow_fit_seed;
      match_budget           <= shadow_match_budget;
      lane_alpha             <= alpha;
      lane_rho               <= rho;
      lane_match_factor      <= shadow_lane_shift[15:8];
      lane_new_variance      <= new_variance;
      lane_new_weight        <= shadow_lane_weight;
      lane_background_weight <= shadow_lane_background[15:0];
      lane_min_variance      <= min_variance;
    end
  end

  // --------------------------------------------------------------------------
  // Frame controller
  // --------------------------------------------------------------------------
  // The model and fit_valid are sampled at the edge that raises frame_start,
  // as they stood before it, so the warp has the model from that cycle on.
  logic restart;
  logic restart_pending;
  logic parity_next;

  assign restart = restart_pending || link_abort || shadow_restart || frame_begin_abort
                   || (shadow_frame_size != {frame_height, frame_width})
                   || (shadow_mem_base != mem_base);

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_pending <= 1'b1;
      parity_next     <= 1'b0;
      frame_start     <= 1'b0;
      frame_abort     <= 1'b0;
      frame_restart   <= 1'b1;
      match_enable    <= 1'b0;
      frame_parity    <= 1'b0;
      model_fallback  <= 1'b1;
    end else begin
      frame_start <= frame_begin;
      frame_abort <= frame_begin_abort || link_abort;

      if (frame_begin) begin
        restart_pending <= 1'b0;
      end else if (link_abort) begin
        restart_pending <= 1'b1;
      end

      if (frame_begin) begin
        parity_next   <= !parity_next;
        frame_parity  <= parity_next;
        frame_restart <= restart;
        match_enable  <= !restart;
        // The frame after a restart frame is warped with the identity model.
        if (restart || frame_restart || !fit_valid) begin
          model_fallback <= 1'b1;
        end else begin
          model_fallback <= 1'b0;
        end
      end
    end
  end

  // Model clock
  logic model_load;
  logic model_clk;

  assign model_load = reset || (frame_begin && (restart || frame_restart || fit_valid));

  bgc_clock_gate u_model_gate (
    .clk         (clk),
    .enable      (model_load),
    .test_enable (scan_en),
    .gated_clk   (model_clk)
  );

  always_ff @(posedge model_clk) begin
    if (reset || restart || frame_restart) begin
      model_a  <= IDENTITY_A;
      model_b  <= 20'sd0;
      model_tx <= 40'sd0;
      model_ty <= 40'sd0;
    end else begin
      model_a  <= fit_a;
      model_b  <= fit_b;
      model_tx <= fit_tx;
      model_ty <= fit_ty;
    end
  end

  // --------------------------------------------------------------------------
  // Memory-error flag
  // --------------------------------------------------------------------------
  // The flag ends with the frame being output, at its last beat or at its
  // abort. An error in the blanking is kept for the next frame, also across
  // a NoC reset, which aborts no frame there.
  logic frame_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end else if (frame_output_end || frame_abort) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_error <= 1'b0;
    end else if (mem_error) begin
      memory_error <= 1'b1;
    end else if (frame_output_end || (frame_abort && frame_open)) begin
      memory_error <= 1'b0;
    end
  end

endmodule
