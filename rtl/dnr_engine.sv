// ============================================================================
// dnr_engine.sv : shared window engine of all four levels
// ============================================================================

module dnr_engine
  import dnr_core_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,

  // Configuration of the stripe
  input  logic [3:0]            fusion_enable,
  input  logic [3:0][11:0]      threshold,
  input  logic [15:0][7:0]      energy_table,

  // Window in
  input  logic                  window_valid,
  input  window_tag_t           window_tag,
  input  logic [4:0][4:0][15:0] window_luma,
  input  logic [4:0][4:0][15:0] window_nir,
  input  logic [2:0][15:0]      newer_luma,
  input  logic [2:0][15:0]      newer_nir,
  input  logic [2:0][15:0]      older_luma,
  input  logic [2:0][15:0]      older_nir,
  input  logic [2:0][15:0]      collapse_newer,
  input  logic [2:0][15:0]      collapse_older,

  // Reduced samples of the next level
  output logic                  reduced_valid,
  output logic [1:0]            reduced_level,
  output logic [31:0]           reduced_value,
  output logic                  residual_valid,
  output logic [31:0]           residual_value,

  // Results
  output logic                  f0_valid,
  output logic [12:0]           f0_value,
  output logic                  f1_valid,
  output logic [13:0]           f1_value,
  output logic                  c2_valid,
  output logic [15:0]           c2_value,
  output logic                  c3_valid,
  output logic [15:0]           c3_value,

  // A window is in the pipeline
  output logic                  busy
);

  // Latencies of the arithmetic units, checked against their valid outputs
  localparam int GRADIENT_LATENCY  = 1;
  localparam int TENSOR_LATENCY    = 3;
  localparam int AGREEMENT_LATENCY = 10;
  localparam int REDUCE_LATENCY    = 3;
  localparam int PREDICT_LATENCY   = 3;
  localparam int FUSION_LATENCY    = 5;
  localparam int COLLAPSE_LATENCY  = 1;

  localparam int AGREEMENT_AT = GRADIENT_LATENCY + TENSOR_LATENCY + AGREEMENT_LATENCY;
  localparam int DETAIL_AT    = PREDICT_LATENCY + 1;
  localparam int FUSED_AT     = AGREEMENT_AT + FUSION_LATENCY;
  localparam int RESULT_AT    = FUSED_AT + COLLAPSE_LATENCY;

  // ==========================================================================
  // Descriptor pipeline
  // ==========================================================================

  logic [RESULT_AT:1]      stage_valid;
  window_tag_t             stage_tag [1:RESULT_AT];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RESULT_AT-1:1], window_valid};
    end
  end

  always_ff @(posedge clock) begin
    if (window_valid) begin
      stage_tag[1] <= window_tag;
    end
    for (int stage = 2; stage <= RESULT_AT; stage++) begin
      if (stage_valid[stage - 1]) begin
        stage_tag[stage] <= stage_tag[stage - 1];
      end
    end
  end

  function automatic logic [2:0] grid_of(input logic [1:0] level);
    case (level)
      2'd0:    return 3'd4;
      2'd1:    return 3'd3;
      default: return 3'd0;
    endcase
  endfunction

  // ==========================================================================
  // Gradients, tensor and agreement
  // ==========================================================================

  logic                       gradient_valid;
  logic signed [2:0][2:0][7:0] gx_luma;
  logic signed [2:0][2:0][7:0] gy_luma;
  logic signed [2:0][2:0][7:0] gx_nir;
  logic signed [2:0][2:0][7:0] gy_nir;
  logic                       tensor_valid;
  logic signed [18:0]         sum_luma_xx;
  logic signed [18:0]         sum_luma_yy;
  logic signed [18:0]         sum_luma_xy;
  logic signed [18:0]         sum_nir_xx;
  logic signed [18:0]         sum_nir_yy;
  logic signed [18:0]         sum_nir_xy;
  logic signed [18:0]         sum_cross_x;
  logic signed [18:0]         sum_cross_y;
  logic                       agreement_valid;
  logic [7:0]                 agreement;
  logic [3:0]                 energy_index;

  dnr_gradient u_gradient (
    .clock       (clock),
    .reset_n     (reset_n),
    .valid_in    (window_valid),
    .window_luma (window_luma),
    .window_nir  (window_nir),
    .valid_out   (gradient_valid),
    .gx_luma     (gx_luma),
    .gy_luma     (gy_luma),
    .gx_nir      (gx_nir),
    .gy_nir      (gy_nir)
  );

  dnr_tensor u_tensor (
    .clock       (clock),
    .reset_n     (reset_n),
    .valid_in    (gradient_valid),
    .gx_luma     (gx_luma),
    .gy_luma     (gy_luma),
    .gx_nir      (gx_nir),
    .gy_nir      (gy_nir),
    .valid_out   (tensor_valid),
    .sum_luma_xx (sum_luma_xx),
    .sum_luma_yy (sum_luma_yy),
    .sum_luma_xy (sum_luma_xy),
    .sum_nir_xx  (sum_nir_xx),
    .sum_nir_yy  (sum_nir_yy),
    .sum_nir_xy  (sum_nir_xy),
    .sum_cross_x (sum_cross_x),
    .sum_cross_y (sum_cross_y)
  );

  dnr_agreement u_agreement (
    .clock        (clock),
    .reset_n      (reset_n),
    .valid_in     (tensor_valid),
    .sum_luma_xx  (sum_luma_xx),
    .sum_luma_yy  (sum_luma_yy),
    .sum_luma_xy  (sum_luma_xy),
    .sum_nir_xx   (sum_nir_xx),
    .sum_nir_yy   (sum_nir_yy),
    .sum_nir_xy   (sum_nir_xy),
    .sum_cross_x  (sum_cross_x),
    .sum_cross_y  (sum_cross_y),
    .valid_out    (agreement_valid),
    .agreement    (agreement),
    .energy_index (energy_index)
  );

  // ==========================================================================
  // Reduce
  // ==========================================================================

  logic        reduce_valid;
  logic [15:0] reduced_luma;
  logic [15:0] reduced_nir;
  logic [1:0]  reduce_source_level;

  dnr_reduce u_reduce (
    .clock         (clock),
    .reset_n       (reset_n),
    .valid_in      (window_valid & window_tag.produce),
    .window_luma   (window_luma),
    .window_nir    (window_nir),
    .grid          ((window_tag.level == 2'd0) ? 3'd3 : 3'd0),
    .top_border    (window_tag.top_border),
    .bottom_border (window_tag.bottom_border),
    .valid_out     (reduce_valid),
    .reduced_luma  (reduced_luma),
    .reduced_nir   (reduced_nir)
  );

  assign reduce_source_level = stage_tag[REDUCE_LATENCY].level;
  assign reduced_valid       = reduce_valid && reduce_source_level != 2'd3;
  assign reduced_level       = reduce_source_level + 2'd1;
  assign reduced_value       = {reduced_nir, reduced_luma};
  assign residual_valid      = reduce_valid && reduce_source_level == 2'd3;
  assign residual_value      = {reduced_nir, reduced_luma};

  // ==========================================================================
  // Predictions
  // ==========================================================================

  logic        predict_valid;
  logic        predict_nir_valid;
  logic        predict_collapse_valid;
  logic [15:0] prediction_luma;
  logic [15:0] prediction_nir;
  logic [15:0] prediction_collapse;

  dnr_predict u_predict_luma (
    .clock      (clock),
    .reset_n    (reset_n),
    .valid_in   (window_valid),
    .newer_row  (newer_luma),
    .older_row  (older_luma),
    .weights    (window_tag.weights),
    .odd_column (window_tag.odd_column),
    .grid       (grid_of(window_tag.level)),
    .seed       (window_tag.seed),
    .valid_out  (predict_valid),
    .prediction (prediction_luma)
  );

  dnr_predict u_predict_nir (
    .clock      (clock),
    .reset_n    (reset_n),
    .valid_in   (window_valid),
    .newer_row  (newer_nir),
    .older_row  (older_nir),
    .weights    (window_tag.weights),
    .odd_column (window_tag.odd_column),
    .grid       (grid_of(window_tag.level)),
    .seed       (window_tag.seed),
    .valid_out  (predict_nir_valid),
    .prediction (prediction_nir)
  );

  // Level 2 also predicts from the collapsed level-3 rows
  dnr_predict u_predict_collapse (
    .clock      (clock),
    .reset_n    (reset_n),
    .valid_in   (window_valid && window_tag.level == 2'd2),
    .newer_row  (collapse_newer),
    .older_row  (collapse_older),
    .weights    (window_tag.weights),
    .odd_column (window_tag.odd_column),
    .grid       (3'd0),
    .seed       (window_tag.seed),
    .valid_out  (predict_collapse_valid),
    .prediction (prediction_collapse)
  );

  // ==========================================================================
  // Detail
  // ==========================================================================

  // Level 3 takes its detail at the newest row of the window
  logic [PREDICT_LATENCY:1][15:0] sample_luma;
  logic [PREDICT_LATENCY:1][15:0] sample_nir;
  logic signed [16:0]             detail_luma;
  logic signed [16:0]             detail_nir;
  logic [15:0]                    collapse_base;

  always_ff @(posedge clock) begin
    if (window_valid) begin
      sample_luma[1] <= (window_tag.level == 2'd3) ? window_luma[4][2] : window_luma[2][2];
      sample_nir[1] <= (window_tag.level == 2'd3) ? window_nir[4][2] : window_nir[2][2];
    end
    for (int stage = 2; stage <= PREDICT_LATENCY; stage++) begin
      if (stage_valid[stage - 1]) begin
        sample_luma[stage] <= sample_luma[stage - 1];
        sample_nir[stage] <= sample_nir[stage - 1];
      end
    end
  end

  // The prediction of the collapse is the luma prediction at level 3 and
  // the prediction from the collapsed level-3 rows at level 2.
  assign collapse_base = (stage_tag[PREDICT_LATENCY].level == 2'd2) ? prediction_collapse : prediction_luma;

  logic signed [AGREEMENT_AT:DETAIL_AT][16:0] detail_luma_delay;
  logic signed [AGREEMENT_AT:DETAIL_AT][16:0] detail_nir_delay;
  logic [FUSED_AT:DETAIL_AT][15:0]           collapse_delay;

  always_ff @(posedge clock) begin
    if (stage_valid[PREDICT_LATENCY]) begin
      detail_luma_delay[DETAIL_AT] <= signed'({1'b0, sample_luma[PREDICT_LATENCY]}) - signed'({1'b0, prediction_luma});
      detail_nir_delay[DETAIL_AT] <= signed'({1'b0, sample_nir[PREDICT_LATENCY]}) - signed'({1'b0, prediction_nir});
      collapse_delay[DETAIL_AT] <= collapse_base;
    end
    for (int stage = DETAIL_AT + 1; stage <= AGREEMENT_AT; stage++) begin
      if (stage_valid[stage - 1]) begin
        detail_luma_delay[stage] <= detail_luma_delay[stage - 1];
        detail_nir_delay[stage] <= detail_nir_delay[stage - 1];
      end
    end
    for (int stage = DETAIL_AT + 1; stage <= FUSED_AT; stage++) begin
      if (stage_valid[stage - 1]) begin
        collapse_delay[stage] <= collapse_delay[stage - 1];
      end
    end
  end

  assign detail_luma = detail_luma_delay[AGREEMENT_AT];
  assign detail_nir  = detail_nir_delay[AGREEMENT_AT];

  // ==========================================================================
  // Fusion
  // ==========================================================================

  logic [1:0]         fusion_level;
  logic               fusion_seed;
  logic               fusion_single;
  logic               fusion_valid;
  logic signed [16:0] fused;

  assign fusion_level  = stage_tag[AGREEMENT_AT].level;
  assign fusion_seed   = stage_tag[AGREEMENT_AT].seed;
  assign fusion_single = stage_tag[AGREEMENT_AT].single;

  dnr_fusion u_fusion (
    .clock        (clock),
    .reset_n      (reset_n),
    .valid_in     (agreement_valid),
    .detail_luma  (detail_luma),
    .detail_nir   (detail_nir),
    .agreement    (agreement),
    .energy_index (energy_index),
    .threshold    (threshold[fusion_level]),
    .energy_table (energy_table),
    .enable       (fusion_enable[fusion_level] & !fusion_seed & !fusion_single),
    .grid         (grid_of(fusion_level)),
    .valid_out    (fusion_valid),
    .fused        (fused)
  );

  // ==========================================================================
  // Collapse of levels 2 and 3
  // ==========================================================================

  logic               collapse_valid;
  logic [15:0]        collapsed;
  logic signed [16:0] fused_delay;
  logic [1:0]         result_level;

  dnr_collapse_add u_collapse_add (
    .clock      (clock),
    .reset_n    (reset_n),
    .valid_in   (fusion_valid),
    .fused      (fused),
    .prediction (collapse_delay[FUSED_AT]),
    .grid       (3'd0),
    .valid_out  (collapse_valid),
    .collapsed  (collapsed)
  );

  always_ff @(posedge clock) begin
    if (fusion_valid) begin
      fused_delay <= fused;
    end
  end

  assign result_level = stage_tag[RESULT_AT].level;

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      f0_valid <= 1'b0;
      f1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      f0_valid <= stage_valid[RESULT_AT] && result_level == 2'd0;
      f1_valid <= stage_valid[RESULT_AT] && result_level == 2'd1;
      c2_valid <= stage_valid[RESULT_AT] && result_level == 2'd2;
      c3_valid <= stage_valid[RESULT_AT] && result_level == 2'd3;
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid[RESULT_AT]) begin
      f0_value <= fused_delay[16:4];
      f1_value <= fused_delay[16:3];
      c2_value <= collapsed;
      c3_value <= collapsed;
    end
  end

  // ==========================================================================
  // Pipeline occupancy
  // ==========================================================================

  // Every valid register of the engine and its units, so that the clock
  // enable of the engine covers each of them until it has drained
  assign busy = |stage_valid
                || gradient_valid
                || tensor_valid
                || agreement_valid
                || reduce_valid
                || predict_valid
                || predict_nir_valid
                || predict_collapse_valid
                || fusion_valid
                || collapse_valid
                || f0_valid
                || f1_valid
                || c2_valid
                || c3_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (gradient_valid == stage_valid[GRADIENT_LATENCY]) else $error("dnr_engine: gradient latency changed");
      assert (agreement_valid == stage_valid[AGREEMENT_AT]) else $error("dnr_engine: agreement latency changed");
      assert (predict_valid == stage_valid[PREDICT_LATENCY]) else $error("dnr_engine: prediction latency changed");
      assert (predict_nir_valid == predict_valid) else $error("dnr_engine: prediction latency changed");
      assert (predict_collapse_valid == (stage_valid[PREDICT_LATENCY] && stage_tag[PREDICT_LATENCY].level == 2'd2))
        else $error("dnr_engine: prediction latency changed");
      assert (reduce_valid == (stage_valid[REDUCE_LATENCY] && stage_tag[REDUCE_LATENCY].produce))
        else $error("dnr_engine: reduce latency changed");
      assert (fusion_valid == stage_valid[FUSED_AT]) else $error("dnr_engine: fusion latency changed");
      assert (collapse_valid == stage_valid[RESULT_AT]) else $error("dnr_engine: collapse latency changed");
      if (stage_valid[RESULT_AT]) begin
        case (result_level)
          2'd0: assert (fused_delay[3:0] == 4'd0) else $error("dnr_engine: F0 off its grid");
          2'd1: assert (fused_delay[2:0] == 3'd0) else $error("dnr_engine: F1 off its grid");
          default: ;
        endcase
      end
      if (reduce_valid && reduce_source_level == 2'd0) begin
        assert (reduced_luma[2:0] == 3'd0 && reduced_nir[2:0] == 3'd0) else $error("dnr_engine: level-1 sample off its grid");
      end
    end
  end

endmodule
