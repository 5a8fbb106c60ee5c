// ============================================================================
// dnr_tensor_tb.sv : self-checking testbench of the tensor sums
// ============================================================================

module dnr_tensor_tb;

  localparam int LATENCY      = 3;
  localparam int RANDOM_CASES = 4000;

  logic                        clock = 1'b0;
  logic                        reset_n;
  logic                        valid_in;
  logic signed [2:0][2:0][7:0] gx_luma;
  logic signed [2:0][2:0][7:0] gy_luma;
  logic signed [2:0][2:0][7:0] gx_nir;
  logic signed [2:0][2:0][7:0] gy_nir;
  logic                        valid_out;
  logic signed [18:0]          sum_luma_xx;
  logic signed [18:0]          sum_luma_yy;
  logic signed [18:0]          sum_luma_xy;
  logic signed [18:0]          sum_nir_xx;
  logic signed [18:0]          sum_nir_yy;
  logic signed [18:0]          sum_nir_xy;
  logic signed [18:0]          sum_cross_x;
  logic signed [18:0]          sum_cross_y;

  dnr_tensor dut (.*);

  always #5 clock = ~clock;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef logic [7:0][18:0] sums_t;

  function automatic longint element(logic [2:0][2:0][7:0] gradient, int position);
    return longint'(signed'(gradient[position / 3][position % 3]));
  endfunction

  function automatic sums_t expected();
    longint total [8];
    sums_t  result;
    for (int kind = 0; kind < 8; kind++) begin
      total[kind] = 0;
    end
    for (int position = 0; position < 9; position++) begin
      total[0] += element(gx_luma, position) * element(gx_luma, position);
      total[1] += element(gy_luma, position) * element(gy_luma, position);
      total[2] += element(gx_luma, position) * element(gy_luma, position);
      total[3] += element(gx_nir, position) * element(gx_nir, position);
      total[4] += element(gy_nir, position) * element(gy_nir, position);
      total[5] += element(gx_nir, position) * element(gy_nir, position);
      total[6] += element(gx_luma, position) * element(gx_nir, position);
      total[7] += element(gy_luma, position) * element(gy_nir, position);
    end
    for (int kind = 0; kind < 8; kind++) begin
      result[kind] = 19'(total[kind]);
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [7:0] sample(int mode);
    case (mode)
      0: return 8'($urandom);
      1: return ($urandom_range(1) == 1) ? 8'h80 : 8'h7f;
      2: return 8'(int'($urandom_range(20)) - 10);
      3: return 8'h80;
      4: return 8'h7f;
      5: return 8'h00;
      default: return ($urandom_range(1) == 1) ? 8'h80 : 8'h00;
    endcase
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  sums_t expected_queue[$];
  int    issue_queue[$];
  int    edges = 0;
  int    passed = 0;
  int    failed = 0;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  task automatic check_output();
    sums_t want;
    sums_t got;
    int    issued;
    if (!valid_out) begin
      return;
    end
    if (expected_queue.size() == 0) begin
      $display("FAIL unexpected valid_out at edge %0d", edges);
      failed++;
      return;
    end
    want = expected_queue.pop_front();
    issued = issue_queue.pop_front();
    got = {sum_cross_y, sum_cross_x, sum_nir_xy, sum_nir_yy, sum_nir_xx, sum_luma_xy, sum_luma_yy, sum_luma_xx};
    if (got !== want || edges - issued != LATENCY) begin
      if (failed < 10) begin
        $display("FAIL edge %0d latency %0d got %h want %h", edges, edges - issued, got, want);
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic drive(bit valid, int mode);
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        gx_luma[row][column] = sample(mode);
        gy_luma[row][column] = sample(mode);
        gx_nir[row][column]  = sample(mode == 3 ? 4 : mode);
        gy_nir[row][column]  = sample(mode);
      end
    end
    valid_in = valid;
    if (valid && reset_n) begin
      expected_queue.push_back(expected());
      issue_queue.push_back(edges);
    end
  endtask

  initial begin
    reset_n = 1'b0;
    valid_in = 1'b0;
    repeat (3) begin
      @(negedge clock);
      drive(1'b1, 0);
    end
    @(negedge clock);
    reset_n = 1'b1;
    drive(1'b0, 0);

    // Corners, then random gradients with idle cycles
    for (int mode = 0; mode <= 6; mode++) begin
      @(negedge clock);
      check_output();
      drive(1'b1, mode);
    end
    for (int count = 0; count < RANDOM_CASES; count++) begin
      @(negedge clock);
      check_output();
      drive($urandom_range(3) != 0, $urandom_range(6));
    end
    repeat (LATENCY + 2) begin
      @(negedge clock);
      check_output();
      drive(1'b0, 0);
    end
    if (expected_queue.size() != 0) begin
      $display("FAIL %0d results never appeared", expected_queue.size());
      failed += expected_queue.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
