// ============================================================================
// dnr_gradient_tb.sv : self-checking testbench of the gradient unit
// ============================================================================

module dnr_gradient_tb;

  localparam int LATENCY      = 1;
  localparam int RANDOM_CASES = 4000;

  logic                        clock = 1'b0;
  logic                        reset_n;
  logic                        valid_in;
  logic [4:0][4:0][15:0]       window_luma;
  logic [4:0][4:0][15:0]       window_nir;
  logic                        valid_out;
  logic signed [2:0][2:0][7:0] gx_luma;
  logic signed [2:0][2:0][7:0] gy_luma;
  logic signed [2:0][2:0][7:0] gx_nir;
  logic signed [2:0][2:0][7:0] gy_nir;

  dnr_gradient dut (.*);

  always #5 clock = ~clock;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef logic [3:0][2:0][2:0][7:0] gradients_t;

  function automatic longint rnd(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [7:0] gradient(longint plus, longint minus);
    return 8'(clamp(rnd(plus - minus, 5), -128, 127));
  endfunction

  function automatic gradients_t expected(logic [4:0][4:0][15:0] luma, logic [4:0][4:0][15:0] nir);
    gradients_t result;
    for (int r = -1; r <= 1; r++) begin
      for (int s = -1; s <= 1; s++) begin
        result[0][r + 1][s + 1] = gradient(luma[r + 2][s + 3], luma[r + 2][s + 1]);
        result[1][r + 1][s + 1] = gradient(luma[r + 3][s + 2], luma[r + 1][s + 2]);
        result[2][r + 1][s + 1] = gradient(nir[r + 2][s + 3], nir[r + 2][s + 1]);
        result[3][r + 1][s + 1] = gradient(nir[r + 3][s + 2], nir[r + 1][s + 2]);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [15:0] sample(int mode, int base);
    case (mode)
      0: return 16'($urandom);
      1: return 16'(clamp(base + int'($urandom_range(8000)) - 4000, 0, 65535));
      2: return ($urandom_range(1) == 1) ? 16'hffff : 16'h0000;
      3: return 16'(clamp(base + int'($urandom_range(80)) - 40, 0, 65535));
      4: return 16'($urandom) & 16'hfff0;
      5: return 16'h0000;
      default: return 16'hffff;
    endcase
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  gradients_t expected_queue[$];
  int         issue_queue[$];
  int         edges = 0;
  int         passed = 0;
  int         failed = 0;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  task automatic check_output();
    gradients_t want;
    gradients_t got;
    int         issued;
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
    got = {gy_nir, gx_nir, gy_luma, gx_luma};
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
    int base;
    base = $urandom_range(65535);
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        window_luma[row][column] = sample(mode, base);
        window_nir[row][column]  = sample((mode == 1 || mode == 3) ? mode : $urandom_range(4), base);
      end
    end
    valid_in = valid;
    if (valid && reset_n) begin
      expected_queue.push_back(expected(window_luma, window_nir));
      issue_queue.push_back(edges);
    end
  endtask

  initial begin
    reset_n = 1'b0;
    valid_in = 1'b0;
    window_luma = '0;
    window_nir = '0;
    repeat (3) begin
      @(negedge clock);
      drive(1'b1, 0);
    end
    @(negedge clock);
    reset_n = 1'b1;
    drive(1'b0, 0);

    // Corners, then random windows with idle cycles
    for (int mode = 0; mode <= 6; mode++) begin
      @(negedge clock);
      check_output();
      drive(1'b1, mode);
    end
    for (int count = 0; count < RANDOM_CASES; count++) begin
      @(negedge clock);
      check_output();
      drive($urandom_range(3) != 0, $urandom_range(4));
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
