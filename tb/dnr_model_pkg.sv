// ============================================================================
// dnr_model_pkg.sv : bit-exact reference model of the noise reducer
// ============================================================================

package dnr_model_pkg;

  typedef struct {
    int unsigned height;
    bit [3:0]    fusion_enable;
    int unsigned threshold [4];
    int unsigned energy_table [16];
  } dnr_config_t;

  localparam int     STRIPE_WIDTH   = 512;
  localparam int     DETAIL_LEVELS  = 4;
  localparam int     RESIDUAL_LEVEL = 4;
  localparam longint SAMPLE_MAX     = 65535;
  localparam longint FUSED_MIN      = -65536;
  localparam longint FUSED_LIMIT    = 65536;

  typedef enum int {
    LUMA      = 0,
    NIR       = 1,
    COLLAPSED = 2,
    FUSED     = 3
  } plane_t;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // add half, then arithmetic shift
  function automatic longint rnd(longint v, int s);
    if (s == 0)
      return v;
    return (v + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic longint clamp(longint v, longint lo, longint hi);
    if (v < lo)
      return lo;
    if (v > hi)
      return hi;
    return v;
  endfunction

  // mirror without edge repetition
  function automatic int mir(int i, int n);
    if (i < 0)
      return -i;
    if (i >= n)
      return 2 * n - 2 - i;
    return i;
  endfunction

  function automatic int grid_exponent(int level);
    case (level)
      0:       return 4;
      1:       return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int leading_one(longint v);
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (v[bit_index])
        position = bit_index;
    return position;
  endfunction

  // ==========================================================================
  // Agreement and energy index
  // ==========================================================================

  function automatic int recip(int i);
    return ((1 << 20) + (64 + i) / 2) / (64 + i);
  endfunction

  function automatic int agreement(longint cross_energy, longint total);
    int     p;
    int     i;
    longint a8;

    if (cross_energy <= 0 || total == 0)
      return 0;

    p  = leading_one(total);
    i  = int'((total << 6) >> p) - 64;
    a8 = rnd(cross_energy * recip(i), 6 + p);
    return int'(clamp(a8, 0, 255));
  endfunction

  function automatic int energy_index(longint el);
    if ((el >> 3) == 0)
      return 0;
    return leading_one(el >> 3);
  endfunction

  // ==========================================================================
  // Fusion
  // ==========================================================================

  function automatic longint fuse(longint detail_luma, longint detail_nir, int a8,
                                  int threshold, int energy_gain, int q);
    longint blended;
    longint t;
    longint shrunk;
    longint fused;

    blended = detail_luma + rnd(longint'(a8) * (detail_nir - detail_luma), 8);
    t       = rnd(longint'(threshold) * energy_gain, 7);

    if (blended > t)
      shrunk = blended - t;
    else if (blended < -t)
      shrunk = blended + t;
    else
      shrunk = 0;

    fused = rnd(shrunk, q) << q;
    return clamp(fused, FUSED_MIN, FUSED_LIMIT - (longint'(1) << q));
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class dnr_model;

    local dnr_config_t config_set;
    local int          columns [5];
    local int          rows    [5];
    local int          offset  [4][5];
    local longint      store   [];

    local real         band_sum     [DETAIL_LEVELS];
    local real         fused_sum    [DETAIL_LEVELS];
    local longint      detail_count [DETAIL_LEVELS];
    local longint      fused_peak   [DETAIL_LEVELS];

    extern function void    run(dnr_config_t cfg, int unsigned luma[], int unsigned nir[],
                                ref int unsigned out[]);
    extern function real    band_energy(int level);
    extern function real    fused_energy(int level);
    extern function int     max_abs_fused(int level);
    extern function longint pyramid_sample(int channel, int level, int y, int x);
    extern function longint fused_sample(int level, int y, int x);

    extern local function void    set_geometry(dnr_config_t cfg);
    extern local function int     address(plane_t source, int level, int y, int x);
    extern local function longint sample(plane_t source, int level, int y, int x);
    extern local function longint reduce_sample(plane_t source, int level, int y, int x);
    extern local function void    reduce(int level);
    extern local function bit     prediction_rows(int level, int y, output int row_a,
                                                  output int row_b, output int weight_a,
                                                  output int weight_b);
    extern local function bit     seed_row(int level, int y);
    extern local function bit     single_row(int level, int y);
    extern local function longint predict(plane_t source, int level, int y, int x);
    extern local function void    window_figures(int level, int center, int x,
                                                 output int a8, output int eidx);
    extern local function void    analyse(int level);
    extern local function void    collapse(int level);

  endclass

  // --------------------------------------------------------------------------
  // Stripe and levels
  // --------------------------------------------------------------------------

  function void dnr_model::set_geometry(dnr_config_t cfg);
    int height;
    int size;

    height = int'(cfg.height);
    if (height < 32 || height > 4080 || height % 16 != 0)
      $fatal(1, "dnr_model: height %0d is not a multiple of 16 in 32..4080", height);

    config_set = cfg;
    for (int level = 0; level <= RESIDUAL_LEVEL; level++) begin
      columns[level] = STRIPE_WIDTH >> level;
      rows[level]    = height >> level;
    end

    // the last residual row would need a level-3 row below the stripe
    rows[RESIDUAL_LEVEL] = (height >> 4) - 1;

    // Every plane of every level shares one flat array, because Verilator 5.046
    // loses a dynamic array held in an unpacked array when an element is written
    // through a variable index.
    size = 0;
    for (int source = LUMA; source <= FUSED; source++)
      for (int level = 0; level <= RESIDUAL_LEVEL; level++) begin
        offset[source][level] = size;
        size += columns[level] * rows[level];
      end
    store = new[size];
  endfunction

  function int dnr_model::address(plane_t source, int level, int y, int x);
    return offset[source][level] + y * columns[level] + x;
  endfunction

  function longint dnr_model::sample(plane_t source, int level, int y, int x);
    int row;
    int column;

    row    = mir(y, rows[level]);
    column = mir(x, columns[level]);
    return store[address(source, level, row, column)];
  endfunction

  // --------------------------------------------------------------------------
  // Reduce
  // --------------------------------------------------------------------------

  // Rows outside the level are extended linearly about the border row, so a
  // vertical ramp stays a ramp. Columns stay mirrored.
  function longint dnr_model::reduce_sample(plane_t source, int level, int y, int x);
    int last;

    last = rows[level] - 1;
    if (y < 0)
      return 2 * sample(source, level, 0, x) - sample(source, level, -y, x);
    if (y > last)
      return 2 * sample(source, level, last, x) - sample(source, level, 2 * last - y, x);
    return sample(source, level, y, x);
  endfunction

  // Level 3 reduces into the residual with q = 0. Its bottom border is never
  // reached because the residual stops one row short.
  function void dnr_model::reduce(int level);
    int     weight [5] = '{1, 4, 6, 4, 1};
    int     coarse;
    int     q;
    longint sum;

    coarse = level + 1;
    q      = grid_exponent(coarse);

    for (int source = LUMA; source <= NIR; source++)
      for (int i = 0; i < rows[coarse]; i++)
        for (int j = 0; j < columns[coarse]; j++) begin
          sum = 0;
          for (int a = -2; a <= 2; a++)
            for (int b = -2; b <= 2; b++)
              sum += weight[a + 2] * weight[b + 2]
                     * reduce_sample(plane_t'(source), level, 2 * i + a, 2 * j + b);
          store[address(plane_t'(source), coarse, i, j)] = rnd(sum, 8 + q) << q;
        end
  endfunction

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------

  // row and weight table, returns 1 on a seed row
  function bit dnr_model::prediction_rows(int level, int y, output int row_a,
                                          output int row_b, output int weight_a,
                                          output int weight_b);
    int k;

    k = y / 2;
    if (level < 3) begin
      if (y % 2 == 0) begin
        row_a    = k - 1;
        weight_a = 4;
        weight_b = -2;
      end else begin
        row_a    = k;
        weight_a = 3;
        weight_b = -1;
      end
    end else begin
      if (y % 2 == 0) begin
        row_a    = k - 2;
        weight_a = 6;
        weight_b = -4;
      end else begin
        row_a    = k - 1;
        weight_a = 5;
        weight_b = -3;
      end
    end

    row_b = (row_a - 1 < 0) ? row_a : row_a - 1;
    return row_a < 0;
  endfunction

  function bit dnr_model::seed_row(int level, int y);
    int row_a;
    int row_b;
    int weight_a;
    int weight_b;
    return prediction_rows(level, y, row_a, row_b, weight_a, weight_b);
  endfunction

  // B repeats A when A is coarse row 0
  function bit dnr_model::single_row(int level, int y);
    int row_a;
    int row_b;
    int weight_a;
    int weight_b;
    void'(prediction_rows(level, y, row_a, row_b, weight_a, weight_b));
    return row_a == 0;
  endfunction

  // The coarse source of level l is level l + 1 of the same plane, which for
  // level 3 is the residual. COLLAPSED holds C_l, with R luma at level 4.
  function longint dnr_model::predict(plane_t source, int level, int y, int x);
    int     coarse;
    int     coarse_width;
    int     row_a;
    int     row_b;
    int     weight_a;
    int     weight_b;
    int     j;
    int     q;
    longint v [3];
    longint hs;

    if (prediction_rows(level, y, row_a, row_b, weight_a, weight_b))
      return 0;

    coarse = level + 1;
    if (row_a >= rows[coarse])
      $fatal(1, "dnr_model: level %0d row %0d needs coarse row %0d", level, y, row_a);

    coarse_width = columns[coarse];
    j            = x / 2;
    q            = grid_exponent(level);

    // vertical, in half units
    for (int n = -1; n <= 1; n++) begin
      int column;
      column = mir(j + n, coarse_width);
      v[n + 1] = weight_a * store[address(source, coarse, row_a, column)]
               + weight_b * store[address(source, coarse, row_b, column)];
    end

    // horizontal expand
    if (x % 2 == 0)
      hs = v[0] + 6 * v[1] + v[2];
    else
      hs = 4 * v[1] + 4 * v[2];

    return clamp(rnd(hs, 4 + q), 0, SAMPLE_MAX >> q) << q;
  endfunction

  // --------------------------------------------------------------------------
  // Gradients, tensor and agreement
  // --------------------------------------------------------------------------

  function void dnr_model::window_figures(int level, int center, int x,
                                          output int a8, output int eidx);
    longint window [2][5][5];
    int     gx     [2];
    int     gy     [2];
    longint sxx    [2];
    longint syy    [2];
    longint sxy    [2];
    longint scx;
    longint scy;
    longint energy [2];
    longint cross_energy;
    longint total;

    // window
    for (int channel = LUMA; channel <= NIR; channel++)
      for (int r = -2; r <= 2; r++)
        for (int s = -2; s <= 2; s++)
          window[channel][r + 2][s + 2] = sample(plane_t'(channel), level, center + r, x + s);

    // tensor sums over the 3x3 interior
    sxx = '{0, 0};
    syy = '{0, 0};
    sxy = '{0, 0};
    scx = 0;
    scy = 0;
    for (int r = 1; r <= 3; r++)
      for (int s = 1; s <= 3; s++) begin
        for (int channel = LUMA; channel <= NIR; channel++) begin
          gx[channel] = int'(clamp(rnd(window[channel][r][s + 1] - window[channel][r][s - 1], 5), -128, 127));
          gy[channel] = int'(clamp(rnd(window[channel][r + 1][s] - window[channel][r - 1][s], 5), -128, 127));
          sxx[channel] += gx[channel] * gx[channel];
          syy[channel] += gy[channel] * gy[channel];
          sxy[channel] += gx[channel] * gy[channel];
        end
        scx += gx[LUMA] * gx[NIR];
        scy += gy[LUMA] * gy[NIR];
      end

    // energies
    for (int channel = LUMA; channel <= NIR; channel++) begin
      longint spread;
      spread = magnitude(sxx[channel] - syy[channel]);
      if (spread < 2 * magnitude(sxy[channel]))
        spread = 2 * magnitude(sxy[channel]);
      energy[channel] = (sxx[channel] + syy[channel] + spread) >> 1;
    end
    cross_energy = scx + scy;
    total        = energy[LUMA] + energy[NIR];

    a8   = agreement(cross_energy, total);
    eidx = energy_index(energy[LUMA]);
  endfunction

  // --------------------------------------------------------------------------
  // Window, detail and fusion
  // --------------------------------------------------------------------------

  // Level 3 takes its detail at the newest window row m and centres the
  // window two rows above it.
  function void dnr_model::analyse(int level);
    int     center;
    bit     seed;
    bit     single;
    longint detail_luma;
    longint detail_nir;
    int     a8;
    int     eidx;
    longint f;

    for (int y = 0; y < rows[level]; y++) begin
      seed   = seed_row(level, y);
      single = single_row(level, y);
      center = (level == 3) ? y - 2 : y;

      for (int x = 0; x < columns[level]; x++) begin
        detail_luma = store[address(LUMA, level, y, x)] - predict(LUMA, level, y, x);
        detail_nir  = store[address(NIR, level, y, x)] - predict(NIR, level, y, x);

        // Fusion is off on rows predicted from coarse row 0 alone. On a ramp
        // such a row keeps detail, and the collapse would carry any change of
        // it into the rows below and into the finer levels.
        if (seed || single || !config_set.fusion_enable[level]) begin
          f = detail_luma;
        end else begin
          window_figures(level, center, x, a8, eidx);
          f = fuse(detail_luma, detail_nir, a8, int'(config_set.threshold[level]),
                   int'(config_set.energy_table[eidx]), grid_exponent(level));
        end
        store[address(FUSED, level, y, x)] = f;

        // band figures, seed rows left out and single-row rows kept
        if (!seed) begin
          band_sum[level]     += (real'(detail_luma) / 16.0) ** 2;
          fused_sum[level]    += (real'(f) / 16.0) ** 2;
          detail_count[level] += 1;
          if (magnitude(f) > fused_peak[level])
            fused_peak[level] = magnitude(f);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Collapse
  // --------------------------------------------------------------------------

  function void dnr_model::collapse(int level);
    int     q;
    longint value;

    q = grid_exponent(level);
    for (int y = 0; y < rows[level]; y++)
      for (int x = 0; x < columns[level]; x++) begin
        value = store[address(FUSED, level, y, x)] + predict(COLLAPSED, level, y, x);
        store[address(COLLAPSED, level, y, x)] = clamp(value, 0, (SAMPLE_MAX >> q) << q);
      end
  endfunction

  // --------------------------------------------------------------------------
  // Stripe
  // --------------------------------------------------------------------------

  function void dnr_model::run(dnr_config_t cfg, int unsigned luma[], int unsigned nir[],
                               ref int unsigned out[]);
    int pixels;

    set_geometry(cfg);
    pixels = STRIPE_WIDTH * rows[0];
    if (luma.size() != pixels || nir.size() != pixels)
      $fatal(1, "dnr_model: expected %0d pixels, got luma %0d nir %0d",
             pixels, luma.size(), nir.size());

    for (int level = 0; level < DETAIL_LEVELS; level++) begin
      band_sum[level]     = 0.0;
      fused_sum[level]    = 0.0;
      detail_count[level] = 0;
      fused_peak[level]   = 0;
    end

    // level 0
    for (int index = 0; index < pixels; index++) begin
      if (luma[index] > 4095 || nir[index] > 4095)
        $fatal(1, "dnr_model: pixel %0d is not a 12-bit code", index);
      store[offset[LUMA][0] + index] = longint'(luma[index]) << 4;
      store[offset[NIR][0] + index]  = longint'(nir[index]) << 4;
    end

    // pyramid
    for (int level = 0; level < RESIDUAL_LEVEL; level++)
      reduce(level);

    for (int level = 0; level < DETAIL_LEVELS; level++)
      analyse(level);

    // collapse from the residual up
    for (int h = 0; h < rows[RESIDUAL_LEVEL]; h++)
      for (int j = 0; j < columns[RESIDUAL_LEVEL]; j++)
        store[address(COLLAPSED, RESIDUAL_LEVEL, h, j)]
          = store[address(LUMA, RESIDUAL_LEVEL, h, j)];
    for (int level = DETAIL_LEVELS - 1; level >= 0; level--)
      collapse(level);

    out = new[pixels];
    for (int index = 0; index < pixels; index++)
      out[index] = 32'(store[offset[COLLAPSED][0] + index] >> 4);
  endfunction

  // --------------------------------------------------------------------------
  // Band figures
  // --------------------------------------------------------------------------

  function real dnr_model::band_energy(int level);
    if (detail_count[level] == 0)
      return 0.0;
    return band_sum[level] / real'(detail_count[level]);
  endfunction

  function real dnr_model::fused_energy(int level);
    if (detail_count[level] == 0)
      return 0.0;
    return fused_sum[level] / real'(detail_count[level]);
  endfunction

  function int dnr_model::max_abs_fused(int level);
    return int'(fused_peak[level]);
  endfunction

  // G_l of the last stripe, R at level 4
  function longint dnr_model::pyramid_sample(int channel, int level, int y, int x);
    return store[address(plane_t'(channel), level, y, x)];
  endfunction

  // F_l of the last stripe, in 1/16 code
  function longint dnr_model::fused_sample(int level, int y, int x);
    return store[address(FUSED, level, y, x)];
  endfunction

endpackage
