// ============================================================================
// dnr_fusion.sv : detail blend toward NIR and soft threshold
// ============================================================================

module dnr_fusion (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                valid_in,
  input  logic signed [16:0]  detail_luma,
  input  logic signed [16:0]  detail_nir,
  input  logic [7:0]          agreement,
  input  logic [3:0]          energy_index,
  input  logic [11:0]         threshold,
  input  logic [15:0][7:0]    energy_table,
  input  logic                enable,
  input  logic [2:0]          grid,
  output logic                valid_out,
  output logic signed [16:0]  fused
);

  localparam int LATENCY = 5;

  logic [LATENCY:1] valid_stage;

  // ==========================================================================
  // Stage 1: detail difference and energy look-up
  // ==========================================================================

  logic signed [17:0] difference_s1;
  logic [7:0]         energy_weight_s1;
  logic signed [16:0] detail_luma_s1;
  logic [7:0]         agreement_s1;
  logic [11:0]        threshold_s1;
  logic               enable_s1;
  logic [2:0]         grid_s1;

  always_ff @(posedge clock) begin
    if (valid_in) begin
      difference_s1    <= detail_nir - detail_luma;
      energy_weight_s1 <= energy_table[energy_index];
      detail_luma_s1   <= detail_luma;
      agreement_s1     <= agreement;
      threshold_s1     <= threshold;
      enable_s1        <= enable;
      grid_s1          <= grid;
    end
  end

  // ==========================================================================
  // Stage 2: partial products
  // ==========================================================================

  logic [15:0]        blend_low_s2;
  logic [15:0]        blend_middle_s2;
  logic signed [9:0]  blend_high_s2;
  logic [15:0]        threshold_low_s2;
  logic [11:0]        threshold_high_s2;
  logic signed [16:0] detail_luma_s2;
  logic               enable_s2;
  logic [2:0]         grid_s2;

  always_ff @(posedge clock) begin
    if (valid_stage[1]) begin
      blend_low_s2      <= agreement_s1 * difference_s1[7:0];
      blend_middle_s2   <= agreement_s1 * difference_s1[15:8];
      blend_high_s2     <= signed'({1'b0, agreement_s1}) * signed'(difference_s1[17:16]);
      threshold_low_s2  <= threshold_s1[7:0] * energy_weight_s1;
      threshold_high_s2 <= threshold_s1[11:8] * energy_weight_s1;
      detail_luma_s2    <= detail_luma_s1;
      enable_s2         <= enable_s1;
      grid_s2           <= grid_s1;
    end
  end

  // ==========================================================================
  // Stage 3: blended detail and threshold
  // ==========================================================================

  // D_L is placed at bit 8 with the rounding half below it, so the sum
  // shifted right by 8 is D_L + rnd(A8 * (D_N - D_L), 8).
  logic [23:0]        blend_lower;
  logic signed [26:0] blend_upper;
  logic signed [26:0] blend_sum;
  logic [20:0]        threshold_sum;
  logic signed [16:0] blended_s3;
  logic [12:0]        threshold_level_s3;
  logic signed [16:0] detail_luma_s3;
  logic               enable_s3;
  logic [2:0]         grid_s3;

  assign blend_lower   = 24'(blend_low_s2) + (24'(blend_middle_s2) << 8);
  assign blend_upper   = 27'(signed'({detail_luma_s2, 8'h80})) + (27'(blend_high_s2) << 16);
  assign blend_sum     = blend_upper + signed'({3'b000, blend_lower});
  assign threshold_sum = 21'(threshold_low_s2) + (21'(threshold_high_s2) << 8) + 21'd64;

  always_ff @(posedge clock) begin
    if (valid_stage[2]) begin
      blended_s3         <= blend_sum[24:8];
      threshold_level_s3 <= threshold_sum[19:7];
      detail_luma_s3     <= detail_luma_s2;
      enable_s3          <= enable_s2;
      grid_s3            <= grid_s2;
    end
  end

  // ==========================================================================
  // Stage 4: soft threshold
  // ==========================================================================

  logic signed [17:0] lowered;
  logic signed [17:0] raised;
  logic signed [16:0] shrunk_s4;
  logic signed [16:0] detail_luma_s4;
  logic               enable_s4;
  logic [2:0]         grid_s4;

  assign lowered = blended_s3 - signed'({5'b00000, threshold_level_s3});
  assign raised  = blended_s3 + signed'({5'b00000, threshold_level_s3});

  always_ff @(posedge clock) begin
    if (valid_stage[3]) begin
      if (!blended_s3[16]) begin
        shrunk_s4 <= lowered[17] ? 17'sd0 : lowered[16:0];
      end else begin
        shrunk_s4 <= raised[17] ? raised[16:0] : 17'sd0;
      end
      detail_luma_s4 <= detail_luma_s3;
      enable_s4      <= enable_s3;
      grid_s4        <= grid_s3;
    end
  end

  // ==========================================================================
  // Stage 5: grid rounding and clamp
  // ==========================================================================

  logic [17:0]        grid_half;
  logic [17:0]        grid_mask;
  logic signed [17:0] gridded;

  assign grid_half = 18'(17'h10000 >> (5'd17 - {2'b00, grid_s4}));
  assign grid_mask = 18'h3ffff << grid_s4;
  assign gridded   = (18'(shrunk_s4) + grid_half) & grid_mask;

  always_ff @(posedge clock) begin
    if (valid_stage[4]) begin
      if (!enable_s4) begin
        fused <= detail_luma_s4;
      end else if (gridded > 18'sd65535) begin
        fused <= 17'(grid_mask) & 17'h0ffff;
      end else if (gridded < -18'sd65536) begin
        fused <= 17'h10000;
      end else begin
        fused <= gridded[16:0];
      end
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage[1] <= valid_in;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        valid_stage[stage] <= valid_stage[stage - 1];
      end
    end
  end

  assign valid_out = valid_stage[LATENCY];

endmodule
