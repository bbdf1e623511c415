// ----------------------------------------------------------------------------
// reset_length.sv  Synchronized reset of a specified pin pulse
// ----------------------------------------------------------------------------

module reset_length (
  input  logic clk,
  input  logic rst_n
);

  localparam int MINIMUM_CYCLES = 32;

  logic reset;

  bgc_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset     (reset)
  );

  // ==========================================================================
  // Pin held low for the specified 32 cycles once it falls
  // ==========================================================================

  logic [5:0] low_cycles;
  logic       reset_last;
  logic       reset_before;

  initial begin
    low_cycles = 6'd0;
    reset_last = 1'b0;
    reset_before = 1'b0;
  end

  always @(posedge clk) begin
    low_cycles <= !rst_n ? (low_cycles == 6'(MINIMUM_CYCLES) ? low_cycles : low_cycles + 6'd1) : 6'd0;
    reset_last <= reset;
    reset_before <= reset_last;
  end

  always @(*) begin
    if (low_cycles != 6'd0 && low_cycles < 6'(MINIMUM_CYCLES - 1)) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // The domain sees every reset for two cycles or more
  // ==========================================================================

  always @(*) begin
    if (reset_last && !reset_before) begin
      assert (reset);
    end
  end

endmodule
