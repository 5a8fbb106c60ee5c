// ============================================================================
// dnr_status_fabric.sv : synchronized core status and stripe counter
// ============================================================================

module dnr_status_fabric (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        loaded_level,
  input  logic        active_level,
  input  logic        line_error_level,
  input  logic        stripe_done_level,
  output logic        status_loaded,
  output logic        status_active,
  output logic        line_error_event,
  output logic        stripe_done_event,
  output logic [15:0] stripe_count
);

  logic line_error_synced;
  logic stripe_done_synced;
  logic line_error_seen;
  logic stripe_done_seen;

  // Synchronizers
  dnr_sync u_loaded_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (loaded_level),
    .data_out (status_loaded)
  );

  dnr_sync u_active_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (active_level),
    .data_out (status_active)
  );

  dnr_sync u_line_error_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (line_error_level),
    .data_out (line_error_synced)
  );

  dnr_sync u_stripe_done_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (stripe_done_level),
    .data_out (stripe_done_synced)
  );

  // Rising edges
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_error_seen <= 1'b0;
      stripe_done_seen <= 1'b0;
    end else begin
      line_error_seen <= line_error_synced;
      stripe_done_seen <= stripe_done_synced;
    end
  end

  assign line_error_event = line_error_synced & ~line_error_seen;
  assign stripe_done_event = stripe_done_synced & ~stripe_done_seen;

  // Stripe counter
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stripe_count <= '0;
    end else if (stripe_done_event) begin
      stripe_count <= stripe_count + 1'b1;
    end
  end

endmodule
