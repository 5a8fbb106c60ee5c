// ============================================================================
// dnr_collapse_add_tb.sv : self-checking testbench of the collapse adder
// ============================================================================

module dnr_collapse_add_tb;

  localparam int LATENCY      = 1;
  localparam int RANDOM_CASES = 5000;

  logic               clock = 1'b0;
  logic               reset_n;
  logic               valid_in;
  logic signed [16:0] fused;
  logic [15:0]        prediction;
  logic [2:0]         grid;
  logic               valid_out;
  logic [15:0]        collapsed;

  dnr_collapse_add dut (.*);

  always #5 clock = ~clock;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [15:0] expected();
    longint sum;
    longint limit;
    sum = longint'(fused) + longint'(prediction);
    limit = (65535 >> grid) << grid;
    if (sum < 0) begin
      return 16'd0;
    end
    if (sum > limit) begin
      return 16'(limit);
    end
    return 16'(sum);
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  logic [15:0] expected_queue[$];
  int          issue_queue[$];
  int          edges = 0;
  int          passed = 0;
  int          failed = 0;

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
    if (collapsed !== want || edges - issued != LATENCY) begin
      if (failed < 10) begin
        $display("FAIL edge %0d latency %0d got %0d want %0d", edges, edges - issued, collapsed, want);
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive(bit valid, int mode);
    int q;
    q = $urandom_range(7);
    grid = 3'(q);
    case (mode)
      0: begin
        fused = 17'($urandom);
        prediction = 16'($urandom);
      end
      1: begin
        fused = -17'sd65536;
        prediction = 16'($urandom_range(1));
      end
      2: begin
        fused = 17'sd65535;
        prediction = 16'hffff;
      end
      3: begin
        prediction = 16'($urandom);
        fused = 17'(-int'(prediction) + int'($urandom_range(2)) - 1);
      end
      4: begin
        prediction = 16'($urandom);
        fused = 17'(65535 - int'(prediction) - int'($urandom_range(40)) + 20);
      end
      default: begin
        fused = 17'(int'($urandom_range(131071)) - 65536) & (17'h1ffff << q);
        prediction = 16'($urandom) & (16'hffff << q);
      end
    endcase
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

    // Corners, then random sums with idle cycles
    for (int mode = 0; mode <= 5; mode++) begin
      repeat (16) begin
        @(negedge clock);
        check_output();
        drive(1'b1, mode);
      end
    end
    for (int count = 0; count < RANDOM_CASES; count++) begin
      @(negedge clock);
      check_output();
      drive($urandom_range(3) != 0, $urandom_range(5));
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
