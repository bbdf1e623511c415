// ----------------------------------------------------------------------------
// bgc_fit_divider.sv  Sequential signed divider for the fitter
// ----------------------------------------------------------------------------

module bgc_fit_divider (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic               wide,
  input  logic signed [43:0] numerator,
  input  logic [41:0]        divisor,
  output logic               done,
  output logic signed [39:0] quotient,
  output logic signed [19:0] clamped
);

  // A narrow division divides numerator << 16 and returns clamp20 of the
  // quotient, a wide one divides numerator and returns 34 quotient bits,
  // both truncated toward zero. A wide quotient never overflows at the
  // fitter's ranges, so its overflow bit is shifted out. The divisor must be below 2^41 and
  // |numerator| below 2^42.
  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_MAGNITUDE,
    DIVIDE_BITS,
    DIVIDE_FINISH
  } divide_state_t;

  divide_state_t state;
  logic          negative;
  logic          is_wide;
  logic          second_half;
  logic [5:0]    count;
  logic [40:0]   remainder;
  logic [34:0]   pending_bits;
  logic [41:0]   held_divisor;
  logic [33:0]   bits;
  logic          saturate;
  logic [75:0]   work;
  logic [75:0]   work_magnitude;
  logic [41:0]   trial;
  logic [21:0]   difference_low;
  logic [20:0]   held_low;
  logic          held_borrow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]   difference_high;   // bit 20 is set only on an overflow
  /* verilator lint_on UNUSEDSIGNAL */
  logic          fits;
  logic [33:0]   magnitude;
  logic          step_clk;

  // The dividend sits in {remainder, pending_bits} so that the first step
  // compares its bits 57:20 (narrow) or 57:34 (wide) with the divisor: a
  // fit there is an overflow, and the later steps make the quotient.
  assign work           = {remainder, pending_bits};
  assign work_magnitude = negative ? 76'(-work) : work;

  // Each step subtracts in two halves, the low one in the first cycle.
  assign trial           = {remainder, pending_bits[34]};
  assign difference_low  = {1'b0, trial[20:0]} - {1'b0, held_divisor[20:0]};
  assign difference_high = {1'b0, trial[41:21]} - {1'b0, held_divisor[41:21]} - 22'(held_borrow);
  assign fits            = !difference_high[21];

  assign magnitude = is_wide ? bits[33:0] : {14'd0, bits[19:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DIVIDE_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        DIVIDE_IDLE: begin
          if (start) begin
            state <= DIVIDE_MAGNITUDE;
          end
        end
        DIVIDE_MAGNITUDE: begin
          state <= DIVIDE_BITS;
        end
        DIVIDE_BITS: begin
          if (second_half && count == 6'd1) begin
            state <= DIVIDE_FINISH;
          end
        end
        default: begin
          state <= DIVIDE_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  bgc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || state != DIVIDE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      negative     <= numerator[43];
      is_wide      <= wide;
      second_half  <= 1'b0;
      count        <= wide ? 6'd35 : 6'd21;
      held_divisor <= divisor;
      bits         <= 34'd0;
      {remainder, pending_bits} <= wide ? 76'(numerator) : {{2{numerator[43]}}, numerator, 30'd0};
    end else begin
      case (state)
        DIVIDE_MAGNITUDE: begin
          {remainder, pending_bits} <= work_magnitude;
        end
        DIVIDE_BITS: begin
          second_half <= !second_half;
          if (!second_half) begin
            held_low    <= difference_low[20:0];
            held_borrow <= difference_low[21];
          end else begin
            remainder    <= fits ? {difference_high[19:0], held_low} : trial[40:0];
            pending_bits <= {pending_bits[33:0], 1'b0};
            bits         <= {bits[32:0], fits};
            count        <= count - 6'd1;
          end
        end
        DIVIDE_FINISH: begin
          saturate <= !is_wide && (bits[20] || (bits[19] && (!negative || bits[18:0] != 19'd0)));
          quotient <= negative ? -40'(magnitude) : 40'(magnitude);
        end
        default: begin
        end
      endcase
    end
  end

  // clamp20
  always_comb begin
    if (saturate) begin
      clamped = negative ? -20'sd524288 : 20'sd524287;
    end else begin
      clamped = quotient[19:0];
    end
  end

endmodule
