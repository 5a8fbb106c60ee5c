// ============================================================================
// dnr_status_core.sv : core status levels for the fabric synchronizers
// ============================================================================

module dnr_status_core (
  input  logic clock,
  input  logic reset_n,
  input  logic config_loaded,
  input  logic stripe_active,
  input  logic line_error,
  input  logic stripe_done,
  output logic loaded_level,
  output logic active_level,
  output logic line_error_level,
  output logic stripe_done_level
);

  // An event is sent as a level held for 16 cycles (14.2 ns, over five
  // fabric cycles), and the fabric counts its rising edges. A toggle would
  // return to 0 in a core reset and reach the fabric as a false event.
  localparam int HOLD_CYCLES = 16;

  logic [3:0] line_error_hold;
  logic [3:0] stripe_done_hold;

  // Levels
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loaded_level <= 1'b0;
      active_level <= 1'b0;
    end else begin
      loaded_level <= config_loaded;
      active_level <= stripe_active;
    end
  end

  // Line error event
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_error_level <= 1'b0;
      line_error_hold <= '0;
    end else if (line_error) begin
      line_error_level <= 1'b1;
      line_error_hold <= 4'(HOLD_CYCLES - 1);
    end else if (line_error_hold != 0) begin
      line_error_hold <= line_error_hold - 1'b1;
    end else begin
      line_error_level <= 1'b0;
    end
  end

  // Stripe done event
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stripe_done_level <= 1'b0;
      stripe_done_hold <= '0;
    end else if (stripe_done) begin
      stripe_done_level <= 1'b1;
      stripe_done_hold <= 4'(HOLD_CYCLES - 1);
    end else if (stripe_done_hold != 0) begin
      stripe_done_hold <= stripe_done_hold - 1'b1;
    end else begin
      stripe_done_level <= 1'b0;
    end
  end

endmodule
