// ============================================================================
// dnr_agreement.sv : channel energies, agreement ratio and energy index
// ============================================================================

module dnr_agreement (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               valid_in,
  input  logic signed [18:0] sum_luma_xx,
  input  logic signed [18:0] sum_luma_yy,
  input  logic signed [18:0] sum_luma_xy,
  input  logic signed [18:0] sum_nir_xx,
  input  logic signed [18:0] sum_nir_yy,
  input  logic signed [18:0] sum_nir_xy,
  input  logic signed [18:0] sum_cross_x,
  input  logic signed [18:0] sum_cross_y,
  output logic               valid_out,
  output logic [7:0]         agreement,
  output logic [3:0]         energy_index
);

  localparam int LATENCY = 10;

  logic [LATENCY:1] valid_stage;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  typedef logic [63:0][14:0] reciprocal_table_t;

  // RECIP[i] = floor((2^20 + floor((64 + i) / 2)) / (64 + i))
  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = 15'(((1 << 20) + (64 + index) / 2) / (64 + index));
    end
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  function automatic logic [4:0] leading_one(input logic [19:0] value);
    logic [4:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [19:0] magnitude(input logic signed [19:0] value);
    return value[19] ? 20'(-value) : 20'(value);
  endfunction

  // ==========================================================================
  // Stage 1: tensor sums, differences and cross energy
  // ==========================================================================

  logic signed [19:0] luma_trace_s1;
  logic signed [19:0] luma_difference_s1;
  logic [19:0]        luma_shear_s1;
  logic signed [19:0] nir_trace_s1;
  logic signed [19:0] nir_difference_s1;
  logic [19:0]        nir_shear_s1;
  logic signed [19:0] cross_s1;

  always_ff @(posedge clock) begin
    if (valid_in) begin
      luma_trace_s1      <= sum_luma_xx + sum_luma_yy;
      luma_difference_s1 <= sum_luma_xx - sum_luma_yy;
      luma_shear_s1      <= magnitude(20'(sum_luma_xy)) << 1;
      nir_trace_s1       <= sum_nir_xx + sum_nir_yy;
      nir_difference_s1  <= sum_nir_xx - sum_nir_yy;
      nir_shear_s1       <= magnitude(20'(sum_nir_xy)) << 1;
      cross_s1           <= sum_cross_x + sum_cross_y;
    end
  end

  // ==========================================================================
  // Stage 2: eigenvalue spread
  // ==========================================================================

  logic [19:0]        luma_anisotropy;
  logic [19:0]        nir_anisotropy;
  logic signed [19:0] luma_trace_s2;
  logic [19:0]        luma_spread_s2;
  logic signed [19:0] nir_trace_s2;
  logic [19:0]        nir_spread_s2;
  logic signed [19:0] cross_s2;

  assign luma_anisotropy = magnitude(luma_difference_s1);
  assign nir_anisotropy  = magnitude(nir_difference_s1);

  always_ff @(posedge clock) begin
    if (valid_stage[1]) begin
      luma_trace_s2  <= luma_trace_s1;
      luma_spread_s2 <= (luma_anisotropy > luma_shear_s1) ? luma_anisotropy : luma_shear_s1;
      nir_trace_s2   <= nir_trace_s1;
      nir_spread_s2  <= (nir_anisotropy > nir_shear_s1) ? nir_anisotropy : nir_shear_s1;
      cross_s2       <= cross_s1;
    end
  end

  // ==========================================================================
  // Stage 3: energies and total
  // ==========================================================================

  logic [20:0]        luma_double;
  logic [20:0]        nir_double;
  logic [18:0]        luma_energy_s3;
  logic [19:0]        total_s3;
  logic signed [19:0] cross_s3;

  assign luma_double = 21'(luma_trace_s2) + 21'(luma_spread_s2);
  assign nir_double  = 21'(nir_trace_s2) + 21'(nir_spread_s2);

  always_ff @(posedge clock) begin
    if (valid_stage[2]) begin
      luma_energy_s3 <= luma_double[19:1];
      total_s3       <= 20'(luma_double[20:1]) + 20'(nir_double[20:1]);
      cross_s3       <= cross_s2;
    end
  end

  // ==========================================================================
  // Stage 4: leading ones and special cases
  // ==========================================================================

  logic [4:0]  leading_s4;
  logic [3:0]  energy_index_s4;
  logic [19:0] total_s4;
  logic [18:0] cross_s4;
  logic        zero_s4;

  always_ff @(posedge clock) begin
    if (valid_stage[3]) begin
      leading_s4      <= leading_one(total_s3);
      energy_index_s4 <= 4'(leading_one(20'(luma_energy_s3[18:3])));
      total_s4        <= total_s3;
      cross_s4        <= cross_s3[18:0];
      zero_s4         <= cross_s3[19] || (cross_s3 == '0) || (total_s3 == '0);
    end
  end

  // ==========================================================================
  // Stage 5: normalization
  // ==========================================================================

  logic [19:0] normalized;
  logic [5:0]  index_s5;
  logic [4:0]  leading_s5;
  logic [3:0]  energy_index_s5;
  logic [18:0] cross_s5;
  logic        zero_s5;

  assign normalized = total_s4 << (5'd19 - leading_s4);

  always_ff @(posedge clock) begin
    if (valid_stage[4]) begin
      index_s5        <= normalized[18:13];
      leading_s5      <= leading_s4;
      energy_index_s5 <= energy_index_s4;
      cross_s5        <= cross_s4;
      zero_s5         <= zero_s4;
    end
  end

  // ==========================================================================
  // Stage 6: reciprocal look-up
  // ==========================================================================

  logic [14:0] reciprocal_s6;
  logic [4:0]  leading_s6;
  logic [3:0]  energy_index_s6;
  logic [18:0] cross_s6;
  logic        zero_s6;

  always_ff @(posedge clock) begin
    if (valid_stage[5]) begin
      reciprocal_s6   <= RECIPROCAL[index_s5];
      leading_s6      <= leading_s5;
      energy_index_s6 <= energy_index_s5;
      cross_s6        <= cross_s5;
      zero_s6         <= zero_s5;
    end
  end

  // ==========================================================================
  // Stage 7: partial products and rounding bit
  // ==========================================================================

  logic [5:0][15:0] partial_s7;
  logic [33:0]      rounding_s7;
  logic [4:0]       leading_s7;
  logic [3:0]       energy_index_s7;
  logic             zero_s7;

  always_ff @(posedge clock) begin
    if (valid_stage[6]) begin
      partial_s7[0]   <= cross_s6[7:0] * reciprocal_s6[7:0];
      partial_s7[1]   <= cross_s6[7:0] * reciprocal_s6[14:8];
      partial_s7[2]   <= cross_s6[15:8] * reciprocal_s6[7:0];
      partial_s7[3]   <= cross_s6[15:8] * reciprocal_s6[14:8];
      partial_s7[4]   <= cross_s6[18:16] * reciprocal_s6[7:0];
      partial_s7[5]   <= cross_s6[18:16] * reciprocal_s6[14:8];
      rounding_s7     <= 34'(1) << (leading_s6 + 5'd5);
      leading_s7      <= leading_s6;
      energy_index_s7 <= energy_index_s6;
      zero_s7         <= zero_s6;
    end
  end

  // ==========================================================================
  // Stage 8: product tree, two levels
  // ==========================================================================

  logic [33:0] low_sum;
  logic [33:0] middle_sum;
  logic [33:0] high_sum;
  logic [33:0] lower_s8;
  logic [33:0] upper_s8;
  logic [4:0]  leading_s8;
  logic [3:0]  energy_index_s8;
  logic        zero_s8;

  assign low_sum    = 34'(partial_s7[0]) + (34'(partial_s7[1]) << 8);
  assign middle_sum = (34'(partial_s7[2]) << 8) + (34'(partial_s7[3]) << 16);
  assign high_sum   = (34'(partial_s7[4]) << 16) + (34'(partial_s7[5]) << 24);

  always_ff @(posedge clock) begin
    if (valid_stage[7]) begin
      lower_s8        <= low_sum + middle_sum;
      upper_s8        <= high_sum + rounding_s7;
      leading_s8      <= leading_s7;
      energy_index_s8 <= energy_index_s7;
      zero_s8         <= zero_s7;
    end
  end

  // ==========================================================================
  // Stage 9: rounded product
  // ==========================================================================

  logic [33:0] rounded_s9;
  logic [4:0]  leading_s9;
  logic [3:0]  energy_index_s9;
  logic        zero_s9;

  always_ff @(posedge clock) begin
    if (valid_stage[8]) begin
      rounded_s9      <= lower_s8 + upper_s8;
      leading_s9      <= leading_s8;
      energy_index_s9 <= energy_index_s8;
      zero_s9         <= zero_s8;
    end
  end

  // ==========================================================================
  // Stage 10: scaling shift and saturation
  // ==========================================================================

  logic [33:0] quotient;

  assign quotient = rounded_s9 >> (leading_s9 + 5'd6);

  always_ff @(posedge clock) begin
    if (valid_stage[9]) begin
      if (zero_s9) begin
        agreement <= 8'd0;
      end else if (quotient[33:8] != '0) begin
        agreement <= 8'd255;
      end else begin
        agreement <= quotient[7:0];
      end
      energy_index <= energy_index_s9;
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
