// ============================================================================
// dnr_reconstruct.sv : level-1 and level-0 collapse with output
// ============================================================================

module dnr_reconstruct (
  input  logic        clock,
  input  logic        reset_n,

  // Stripe
  input  logic        stripe_start,
  input  logic [11:0] stripe_height,
  output logic        stripe_output_done,

  // Streams from the analysis side
  input  logic        f0_valid,
  input  logic [12:0] f0_value,
  input  logic        f1_valid,
  input  logic [13:0] f1_value,
  input  logic        c2_valid,
  input  logic [15:0] c2_value,

  // Credits
  output logic        f0_space_ok,
  output logic        f1_space_ok,
  output logic        c2_space_ok,

  // Pixel out, AXI4-Stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // ==========================================================================
  // Internal streams
  // ==========================================================================

  logic        ring_valid;
  logic [12:0] ring_value;
  logic        ring_ready;

  logic        f1_out_valid;
  logic [13:0] f1_out_value;
  logic        f1_out_ready;

  logic        c2_pair_start;
  logic [5:0]  c2_newer_start;
  logic [5:0]  c2_older_start;
  logic        c2_pair_valid;
  logic [15:0] c2_newer_value;
  logic [15:0] c2_older_value;
  logic        c2_pair_ready;
  logic        c2_release;
  logic [9:0]  c2_rows_complete;

  logic        c1_valid;
  logic [13:0] c1_value;
  logic [10:0] c1_rows_complete;

  logic        c1_pair_start;
  logic [1:0]  c1_newer_slot;
  logic [1:0]  c1_older_slot;
  logic        c1_pair_valid;
  logic [13:0] c1_newer_value;
  logic [13:0] c1_older_value;
  logic        c1_pair_ready;

  logic [11:0] output_rows_read;

  // ==========================================================================
  // Units
  // ==========================================================================

  dnr_level0_ring u_level0_ring (
    .clock         (clock),
    .reset_n       (reset_n),
    .stripe_start  (stripe_start),
    .stripe_height (stripe_height),
    .f0_valid      (f0_valid),
    .f0_value      (f0_value),
    .f0_space_ok   (f0_space_ok),
    .value_valid   (ring_valid),
    .value_data    (ring_value),
    .value_ready   (ring_ready)
  );

  dnr_level1_store u_level1_store (
    .clock            (clock),
    .reset_n          (reset_n),
    .stripe_start     (stripe_start),
    .stripe_height    (stripe_height),
    .f1_valid         (f1_valid),
    .f1_value         (f1_value),
    .f1_space_ok      (f1_space_ok),
    .c2_valid         (c2_valid),
    .c2_value         (c2_value),
    .c2_space_ok      (c2_space_ok),
    .c2_release       (c2_release),
    .c2_rows_complete (c2_rows_complete),
    .f1_out_valid     (f1_out_valid),
    .f1_out_value     (f1_out_value),
    .f1_out_ready     (f1_out_ready),
    .c2_pair_start    (c2_pair_start),
    .c2_newer_start   (c2_newer_start),
    .c2_older_start   (c2_older_start),
    .c2_pair_valid    (c2_pair_valid),
    .c2_newer_value   (c2_newer_value),
    .c2_older_value   (c2_older_value),
    .c2_pair_ready    (c2_pair_ready),
    .c1_valid         (c1_valid),
    .c1_value         (c1_value),
    .c1_rows_complete (c1_rows_complete),
    .c1_pair_start    (c1_pair_start),
    .c1_newer_slot    (c1_newer_slot),
    .c1_older_slot    (c1_older_slot),
    .c1_pair_valid    (c1_pair_valid),
    .c1_newer_value   (c1_newer_value),
    .c1_older_value   (c1_older_value),
    .c1_pair_ready    (c1_pair_ready)
  );

  dnr_level1_collapse u_level1_collapse (
    .clock            (clock),
    .reset_n          (reset_n),
    .stripe_start     (stripe_start),
    .stripe_height    (stripe_height),
    .c2_rows_complete (c2_rows_complete),
    .output_rows_read (output_rows_read),
    .f1_valid         (f1_out_valid),
    .f1_value         (f1_out_value),
    .f1_ready         (f1_out_ready),
    .c2_pair_start    (c2_pair_start),
    .c2_newer_start   (c2_newer_start),
    .c2_older_start   (c2_older_start),
    .c2_pair_valid    (c2_pair_valid),
    .c2_newer_value   (c2_newer_value),
    .c2_older_value   (c2_older_value),
    .c2_pair_ready    (c2_pair_ready),
    .c2_release       (c2_release),
    .c1_valid         (c1_valid),
    .c1_value         (c1_value)
  );

  dnr_output_stage u_output_stage (
    .clock              (clock),
    .reset_n            (reset_n),
    .stripe_start       (stripe_start),
    .stripe_height      (stripe_height),
    .stripe_output_done (stripe_output_done),
    .c1_rows_complete   (c1_rows_complete),
    .output_rows_read   (output_rows_read),
    .f0_valid           (ring_valid),
    .f0_value           (ring_value),
    .f0_ready           (ring_ready),
    .c1_pair_start      (c1_pair_start),
    .c1_newer_slot      (c1_newer_slot),
    .c1_older_slot      (c1_older_slot),
    .c1_pair_valid      (c1_pair_valid),
    .c1_newer_value     (c1_newer_value),
    .c1_older_value     (c1_older_value),
    .c1_pair_ready      (c1_pair_ready),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast)
  );

endmodule
