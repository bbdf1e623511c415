// ----------------------------------------------------------------------------
// bgc_fit_mac.sv  Sequential multiply-accumulate for the refit
// ----------------------------------------------------------------------------

module bgc_fit_mac (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic               clear,
  input  logic               subtract,
  input  logic signed [43:0] multiplicand,
  input  logic [19:0]        multiplier,
  output logic               done,
  output logic signed [43:0] sum
);

  // One multiplier bit per two cycles, least significant first, with the
  // add split in halves of 22 bits. Every product of the refit stays below
  // 2^42, so the shifted multiplicand never loses a bit that is still added.
  // A subtraction adds the negated multiplicand, which is formed in the
  // first cycle.
  logic        busy;
  logic        prepare;
  logic        second_half;
  logic        negate;
  logic [43:0] shifted;
  logic [19:0] bits;
  logic [22:0] low;
  logic [21:0] high;
  logic [21:0] held_low;
  logic        held_carry;
  logic        step_clk;

  assign low  = {1'b0, sum[21:0]} + {1'b0, shifted[21:0]};
  assign high = sum[43:22] + shifted[43:22] + 22'(held_carry);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && !prepare && second_half && bits[19:1] == 19'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  bgc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      prepare     <= 1'b1;
      second_half <= 1'b0;
      negate      <= subtract;
      shifted     <= multiplicand;
      bits        <= multiplier;
      if (clear) begin
        sum <= 44'sd0;
      end
    end else if (busy) begin
      if (prepare) begin
        prepare <= 1'b0;
        if (negate) begin
          shifted <= -shifted;
        end
      end else if (!second_half) begin
        second_half <= 1'b1;
        held_low    <= low[21:0];
        held_carry  <= low[22];
      end else begin
        second_half <= 1'b0;
        if (bits[0]) begin
          sum <= {high, held_low};
        end
        shifted <= shifted << 1;
        bits    <= bits >> 1;
      end
    end
  end

endmodule
