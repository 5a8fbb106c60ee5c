// ============================================================================
// dnr_predict_tb.sv : self-checking testbench of the prediction unit
// ============================================================================

module dnr_predict_tb;

  localparam int LATENCY      = 3;
  localparam int RANDOM_CASES = 5000;

  logic             clock = 1'b0;
  logic             reset_n;
  logic             valid_in;
  logic [2:0][15:0] newer_row;
  logic [2:0][15:0] older_row;
  logic [1:0]       weights;
  logic             odd_column;
  logic [2:0]       grid;
  logic             seed;
  logic             valid_out;
  logic [15:0]      prediction;

  dnr_predict dut (.*);

  always #5 clock = ~clock;

  // ==========================================================================
  // Reference model
  // ==========================================================================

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

  function automatic logic [15:0] expected();
    longint newer_weight [4] = '{4, 3, 6, 5};
    longint older_weight [4] = '{-2, -1, -4, -3};
    longint blended [3];
    longint expanded;
    if (seed) begin
      return 16'd0;
    end
    for (int column = 0; column < 3; column++) begin
      blended[column] = newer_weight[weights] * longint'(newer_row[column])
                        + older_weight[weights] * longint'(older_row[column]);
    end
    if (odd_column) begin
      expanded = 4 * blended[1] + 4 * blended[2];
    end else begin
      expanded = blended[0] + 6 * blended[1] + blended[2];
    end
    return 16'(clamp(rnd(expanded, 4 + int'(grid)), 0, 65535 >> grid) << grid);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [15:0] sample(int mode, int base);
    case (mode)
      0: return 16'($urandom);
      1: return 16'(clamp(base + int'($urandom_range(2000)) - 1000, 0, 65535));
      2: return ($urandom_range(1) == 1) ? 16'hffff : 16'h0000;
      3: return 16'h0000;
      4: return 16'hffff;
      default: return 16'(clamp(base + int'($urandom_range(40)) - 20, 0, 65535));
    endcase
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  logic [15:0] expected_queue[$];
  int          issue_queue[$];
  int          edges = 0;
  int          passed = 0;
  int          failed = 0;
  int          clamped_low = 0;
  int          clamped_high = 0;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  task automatic check_output();
    logic [15:0] want;
    int          issued;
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
    if (prediction !== want || edges - issued != LATENCY) begin
      if (failed < 10) begin
        $display("FAIL edge %0d latency %0d got %h want %h", edges, edges - issued, prediction, want);
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic drive(bit valid, int newer_mode, int older_mode, int q);
    int base;
    base = $urandom_range(65535);
    for (int column = 0; column < 3; column++) begin
      newer_row[column] = sample(newer_mode, base);
      older_row[column] = sample(older_mode, base);
    end
    weights = 2'($urandom);
    odd_column = 1'($urandom);
    grid = 3'(q);
    seed = ($urandom_range(15) == 0);
    valid_in = valid;
    if (valid && reset_n) begin
      expected_queue.push_back(expected());
      issue_queue.push_back(edges);
      clamped_low += (!seed && expected_queue[$] == 16'd0) ? 1 : 0;
      clamped_high += (expected_queue[$] == (16'hffff << q)) ? 1 : 0;
    end
  endtask

  function automatic int random_grid();
    case ($urandom_range(4))
      0: return 0;
      1: return 3;
      2: return 4;
      default: return $urandom_range(7);
    endcase
  endfunction

  initial begin
    reset_n = 1'b0;
    valid_in = 1'b0;
    repeat (3) begin
      @(negedge clock);
      drive(1'b1, 0, 0, 0);
    end
    @(negedge clock);
    reset_n = 1'b1;
    drive(1'b0, 0, 0, 0);

    // Corners on every grid, then random rows with idle cycles
    for (int q = 0; q < 8; q++) begin
      for (int newer_mode = 2; newer_mode <= 4; newer_mode++) begin
        for (int older_mode = 2; older_mode <= 4; older_mode++) begin
          @(negedge clock);
          check_output();
          drive(1'b1, newer_mode, older_mode, q);
        end
      end
    end
    for (int count = 0; count < RANDOM_CASES; count++) begin
      int mode;
      mode = $urandom_range(5);
      @(negedge clock);
      check_output();
      drive($urandom_range(3) != 0, mode, (mode == 1 || mode == 5) ? mode : $urandom_range(5), random_grid());
    end
    repeat (LATENCY + 2) begin
      @(negedge clock);
      check_output();
      drive(1'b0, 0, 0, 0);
    end
    if (expected_queue.size() != 0) begin
      $display("FAIL %0d results never appeared", expected_queue.size());
      failed += expected_queue.size();
    end
    $display("clamped to zero: %0d, clamped to the maximum: %0d", clamped_low, clamped_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
