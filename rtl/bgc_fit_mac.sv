// ----------------------------------------------------------------------------
// bgc_fit_mac.sv  Sequential multiply-accumulate for the refit
// ----------------------------------------------------------------------------

module bgc_fit_mac (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic               clear,
  input  logic               subtract,
  input  logic signed [43:0] multiplicand,
  input  logic [19:0]        multiplier,
  output logic               done,
  output logic signed [43:0] sum
);

  // One multiplier bit per cycle, least significant first. Every product of
  // the refit stays below 2^42, so the shifted multiplicand never loses a
  // bit that is still added.
  logic               busy;
  logic               negate;
  logic signed [43:0] shifted;
  logic [19:0]        bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && bits[19:1] == 19'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      negate  <= subtract;
      shifted <= multiplicand;
      bits    <= multiplier;
      if (clear) begin
        sum <= 44'sd0;
      end
    end else if (busy) begin
      if (bits[0]) begin
        sum <= negate ? sum - shifted : sum + shifted;
      end
      shifted <= shifted <<< 1;
      bits    <= bits >> 1;
    end
  end

endmodule
