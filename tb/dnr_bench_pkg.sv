// ============================================================================
// dnr_bench_pkg.sv : testbench stripes, images and random numbers
// ============================================================================

package dnr_bench_pkg;

  import dnr_model_pkg::*;

  // ==========================================================================
  // Geometry and register map
  // ==========================================================================
  localparam int unsigned WIDTH = 512;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_STRIPE_COUNT  = 12'h00C;
  localparam logic [11:0] REG_GEOMETRY      = 12'h010;
  localparam logic [11:0] REG_FUSION_ENABLE = 12'h014;
  localparam logic [11:0] REG_THRESHOLD0    = 12'h020;
  localparam logic [11:0] REG_ENERGY_TABLE0 = 12'h030;

  localparam logic [31:0] ID_VALUE          = 32'h4E44_0102;

  localparam int unsigned STATUS_PENDING      = 0;
  localparam int unsigned STATUS_LOADED       = 1;
  localparam int unsigned STATUS_ACTIVE       = 2;
  localparam int unsigned STATUS_LINE_ERROR   = 8;
  localparam int unsigned STATUS_STRIPE_DONE  = 9;
  localparam int unsigned STATUS_COMMIT_ERROR = 10;
  localparam logic [31:0] STATUS_DEFINED      = 32'h0000_0707;

  // the ten words of a configuration set, in register order
  localparam int unsigned CONFIG_WORDS = 10;

  function automatic logic [11:0] shadow_address(int unsigned index);
    if (index < 2)
      return REG_GEOMETRY + 12'(4 * index);
    return REG_THRESHOLD0 + 12'(4 * (index - 2));
  endfunction

  function automatic bit is_shadow(logic [11:0] address);
    return (address == REG_GEOMETRY) || (address == REG_FUSION_ENABLE) ||
           (address >= REG_THRESHOLD0 && address <= 12'h03C && address[1:0] == 2'b00);
  endfunction

  function automatic logic [31:0] shadow_mask(logic [11:0] address);
    if (address == REG_GEOMETRY)
      return 32'h0000_0FF0;
    if (address == REG_FUSION_ENABLE)
      return 32'h0000_000F;
    if (address < REG_ENERGY_TABLE0)
      return 32'h0000_0FFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] shadow_reset(logic [11:0] address);
    if (address == REG_GEOMETRY)
      return 32'd2160;
    if (address >= REG_ENERGY_TABLE0)
      return 32'h8080_8080;
    return 32'h0;
  endfunction

  // ==========================================================================
  // Configuration sets
  // ==========================================================================
  function automatic dnr_config_t config_from_words(logic [31:0] words [CONFIG_WORDS]);
    dnr_config_t c;
    c.height = words[0] & 32'hFF0;
    c.fusion_enable = words[1][3:0];
    for (int l = 0; l < 4; l++)
      c.threshold[l] = words[2 + l] & 32'hFFF;
    for (int e = 0; e < 16; e++)
      c.energy_table[e] = (words[6 + e / 4] >> (8 * (e % 4))) & 32'hFF;
    return c;
  endfunction

  function automatic logic [31:0] config_word(dnr_config_t c, int unsigned index);
    logic [31:0] w;
    case (index)
      0: w = c.height;
      1: w = {28'h0, c.fusion_enable};
      2, 3, 4, 5: w = c.threshold[index - 2];
      default: begin
        w = '0;
        for (int b = 0; b < 4; b++)
          w[8 * b +: 8] = c.energy_table[4 * (index - 6) + b][7:0];
      end
    endcase
    return w;
  endfunction

  function automatic bit config_equal(dnr_config_t a, dnr_config_t b);
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (config_word(a, i) != config_word(b, i))
        return 0;
    return 1;
  endfunction

  function automatic string config_text(dnr_config_t c);
    string s;
    s = $sformatf("H=%0d FE=%h THR=%03h/%03h/%03h/%03h ET=", c.height, c.fusion_enable,
                  c.threshold[0], c.threshold[1], c.threshold[2], c.threshold[3]);
    for (int e = 0; e < 16; e++)
      s = {s, $sformatf("%02h", c.energy_table[e])};
    return s;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // xorshift64* streams keep images and traffic identical across simulators
  class dnr_random;
    longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ (64'(stream) << 32);
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      longint unsigned x;
      x = state;
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      state = x;
      return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned n);
      return (n == 0) ? 0 : next() % n;
    endfunction

    function int range(int lo, int hi);
      return lo + int'(below(hi - lo + 1));
    endfunction

    function real gauss();
      real sum;
      sum = 0.0;
      repeat (12)
        sum += real'(below(65536)) / 65536.0;
      return sum - 6.0;
    endfunction
  endclass

  function automatic int unsigned clip_code(real v);
    int r;
    r = $rtoi(v + ((v >= 0.0) ? 0.5 : -0.5));
    if (r < 0)
      return 0;
    if (r > 4095)
      return 4095;
    return r;
  endfunction

  // ==========================================================================
  // Stripe and its candidate results
  // ==========================================================================
  class dnr_candidate;
    dnr_config_t configuration;
    string       label;
    int unsigned expected [];
    int unsigned mismatches;
    int          first_pixel;
    int unsigned first_expected;
    int unsigned first_got;
    real         band_energy [4];
    real         fused_energy [4];
    int          max_abs_fused [4];
  endclass

  class dnr_stripe;
    string        name;
    int unsigned  height;
    int unsigned  luma [];
    int unsigned  nir [];
    bit           user_flag [];
    bit           last_flag [];
    dnr_candidate candidates [$];
    int unsigned  received [];
    longint       row_cycle [];
    longint       start_cycle;
    longint       last_in_cycle;
    realtime      last_in_time;
    longint       end_cycle;
    int           received_count;
    bit           aborted;
    bit           done;
    int           matched;

    function new(string name, int unsigned height);
      this.name = name;
      this.height = height;
      luma = new[WIDTH * height];
      nir = new[WIDTH * height];
      user_flag = new[WIDTH * height];
      last_flag = new[WIDTH * height];
      received = new[WIDTH * height];
      row_cycle = new[height];
      foreach (user_flag[i]) begin
        user_flag[i] = (i == 0);
        last_flag[i] = ((i % WIDTH) == WIDTH - 1);
        received[i] = 0;
      end
      foreach (row_cycle[i])
        row_cycle[i] = 0;
      start_cycle = 0;
      last_in_cycle = 0;
      last_in_time = 0;
      end_cycle = 0;
      received_count = 0;
      aborted = 1'b0;
      done = 1'b0;
      matched = -1;
    endfunction

    function int unsigned pixels();
      return WIDTH * height;
    endfunction

    // model result under one configuration
    function void add_candidate(dnr_config_t configuration, string label);
      dnr_candidate c;
      dnr_model     model;
      int unsigned  result [];
      c = new;
      c.configuration = configuration;
      c.label = label;
      model = new;
      model.run(configuration, luma, nir, result);
      c.expected = result;
      if (c.expected.size() != pixels())
        $display("FAIL stripe %s: model returned %0d pixels, expected %0d", name, c.expected.size(), pixels());
      for (int l = 0; l < 4; l++) begin
        c.band_energy[l] = model.band_energy(l);
        c.fused_energy[l] = model.fused_energy(l);
        c.max_abs_fused[l] = model.max_abs_fused(l);
      end
      c.first_pixel = -1;
      c.mismatches = 0;
      c.first_expected = 0;
      c.first_got = 0;
      candidates.push_back(c);
    endfunction

    function int candidate_index(string label);
      foreach (candidates[i])
        if (candidates[i].label == label)
          return i;
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Images
  // ==========================================================================
  function automatic void fill_random(dnr_stripe s, dnr_random r);
    foreach (s.luma[i]) begin
      s.luma[i] = r.below(4096);
      s.nir[i] = r.below(4096);
    end
  endfunction

  // smooth shading, texture and noise, with NIR partly following luma
  function automatic void fill_scene(dnr_stripe s, dnr_random r, real noise_sigma);
    real fx, fy, px, py, base, texture, luma, nir;
    fx = 20.0 + real'(r.below(40));
    fy = 6.0 + real'(r.below(10));
    px = real'(r.below(628)) / 100.0;
    py = real'(r.below(628)) / 100.0;
    for (int y = 0; y < s.height; y++)
      for (int x = 0; x < WIDTH; x++) begin
        base = 1400.0 + 900.0 * $sin(real'(x) / 97.0 + px) * $cos(real'(y) / 23.0 + py);
        texture = 180.0 * $sin(real'(x) / fx) * $sin(real'(y) / fy);
        if ((x / 64 + y / 8) % 5 == 0)
          texture += 350.0;
        luma = base + texture + noise_sigma * r.gauss();
        nir = 0.7 * base + 0.5 * texture + 300.0 + 0.5 * noise_sigma * r.gauss();
        s.luma[y * WIDTH + x] = clip_code(luma);
        s.nir[y * WIDTH + x] = clip_code(nir);
      end
  endfunction

  function automatic void fill_noise(dnr_stripe s, dnr_random r, real luma_mean, real nir_mean,
                                     real common_sigma, real luma_sigma, real nir_sigma);
    real common;
    foreach (s.luma[i]) begin
      common = common_sigma * r.gauss();
      s.luma[i] = clip_code(luma_mean + common + luma_sigma * r.gauss());
      s.nir[i] = clip_code(nir_mean + common + nir_sigma * r.gauss());
    end
  endfunction

  // planar ramps, slopes in codes per column and per row
  function automatic void fill_ramp(dnr_stripe s,
                                    real luma_base, real luma_dx, real luma_dy,
                                    real nir_base, real nir_dx, real nir_dy);
    for (int y = 0; y < s.height; y++)
      for (int x = 0; x < WIDTH; x++) begin
        s.luma[y * WIDTH + x] = clip_code(luma_base + luma_dx * x + luma_dy * y);
        s.nir[y * WIDTH + x] = clip_code(nir_base + nir_dx * x + nir_dy * y);
      end
  endfunction

  // step edge across columns (vertical edge) or across rows (horizontal edge)
  function automatic void fill_edge(dnr_stripe s, bit across_rows, int position,
                                    real luma_low, real luma_high, real nir_low, real nir_high,
                                    real texture);
    bit high;
    real t;
    for (int y = 0; y < s.height; y++)
      for (int x = 0; x < WIDTH; x++) begin
        high = across_rows ? (y >= position) : (x >= position);
        t = texture * $sin(real'(x) / 5.0) * $cos(real'(y) / 3.0);
        s.luma[y * WIDTH + x] = clip_code((high ? luma_high : luma_low) + t);
        s.nir[y * WIDTH + x] = clip_code((high ? nir_high : nir_low) + 0.5 * t);
      end
  endfunction

endpackage
