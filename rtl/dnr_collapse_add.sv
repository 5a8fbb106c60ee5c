// ============================================================================
// dnr_collapse_add.sv : fused detail plus prediction, saturated to grid
// ============================================================================

module dnr_collapse_add (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               valid_in,
  input  logic signed [16:0] fused,
  input  logic [15:0]        prediction,
  input  logic [2:0]         grid,
  output logic               valid_out,
  output logic [15:0]        collapsed
);

  localparam int LATENCY = 1;

  // ==========================================================================
  // Stage 1: sum and clamp
  // ==========================================================================

  logic signed [17:0] sum;
  logic [15:0]        limit;

  assign sum   = fused + signed'({2'b00, prediction});
  assign limit = 16'hffff << grid;

  always_ff @(posedge clock) begin
    if (valid_in) begin
      if (sum < 0) begin
        collapsed <= 16'd0;
      end else if (sum > signed'({2'b00, limit})) begin
        collapsed <= limit;
      end else begin
        collapsed <= sum[15:0];
      end
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
