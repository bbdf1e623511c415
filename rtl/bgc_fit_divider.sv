// ----------------------------------------------------------------------------
// bgc_fit_divider.sv  Sequential unsigned divider for the fitter
// ----------------------------------------------------------------------------

module bgc_fit_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        wide,
  input  logic [57:0] dividend,
  input  logic [41:0] divisor,
  output logic        done,
  output logic        overflow,
  output logic [33:0] quotient
);

  // A narrow division returns 20 quotient bits, a wide one 34. The first
  // cycle checks that the quotient fits, then one bit is made per cycle.
  // The divisor must be below 2^41, so the remainder fits 42 bits.
  logic        busy;
  logic        checking;
  logic [5:0]  count;
  logic [41:0] remainder;
  logic [41:0] held_divisor;
  logic [33:0] pending_bits;
  logic [41:0] trial;
  logic [42:0] difference;
  logic        fits;

  assign trial      = checking ? remainder : {remainder[40:0], pending_bits[33]};
  assign difference = {1'b0, trial} - {1'b0, held_divisor};
  assign fits       = !difference[42];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && !checking && count == 6'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      checking     <= 1'b1;
      count        <= wide ? 6'd34 : 6'd20;
      held_divisor <= divisor;
      remainder    <= wide ? 42'(dividend[57:34]) : 42'(dividend[57:20]);
      pending_bits <= wide ? dividend[33:0] : {dividend[19:0], 14'd0};
      quotient     <= 34'd0;
      overflow     <= 1'b0;
    end else if (busy) begin
      if (checking) begin
        checking <= 1'b0;
        overflow <= fits;
      end else begin
        remainder    <= fits ? difference[41:0] : trial;
        quotient     <= {quotient[32:0], fits};
        pending_bits <= {pending_bits[32:0], 1'b0};
        count        <= count - 6'd1;
      end
    end
  end

endmodule
