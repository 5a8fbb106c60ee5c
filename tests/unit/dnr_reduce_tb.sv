// ============================================================================
// dnr_reduce_tb.sv : self-checking testbench of the reduce unit
// ============================================================================

module dnr_reduce_tb;

  localparam int LATENCY      = 3;
  localparam int RANDOM_CASES = 4000;

  logic                  clock = 1'b0;
  logic                  reset_n;
  logic                  valid_in;
  logic [4:0][4:0][15:0] window_luma;
  logic [4:0][4:0][15:0] window_nir;
  logic [2:0]            grid;
  logic                  top_border;
  logic                  bottom_border;
  logic                  valid_out;
  logic [15:0]           reduced_luma;
  logic [15:0]           reduced_nir;

  dnr_reduce dut (.*);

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

  localparam int INSIDE = 0;
  localparam int TOP    = 1;
  localparam int BOTTOM = 2;

  // Vertical weights on window rows 0 to 4, linear extension at the borders
  function automatic logic [15:0] reduce(logic [4:0][4:0][15:0] window, int q, int border);
    longint weight [5] = '{1, 4, 6, 4, 1};
    longint vertical [3][5] = '{'{1, 4, 6, 4, 1}, '{0, 0, 16, 0, 0}, '{1, 4, 5, 6, 0}};
    longint sum;
    sum = 0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        sum += vertical[border][a] * weight[b] * longint'(window[a][b]);
      end
    end
    return 16'(rnd(sum, 8 + q) << q);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Samples lie on a grid one finer than the output (4 below grid 3)
  function automatic logic [15:0] sample(int mode, int base, int fine_grid);
    logic [15:0] value;
    case (mode)
      0: value = 16'($urandom);
      1: value = 16'(base + int'($urandom_range(600)) - 300);
      2: value = ($urandom_range(1) == 1) ? 16'hffff : 16'h0000;
      3: value = 16'h0000;
      default: value = 16'hffff;
    endcase
    if (mode == 1 && (base < 300 || base > 65235)) begin
      value = 16'(base);
    end
    return value & (16'hffff << fine_grid);
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  logic [31:0] expected_queue[$];
  int          issue_queue[$];
  int          edges = 0;
  int          passed = 0;
  int          failed = 0;
  int          border_count [3] = '{0, 0, 0};

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  task automatic check_output();
    logic [31:0] want;
    logic [31:0] got;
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
    got = {reduced_nir, reduced_luma};
    if (got !== want || edges - issued != LATENCY) begin
      if (failed < 10) begin
        $display("FAIL edge %0d latency %0d got %h want %h", edges, edges - issued, got, want);
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  // At the bottom border row 4 mirrors row 2, as the window delivers it. At
  // the top the rows other than the centre stay random, so a weight on any of
  // them shows up even where a mirrored window would cancel it.
  task automatic drive(bit valid, int mode, int q, int border);
    int base;
    int fine_grid;
    base = $urandom_range(65535);
    fine_grid = (q != 0) ? q + 1 : (($urandom_range(1) == 1) ? 3 : 0);
    grid = 3'(q);
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        window_luma[row][column] = sample(mode, base, fine_grid);
        window_nir[row][column]  = sample(mode == 1 ? 1 : $urandom_range(2), base, fine_grid);
      end
    end
    if (border == BOTTOM) begin
      window_luma[4] = window_luma[2];
      window_nir[4]  = window_nir[2];
    end
    top_border    = (border == TOP);
    bottom_border = (border == BOTTOM);
    valid_in      = valid;
    if (valid && reset_n) begin
      expected_queue.push_back({reduce(window_nir, q, border), reduce(window_luma, q, border)});
      issue_queue.push_back(edges);
      border_count[border]++;
    end
  endtask

  initial begin
    reset_n = 1'b0;
    valid_in = 1'b0;
    repeat (3) begin
      @(negedge clock);
      drive(1'b1, 0, 0, INSIDE);
    end
    @(negedge clock);
    reset_n = 1'b1;
    drive(1'b0, 0, 0, INSIDE);

    // Corners on both grids and at both borders, then random windows with idle cycles
    for (int q = 0; q <= 3; q += 3) begin
      for (int border = INSIDE; border <= BOTTOM; border++) begin
        for (int mode = 0; mode <= 4; mode++) begin
          @(negedge clock);
          check_output();
          drive(1'b1, mode, q, border);
        end
      end
    end
    for (int count = 0; count < RANDOM_CASES; count++) begin
      @(negedge clock);
      check_output();
      drive($urandom_range(3) != 0, $urandom_range(4), ($urandom_range(3) == 0) ? $urandom_range(7) : 3 * $urandom_range(1),
            ($urandom_range(1) == 0) ? INSIDE : $urandom_range(BOTTOM, TOP));
    end
    repeat (LATENCY + 2) begin
      @(negedge clock);
      check_output();
      drive(1'b0, 0, 0, INSIDE);
    end
    if (expected_queue.size() != 0) begin
      $display("FAIL %0d results never appeared", expected_queue.size());
      failed += expected_queue.size();
    end
    $display("windows checked: %0d inside, %0d at the top border, %0d at the bottom border",
             border_count[INSIDE], border_count[TOP], border_count[BOTTOM]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
