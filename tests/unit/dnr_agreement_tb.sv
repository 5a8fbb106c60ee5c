// ============================================================================
// dnr_agreement_tb.sv : self-checking testbench of the agreement unit
// ============================================================================

module dnr_agreement_tb;

  localparam int LATENCY      = 10;
  localparam int RANDOM_CASES = 6000;

  logic               clock = 1'b0;
  logic               reset_n;
  logic               valid_in;
  logic signed [18:0] sum_luma_xx;
  logic signed [18:0] sum_luma_yy;
  logic signed [18:0] sum_luma_xy;
  logic signed [18:0] sum_nir_xx;
  logic signed [18:0] sum_nir_yy;
  logic signed [18:0] sum_nir_xy;
  logic signed [18:0] sum_cross_x;
  logic signed [18:0] sum_cross_y;
  logic               valid_out;
  logic [7:0]         agreement;
  logic [3:0]         energy_index;

  dnr_agreement dut (.*);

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

  function automatic longint absolute(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint maximum(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic int log2_floor(longint value);
    int position;
    position = 0;
    while ((value >> (position + 1)) != 0) begin
      position++;
    end
    return position;
  endfunction

  function automatic longint reciprocal(longint index);
    return ((longint'(1) << 20) + (64 + index) / 2) / (64 + index);
  endfunction

  function automatic logic [11:0] expected();
    longint luma_energy;
    longint nir_energy;
    longint cross_energy;
    longint total;
    longint scaled;
    int     leading;
    longint index;
    longint ratio;
    int     energy_class;
    luma_energy = (longint'(sum_luma_xx) + sum_luma_yy
                   + maximum(absolute(longint'(sum_luma_xx) - sum_luma_yy), 2 * absolute(sum_luma_xy))) >>> 1;
    nir_energy  = (longint'(sum_nir_xx) + sum_nir_yy
                   + maximum(absolute(longint'(sum_nir_xx) - sum_nir_yy), 2 * absolute(sum_nir_xy))) >>> 1;
    cross_energy = longint'(sum_cross_x) + sum_cross_y;
    total = luma_energy + nir_energy;
    if (cross_energy <= 0 || total == 0) begin
      ratio = 0;
    end else begin
      leading = log2_floor(total);
      scaled = (total << 6) >> leading;
      index = scaled - 64;
      ratio = rnd(cross_energy * reciprocal(index), 6 + leading);
      if (ratio > 255) begin
        ratio = 255;
      end
    end
    energy_class = ((luma_energy >> 3) == 0) ? 0 : log2_floor(luma_energy >> 3);
    return {4'(energy_class), 8'(ratio)};
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam longint SQUARE_MAX  = 147456;
  localparam longint PRODUCT_MIN = -146304;

  function automatic longint random_range(longint low, longint high);
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  function automatic longint random_gradient(int mode);
    case (mode)
      0: return longint'(signed'(8'($urandom)));
      1: return longint'($urandom_range(20)) - 10;
      2: return ($urandom_range(1) == 1) ? -128 : 127;
      default: return longint'($urandom_range(4)) - 2;
    endcase
  endfunction

  // Sums built from real gradients, with NIR tied to luma in some windows
  task automatic tensor_sums(int mode);
    longint gradient [4];
    int     tie;
    tie = $urandom_range(3);
    sum_luma_xx = '0;
    sum_luma_yy = '0;
    sum_luma_xy = '0;
    sum_nir_xx = '0;
    sum_nir_yy = '0;
    sum_nir_xy = '0;
    sum_cross_x = '0;
    sum_cross_y = '0;
    for (int position = 0; position < 9; position++) begin
      for (int component = 0; component < 4; component++) begin
        gradient[component] = random_gradient(mode);
      end
      if (tie == 0) begin
        gradient[2] = gradient[0];
        gradient[3] = gradient[1];
      end else if (tie == 1) begin
        gradient[2] = -gradient[0];
        gradient[3] = -gradient[1];
      end
      sum_luma_xx += 19'(gradient[0] * gradient[0]);
      sum_luma_yy += 19'(gradient[1] * gradient[1]);
      sum_luma_xy += 19'(gradient[0] * gradient[1]);
      sum_nir_xx  += 19'(gradient[2] * gradient[2]);
      sum_nir_yy  += 19'(gradient[3] * gradient[3]);
      sum_nir_xy  += 19'(gradient[2] * gradient[3]);
      sum_cross_x += 19'(gradient[0] * gradient[2]);
      sum_cross_y += 19'(gradient[1] * gradient[3]);
    end
  endtask

  // Independent sums over the reachable ranges
  task automatic free_sums(longint square_high, longint product_low, longint product_high);
    sum_luma_xx = 19'(random_range(0, square_high));
    sum_luma_yy = 19'(random_range(0, square_high));
    sum_luma_xy = 19'(random_range(product_low, product_high));
    sum_nir_xx  = 19'(random_range(0, square_high));
    sum_nir_yy  = 19'(random_range(0, square_high));
    sum_nir_xy  = 19'(random_range(product_low, product_high));
    sum_cross_x = 19'(random_range(product_low, product_high));
    sum_cross_y = 19'(random_range(product_low, product_high));
  endtask

  task automatic fixed_sums(longint luma_xx, longint luma_yy, longint luma_xy, longint nir_xx,
                            longint nir_yy, longint nir_xy, longint cross_x, longint cross_y);
    sum_luma_xx = 19'(luma_xx);
    sum_luma_yy = 19'(luma_yy);
    sum_luma_xy = 19'(luma_xy);
    sum_nir_xx  = 19'(nir_xx);
    sum_nir_yy  = 19'(nir_yy);
    sum_nir_xy  = 19'(nir_xy);
    sum_cross_x = 19'(cross_x);
    sum_cross_y = 19'(cross_y);
  endtask

  // ==========================================================================
  // Checking
  // ==========================================================================

  logic [11:0] expected_queue[$];
  int          issue_queue[$];
  int          edges = 0;
  int          passed = 0;
  int          failed = 0;
  int          saturated = 0;
  int          zeroed = 0;

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  task automatic check_output();
    logic [11:0] want;
    logic [11:0] got;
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
    got = {energy_index, agreement};
    if (got !== want || edges - issued != LATENCY) begin
      if (failed < 10) begin
        $display("FAIL edge %0d latency %0d got eidx %0d A8 %0d want eidx %0d A8 %0d",
                 edges, edges - issued, got[11:8], got[7:0], want[11:8], want[7:0]);
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic issue(bit valid);
    valid_in = valid;
    if (valid && reset_n) begin
      expected_queue.push_back(expected());
      issue_queue.push_back(edges);
      saturated += (expected_queue[$][7:0] == 8'd255) ? 1 : 0;
      zeroed += (expected_queue[$][7:0] == 8'd0) ? 1 : 0;
    end
  endtask

  task automatic step();
    @(negedge clock);
    check_output();
  endtask

  initial begin
    if (reciprocal(0) != 16384 || reciprocal(63) != 8257) begin
      $display("FAIL reciprocal model");
      failed++;
    end

    reset_n = 1'b0;
    valid_in = 1'b0;
    repeat (3) begin
      @(negedge clock);
      free_sums(SQUARE_MAX, PRODUCT_MIN, SQUARE_MAX);
      issue(1'b1);
    end
    @(negedge clock);
    reset_n = 1'b1;
    issue(1'b0);

    // Zeros, maxima, cross <= 0 and total = 0
    step();
    fixed_sums(0, 0, 0, 0, 0, 0, 0, 0);
    issue(1'b1);
    step();
    fixed_sums(0, 0, 0, 0, 0, 0, 5, 7);
    issue(1'b1);
    step();
    fixed_sums(SQUARE_MAX, SQUARE_MAX, SQUARE_MAX, SQUARE_MAX, SQUARE_MAX, SQUARE_MAX, SQUARE_MAX, SQUARE_MAX);
    issue(1'b1);
    step();
    fixed_sums(SQUARE_MAX, SQUARE_MAX, PRODUCT_MIN, SQUARE_MAX, SQUARE_MAX, PRODUCT_MIN, PRODUCT_MIN, PRODUCT_MIN);
    issue(1'b1);
    step();
    fixed_sums(SQUARE_MAX, SQUARE_MAX, 0, SQUARE_MAX, SQUARE_MAX, 0, SQUARE_MAX, SQUARE_MAX);
    issue(1'b1);
    step();
    fixed_sums(1, 0, 0, 0, 0, 0, SQUARE_MAX, SQUARE_MAX);
    issue(1'b1);
    step();
    fixed_sums(1, 1, 0, 0, 0, 0, 1, 0);
    issue(1'b1);
    step();
    fixed_sums(100, 100, 0, 100, 100, 0, 100, -100);
    issue(1'b1);
    step();
    fixed_sums(100, 100, 0, 100, 100, 0, 100, -101);
    issue(1'b1);

    // Every leading-one position and reciprocal index of total
    for (int leading = 0; leading < 20; leading++) begin
      for (int index = 0; index < 64; index += 7) begin
        longint total;
        total = (leading >= 6) ? ((64 + index) << (leading - 6)) : (longint'(1) << leading);
        step();
        fixed_sums(total, 0, 0, 0, 0, 0, random_range(1, SQUARE_MAX), random_range(0, SQUARE_MAX));
        if (total > SQUARE_MAX) begin
          fixed_sums(SQUARE_MAX, 0, 0, total - SQUARE_MAX, 0, 0, random_range(1, total), 0);
        end
        issue(1'b1);
      end
    end

    // Random sums with idle cycles
    for (int count = 0; count < RANDOM_CASES; count++) begin
      step();
      case ($urandom_range(4))
        0: free_sums(SQUARE_MAX, PRODUCT_MIN, SQUARE_MAX);
        1: free_sums(2000, -2000, 2000);
        2: tensor_sums(0);
        3: tensor_sums(1);
        default: tensor_sums($urandom_range(3));
      endcase
      issue($urandom_range(3) != 0);
    end
    repeat (LATENCY + 2) begin
      step();
      issue(1'b0);
    end
    if (expected_queue.size() != 0) begin
      $display("FAIL %0d results never appeared", expected_queue.size());
      failed += expected_queue.size();
    end
    $display("cases with A8 = 255: %0d, with A8 = 0: %0d", saturated, zeroed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
