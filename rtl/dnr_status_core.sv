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

  // An event reaches the fabric as a rising edge of its level, which the
  // fabric counts behind a two-flop synchronizer on the 2.5 ns clk_fab. The
  // level is high for 16 cycles (12.8 ns at 800 ps) and then low for at
  // least 8 (6.4 ns at 800 ps: two clk_fab periods and 1.4 ns for the
  // synchronizer's setup and the crossing's bound), so that the fabric sees
  // each edge. An event that comes while the level is high, or before its
  // low time has passed, is held pending and raises a new level as soon as
  // the low time ends: every event is followed by a rising edge that comes
  // after it. Events that meet one pending flag give one edge. A core reset
  // clears the level and the pending flag and starts the low time again, so
  // a level cut by a reset reaches the fabric as at most one edge. A toggle
  // would return to 0 in a core reset and reach the fabric as a false event.
  localparam int HIGH_CYCLES = 16;
  localparam int LOW_CYCLES = 8;

  logic [3:0] line_error_count;
  logic       line_error_pending;
  logic [3:0] stripe_done_count;
  logic       stripe_done_pending;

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
      line_error_count <= 4'(LOW_CYCLES - 1);
      line_error_pending <= 1'b0;
    end else if (line_error_level) begin
      if (line_error_count != 0) begin
        line_error_count <= line_error_count - 1'b1;
      end else begin
        line_error_level <= 1'b0;
        line_error_count <= 4'(LOW_CYCLES - 1);
      end
      if (line_error) line_error_pending <= 1'b1;
    end else if (line_error_count != 0) begin
      line_error_count <= line_error_count - 1'b1;
      if (line_error) line_error_pending <= 1'b1;
    end else if (line_error || line_error_pending) begin
      line_error_level <= 1'b1;
      line_error_count <= 4'(HIGH_CYCLES - 1);
      line_error_pending <= 1'b0;
    end
  end

  // Stripe done event
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stripe_done_level <= 1'b0;
      stripe_done_count <= 4'(LOW_CYCLES - 1);
      stripe_done_pending <= 1'b0;
    end else if (stripe_done_level) begin
      if (stripe_done_count != 0) begin
        stripe_done_count <= stripe_done_count - 1'b1;
      end else begin
        stripe_done_level <= 1'b0;
        stripe_done_count <= 4'(LOW_CYCLES - 1);
      end
      if (stripe_done) stripe_done_pending <= 1'b1;
    end else if (stripe_done_count != 0) begin
      stripe_done_count <= stripe_done_count - 1'b1;
      if (stripe_done) stripe_done_pending <= 1'b1;
    end else if (stripe_done || stripe_done_pending) begin
      stripe_done_level <= 1'b1;
      stripe_done_count <= 4'(HIGH_CYCLES - 1);
      stripe_done_pending <= 1'b0;
    end
  end

endmodule
