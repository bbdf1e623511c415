// ----------------------------------------------------------------------------
// bgc_reset_sync.sv  Reset synchronizer for one clock domain
// ----------------------------------------------------------------------------

module bgc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  // Assertion and release both pass the three stages, so every flip-flop of
  // the domain sees the reset on a clock edge and the raw pin never reaches
  // a data path. Test mode takes the pin directly.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~rst_n};
  end

  assign reset = test_mode ? ~rst_n : stage[2];

endmodule
