// ============================================================================
// dnr_predict.sv : vertical blend and horizontal expand of coarse rows
// ============================================================================

module dnr_predict (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             valid_in,
  input  logic [2:0][15:0] newer_row,
  input  logic [2:0][15:0] older_row,
  input  logic [1:0]       weights,
  input  logic             odd_column,
  input  logic [2:0]       grid,
  input  logic             seed,
  output logic             valid_out,
  output logic [15:0]      prediction
);

  localparam int LATENCY = 3;

  logic [LATENCY:1] valid_stage;

  // ==========================================================================
  // Stage 1: row difference and weighted base
  // ==========================================================================

  // Every weight pair sums to 2, so wa * A + wb * B = 2 A + k (A - B) with
  // k = -wb. The rounding term 2^(3+q) of the expand is spread over the
  // taps as 2^q on each V, because the taps of either phase add up to 8.
  logic [2:0][16:0] difference;
  logic [2:0][19:0] scaled_s1;
  logic [2:0][18:0] base_s1;
  logic             odd_column_s1;
  logic [2:0]       grid_s1;
  logic             seed_s1;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      difference[column] = 17'(newer_row[column]) - 17'(older_row[column]);
    end
  end

  always_ff @(posedge clock) begin
    if (valid_in) begin
      for (int column = 0; column < 3; column++) begin
        case (weights)
          2'd0:    scaled_s1[column] <= 20'(signed'(difference[column])) << 1;
          2'd1:    scaled_s1[column] <= 20'(signed'(difference[column]));
          2'd2:    scaled_s1[column] <= 20'(signed'(difference[column])) << 2;
          default: scaled_s1[column] <= 20'(signed'(difference[column])) + (20'(signed'(difference[column])) << 1);
        endcase
        base_s1[column] <= (19'(newer_row[column]) << 1) + (19'(1) << grid);
      end
      odd_column_s1 <= odd_column;
      grid_s1       <= grid;
      seed_s1       <= seed;
    end
  end

  // ==========================================================================
  // Stage 2: blended values and expand taps
  // ==========================================================================

  logic [2:0][22:0] blended;
  logic [22:0]      side_s2;
  logic [22:0]      middle_s2;
  logic [2:0]       grid_s2;
  logic             seed_s2;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      blended[column] = 23'(base_s1[column]) + 23'(signed'(scaled_s1[column]));
    end
  end

  always_ff @(posedge clock) begin
    if (valid_stage[1]) begin
      if (odd_column_s1) begin
        side_s2   <= blended[1] << 2;
        middle_s2 <= blended[2] << 2;
      end else begin
        side_s2   <= blended[0] + blended[2];
        middle_s2 <= (blended[1] << 2) + (blended[1] << 1);
      end
      grid_s2 <= grid_s1;
      seed_s2 <= seed_s1;
    end
  end

  // ==========================================================================
  // Stage 3: expand sum, clamp and grid
  // ==========================================================================

  logic signed [22:0] expanded;
  logic [15:0]        grid_mask;

  assign expanded  = signed'(side_s2) + signed'(middle_s2);
  assign grid_mask = 16'hffff << grid_s2;

  always_ff @(posedge clock) begin
    if (valid_stage[2]) begin
      if (seed_s2 || expanded < 0) begin
        prediction <= 16'd0;
      end else if (expanded[22:20] != '0) begin
        prediction <= grid_mask;
      end else begin
        prediction <= expanded[19:4] & grid_mask;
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
