// ============================================================================
// dnr_reconstruct_tb.sv : collapse and output side against a reference
// ============================================================================

module dnr_reconstruct_tb;

  localparam int     F0_DELAY  = 24;
  localparam int     F1_DELAY  = 24;
  localparam int     C2_DELAY  = 150;
  localparam int     IN_FLIGHT = 64;
  localparam longint WATCHDOG  = 64'd8_000_000;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        stripe_start = 1'b0;
  logic [11:0] stripe_height = '0;
  logic        stripe_output_done;
  logic        f0_valid = 1'b0;
  logic [12:0] f0_value = '0;
  logic        f1_valid = 1'b0;
  logic [13:0] f1_value = '0;
  logic        c2_valid = 1'b0;
  logic [15:0] c2_value = '0;
  logic        f0_space_ok;
  logic        f1_space_ok;
  logic        c2_space_ok;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  dnr_reconstruct dut (.*);

  always #5 clock = ~clock;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string  mode = "identity";
  int     seed = 1;
  int     ready_percent = 100;
  int     bubble_percent = 0;
  int     holds = 0;
  int     trace_occupancy = 0;
  int     heights [$];
  int     errors = 0;
  longint cycle = 0;

  function automatic void parse_heights(string text);
    int value = 0;
    heights.delete();
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ",") begin
        heights.push_back(value);
        value = 0;
      end else begin
        value = value * 10 + (text[index] - "0");
      end
    end
    heights.push_back(value);
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic int mirror(int index, int size);
    if (index < 0) begin
      return -index;
    end
    if (index >= size) begin
      return 2 * size - 2 - index;
    end
    return index;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Vertical blend in half units, horizontal expand, grid rounding
  function automatic int expand(int newer [3], int older [3], bit odd_row, bit odd_column, int grid);
    int blended [3];
    int sum;
    int rounded;
    for (int tap = 0; tap < 3; tap++) begin
      blended[tap] = odd_row ? 3 * newer[tap] - older[tap] : 4 * newer[tap] - 2 * older[tap];
    end
    if (odd_column) begin
      sum = 4 * blended[1] + 4 * blended[2];
    end else begin
      sum = blended[0] + 6 * blended[1] + blended[2];
    end
    rounded = (sum + (1 << (3 + grid))) >>> (4 + grid);
    return clamp(rounded, 0, 65535 >> grid) << grid;
  endfunction

  // Prediction of fine row y, column x from coarse rows of width coarse_width
  function automatic int predict(int coarse [], int coarse_width, int y, int x, int grid);
    int a;
    int b;
    int newer [3];
    int older [3];
    if (y == 0) begin
      return 0;
    end
    a = (y - 1) / 2;
    b = (a == 0) ? 0 : a - 1;
    for (int tap = 0; tap < 3; tap++) begin
      newer[tap] = coarse[a * coarse_width + mirror(x / 2 - 1 + tap, coarse_width)];
      older[tap] = coarse[b * coarse_width + mirror(x / 2 - 1 + tap, coarse_width)];
    end
    return expand(newer, older, y[0], x[0], grid);
  endfunction

  // ==========================================================================
  // Stripe data
  // ==========================================================================

  int c2_data [];
  int f1_data [];
  int f0_data [];
  int c1_expected [];

  typedef struct {
    int value;
    bit user;
    bit last;
  } pixel_t;

  pixel_t expected_pixels [$];
  int     stripe_ends [$];
  int     expected_total = 0;

  function automatic int ramp(int y, int x, int height, int width, int top);
    return ((x * 3 + y * 2) * top) / (3 * width + 2 * height);
  endfunction

  function automatic void make_stripe(int height);
    int sample;
    int fine;
    c2_data = new[(height / 4) * 128];
    f1_data = new[(height / 2) * 256];
    c1_expected = new[(height / 2) * 256];
    f0_data = new[height * 512];

    // Level-2 rows, on the 1/16 grid
    for (int index = 0; index < (height / 4) * 128; index++) begin
      if (mode == "ramp") begin
        c2_data[index] = ramp(index / 128, index % 128, height / 4, 128, 60000) + $urandom_range(0, 255);
      end else begin
        c2_data[index] = $urandom_range(0, 65535);
      end
    end

    // Level-1 rows: identity modes aim at a chosen C1, random mode draws F1
    for (int y = 0; y < height / 2; y++) begin
      for (int x = 0; x < 256; x++) begin
        int prediction = predict(c2_data, 128, y, x, 3);
        int index = y * 256 + x;
        if (mode == "random") begin
          f1_data[index] = $urandom_range(0, 16383) - 8192;
        end else begin
          if (mode == "ramp") begin
            fine = ramp(y, x, height / 2, 256, 60000) + $urandom_range(0, 511);
          end else begin
            fine = $urandom_range(0, 65535);
          end
          fine = clamp(fine, 0, 65528) & ~7;
          f1_data[index] = (fine - prediction) / 8;
        end
        c1_expected[index] = clamp(f1_data[index] * 8 + prediction, 0, 65528);
        if (mode != "random" && c1_expected[index] != fine) begin
          $error("reference: level-1 identity broken at row %0d column %0d", y, x);
          errors++;
        end
      end
    end

    // Level-0 rows and output pixels
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < 512; x++) begin
        int prediction = predict(c1_expected, 256, y, x, 4);
        int index = y * 512 + x;
        pixel_t pixel;
        if (mode == "random") begin
          f0_data[index] = $urandom_range(0, 8191) - 4096;
        end else begin
          if (mode == "ramp") begin
            sample = ramp(y, x, height, 512, 4000) + $urandom_range(0, 40);
          end else begin
            sample = $urandom_range(0, 4095);
          end
          f0_data[index] = sample - prediction / 16;
        end
        pixel.value = clamp(f0_data[index] * 16 + prediction, 0, 65520) >> 4;
        pixel.user = (index == 0);
        pixel.last = (x == 511);
        if (mode != "random" && pixel.value != sample) begin
          $error("reference: level-0 identity broken at row %0d column %0d", y, x);
          errors++;
        end
        expected_pixels.push_back(pixel);
      end
    end
    expected_total += height * 512;
    stripe_ends.push_back(expected_total);
  endfunction

  // ==========================================================================
  // Analysis side
  // ==========================================================================

  // Values wait in a queue for the engine delay of their stream
  typedef struct {
    longint due;
    int     value;
  } flight_t;

  flight_t f0_flight [$];
  flight_t f1_flight [$];
  flight_t c2_flight [$];
  longint  f0_credit_stalls = 0;
  longint  f1_credit_stalls = 0;
  longint  c2_credit_stalls = 0;
  int      input_row = 0;
  int      input_height = 0;
  int      done_pulses = 0;

  task automatic deliver();
    f0_valid = 1'b0;
    f1_valid = 1'b0;
    c2_valid = 1'b0;
    if (f0_flight.size() != 0 && f0_flight[0].due <= cycle) begin
      f0_valid = 1'b1;
      f0_value = 13'(f0_flight.pop_front().value);
    end
    if (f1_flight.size() != 0 && f1_flight[0].due <= cycle) begin
      f1_valid = 1'b1;
      f1_value = 14'(f1_flight.pop_front().value);
    end
    if (c2_flight.size() != 0 && c2_flight[0].due <= cycle) begin
      c2_valid = 1'b1;
      c2_value = 16'(c2_flight.pop_front().value);
    end
  endtask

  // One input row of slots: coarse slots are spread across the row
  task automatic run_input_row(int row, int height);
    int count [4];
    int issued [4];
    int total;
    int position = 0;
    int f0_base = (row - 2) * 512;
    int f1_base = ((row - 6) / 2) * 256;
    int c2_base = ((row - 14) / 4) * 128;
    count[0] = (row >= 2 && row - 2 < height) ? 512 : 0;
    count[1] = (row >= 6 && row % 2 == 0 && (row - 6) / 2 < height / 2) ? 256 : 0;
    count[2] = (row >= 14 && row % 4 == 2 && (row - 14) / 4 < height / 4) ? 128 : 0;
    count[3] = (row >= 14 && row % 8 == 6 && (row - 14) / 8 < height / 8) ? 64 : 0;
    total = count[0] + count[1] + count[2] + count[3];
    issued = '{0, 0, 0, 0};
    if (trace_occupancy != 0) begin
      $display("- input row %0d starts at cycle %0d: F0 %0d values, output row %0d column %0d, C1 rows %0d, C2 rows %0d, F1 %0d values",
               row, cycle, dut.u_level0_ring.occupancy, dut.u_output_stage.row, dut.u_output_stage.column,
               dut.u_level1_store.c1_rows_complete, dut.u_level1_store.c2_rows_complete, dut.u_level1_store.f1_occupancy);
    end
    while (issued[0] + issued[1] + issued[2] + issued[3] < total) begin
      bit allowed [4];
      int chosen = -1;
      @(negedge clock);
      cycle++;
      deliver();
      allowed[0] = issued[0] < count[0] && f0_space_ok && f0_flight.size() < IN_FLIGHT && $urandom_range(0, 99) >= bubble_percent;
      allowed[1] = issued[1] < count[1] && f1_space_ok && f1_flight.size() < IN_FLIGHT;
      allowed[2] = issued[2] < count[2] && c2_space_ok && c2_flight.size() < IN_FLIGHT;
      allowed[3] = issued[3] < count[3];
      for (int level = 3; level >= 1; level--) begin
        if (chosen < 0 && allowed[level] && issued[level] * total < (position + 1) * count[level]) begin
          chosen = level;
        end
      end
      for (int level = 0; level < 4; level++) begin
        if (chosen < 0 && allowed[level]) begin
          chosen = level;
        end
      end
      if (issued[0] < count[0] && !f0_space_ok && m_axis_tready) begin
        f0_credit_stalls++;
      end
      if (row < height && issued[1] < count[1] && !f1_space_ok) begin
        f1_credit_stalls++;
      end
      if (row < height && issued[2] < count[2] && !c2_space_ok) begin
        c2_credit_stalls++;
      end
      if (chosen < 0) begin
        continue;
      end
      case (chosen)
        0: f0_flight.push_back('{cycle + F0_DELAY, f0_data[f0_base + issued[0]]});
        1: f1_flight.push_back('{cycle + F1_DELAY, f1_data[f1_base + issued[1]]});
        2: c2_flight.push_back('{cycle + C2_DELAY, c2_data[c2_base + issued[2]]});
        default: ;
      endcase
      issued[chosen]++;
      position++;
    end
  endtask

  task automatic run_stripe(int height);
    int done_before = done_pulses;
    make_stripe(height);
    @(negedge clock);
    cycle++;
    deliver();
    stripe_start = 1'b1;
    stripe_height = 12'(height);
    @(negedge clock);
    cycle++;
    deliver();
    stripe_start = 1'b0;
    for (int row = 0; row < height + 11; row++) begin
      run_input_row(row, height);
    end
    while (done_pulses == done_before) begin
      @(negedge clock);
      cycle++;
      deliver();
    end
    if (f0_flight.size() != 0 || f1_flight.size() != 0 || c2_flight.size() != 0) begin
      $error("values still in flight after the stripe");
      errors++;
    end
  endtask

  // ==========================================================================
  // Sink
  // ==========================================================================

  int hold_cycles = 0;

  always @(negedge clock) begin
    if (hold_cycles > 0) begin
      hold_cycles--;
      m_axis_tready <= 1'b0;
    end else if (holds != 0 && $urandom_range(0, 19999) == 0) begin
      hold_cycles = $urandom_range(500, 6000);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  int     received = 0;
  logic   held_valid = 1'b0;
  logic   held_ready = 1'b0;
  logic [18:0] held_beat;
  int     peak_f0 = 0;
  int     peak_f1 = 0;
  int     peak_c2 = 0;
  pixel_t pixel;

  always @(posedge clock) begin
    if (reset_n) begin
      if ($isunknown(m_axis_tvalid)) begin
        $error("m_axis_tvalid unknown after reset");
        errors++;
      end
      if (held_valid && !held_ready && (!m_axis_tvalid || {m_axis_tdata, m_axis_tuser, m_axis_tlast} != held_beat)) begin
        $error("output changed while stalled");
        errors++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected_pixels.size() == 0) begin
          $error("unexpected output pixel");
          errors++;
        end else begin
          pixel = expected_pixels.pop_front();
          if (m_axis_tdata != 16'(pixel.value) || m_axis_tuser != pixel.user || m_axis_tlast != pixel.last) begin
            if (errors < 20) begin
              $error("pixel %0d: got %h user %b last %b, expected %h user %b last %b", received,
                     m_axis_tdata, m_axis_tuser, m_axis_tlast, pixel.value, pixel.user, pixel.last);
            end
            errors++;
          end
        end
        received++;
      end
      held_valid <= m_axis_tvalid;
      held_ready <= m_axis_tready;
      held_beat <= {m_axis_tdata, m_axis_tuser, m_axis_tlast};
      if (stripe_output_done) begin
        // The last pixel is in the output FIFO, so at most the FIFO and port register remain
        if (stripe_ends.size() == 0 || received > stripe_ends[0] || received + 10 < stripe_ends[0]) begin
          $error("stripe_output_done at pixel %0d", received);
          errors++;
        end
        if (stripe_ends.size() != 0) begin
          void'(stripe_ends.pop_front());
        end
        done_pulses++;
      end
      peak_f0 = (int'(dut.u_level0_ring.occupancy) > peak_f0) ? int'(dut.u_level0_ring.occupancy) : peak_f0;
      peak_f1 = (int'(dut.u_level1_store.f1_occupancy) > peak_f1) ? int'(dut.u_level1_store.f1_occupancy) : peak_f1;
      peak_c2 = (int'(dut.u_level1_store.c2_occupancy) > peak_c2) ? int'(dut.u_level1_store.c2_occupancy) : peak_c2;
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // The sink is ready in ready percent of cycles, holds adds long stalls,
  // bubbles idles level-0 slots, occupancy traces the stores at each input row
  initial begin
    string text;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if ($value$plusargs("mode=%s", text)) begin
      mode = text;
    end
    if ($value$plusargs("ready=%d", ready_percent)) begin
    end
    if ($value$plusargs("bubbles=%d", bubble_percent)) begin
    end
    if ($value$plusargs("holds=%d", holds)) begin
    end
    if ($value$plusargs("occupancy=%d", trace_occupancy)) begin
    end
    parse_heights("48,32");
    if ($value$plusargs("heights=%s", text)) begin
      parse_heights(text);
    end
    $display("- mode %s seed %0d ready %0d%% bubbles %0d%% holds %0d stripes %p", mode, seed, ready_percent, bubble_percent, holds, heights);

    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    foreach (heights[stripe]) begin
      run_stripe(heights[stripe]);
      $display("- stripe %0d (H = %0d) done at cycle %0d", stripe, heights[stripe], cycle);
    end
    repeat (200) @(negedge clock);

    if (received != expected_total || expected_pixels.size() != 0) begin
      $error("received %0d pixels of %0d", received, expected_total);
      errors++;
    end
    $display("- peak occupancy: F0 %0d of 6144, F1 %0d of 1152, C2 %0d of 328 values", peak_f0, peak_f1, peak_c2);
    $display("- F0 credit stalls with the sink ready: %0d cycles", f0_credit_stalls);
    $display("- F1 and C2 credit stalls before the drain: %0d and %0d cycles", f1_credit_stalls, c2_credit_stalls);
    if (errors == 0) begin
      $display("%0d pixels, PASS", received);
    end else begin
      $display("%0d pixels, FAIL with %0d errors", received, errors);
    end
    $finish;
  end

  initial begin
    wait (cycle > WATCHDOG);
    $error("watchdog: no progress after %0d cycles, %0d pixels received", cycle, received);
    $finish;
  end

endmodule
