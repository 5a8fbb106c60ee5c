// ============================================================================
// dnr_core_identity_tb.sv : core pass-through with fusion off
// ============================================================================

module dnr_core_identity_tb;

  localparam int WIDTH    = 512;
  localparam int WATCHDOG = 200000;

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
  logic [3:0][11:0] threshold = '0;
  logic [15:0][7:0] energy_table = {16{8'd128}};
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
    .fusion_enable       (4'd0),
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
  int unsigned expected_height [$];
  int          errors = 0;
  int          received = 0;
  int          output_row = 0;
  int          output_column = 0;
  int          stripe_height_out = 0;
  int          stripes_out = 0;
  int          line_errors = 0;
  int          idle_cycles = 0;
  int          input_valid_percent = 100;
  int          output_ready_percent = 100;

  always @(posedge clock) begin
    if (reset_n && m_axis_tvalid && m_axis_tready) begin
      int unsigned want;
      if (output_row == 0 && output_column == 0) begin
        stripe_height_out = int'(expected_height.pop_front());
      end
      want = expected.pop_front();
      if (m_axis_tdata !== 16'(want) || m_axis_tuser !== (output_row == 0 && output_column == 0)
          || m_axis_tlast !== (output_column == WIDTH - 1)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH stripe %0d row %0d column %0d: got %h user %b last %b, want %h",
                   stripes_out, output_row, output_column, m_axis_tdata, m_axis_tuser, m_axis_tlast, want);
        end
      end
      received++;
      output_column++;
      if (output_column == WIDTH) begin
        output_column = 0;
        output_row++;
        if (output_row == stripe_height_out) begin
          output_row = 0;
          stripes_out++;
        end
      end
    end
    if (reset_n && line_error) begin
      line_errors++;
    end
  end

  // Sink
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

  // Watchdog on the output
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
  // Source
  // ==========================================================================

  longint cycle = 0;
  longint accept_cycle [int];

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  task automatic send_stripe(input int height, input int measure_first, input int measure_last);
    int unsigned luma;
    int unsigned nir;
    config_height = 12'(height);
    expected_height.push_back(height);
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        luma = $urandom_range(4095);
        nir = $urandom_range(4095);
        expected.push_back(luma);
        while ($urandom_range(99) >= input_valid_percent) begin
          s_axis_tvalid <= 1'b0;
          @(posedge clock);
        end
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= {12'(nir), 12'(luma)};
        s_axis_tuser <= (row == 0 && column == 0);
        s_axis_tlast <= (column == WIDTH - 1);
        @(posedge clock);
        while (!s_axis_tready) begin
          @(posedge clock);
        end
        if (column == 0 && (row == measure_first || row == measure_last)) begin
          accept_cycle[row] = cycle;
        end
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic wait_drained();
    while (expected.size() != 0) begin
      @(posedge clock);
    end
    repeat (20) @(posedge clock);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real cycles_per_64;
    repeat (5) @(posedge clock);
    reset_n <= 1'b1;
    repeat (5) @(posedge clock);

    // Two stripes at full rate, the second one measured mid-stripe
    send_stripe(32, -1, -1);
    send_stripe(64, 24, 56);
    wait_drained();
    cycles_per_64 = real'(accept_cycle[56] - accept_cycle[24]) / (32.0 * WIDTH / 64.0);
    $display("FIGURE cycles_per_64_pixels %0.2f", cycles_per_64);
    if (cycles_per_64 > 85.0) begin
      $display("THROUGHPUT FAIL: %0.2f cycles per 64 pixels", cycles_per_64);
      errors++;
    end

    // Input bubbles and output back-pressure
    input_valid_percent = 70;
    output_ready_percent = 60;
    send_stripe(32, -1, -1);
    send_stripe(48, -1, -1);
    wait_drained();

    // Heavy back-pressure
    input_valid_percent = 95;
    output_ready_percent = 20;
    send_stripe(32, -1, -1);
    wait_drained();

    if (line_errors != 0) begin
      $display("unexpected line errors: %0d", line_errors);
      errors++;
    end
    $display("stripes %0d pixels %0d errors %0d", stripes_out, received, errors);
    if (errors == 0 && stripes_out == 5) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
