// ----------------------------------------------------------------------------
// bgc_match_column.sv  One SAD column of the block matcher
// ----------------------------------------------------------------------------

module bgc_match_column (
  input  logic         pair_clk,
  input  logic         quad_clk,
  input  logic         sad_clk,
  input  logic [127:0] block_row,
  input  logic [127:0] window_row,
  input  logic         restart,
  output logic [15:0]  sad
);

  // Each stage has a gated clock of the matcher's row pipeline, which runs
  // only in the cycles that carry a row into the stage.

  // Row sum is at most 16 x 255 = 4,080 and the block sum 65,280.
  logic [8:0]  pair_sum [8];
  logic [10:0] quad_sum [2];

  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Differences and pairs
  always_ff @(posedge pair_clk) begin
    for (int m = 0; m < 8; m++) begin
      pair_sum[m] <= 9'(abs_diff(block_row[16*m +: 8], window_row[16*m +: 8]))
                   + 9'(abs_diff(block_row[16*m+8 +: 8], window_row[16*m+8 +: 8]));
    end
  end

  // Quads of pairs
  always_ff @(posedge quad_clk) begin
    for (int q = 0; q < 2; q++) begin
      quad_sum[q] <= 11'(pair_sum[4*q]) + 11'(pair_sum[4*q+1])
                   + 11'(pair_sum[4*q+2]) + 11'(pair_sum[4*q+3]);
    end
  end

  // Block accumulator
  always_ff @(posedge sad_clk) begin
    sad <= (restart ? 16'd0 : sad) + 16'(quad_sum[0]) + 16'(quad_sum[1]);
  end

endmodule
