// ============================================================================
// dnr_fusion_tb.sv : self-checking testbench of the fusion unit
// ============================================================================

module dnr_fusion_tb;

  localparam int LATENCY      = 5;
  localparam int RANDOM_CASES = 6000;

  logic               clock = 1'b0;
  logic               reset_n;
  logic               valid_in;
  logic signed [16:0] detail_luma;
  logic signed [16:0] detail_nir;
  logic [7:0]         agreement;
  logic [3:0]         energy_index;
  logic [11:0]        threshold;
  logic [15:0][7:0]   energy_table;
  logic               enable;
  logic [2:0]         grid;
  logic               valid_out;
  logic signed [16:0] fused;

  dnr_fusion dut (.*);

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

  function automatic logic [16:0] expected();
    longint luma;
    longint nir;
    longint blended;
    longint level;
    longint magnitude;
    longint shrunk;
    int     q;
    luma = longint'(detail_luma);
    nir = longint'(detail_nir);
    q = int'(grid);
    if (!enable) begin
      return 17'(luma);
    end
    blended = luma + rnd(longint'(agreement) * (nir - luma), 8);
    level = rnd(longint'(threshold) * longint'(energy_table[energy_index]), 7);
    magnitude = (blended < 0) ? -blended : blended;
    magnitude = (magnitude > level) ? magnitude - level : 0;
    shrunk = (blended < 0) ? -magnitude : magnitude;
    return 17'(clamp(rnd(shrunk, q) << q, -65536, 65536 - (longint'(1) << q)));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [16:0] detail(int mode, int q, int base);
    longint value;
    case (mode)
      0: value = longint'($urandom_range(131070)) - 65535;
      1: value = base + longint'($urandom_range(400)) - 200;
      2: value = ($urandom_range(1) == 1) ? 65535 : -65535;
      3: value = 0;
      4: value = -65536;
      default: value = longint'($urandom_range(2000)) - 1000;
    endcase
    value = clamp(value, -65535, 65535);
    if (mode == 4) begin
      value = -65536;
    end
    if ($urandom_range(3) != 0) begin
      value = (value >>> q) << q;
    end
    return 17'(value);
  endfunction

  function automatic logic [7:0] byte_value(int corner);
    case (corner)
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd128;
      default: return 8'($urandom);
    endcase
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  logic [16:0] expected_queue[$];
  int          issue_queue[$];
  int          edges = 0;
  int          passed = 0;
  int          failed = 0;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  task automatic check_output();
    logic [16:0] want;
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
    if (fused !== want || edges - issued != LATENCY) begin
      if (failed < 10) begin
        $display("FAIL edge %0d latency %0d got %0d want %0d", edges, edges - issued, fused, signed'(want));
      end
      failed++;
    end else begin
      passed++;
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

  task automatic drive(bit valid, int luma_mode, int nir_mode, int corner);
    int base;
    int q;
    base = int'($urandom_range(131070)) - 65535;
    q = random_grid();
    grid = 3'(q);
    detail_luma = detail(luma_mode, q, base);
    detail_nir = detail(nir_mode, q, base);
    agreement = byte_value(corner);
    energy_index = 4'($urandom);
    for (int entry = 0; entry < 16; entry++) begin
      energy_table[entry] = byte_value(corner == 3 ? 3 : $urandom_range(3));
    end
    case (corner)
      0: threshold = 12'd0;
      1: threshold = 12'hfff;
      2: threshold = 12'($urandom_range(40));
      default: threshold = 12'($urandom);
    endcase
    enable = ($urandom_range(7) != 0);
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
      drive(1'b1, 0, 0, 3);
    end
    @(negedge clock);
    reset_n = 1'b1;
    drive(1'b0, 0, 0, 3);

    // Corners, then random details with idle cycles
    for (int luma_mode = 0; luma_mode <= 5; luma_mode++) begin
      for (int nir_mode = 0; nir_mode <= 5; nir_mode++) begin
        for (int corner = 0; corner <= 3; corner++) begin
          @(negedge clock);
          check_output();
          drive(1'b1, luma_mode, nir_mode, corner);
        end
      end
    end
    for (int count = 0; count < RANDOM_CASES; count++) begin
      @(negedge clock);
      check_output();
      drive($urandom_range(3) != 0, $urandom_range(5), $urandom_range(5), $urandom_range(5));
    end
    repeat (LATENCY + 2) begin
      @(negedge clock);
      check_output();
      drive(1'b0, 0, 0, 3);
    end
    if (expected_queue.size() != 0) begin
      $display("FAIL %0d results never appeared", expected_queue.size());
      failed += expected_queue.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
