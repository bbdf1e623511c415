// ----------------------------------------------------------------------------
// bgc_warp.sv  Source coordinate generator for the warp
// ----------------------------------------------------------------------------

module bgc_warp #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        advance,
  input  logic                        kill,

  // model and frame in force
  input  logic signed [19:0]          model_a,
  input  logic signed [19:0]          model_b,
  input  logic signed [39:0]          model_tx,
  input  logic signed [39:0]          model_ty,
  input  logic [11:0]                 frame_width,
  input  logic [11:0]                 frame_height,

  // output pixels in raster order
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_row_first,
  input  logic [TAG_WIDTH-1:0]        in_tag,

  // source position
  output logic                        out_valid,
  output logic                        out_inside,
  output logic [11:0]                 out_sx,
  output logic [11:0]                 out_sy,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic                        busy
);

  // --------------------------------------------------------------------------
  // Stage A: incremental DDA
  // --------------------------------------------------------------------------
  // The accumulators hold SX + 32768 and SY + 32768 exactly, so the rounded
  // source position is a plain bit field. 41 bits hold |tx| < 2^39 plus
  // |a*x| + |b*y| < 2^31.
  logic                 stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag;
  logic signed [40:0]   acc_x;
  logic signed [40:0]   acc_y;
  logic signed [40:0]   row_x;
  logic signed [40:0]   row_y;

  logic signed [40:0]   start_x;
  logic signed [40:0]   start_y;
  logic signed [40:0]   next_row_x;
  logic signed [40:0]   next_row_y;
  logic signed [40:0]   step_x;
  logic signed [40:0]   step_y;

  assign start_x    = 41'(model_tx) + 41'sd32768;
  assign start_y    = 41'(model_ty) + 41'sd32768;
  assign next_row_x = row_x - 41'(model_b);
  assign next_row_y = row_y + 41'(model_a);
  assign step_x     = acc_x + 41'(model_a);
  assign step_y     = acc_y + 41'(model_b);

  // Accumulator and row start clocks
  logic stage_load;
  logic row_load;
  logic stage_clk;
  logic row_clk;

  assign stage_load = advance && in_valid;
  assign row_load   = stage_load && (in_first || in_row_first);

  bgc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  bgc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (in_first) begin
      acc_x <= start_x;
      acc_y <= start_y;
    end else if (in_row_first) begin
      acc_x <= next_row_x;
      acc_y <= next_row_y;
    end else begin
      acc_x <= step_x;
      acc_y <= step_y;
    end
    stage_tag <= in_tag;
  end

  always_ff @(posedge row_clk) begin
    if (in_first) begin
      row_x <= start_x;
      row_y <= start_y;
    end else begin
      row_x <= next_row_x;
      row_y <= next_row_y;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= in_valid;
    end else if (kill) begin
      stage_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: bounds test
  // --------------------------------------------------------------------------
  logic inside_x;
  logic inside_y;

  assign inside_x = !acc_x[40] && (acc_x[39:28] == 12'd0) && (acc_x[27:16] < frame_width);
  assign inside_y = !acc_y[40] && (acc_y[39:28] == 12'd0) && (acc_y[27:16] < frame_height);

  // Source position clock
  logic out_clk;

  bgc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance && stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_inside <= inside_x && inside_y;
    out_sx     <= acc_x[27:16];
    out_sy     <= acc_y[27:16];
    out_tag    <= stage_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage_valid && !kill;
    end else if (kill) begin
      out_valid <= 1'b0;
    end
  end

  assign busy = stage_valid || out_valid;

endmodule
