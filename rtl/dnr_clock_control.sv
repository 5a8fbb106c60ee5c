// ============================================================================
// dnr_clock_control.sv : core reset synchronizer and engine clock gate
// ============================================================================

module dnr_clock_control (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic engine_enable,
  output logic reset_n,
  output logic synchronized_reset_n,
  output logic engine_clock
);

  logic reset_first;
  logic reset_second;

  // Reset synchronizer
  // These two flops are the only ones with an asynchronous clear. The reset
  // asserts at once and is released on the second clock edge after the port.
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_first <= 1'b0;
      reset_second <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      reset_second <= reset_first;
    end
  end

  assign synchronized_reset_n = reset_second;

  // Scan modes take the reset from the port
  dnr_reset_select u_reset_select (
    .test_mode            (test_mode),
    .port_reset_n         (reset_in_n),
    .synchronized_reset_n (reset_second),
    .reset_n              (reset_n)
  );

  // Engine clock gate
  // The enable includes the reset, so the gated group sees its reset edges.
  dnr_clock_gate u_engine_gate (
    .clock       (clock),
    .enable      (engine_enable | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (engine_clock)
  );

endmodule
