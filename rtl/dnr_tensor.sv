// ============================================================================
// dnr_tensor.sv : structure tensor sums over the 3x3 gradients
// ============================================================================

module dnr_tensor (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        valid_in,
  input  logic signed [2:0][2:0][7:0] gx_luma,
  input  logic signed [2:0][2:0][7:0] gy_luma,
  input  logic signed [2:0][2:0][7:0] gx_nir,
  input  logic signed [2:0][2:0][7:0] gy_nir,
  output logic                        valid_out,
  output logic signed [18:0]          sum_luma_xx,
  output logic signed [18:0]          sum_luma_yy,
  output logic signed [18:0]          sum_luma_xy,
  output logic signed [18:0]          sum_nir_xx,
  output logic signed [18:0]          sum_nir_yy,
  output logic signed [18:0]          sum_nir_xy,
  output logic signed [18:0]          sum_cross_x,
  output logic signed [18:0]          sum_cross_y
);

  localparam int LATENCY = 3;

  // Product kinds
  localparam int LUMA_XX = 0;
  localparam int LUMA_YY = 1;
  localparam int LUMA_XY = 2;
  localparam int NIR_XX  = 3;
  localparam int NIR_YY  = 4;
  localparam int NIR_XY  = 5;
  localparam int CROSS_X = 6;
  localparam int CROSS_Y = 7;

  logic [LATENCY:1] valid_stage;

  // ==========================================================================
  // Stage 1: products, eight kinds at nine positions
  // ==========================================================================

  logic [7:0][8:0][15:0] product;

  always_ff @(posedge clock) begin
    if (valid_in) begin
      for (int position = 0; position < 9; position++) begin
        product[LUMA_XX][position] <= signed'(gx_luma[position / 3][position % 3]) * signed'(gx_luma[position / 3][position % 3]);
        product[LUMA_YY][position] <= signed'(gy_luma[position / 3][position % 3]) * signed'(gy_luma[position / 3][position % 3]);
        product[LUMA_XY][position] <= signed'(gx_luma[position / 3][position % 3]) * signed'(gy_luma[position / 3][position % 3]);
        product[NIR_XX][position]  <= signed'(gx_nir[position / 3][position % 3]) * signed'(gx_nir[position / 3][position % 3]);
        product[NIR_YY][position]  <= signed'(gy_nir[position / 3][position % 3]) * signed'(gy_nir[position / 3][position % 3]);
        product[NIR_XY][position]  <= signed'(gx_nir[position / 3][position % 3]) * signed'(gy_nir[position / 3][position % 3]);
        product[CROSS_X][position] <= signed'(gx_luma[position / 3][position % 3]) * signed'(gx_nir[position / 3][position % 3]);
        product[CROSS_Y][position] <= signed'(gy_luma[position / 3][position % 3]) * signed'(gy_nir[position / 3][position % 3]);
      end
    end
  end

  // ==========================================================================
  // Stage 2: nine products to three partial sums
  // ==========================================================================

  logic [7:0][4:0][16:0] pair_sum;
  logic [7:0][2:0][17:0] partial_sum;

  always_comb begin
    for (int kind = 0; kind < 8; kind++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[kind][pair] = signed'(product[kind][2 * pair]) + signed'(product[kind][2 * pair + 1]);
      end
      pair_sum[kind][4] = 17'(signed'(product[kind][8]));
    end
  end

  always_ff @(posedge clock) begin
    if (valid_stage[1]) begin
      for (int kind = 0; kind < 8; kind++) begin
        partial_sum[kind][0] <= signed'(pair_sum[kind][0]) + signed'(pair_sum[kind][1]);
        partial_sum[kind][1] <= signed'(pair_sum[kind][2]) + signed'(pair_sum[kind][3]);
        partial_sum[kind][2] <= 18'(signed'(pair_sum[kind][4]));
      end
    end
  end

  // ==========================================================================
  // Stage 3: final sums
  // ==========================================================================

  logic [7:0][18:0] full_sum;

  always_ff @(posedge clock) begin
    if (valid_stage[2]) begin
      for (int kind = 0; kind < 8; kind++) begin
        full_sum[kind] <= signed'(partial_sum[kind][0]) + signed'(partial_sum[kind][1]) + signed'(partial_sum[kind][2]);
      end
    end
  end

  assign sum_luma_xx = full_sum[LUMA_XX];
  assign sum_luma_yy = full_sum[LUMA_YY];
  assign sum_luma_xy = full_sum[LUMA_XY];
  assign sum_nir_xx  = full_sum[NIR_XX];
  assign sum_nir_yy  = full_sum[NIR_YY];
  assign sum_nir_xy  = full_sum[NIR_XY];
  assign sum_cross_x = full_sum[CROSS_X];
  assign sum_cross_y = full_sum[CROSS_Y];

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
