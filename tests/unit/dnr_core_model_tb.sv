// ============================================================================
// dnr_core_model_tb.sv : core output against the reference model
// ============================================================================

module dnr_core_model_tb;

  import dnr_model_pkg::*;

  localparam int WIDTH    = 512;
  localparam int WATCHDOG = 200000;
  localparam int STRIPES  = 4;

  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic [23:0]      s_axis_tdata = '0;
  logic             s_axis_tuser = 1'b0;
  logic             s_axis_tlast = 1'b0;
  logic             m_axis_tvalid;
  logic             m_axis_tready = 1'b0;
  logic [15:0]      m_axis_tdata;
  logic             m_axis_tuser;
  logic             m_axis_tlast;
  logic [11:0]      config_height = 12'd32;
  logic [3:0]       fusion_enable = '0;
  logic [3:0][11:0] threshold = '0;
  logic [15:0][7:0] energy_table = '0;
  logic             stripe_boundary;
  logic             stripe_active;
  logic             line_error;
  logic             stripe_done;

  always #0.5 clock = ~clock;

  // Engine clock gate, as at the top level
  logic engine_clock;
  logic engine_clock_enable;

  dnr_clock_gate u_engine_gate (
    .clock       (clock),
    .enable      (engine_clock_enable | ~reset_n),
    .test_enable (1'b0),
    .gated_clock (engine_clock)
  );

  dnr_core u_dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .engine_clock        (engine_clock),
    .engine_clock_enable (engine_clock_enable),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .config_ready        (1'b1),
    .config_height       (config_height),
    .fusion_enable       (fusion_enable),
    .threshold           (threshold),
    .energy_table        (energy_table),
    .stripe_boundary     (stripe_boundary),
    .stripe_active       (stripe_active),
    .line_error          (line_error),
    .stripe_done         (stripe_done)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int unsigned expected [$];
  int          errors = 0;
  int          received = 0;
  int          idle_cycles = 0;
  int          input_valid_percent = 100;
  int          output_ready_percent = 100;

  always @(posedge clock) begin
    if (reset_n && m_axis_tvalid && m_axis_tready) begin
      int unsigned want;
      want = expected.pop_front();
      if (m_axis_tdata !== 16'(want)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH pixel %0d: got %0d, want %0d", received, m_axis_tdata, want);
        end
      end
      received++;
    end
  end

  always @(posedge clock) begin
    m_axis_tready <= ($urandom_range(99) < output_ready_percent);
  end

  // Handshakes are never unknown after reset
  always @(posedge clock) begin
    if (reset_n && $isunknown({s_axis_tready, m_axis_tvalid})) begin
      errors++;
      $display("unknown handshake: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid);
    end
  end

  always @(posedge clock) begin
    if (m_axis_tvalid && m_axis_tready) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles > WATCHDOG) begin
      $display("BENCH FAIL: no output for %0d cycles (received %0d)", WATCHDOG, received);
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Luma and NIR share structure with independent noise, so the agreement
  // covers its whole range.
  task automatic run_stripe(input int height, input int pattern);
    dnr_model    model;
    dnr_config_t settings;
    int unsigned luma [];
    int unsigned nir [];
    int unsigned result [];
    int          base;

    settings.height = height;
    settings.fusion_enable = 4'($urandom_range(15)) | 4'b0001;
    for (int level = 0; level < 4; level++) begin
      settings.threshold[level] = $urandom_range(400);
    end
    for (int index = 0; index < 16; index++) begin
      settings.energy_table[index] = $urandom_range(255);
    end

    luma = new[WIDTH * height];
    nir = new[WIDTH * height];
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        case (pattern)
          0: base = 2048 + ((column * 7 + row * 13) % 512) - 256;
          1: base = ((column / 16 + row / 16) % 2 == 0) ? 600 : 3400;
          default: base = $urandom_range(4095);
        endcase
        luma[row * WIDTH + column] = 32'(clamp_code(base + int'($urandom_range(200)) - 100));
        nir[row * WIDTH + column] = 32'(clamp_code(base / 2 + 900 + int'($urandom_range(300)) - 150));
      end
    end

    model = new();
    model.run(settings, luma, nir, result);
    foreach (result[index]) begin
      expected.push_back(result[index]);
    end

    config_height = 12'(height);
    fusion_enable = settings.fusion_enable;
    for (int level = 0; level < 4; level++) begin
      threshold[level] = 12'(settings.threshold[level]);
    end
    for (int index = 0; index < 16; index++) begin
      energy_table[index] = 8'(settings.energy_table[index]);
    end

    for (int index = 0; index < WIDTH * height; index++) begin
      while ($urandom_range(99) >= input_valid_percent) begin
        s_axis_tvalid <= 1'b0;
        @(posedge clock);
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {12'(nir[index]), 12'(luma[index])};
      s_axis_tuser <= (index == 0);
      s_axis_tlast <= (index % WIDTH == WIDTH - 1);
      @(posedge clock);
      while (!s_axis_tready) begin
        @(posedge clock);
      end
    end
    s_axis_tvalid <= 1'b0;

    // The configuration may change only once the stripe has drained
    while (expected.size() != 0) begin
      @(posedge clock);
    end
    while (!stripe_boundary) begin
      @(posedge clock);
    end
  endtask

  function automatic int clamp_code(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 4095) begin
      return 4095;
    end
    return value;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    static int heights [STRIPES] = '{32, 64, 48, 32};
    repeat (5) @(posedge clock);
    reset_n <= 1'b1;
    repeat (5) @(posedge clock);

    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      input_valid_percent = (stripe % 2 == 0) ? 100 : 80;
      output_ready_percent = (stripe % 2 == 0) ? 100 : 70;
      run_stripe(heights[stripe], stripe % 3);
    end

    $display("stripes %0d pixels %0d errors %0d", STRIPES, received, errors);
    if (errors == 0 && received == WIDTH * (32 + 64 + 48 + 32)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
