// ============================================================================
// dnr_reset_select.sv : test-mode reset select, one kit cell
// ============================================================================

module dnr_reset_select (
  input  logic test_mode,
  input  logic port_reset_n,
  input  logic synchronized_reset_n,
  output logic reset_n
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // A fixed cell keeps synthesis from folding the port reset into a
  // consensus term of the select, which gave rst_core_n an unsynchronized
  // path into the core's registers with test_mode at 0
  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (port_reset_n),
    .B1 (test_mode_n),
    .B2 (synchronized_reset_n),
    .Y  (reset_n)
  );

endmodule
