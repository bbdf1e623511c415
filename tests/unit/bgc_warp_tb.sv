// ----------------------------------------------------------------------------
// bgc_warp_tb.sv  Unit bench of the warp DDA and bounds test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bgc_warp_tb;

  logic clk = 1'b0;
  logic reset;

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic               advance;
  logic signed [19:0] model_a;
  logic signed [19:0] model_b;
  logic signed [39:0] model_tx;
  logic signed [39:0] model_ty;
  logic [11:0]        frame_width;
  logic [11:0]        frame_height;
  logic               in_valid;
  logic               in_first;
  logic               in_row_first;
  logic [23:0]        in_tag;
  logic               out_valid;
  logic               out_inside;
  logic [11:0]        out_sx;
  logic [11:0]        out_sy;
  logic [23:0]        out_tag;
  logic               busy;

  bgc_warp #(
    .TAG_WIDTH(24)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .advance     (advance),
    .kill        (1'b0),
    .model_a     (model_a),
    .model_b     (model_b),
    .model_tx    (model_tx),
    .model_ty    (model_ty),
    .frame_width (frame_width),
    .frame_height(frame_height),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_row_first(in_row_first),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_inside  (out_inside),
    .out_sx      (out_sx),
    .out_sy      (out_sy),
    .out_tag     (out_tag),
    .busy        (busy)
  );

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  int errors = 0;
  int checked = 0;
  int inside_count = 0;

  always @(posedge clk) begin
    advance <= $urandom_range(0, 4) != 0;
  end

  always @(posedge clk) begin
    if (!reset && advance && out_valid) begin
      longint x;
      longint y;
      longint source_x;
      longint source_y;
      bit     source_inside;
      x        = longint'(out_tag[11:0]);
      y        = longint'(out_tag[23:12]);
      source_x = (longint'(model_a) * x - longint'(model_b) * y + longint'(model_tx) + 32768) >>> 16;
      source_y = (longint'(model_b) * x + longint'(model_a) * y + longint'(model_ty) + 32768) >>> 16;
      source_inside = (source_x >= 0) && (source_x < frame_width) && (source_y >= 0) && (source_y < frame_height);
      if (out_inside != source_inside || (source_inside && (out_sx != 12'(source_x) || out_sy != 12'(source_y)))) begin
        $error("pixel (%0d, %0d): got %0d (%0d, %0d) expected %0d (%0d, %0d)", x, y, out_inside, out_sx, out_sy,
               source_inside, source_x, source_y);
        errors++;
      end
      checked++;
      if (source_inside) begin
        inside_count++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  task automatic run_frame(input int width, input int height);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        in_valid     <= 1'b1;
        in_first     <= (x == 0) && (y == 0);
        in_row_first <= x == 0;
        in_tag       <= {12'(y), 12'(x)};
        @(posedge clk);
        while (!advance) begin
          @(posedge clk);
        end
        if ($urandom_range(0, 6) == 0) begin
          in_valid <= 1'b0;
          @(posedge clk);
          while (!advance) begin
            @(posedge clk);
          end
        end
      end
    end
    in_valid <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  initial begin
    in_valid = 1'b0;
    reset    = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // identity, the largest values of each field, then random models
    for (int frame = 0; frame < 14; frame++) begin
      case (frame)
        0: begin
          model_a  = 20'sd65536;
          model_b  = 20'sd0;
          model_tx = 40'sd0;
          model_ty = 40'sd0;
        end
        1: begin
          model_a  = 20'sh7FFFF;
          model_b  = -20'sh80000;
          model_tx = 40'sh7F_FFFF_FFFF;
          model_ty = -40'sh80_0000_0000;
        end
        2: begin
          model_a  = -20'sh80000;
          model_b  = 20'sh7FFFF;
          model_tx = 40'sd3000 <<< 16;
          model_ty = -(40'sd20 <<< 16);
        end
        default: begin
          model_a  = 20'(int'($urandom_range(0, 40000)) + 45000);
          model_b  = 20'(int'($urandom_range(0, 24000)) - 12000);
          model_tx = 40'(longint'($urandom_range(0, 3000000)) - 1500000);
          model_ty = 40'(longint'($urandom_range(0, 3000000)) - 1500000);
        end
      endcase
      frame_width  = (frame == 3) ? 12'd3840 : 12'(32 * $urandom_range(1, 4));
      frame_height = (frame == 3) ? 12'd2160 : 12'(16 * $urandom_range(1, 3));
      if (frame == 3) begin
        model_a  = 20'sd65536;
        model_b  = -20'sd1;
        model_tx = 40'sd0;
        model_ty = 40'sd0;
      end
      run_frame((frame == 3) ? 64 : int'(frame_width), (frame == 3) ? 2 : int'(frame_height));
    end

    $display("checked %0d pixels, %0d inside", checked, inside_count);
    if (errors == 0 && checked > 10000 && inside_count > checked / 4) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
