// ============================================================================
// dnr_reduce.sv : separable 1-4-6-4-1 reduce of both channels
// ============================================================================

module dnr_reduce (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  valid_in,
  input  logic [4:0][4:0][15:0] window_luma,
  input  logic [4:0][4:0][15:0] window_nir,
  input  logic [2:0]            grid,
  input  logic                  top_border,
  input  logic                  bottom_border,
  output logic                  valid_out,
  output logic [15:0]           reduced_luma,
  output logic [15:0]           reduced_nir
);

  localparam int LATENCY = 3;

  localparam int LUMA = 0;
  localparam int NIR  = 1;

  logic [LATENCY:1] valid_stage;

  logic [1:0][4:0][4:0][15:0] window;

  assign window[LUMA] = window_luma;
  assign window[NIR]  = window_nir;

  // ==========================================================================
  // Stage 1: vertical taps, outer and centre rows
  // ==========================================================================

  logic [1:0][4:0][4:0][15:0] tap;
  logic [1:0][4:0][15:0]      center_tap;
  logic [1:0][4:0][16:0]      edge_pair;
  logic [1:0][4:0][16:0]      inner_pair;
  logic [1:0][4:0][19:0]      outer_s1;
  logic [1:0][4:0][17:0]      center_s1;
  logic [2:0]                 grid_s1;

  // At the top border every row takes the centre row, so the vertical sum is
  // 16 times the centre row. At the bottom border row 4 mirrors row 2, and a
  // centre term of 2 row 2 + row 3 in place of 3 row 2 adds 2 (row 3 - row 2)
  // to the mirrored sum, which gives the linear weights 1, 4, 5, 6 without a
  // negative term.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++) begin
          tap[channel][row][column] = top_border ? window[channel][2][column] : window[channel][row][column];
        end
      end
      for (int column = 0; column < 5; column++) begin
        center_tap[channel][column] = bottom_border ? window[channel][3][column] : window[channel][2][column];
        edge_pair[channel][column]  = 17'(tap[channel][0][column]) + 17'(tap[channel][4][column]);
        inner_pair[channel][column] = 17'(tap[channel][1][column]) + 17'(tap[channel][3][column]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (valid_in) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int column = 0; column < 5; column++) begin
          outer_s1[channel][column]  <= 20'(edge_pair[channel][column]) + (20'(inner_pair[channel][column]) << 2);
          center_s1[channel][column] <= 18'(center_tap[channel][column]) + (18'(window[channel][2][column]) << 1);
        end
      end
      grid_s1 <= grid;
    end
  end

  // ==========================================================================
  // Stage 2: vertical sums and first horizontal level
  // ==========================================================================

  logic [1:0][4:0][19:0] vertical;
  logic [1:0][20:0]      edge_s2;
  logic [1:0][20:0]      inner_s2;
  logic [1:0][21:0]      center_s2;
  logic [2:0]            grid_s2;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int column = 0; column < 5; column++) begin
        vertical[channel][column] = outer_s1[channel][column] + (20'(center_s1[channel][column]) << 1);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (valid_stage[1]) begin
      for (int channel = 0; channel < 2; channel++) begin
        edge_s2[channel]   <= 21'(vertical[channel][0]) + 21'(vertical[channel][4]);
        inner_s2[channel]  <= 21'(vertical[channel][1]) + 21'(vertical[channel][3]);
        center_s2[channel] <= 22'(vertical[channel][2]) + (22'(vertical[channel][2]) << 1);
      end
      grid_s2 <= grid_s1;
    end
  end

  // ==========================================================================
  // Stage 3: horizontal sum, rounding and grid
  // ==========================================================================

  logic [1:0][24:0] outer_sum;
  logic [1:0][24:0] center_rounded;
  logic [1:0][24:0] filtered;
  logic [15:0]      grid_mask;

  assign grid_mask = 16'hffff << grid_s2;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      outer_sum[channel]      = 25'(edge_s2[channel]) + (25'(inner_s2[channel]) << 2);
      center_rounded[channel] = (25'(center_s2[channel]) << 1) + (25'(128) << grid_s2);
      filtered[channel]       = outer_sum[channel] + center_rounded[channel];
    end
  end

  always_ff @(posedge clock) begin
    if (valid_stage[2]) begin
      reduced_luma <= filtered[LUMA][23:8] & grid_mask;
      reduced_nir  <= filtered[NIR][23:8] & grid_mask;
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

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n && valid_in) begin
      assert (!(top_border && bottom_border)) else $error("dnr_reduce: window at both borders");
      assert (!bottom_border || (window[LUMA][4] == window[LUMA][2] && window[NIR][4] == window[NIR][2]))
        else $error("dnr_reduce: row 4 at the bottom border is not the mirror of row 2");
    end
  end

endmodule
