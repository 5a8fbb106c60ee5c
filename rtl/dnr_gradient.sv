// ============================================================================
// dnr_gradient.sv : rounded central-difference gradients of both channels
// ============================================================================

module dnr_gradient (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        valid_in,
  input  logic [4:0][4:0][15:0]       window_luma,
  input  logic [4:0][4:0][15:0]       window_nir,
  output logic                        valid_out,
  output logic signed [2:0][2:0][7:0] gx_luma,
  output logic signed [2:0][2:0][7:0] gy_luma,
  output logic signed [2:0][2:0][7:0] gx_nir,
  output logic signed [2:0][2:0][7:0] gy_nir
);

  localparam int LATENCY = 1;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // rnd(plus - minus, 5) clamped to -128 .. 127
  function automatic logic [7:0] gradient(input logic [15:0] plus, input logic [15:0] minus);
    logic signed [17:0] difference;
    logic signed [12:0] rounded;
    difference = signed'({2'b00, plus}) - signed'({2'b00, minus}) + 18'sd16;
    rounded = difference[17:5];
    if (rounded > 13'sd127) begin
      return 8'h7f;
    end
    if (rounded < -13'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // ==========================================================================
  // Stage 1: gradients over the 3x3 interior
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (valid_in) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          gx_luma[row][column] <= gradient(window_luma[row + 1][column + 2], window_luma[row + 1][column]);
          gy_luma[row][column] <= gradient(window_luma[row + 2][column + 1], window_luma[row][column + 1]);
          gx_nir[row][column]  <= gradient(window_nir[row + 1][column + 2], window_nir[row + 1][column]);
          gy_nir[row][column]  <= gradient(window_nir[row + 2][column + 1], window_nir[row][column + 1]);
        end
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
