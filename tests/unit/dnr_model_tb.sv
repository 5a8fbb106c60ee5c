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

  function automatic real row_variance(int unsigned a[], int row_first, int row_last);
    real sum;
    real square_sum;
    real count;
    sum        = 0.0;
    square_sum = 0.0;
    count      = real'(512 * (row_last - row_first + 1));
    for (int index = row_first * 512; index < (row_last + 1) * 512; index++) begin
      sum        += real'(a[index]);
      square_sum += real'(a[index]) * real'(a[index]);
    end
    sum /= count;
    return square_sum / count - sum * sum;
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

  // Output columns 0 to 46 and 466 to 511 depend on the mirrored sides
  localparam int KEPT_COLUMN_FIRST = 47;
  localparam int KEPT_COLUMN_LAST  = 465;

  task automatic run_ramp(string name, bit vertical, int luma_slope, int nir_slope);
    dnr_model    model;
    dnr_config_t cfg;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          height;
    int          position;
    int          region_first [5] = '{0, 1, 21, 31, 61};
    int          region_worst [5];
    int          kept;
    int          whole;
    int          row_error;
    int          region;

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

    // worst error per row region
    region_worst = '{0, 0, 0, 0, 0};
    kept         = 0;
    for (int y = 0; y < height; y++) begin
      row_error = max_error(out, luma, y, y, KEPT_COLUMN_FIRST, KEPT_COLUMN_LAST);
      region    = 0;
      foreach (region_first[r])
        if (y >= region_first[r])
          region = r;
      if (row_error > region_worst[region])
        region_worst[region] = row_error;
      if (row_error > kept)
        kept = row_error;
    end
    whole = max_error(out, luma, 0, height - 1, 0, 511);
    $display("      %s: max |out - in| in columns %0d to %0d: %0d in row 0, %0d in rows 1 to 20, %0d in rows 21 to 30, %0d in rows 31 to 60, %0d in rows 61 to %0d; %0d over the whole stripe",
             name, KEPT_COLUMN_FIRST, KEPT_COLUMN_LAST, region_worst[0], region_worst[1], region_worst[2],
             region_worst[3], region_worst[4], height - 1, whole);
    check(kept <= 1, $sformatf("ramp %s within 1 code in every row", name));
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
    $display("      output variance %0.2f in row 0, %0.2f in rows 1 and 2, %0.2f in rows 3 to %0d",
             row_variance(out, 0, 0), row_variance(out, 1, 2), row_variance(out, 3, height - 1), height - 1);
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
  // Seed and single-row rows pass fusion unchanged
  // ==========================================================================

  // With fusion off F is D on every row. With fusion on, F must still be D on
  // rows 0 to 2 of levels 0 to 2 and rows 0 to 4 of level 3, and must differ
  // from it somewhere in every other row of a noise field.
  task automatic test_single_rows();
    dnr_model    fused_model;
    dnr_model    plain_model;
    int unsigned luma [];
    int unsigned nir  [];
    int unsigned out  [];
    int          height;
    int          passing;
    int          rows;
    int          changed;
    int          kept_changed;
    int          fused_rows;

    height      = 64;
    fused_model = new();
    plain_model = new();
    luma        = new[512 * height];
    nir         = new[512 * height];
    foreach (luma[index]) begin
      luma[index] = noise_code();
      nir[index]  = noise_code();
    end
    fused_model.run(make_config(height, 4'b1111), luma, nir, out);
    plain_model.run(make_config(height, 4'b0000), luma, nir, out);

    for (int level = 0; level < 4; level++) begin
      passing      = (level == 3) ? 5 : 3;
      rows         = height >> level;
      kept_changed = 0;
      fused_rows   = 0;
      for (int y = 0; y < rows; y++) begin
        changed = 0;
        for (int x = 0; x < (512 >> level); x++)
          if (fused_model.fused_sample(level, y, x) != plain_model.fused_sample(level, y, x))
            changed++;
        if (y < passing)
          kept_changed += changed;
        else if (changed > 0)
          fused_rows++;
      end
      $display("      level %0d: %0d values changed by fusion in rows 0 to %0d, %0d of rows %0d to %0d changed",
               level, kept_changed, passing - 1, fused_rows, passing, rows - 1);
      check(kept_changed == 0, $sformatf("level %0d, fusion passes rows 0 to %0d unchanged", level, passing - 1));
      check(fused_rows == rows - passing,
            $sformatf("level %0d, fusion changes every row from row %0d on", level, passing));
    end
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
    test_single_rows();
    test_bright_edge();

    // a failing run must also end with a nonzero exit status
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
