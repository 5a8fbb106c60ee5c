// ============================================================================
// dnr_model_tb.sv : self-checks of the reference model
// ============================================================================

module dnr_model_tb;

  import dnr_model_pkg::*;

  int          passed;
  int          failed;
  int unsigned lcg_state;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endfunction

  // linear congruential generator
  function automatic int unsigned next_random();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state >> 8;
  endfunction

  function automatic dnr_config_t make_config(int height, bit [3:0] enable);
    dnr_config_t cfg;
    cfg.height        = height;
    cfg.fusion_enable = enable;
    cfg.threshold     = '{64, 48, 32, 16};
    for (int e = 0; e < 16; e++)
      cfg.energy_table[e] = 64 + 12 * e;
    return cfg;
  endfunction

  function automatic int count_mismatches(int unsigned a[], int unsigned b[]);
    int count;
    count = 0;
    for (int index = 0; index < a.size(); index++)
      if (a[index] != b[index])
        count++;
    return count;
  endfunction

  // largest |out - in| inside the given row and column bounds
  function automatic int max_error(int unsigned a[], int unsigned b[],
                                   int row_first, int row_last,
                                   int column_first, int column_last);
    int worst;
    int difference;
    worst = 0;
    for (int y = row_first; y <= row_last; y++)
      for (int x = column_first; x <= column_last; x++) begin
        difference = int'(a[y * 512 + x]) - int'(b[y * 512 + x]);
        if (difference < 0)
          difference = -difference;
        if (difference > worst)
          worst = difference;
      end
    return worst;
  endfunction

  function automatic real variance(int unsigned a[]);
    real sum;
    real square_sum;
    sum        = 0.0;
    square_sum = 0.0;
    for (int index = 0; index < a.size(); index++) begin
      sum        += real'(a[index]);
      square_sum += real'(a[index]) * real'(a[index]);
    end
    sum /= real'(a.size());
    return square_sum / real'(a.size()) - sum * sum;
  endfunction

  // ==========================================================================
  // Fusion off gives the input back
  // ==========================================================================

  task automatic test_identity();
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          heights [3] = '{32, 48, 4080};

    model = new();
    foreach (heights[n]) begin
      luma = new[512 * heights[n]];
      nir  = new[512 * heights[n]];
      foreach (luma[index]) begin
        luma[index] = next_random() % 4096;
        nir[index]  = next_random() % 4096;
      end

      cfg = make_config(heights[n], 4'b0000);
      model.run(cfg, luma, nir, out);
      check(count_mismatches(out, luma) == 0,
            $sformatf("identity 512x%0d fusion off, output equals input", heights[n]));

      // the same stripe with fusion on must differ, or the check above proves nothing
      cfg = make_config(heights[n], 4'b1111);
      model.run(cfg, luma, nir, out);
      check(count_mismatches(out, luma) > 0,
            $sformatf("identity 512x%0d fusion on, output differs from input", heights[n]));
    end
  endtask

  // ==========================================================================
  // Ramps pass within one code
  // ==========================================================================

  // Output columns 0 to 46 and 466 to 511 depend on the mirrored sides. On a
  // vertical ramp, rows 1 to 20 and 31 to 60 take ramp detail from the rows
  // whose prediction repeats one coarse row, and fusion changes it.
  localparam int KEPT_COLUMN_FIRST = 47;
  localparam int KEPT_COLUMN_LAST  = 465;

  function automatic bit single_row_reach(int y);
    return (y >= 1 && y <= 20) || (y >= 31 && y <= 60);
  endfunction

  task automatic run_ramp(string name, bit vertical, int luma_slope, int nir_slope);
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          height;
    int          position;
    int          clean;
    int          reached;
    int          whole;
    int          row_error;

    height = 256;
    model  = new();
    luma   = new[512 * height];
    nir    = new[512 * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < 512; x++) begin
        position = vertical ? y : x;
        luma[y * 512 + x] = 1000 + luma_slope * position;
        nir[y * 512 + x]  = 300 + nir_slope * position;
      end

    cfg = make_config(height, 4'b1111);
    model.run(cfg, luma, nir, out);

    clean   = 0;
    reached = 0;
    for (int y = 0; y < height; y++) begin
      row_error = max_error(out, luma, y, y, KEPT_COLUMN_FIRST, KEPT_COLUMN_LAST);
      if (vertical && single_row_reach(y)) begin
        if (row_error > reached)
          reached = row_error;
      end else if (row_error > clean) begin
        clean = row_error;
      end
    end
    whole = max_error(out, luma, 0, height - 1, 0, 511);
    $display("      %s: max |out - in| %0d in columns %0d to %0d, %0d in rows 1 to 20 and 31 to 60, %0d over the whole stripe",
             name, clean, KEPT_COLUMN_FIRST, KEPT_COLUMN_LAST, reached, whole);
    if (vertical)
      check(clean <= 1, $sformatf("ramp %s within 1 code in rows 0, 21 to 30 and 61 to %0d", name, height - 1));
    else
      check(clean <= 1, $sformatf("ramp %s within 1 code in every row", name));
  endtask

  // Every level of a vertical ramp lies on the ramp, its first and last rows included
  task automatic test_vertical_borders();
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          height;
    int          slope [2] = '{2, 3};
    int          base  [2] = '{1000, 300};
    int          rows;
    int          columns;
    int          step;
    int          misses;
    longint      expected;
    longint      got;

    height = 256;
    model  = new();
    luma   = new[512 * height];
    nir    = new[512 * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < 512; x++) begin
        luma[y * 512 + x] = base[0] + slope[0] * y;
        nir[y * 512 + x]  = base[1] + slope[1] * y;
      end

    cfg = make_config(height, 4'b1111);
    model.run(cfg, luma, nir, out);

    for (int level = 1; level <= 4; level++) begin
      rows    = (level == 4) ? height / 16 - 1 : height >> level;
      columns = 512 >> level;
      step    = 1 << level;
      for (int channel = 0; channel < 2; channel++) begin
        misses = 0;
        for (int y = 0; y < rows; y++)
          for (int x = 0; x < columns; x++) begin
            expected = 16 * (base[channel] + slope[channel] * step * y);
            got      = model.pyramid_sample(channel, level, y, x);
            if (got != expected) begin
              if (misses == 0)
                $display("      level %0d channel %0d row %0d column %0d: %0d, ramp %0d",
                         level, channel, y, x, got, expected);
              misses++;
            end
          end
        check(misses == 0, $sformatf("vertical ramp on level %0d channel %0d, rows 0 to %0d", level, channel,
                                  rows - 1));
      end
    end

    check(max_error(out, luma, 0, 0, 0, 511) == 0, "vertical ramp, output row 0 exact");
    check(max_error(out, luma, height - 4, height - 1, 0, 511) == 0,
          $sformatf("vertical ramp, output rows %0d to %0d exact", height - 4, height - 1));
  endtask

  task automatic test_ramps();
    run_ramp("vertical equal slopes",       1, 2, 2);
    run_ramp("vertical different slopes",   1, 2, 3);
    run_ramp("horizontal equal slopes",     0, 2, 2);
    run_ramp("horizontal different slopes", 0, 2, 3);
    test_vertical_borders();
  endtask

  // ==========================================================================
  // Side columns
  // ==========================================================================

  // Two stripes cut from one frame agree in the columns that both keep only
  // when their offset is a multiple of 16.
  task automatic cut_stripe(int unsigned frame_luma[], int unsigned frame_nir[], int frame_width,
                            int height, int offset, ref int unsigned luma[], ref int unsigned nir[]);
    luma = new[512 * height];
    nir  = new[512 * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < 512; x++) begin
        luma[y * 512 + x] = frame_luma[y * frame_width + offset + x];
        nir[y * 512 + x]  = frame_nir[y * frame_width + offset + x];
      end
  endtask

  task automatic test_side_columns();
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned frame_luma [];
    int unsigned frame_nir  [];
    int unsigned luma       [];
    int unsigned nir        [];
    int unsigned reference  [];
    int unsigned shifted    [];
    int          frame_width;
    int          height;
    int          offsets [3] = '{16, 32, 8};
    int          offset;
    int          differ_kept;
    int          differ_left;
    int          differ_right;
    real         shade;

    frame_width = 1024;
    height      = 64;
    model       = new();
    frame_luma  = new[frame_width * height];
    frame_nir   = new[frame_width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < frame_width; x++) begin
        shade = 1500.0 + 800.0 * $sin(x / 37.0) * $cos(y / 11.0) + 200.0 * $sin(x / 5.0 + y / 3.0);
        frame_luma[y * frame_width + x] = $rtoi(shade) + next_random() % 120;
        frame_nir[y * frame_width + x]  = $rtoi(0.7 * shade) + 300 + next_random() % 60;
      end

    cfg = make_config(height, 4'b1111);
    cut_stripe(frame_luma, frame_nir, frame_width, height, 0, luma, nir);
    model.run(cfg, luma, nir, reference);

    foreach (offsets[n]) begin
      offset = offsets[n];
      cut_stripe(frame_luma, frame_nir, frame_width, height, offset, luma, nir);
      model.run(cfg, luma, nir, shifted);

      // frame column f is column f of the reference and f - offset of the shifted stripe
      differ_kept  = 0;
      differ_left  = -1;
      differ_right = 512;
      for (int y = 0; y < height; y++)
        for (int f = offset; f < 512; f++) begin
          if (reference[y * 512 + f] == shifted[y * 512 + f - offset])
            continue;
          if (f - offset >= KEPT_COLUMN_FIRST && f <= KEPT_COLUMN_LAST)
            differ_kept++;
          if (f - offset < KEPT_COLUMN_FIRST && f - offset > differ_left)
            differ_left = f - offset;
          if (f > KEPT_COLUMN_LAST && f < differ_right)
            differ_right = f;
        end
      $display("      offset %0d: %0d pixels differ in the columns both keep, side columns differ up to column %0d and from column %0d",
               offset, differ_kept, differ_left, differ_right);

      if (offset % 16 == 0) begin
        check(differ_kept == 0, $sformatf("offset %0d, stripes agree in the columns both keep", offset));
        check(differ_left >= 0 && differ_right < 512,
              $sformatf("offset %0d, stripes differ in the side columns", offset));
      end else begin
        check(differ_kept > 0, $sformatf("offset %0d, stripes differ off the 16-column grid", offset));
      end
    end
  endtask

  // ==========================================================================
  // Flat noise, band energies
  // ==========================================================================

  function automatic int noise_code();
    int sum;
    sum = 0;
    for (int n = 0; n < 4; n++)
      sum += int'(next_random() % 64);
    return 2048 + sum - 126;
  endfunction

  task automatic test_noise();
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          height;
    real         input_variance;
    real         output_variance;
    bit          fused_below_band;

    height = 256;
    model  = new();
    luma   = new[512 * height];
    nir    = new[512 * height];
    foreach (luma[index]) begin
      luma[index] = noise_code();
      nir[index]  = noise_code();
    end

    cfg = make_config(height, 4'b1111);
    model.run(cfg, luma, nir, out);

    input_variance  = variance(luma);
    output_variance = variance(out);
    $display("      flat noise 512x%0d, input variance %0.2f codes^2, output %0.2f",
             height, input_variance, output_variance);
    $display("      level  band energy  fused energy  band/input  max |F| (1/16)");
    fused_below_band = 1;
    for (int level = 0; level < 4; level++) begin
      $display("      %5d  %11.3f  %12.3f  %10.4f  %14d", level, model.band_energy(level),
               model.fused_energy(level), model.band_energy(level) / input_variance,
               model.max_abs_fused(level));
      if (model.fused_energy(level) > model.band_energy(level))
        fused_below_band = 0;
    end
    check(fused_below_band, "flat noise, fused energy at most band energy on every level");
    check(output_variance < input_variance, "flat noise, output variance below input variance");
  endtask

  // ==========================================================================
  // Bright edge keeps the level-0 value in range
  // ==========================================================================

  task automatic test_bright_edge();
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          height;

    height = 64;
    model  = new();
    luma   = new[512 * height];
    nir    = new[512 * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < 512; x++) begin
        luma[y * 512 + x] = (x < 256) ? 2000 : 4000;
        nir[y * 512 + x]  = (x < 256) ? 200 : 4095;
      end

    cfg = make_config(height, 4'b1111);
    cfg.threshold = '{16, 16, 16, 16};
    for (int e = 0; e < 16; e++)
      cfg.energy_table[e] = 128;
    model.run(cfg, luma, nir, out);

    for (int level = 0; level < 4; level++)
      $display("      bright edge level %0d: max |F| %0d (1/16 code), %0.2f codes",
               level, model.max_abs_fused(level), real'(model.max_abs_fused(level)) / 16.0);
    $display("      bright edge output at row 32, columns 254..258: %0d %0d %0d %0d %0d",
             out[32 * 512 + 254], out[32 * 512 + 255], out[32 * 512 + 256],
             out[32 * 512 + 257], out[32 * 512 + 258]);

    // strictly inside the clamp bounds, so neither bound was reached
    check(model.max_abs_fused(0) < 65520, "bright edge, level-0 fused value inside 13 bits");
    check(model.max_abs_fused(1) < 65528, "bright edge, level-1 fused value inside 14 bits");
    check(model.max_abs_fused(0) > 16 * 256, "bright edge, level-0 fused detail is large");
  endtask

  // ==========================================================================
  // Spot values
  // ==========================================================================

  task automatic test_spot_values();
    check(recip(0) == 16384, "RECIP[0] = 16384");
    check(recip(63) == 8257, "RECIP[63] = 8257");
    check(recip(11) == 13981, "RECIP[11] = 13981");

    check(agreement(100, 300) == 85, "A8(100, 300) = 85");
    check(agreement(1, 1) == 255, "A8(1, 1) = 255");
    check(agreement(294912, 589824) == 128, "A8(294912, 589824) = 128");
    check(agreement(3, 40) == 19, "A8(3, 40) = 19");
    check(agreement(0, 500) == 0, "A8(0, 500) = 0");
    check(agreement(-5, 500) == 0, "A8(-5, 500) = 0");
    check(agreement(5, 0) == 0, "A8(5, 0) = 0");

    check(rnd(-8, 4) == 0, "rnd(-8, 4) = 0");
    check(rnd(-9, 4) == -1, "rnd(-9, 4) = -1");
    check(rnd(-24, 4) == -1, "rnd(-24, 4) = -1");
    check(rnd(-25, 4) == -2, "rnd(-25, 4) = -2");
    check(rnd(-1, 1) == 0, "rnd(-1, 1) = 0");
    check(rnd(-3, 1) == -1, "rnd(-3, 1) = -1");
    check(rnd(-129, 8) == -1, "rnd(-129, 8) = -1");
    check(rnd(-5, 0) == -5, "rnd(-5, 0) = -5");
    check(rnd(24, 4) == 2, "rnd(24, 4) = 2");

    check(energy_index(7) == 0, "eidx(7) = 0");
    check(energy_index(16) == 1, "eidx(16) = 1");
    check(energy_index(294912) == 15, "eidx(294912) = 15");

    check(mir(-2, 64) == 2, "mir(-2, 64) = 2");
    check(mir(65, 64) == 61, "mir(65, 64) = 61");

    // blend, threshold and the asymmetric rounding of a negative value
    check(fuse(160, 800, 128, 16, 128, 4) == 464, "fuse(160, 800, A8 128) = 464");
    check(fuse(-160, -800, 128, 16, 128, 4) == -464, "fuse(-160, -800, A8 128) = -464");
    check(fuse(24, 24, 0, 16, 128, 4) == 16, "fuse(24, 24, A8 0) = 16");
    check(fuse(-24, -24, 0, 16, 128, 4) == 0, "fuse(-24, -24, A8 0) = 0");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    passed    = 0;
    failed    = 0;
    lcg_state = 32'd20261222;

    test_spot_values();
    test_identity();
    test_ramps();
    test_side_columns();
    test_noise();
    test_bright_edge();

    // a failing run must also end with a nonzero exit status
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
