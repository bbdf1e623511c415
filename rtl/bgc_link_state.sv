// ----------------------------------------------------------------------------
// bgc_link_state.sv  Crossing reset handshake, one clock domain
// ----------------------------------------------------------------------------

module bgc_link_state (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] partner_phase,
  input  logic       drain_done,
  output logic [1:0] phase,
  output logic       run,
  output logic       draining,
  output logic       clear
);

  // Phase {cleared, held} steps RUN 00, HOLD 01, CLEARED 11, LEAVE 10, and
  // back to CLEARED on a reset in LEAVE, so the other domain always samples
  // a single changing bit. The held bit stays set for at least two cycles,
  // which the other domain cannot miss while the two clocks differ by less
  // than two to one (1.1 GHz against 800 MHz, or equal in shift).
  logic       cleared;
  logic       held;
  logic       drain;
  logic [1:0] partner;

  bgc_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   (partner_phase),
    .q   (partner)
  );

  logic partner_cleared;
  logic partner_held;
  logic in_run;
  logic going_down;

  assign partner_cleared = partner[1];
  assign partner_held    = partner[0];
  assign in_run          = ~cleared & ~held;

  // Once the partner has been seen held, the drain goes on to the end even
  // if the partner's phase moves on meanwhile.
  assign going_down = partner_held | drain;

  // Phase register
  always_ff @(posedge clk) begin
    if (reset) begin
      cleared <= cleared | (held & partner_held);
      held    <= 1'b1;
      drain   <= 1'b0;
    end else begin
      case ({cleared, held})
        2'b00: begin
          held  <= going_down & drain_done;
          drain <= going_down & ~drain_done;
        end
        2'b01:   cleared <= partner_held;
        2'b11:   held    <= ~partner_cleared;
        default: cleared <= partner_cleared & partner_held;
      endcase
    end
  end

  // The crossing is used only while both sides are seen in RUN.
  assign phase    = {cleared, held};
  assign run      = in_run & ~going_down & ~partner_cleared;
  assign draining = in_run & going_down;
  assign clear    = cleared;

endmodule
