// ============================================================================
// dnr_core.sv : pixel path of the core clock domain
// ============================================================================

module dnr_core
  import dnr_core_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,

  // Gated engine clock and its enable
  input  logic             engine_clock,
  output logic             engine_clock_enable,

  // Pixel in, AXI4-Stream
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [23:0]      s_axis_tdata,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,

  // Pixel out, AXI4-Stream
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [15:0]      m_axis_tdata,
  output logic             m_axis_tuser,
  output logic             m_axis_tlast,

  // Configuration
  input  logic             config_ready,
  input  logic [11:0]      config_height,
  input  logic [3:0]       fusion_enable,
  input  logic [3:0][11:0] threshold,
  input  logic [15:0][7:0] energy_table,

  // Status
  output logic             stripe_boundary,
  output logic             stripe_active,
  output logic             line_error,
  output logic             stripe_done
);

  // Holding FIFO depths
  localparam int LIVE_DEPTH    = 8;
  localparam int PREDICT_DEPTH = 4;
  localparam int WINDOW_DEPTH  = 8;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic        pixel_valid;
  logic [11:0] pixel_luma;
  logic [11:0] pixel_nir;
  logic        pixel_pop;
  logic        stripe_output_done;
  logic        stripe_start;
  logic [11:0] stripe_height;

  dnr_input_stage u_input_stage (
    .clock              (clock),
    .reset_n            (reset_n),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .config_ready       (config_ready),
    .config_height      (config_height),
    .pixel_valid        (pixel_valid),
    .pixel_luma         (pixel_luma),
    .pixel_nir          (pixel_nir),
    .pixel_pop          (pixel_pop),
    .stripe_output_done (stripe_output_done),
    .stripe_start       (stripe_start),
    .stripe_height      (stripe_height),
    .stripe_active      (stripe_active),
    .stripe_boundary    (stripe_boundary),
    .line_error         (line_error),
    .stripe_done        (stripe_done)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic [3:0][4:0]      predict_unreserved;
  logic [3:0]           predict_reserve;
  logic [3:1][4:0]      window_unreserved;
  logic [3:1]           window_reserve;
  logic [4:0]           collapse_unreserved;
  logic                 collapse_reserve;
  logic [3:1][4:0]      live_unreserved;
  logic [3:1][4:0]      live_occupied;
  logic [3:1]           live_reserve;
  logic                 reduced_valid;
  logic [1:0]           reduced_level;
  logic [31:0]          reduced_value;
  logic                 f0_space_ok;
  logic                 f1_space_ok;
  logic                 c2_space_ok;
  logic                 bank_read;
  logic [7:0]           bank_read_address;
  logic                 bank_write;
  logic [1:0]           bank_write_bank;
  logic [7:0]           bank_write_address;
  logic [63:0]          bank_write_data;
  logic [3:0][63:0]     bank_data;
  logic                 load0;
  logic                 load0_odd;
  logic [4:0][2:0]      load0_source;
  logic [23:0]          load0_live;
  logic [3:1]           load_coarse;
  logic [3:1][4:0][2:0] load_source;
  logic [3:1]           load_live;
  logic [3:1][1:0]      load_slot;
  logic [3:0]           predict_shift;
  logic                 collapse_shift;
  logic                 issue;
  logic [1:0]           issue_level;
  logic                 issue_first;
  logic                 issue_second;
  logic                 issue_penultimate;
  logic                 issue_last;
  window_tag_t          issue_tag;
  logic                 schedule_busy;

  dnr_scheduler #(
    .LIVE_DEPTH (LIVE_DEPTH)
  ) u_scheduler (
    .clock               (clock),
    .reset_n             (reset_n),
    .stripe_start        (stripe_start),
    .stripe_height       (stripe_height),
    .pixel_valid         (pixel_valid),
    .pixel_luma          (pixel_luma),
    .pixel_nir           (pixel_nir),
    .pixel_pop           (pixel_pop),
    .predict_unreserved  (predict_unreserved),
    .predict_reserve     (predict_reserve),
    .window_unreserved   (window_unreserved),
    .window_reserve      (window_reserve),
    .collapse_unreserved (collapse_unreserved),
    .collapse_reserve    (collapse_reserve),
    .live_unreserved     (live_unreserved),
    .live_occupied       (live_occupied),
    .live_reserve        (live_reserve),
    .reduced_valid       (reduced_valid),
    .reduced_level       (reduced_level),
    .f0_space_ok         (f0_space_ok),
    .f1_space_ok         (f1_space_ok),
    .c2_space_ok         (c2_space_ok),
    .bank_read           (bank_read),
    .bank_read_address   (bank_read_address),
    .bank_write          (bank_write),
    .bank_write_bank     (bank_write_bank),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .load0               (load0),
    .load0_odd           (load0_odd),
    .load0_source        (load0_source),
    .load0_live          (load0_live),
    .load_coarse         (load_coarse),
    .load_source         (load_source),
    .load_live           (load_live),
    .load_slot           (load_slot),
    .predict_shift       (predict_shift),
    .collapse_shift      (collapse_shift),
    .issue               (issue),
    .issue_level         (issue_level),
    .issue_first         (issue_first),
    .issue_second        (issue_second),
    .issue_penultimate   (issue_penultimate),
    .issue_last          (issue_last),
    .issue_tag           (issue_tag),
    .schedule_busy       (schedule_busy)
  );

  // ==========================================================================
  // Row stores
  // ==========================================================================

  logic [3:0][63:0]  predict_head;
  logic [3:1][127:0] window_head;
  logic [31:0]       collapse_head;
  logic [3:1]        writeback_valid;
  logic [3:1][127:0] writeback_data;
  logic              residual_valid;
  logic [31:0]       residual_value;
  logic              c3_valid;
  logic [15:0]       c3_value;

  dnr_row_banks u_row_banks (
    .clock         (clock),
    .reset_n       (reset_n),
    .read          (bank_read),
    .read_address  (bank_read_address),
    .write         (bank_write),
    .write_bank    (bank_write_bank),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_data     (bank_data)
  );

  dnr_coarse_store #(
    .PREDICT_DEPTH (PREDICT_DEPTH),
    .WINDOW_DEPTH  (WINDOW_DEPTH)
  ) u_coarse_store (
    .clock               (clock),
    .reset_n             (reset_n),
    .stripe_start        (stripe_start),
    .stripe_height       (stripe_height),
    .predict_reserve     (predict_reserve),
    .predict_head        (predict_head),
    .predict_unreserved  (predict_unreserved),
    .window_reserve      (window_reserve),
    .window_head         (window_head),
    .window_unreserved   (window_unreserved),
    .collapse_reserve    (collapse_reserve),
    .collapse_head       (collapse_head),
    .collapse_unreserved (collapse_unreserved),
    .writeback_valid     (writeback_valid),
    .writeback_data      (writeback_data),
    .residual_valid      (residual_valid),
    .residual_value      (residual_value),
    .collapsed_valid     (c3_valid),
    .collapsed_value     (c3_value)
  );

  // ==========================================================================
  // Windows
  // ==========================================================================

  logic                  engine_valid;
  window_tag_t           engine_tag;
  logic [4:0][4:0][15:0] engine_window_luma;
  logic [4:0][4:0][15:0] engine_window_nir;
  logic [2:0][15:0]      engine_newer_luma;
  logic [2:0][15:0]      engine_newer_nir;
  logic [2:0][15:0]      engine_older_luma;
  logic [2:0][15:0]      engine_older_nir;
  logic [2:0][15:0]      engine_collapse_newer;
  logic [2:0][15:0]      engine_collapse_older;

  dnr_window #(
    .TAG_BITS   (TAG_BITS),
    .LIVE_DEPTH (LIVE_DEPTH)
  ) u_window (
    .clock                 (clock),
    .reset_n               (reset_n),
    .load0                 (load0),
    .load0_odd             (load0_odd),
    .load0_source          (load0_source),
    .load0_live            (load0_live),
    .bank_data             (bank_data),
    .load_coarse           (load_coarse),
    .load_source           (load_source),
    .load_live             (load_live),
    .load_slot             (load_slot),
    .window_head           (window_head),
    .writeback_valid       (writeback_valid),
    .writeback_data        (writeback_data),
    .reduced_valid         (reduced_valid),
    .reduced_level         (reduced_level),
    .reduced_value         (reduced_value),
    .live_reserve          (live_reserve),
    .live_unreserved       (live_unreserved),
    .live_occupied         (live_occupied),
    .predict_shift         (predict_shift),
    .predict_head          (predict_head),
    .collapse_shift        (collapse_shift),
    .collapse_head         (collapse_head),
    .issue                 (issue),
    .issue_level           (issue_level),
    .issue_first           (issue_first),
    .issue_second          (issue_second),
    .issue_penultimate     (issue_penultimate),
    .issue_last            (issue_last),
    .issue_tag             (issue_tag),
    .engine_valid          (engine_valid),
    .engine_tag            (engine_tag),
    .engine_window_luma    (engine_window_luma),
    .engine_window_nir     (engine_window_nir),
    .engine_newer_luma     (engine_newer_luma),
    .engine_newer_nir      (engine_newer_nir),
    .engine_older_luma     (engine_older_luma),
    .engine_older_nir      (engine_older_nir),
    .engine_collapse_newer (engine_collapse_newer),
    .engine_collapse_older (engine_collapse_older)
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic        f0_valid;
  logic [12:0] f0_value;
  logic        f1_valid;
  logic [13:0] f1_value;
  logic        c2_valid;
  logic [15:0] c2_value;
  logic        engine_busy;

  dnr_engine u_engine (
    .clock          (engine_clock),
    .reset_n        (reset_n),
    .fusion_enable  (fusion_enable),
    .threshold      (threshold),
    .energy_table   (energy_table),
    .window_valid   (engine_valid),
    .window_tag     (engine_tag),
    .window_luma    (engine_window_luma),
    .window_nir     (engine_window_nir),
    .newer_luma     (engine_newer_luma),
    .newer_nir      (engine_newer_nir),
    .older_luma     (engine_older_luma),
    .older_nir      (engine_older_nir),
    .collapse_newer (engine_collapse_newer),
    .collapse_older (engine_collapse_older),
    .reduced_valid  (reduced_valid),
    .reduced_level  (reduced_level),
    .reduced_value  (reduced_value),
    .residual_valid (residual_valid),
    .residual_value (residual_value),
    .f0_valid       (f0_valid),
    .f0_value       (f0_value),
    .f1_valid       (f1_valid),
    .f1_value       (f1_value),
    .c2_valid       (c2_valid),
    .c2_value       (c2_value),
    .c3_valid       (c3_valid),
    .c3_value       (c3_value),
    .busy           (engine_busy)
  );

  // Engine clock enable
  // The gate latches the enable while the clock is low and passes the next
  // edge. The enable is therefore set from the issue, so it is up in the
  // cycle in which the engine input register holds the window, and it stays
  // up until every valid of the engine has drained.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      engine_clock_enable <= 1'b0;
    end else begin
      engine_clock_enable <= issue || engine_valid || engine_busy;
    end
  end

  // ==========================================================================
  // Collapse and output
  // ==========================================================================

  dnr_reconstruct u_reconstruct (
    .clock              (clock),
    .reset_n            (reset_n),
    .stripe_start       (stripe_start),
    .stripe_height      (stripe_height),
    .stripe_output_done (stripe_output_done),
    .f0_valid           (f0_valid),
    .f0_value           (f0_value),
    .f1_valid           (f1_valid),
    .f1_value           (f1_value),
    .c2_valid           (c2_valid),
    .c2_value           (c2_value),
    .f0_space_ok        (f0_space_ok),
    .f1_space_ok        (f1_space_ok),
    .c2_space_ok        (c2_space_ok),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(stripe_start && schedule_busy)) else $error("dnr_core: stripe start while the schedule runs");
      assert (engine_clock_enable || !(engine_valid || engine_busy)) else $error("dnr_core: engine clock gated with a window in the engine");
    end
  end

endmodule
