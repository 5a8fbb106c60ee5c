// ============================================================================
// dnr_control_tb.sv : register file, configuration copy and status bench
// ============================================================================

`timescale 1ns / 100fs

module dnr_control_tb;

  // ==========================================================================
  // Types and sets
  // ==========================================================================
  typedef struct packed {
    logic [11:0]      height;
    logic [3:0]       fusion_enable;
    logic [3:0][11:0] threshold;
    logic [15:0][7:0] energy_table;
  } config_t;

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        expect_error;
    logic        check_data;
    logic [31:0] expect_data;
    logic        either_response;
  } bus_op_t;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_STRIPE_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_GEOMETRY     = 12'h010;
  localparam logic [11:0] ADDR_FUSION       = 12'h014;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h020;
  localparam logic [11:0] ADDR_ENERGY       = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4E44_0102;

  localparam config_t SET_DEFAULT = '{
    height:        12'd2160,
    fusion_enable: 4'h0,
    threshold:     '0,
    energy_table:  {16{8'h80}}
  };

  localparam config_t SET_A = '{
    height:        12'h5A0,
    fusion_enable: 4'h5,
    threshold:     {12'h9C3, 12'h3C9, 12'hA55, 12'h5AA},
    energy_table:  128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0
  };

  localparam config_t SET_B = '{
    height:        {~SET_A.height[11:4], 4'h0},
    fusion_enable: ~SET_A.fusion_enable,
    threshold:     ~SET_A.threshold,
    energy_table:  ~SET_A.energy_table
  };

  // ==========================================================================
  // Clocks, resets, signals
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.4444 clk_core = ~clk_core;
  always #1.25 clk_fab = ~clk_fab;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        other_slave_wait = 1'b0;

  // One slave on the bus, with another slave's wait state on demand
  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  logic             core_reset_n;
  logic             engine_clock;
  logic             engine_enable = 1'b0;
  logic             stripe_boundary;
  logic             config_ready;
  logic             config_loaded;
  logic             stripe_active;
  logic             line_error = 1'b0;
  logic             stripe_done;
  logic             config_request;
  logic             config_grant;
  logic             config_new;
  logic             config_pending;
  logic             commit;
  logic             control_access;
  logic             status_loaded;
  logic             status_active;
  logic             line_error_event;
  logic             stripe_done_event;
  logic [15:0]      stripe_count;
  logic             loaded_level;
  logic             active_level;
  logic             line_error_level;
  logic             stripe_done_level;
  config_t          shadow;
  config_t          committed;
  config_t          core_set;


  // ==========================================================================
  // Units under test
  // ==========================================================================
  dnr_clock_control u_clock_control (
    .clock         (clk_core),
    .reset_in_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_en),
    .engine_enable (engine_enable),
    .reset_n       (core_reset_n),
    .engine_clock  (engine_clock)
  );

  dnr_ahb_slave u_ahb_slave (
    .clock                (clk_fab),
    .reset_n              (rst_fab_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .shadow_height        (shadow.height),
    .shadow_fusion_enable (shadow.fusion_enable),
    .shadow_threshold     (shadow.threshold),
    .shadow_energy_table  (shadow.energy_table),
    .commit               (commit),
    .control_access       (control_access),
    .config_grant         (config_grant),
    .config_pending       (config_pending),
    .status_loaded        (status_loaded),
    .status_active        (status_active),
    .line_error_event     (line_error_event),
    .stripe_done_event    (stripe_done_event),
    .stripe_count         (stripe_count)
  );

  dnr_config_fabric u_config_fabric (
    .clock                   (clk_fab),
    .reset_n                 (rst_fab_n),
    .commit                  (commit),
    .control_access          (control_access),
    .shadow_height           (shadow.height),
    .shadow_fusion_enable    (shadow.fusion_enable),
    .shadow_threshold        (shadow.threshold),
    .shadow_energy_table     (shadow.energy_table),
    .config_pending          (config_pending),
    .config_request          (config_request),
    .config_grant            (config_grant),
    .config_new              (config_new),
    .committed_height        (committed.height),
    .committed_fusion_enable (committed.fusion_enable),
    .committed_threshold     (committed.threshold),
    .committed_energy_table  (committed.energy_table)
  );

  dnr_config_core u_config_core (
    .clock                   (clk_core),
    .reset_n                 (core_reset_n),
    .stripe_boundary         (stripe_boundary),
    .config_ready            (config_ready),
    .config_loaded           (config_loaded),
    .stripe_height           (core_set.height),
    .fusion_enable           (core_set.fusion_enable),
    .threshold               (core_set.threshold),
    .energy_table            (core_set.energy_table),
    .config_request          (config_request),
    .config_grant            (config_grant),
    .config_new              (config_new),
    .committed_height        (committed.height),
    .committed_fusion_enable (committed.fusion_enable),
    .committed_threshold     (committed.threshold),
    .committed_energy_table  (committed.energy_table)
  );

  dnr_status_core u_status_core (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .config_loaded     (config_loaded),
    .stripe_active     (stripe_active),
    .line_error        (line_error),
    .stripe_done       (stripe_done),
    .loaded_level      (loaded_level),
    .active_level      (active_level),
    .line_error_level  (line_error_level),
    .stripe_done_level (stripe_done_level)
  );

  dnr_status_fabric u_status_fabric (
    .clock             (clk_fab),
    .reset_n           (rst_fab_n),
    .loaded_level      (loaded_level),
    .active_level      (active_level),
    .line_error_level  (line_error_level),
    .stripe_done_level (stripe_done_level),
    .status_loaded     (status_loaded),
    .status_active     (status_active),
    .line_error_event  (line_error_event),
    .stripe_done_event (stripe_done_event),
    .stripe_count      (stripe_count)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  task automatic section(input string name);
    $display("%-52s %0d passed, %0d failed so far", name, passed, failed);
  endtask

  function automatic string set_name(input config_t value);
    if (value == SET_DEFAULT) return "DEFAULT";
    if (value == SET_A) return "A";
    if (value == SET_B) return "B";
    return $sformatf("other(%h)", value);
  endfunction

  // ==========================================================================
  // Input stage stand-in
  // ==========================================================================
  // A stripe starts on an offered TUSER pixel when the stage is at a stripe
  // boundary and the configuration is ready. Its length varies by a few
  // cycles, so that its end falls at every phase of clk_fab.
  logic    boundary_enable = 1'b0;
  logic    tuser_offered = 1'b0;
  int      stripe_cycles = 40;
  logic    in_stripe = 1'b0;
  int      stripe_timer = 0;
  logic    stripe_done_pulse = 1'b0;
  int      stripes_started = 0;
  config_t stripe_set;
  int      request_rises = 0;
  logic    request_seen = 1'b0;
  int      mixture_errors = 0;
  int      stripe_set_changes = 0;
  logic    monitor_sets = 1'b0;

  assign stripe_boundary = boundary_enable & ~in_stripe;
  assign stripe_active = in_stripe;
  assign stripe_done = stripe_done_pulse;

  always @(posedge clk_core) begin
    stripe_done_pulse <= 1'b0;
    if (!core_reset_n) begin
      in_stripe <= 1'b0;
      stripe_timer <= 0;
    end else if (stripe_boundary && config_ready && tuser_offered) begin
      in_stripe <= 1'b1;
      stripe_timer <= stripe_cycles + stripes_started % 7;
      stripe_set <= core_set;
      stripes_started <= stripes_started + 1;
    end else if (in_stripe) begin
      if (core_set != stripe_set) stripe_set_changes <= stripe_set_changes + 1;
      if (stripe_timer == 1) begin
        in_stripe <= 1'b0;
        stripe_done_pulse <= 1'b1;
      end
      stripe_timer <= stripe_timer - 1;
    end
  end

  // Copy monitors
  // A request rises only after the grant of the one before has fallen
  int protocol_errors = 0;

  always @(posedge clk_core) begin
    request_seen <= config_request;
    if (config_request && !request_seen) request_rises <= request_rises + 1;
    if (config_request && !request_seen && config_grant) begin
      protocol_errors <= protocol_errors + 1;
      $display("REQUEST ON A HIGH GRANT at %0.1f ns", $realtime);
    end
    if (monitor_sets && core_set != SET_DEFAULT && core_set != SET_A && core_set != SET_B) begin
      mixture_errors <= mixture_errors + 1;
      $display("MIXTURE at %0.1f ns: %h", $realtime, core_set);
    end
  end

  // The committed set changes only on an edge where the grant was low, or in
  // a fabric reset
  logic    grant_before = 1'b0;
  config_t committed_before;
  int      held_set_changes = 0;

  always @(posedge clk_fab) begin
    if (grant_before && rst_fab_n && committed != committed_before) begin
      held_set_changes <= held_set_changes + 1;
      $display("HELD SET CHANGED at %0.1f ns", $realtime);
    end
    grant_before <= config_grant;
    committed_before <= committed;
  end

  // Grant rises seen before each commit lands
  int grant_rises = 0;
  int rises_at_commit = 0;

  always @(posedge clk_fab) begin
    if (config_grant && !grant_before) grant_rises <= grant_rises + 1;
    if (commit) rises_at_commit <= grant_rises + int'(config_grant && !grant_before);
  end

  // Edges of the last STRIPE_DONE event and of the last clear of it
  realtime done_event_time = 0.0;
  realtime done_clear_time = 0.0;

  always @(posedge clk_fab) begin
    if (stripe_done_event) done_event_time = $realtime;
    if (u_ahb_slave.status_clear[1]) done_clear_time = $realtime;
  end

  int engine_edges = 0;

  always @(posedge engine_clock) engine_edges++;

  // ==========================================================================
  // AHB master
  // ==========================================================================
  logic [31:0] read_data [$];
  logic        responses [$];
  int          data_cycles;

  function automatic bus_op_t op_write(input logic [11:0] addr, input logic [31:0] data,
                                       input logic expect_error = 1'b0);
    bus_op_t op;
    op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b1, addr: addr, size: 3'd2,
           wdata: data, expect_error: expect_error, check_data: 1'b0, expect_data: '0,
           either_response: 1'b0};
    return op;
  endfunction

  function automatic bus_op_t op_read(input logic [11:0] addr, input logic [31:0] data,
                                      input logic expect_error = 1'b0);
    bus_op_t op;
    op = '{select: 1'b1, trans: TRANS_NONSEQ, write: 1'b0, addr: addr, size: 3'd2,
           wdata: '0, expect_error: expect_error, check_data: ~expect_error, expect_data: data,
           either_response: 1'b0};
    return op;
  endfunction

  function automatic bus_op_t op_peek(input logic [11:0] addr);
    bus_op_t op;
    op = op_read(addr, '0);
    op.check_data = 1'b0;
    return op;
  endfunction

  // Runs the transfers back to back, checks every response and keeps the read
  // data. With release_reset, rst_fab_n is released in the first address phase.
  task automatic bus(input bus_op_t ops[$], input string what, input bit release_reset = 1'b0);
    int issue;
    int active;
    int error_cycles;
    logic ready;
    logic response;
    logic [31:0] data;
    issue = 0;
    active = -1;
    error_cycles = 0;
    read_data.delete();
    responses.delete();
    @(posedge clk_fab);
    #0.1;
    if (release_reset) rst_fab_n = 1'b1;
    forever begin
      if (issue < ops.size()) begin
        ahb_hsel = ops[issue].select;
        ahb_htrans = ops[issue].trans;
        ahb_hwrite = ops[issue].write;
        ahb_haddr = ops[issue].addr;
        ahb_hsize = ops[issue].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'hFFC;
        ahb_hsize = 3'd2;
      end
      ahb_hwdata = (active >= 0 && ops[active].write) ? ops[active].wdata : $urandom;
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      data = ahb_hrdata;
      if (active >= 0) begin
        data_cycles++;
        if (ops[active].either_response) begin
          if (!ready) check(response && error_cycles == 0, $sformatf("%s: first ERROR cycle", what));
          else check(response == (error_cycles == 1), $sformatf("%s: OKAY or two-cycle ERROR", what));
          if (!ready) error_cycles++;
        end else if (!ready) begin
          check(response && ops[active].expect_error && error_cycles == 0,
                $sformatf("%s: op %0d first ERROR cycle (hresp %b)", what, active, response));
          error_cycles++;
        end else if (ops[active].expect_error) begin
          check(response && error_cycles == 1,
                $sformatf("%s: op %0d two-cycle ERROR (hresp %b, %0d wait)", what, active,
                          response, error_cycles));
        end else begin
          check(!response && error_cycles == 0,
                $sformatf("%s: op %0d OKAY with no wait state (hresp %b)", what, active, response));
          if (!ops[active].write && ops[active].check_data) begin
            check(data == ops[active].expect_data,
                  $sformatf("%s: op %0d read %h expected %h", what, active, data,
                            ops[active].expect_data));
          end
        end
        if (ready && !ops[active].write) read_data.push_back(data);
        if (ready) responses.push_back(response);
      end else begin
        check(ready && !response, $sformatf("%s: OKAY outside a data phase", what));
      end
      @(posedge clk_fab);
      #0.1;
      if (ready) begin
        active = (issue < ops.size()) ? issue : -1;
        if (issue < ops.size()) issue++;
        error_cycles = 0;
      end
      if (issue >= ops.size() && active < 0) break;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    bus_op_t ops[$];
    ops.push_back(op_peek(addr));
    bus(ops, "read");
    value = read_data[0];
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================
  config_t shadow_model = SET_DEFAULT;
  config_t committed_model = SET_DEFAULT;

  function automatic logic [31:0] energy_word(input config_t value, input int word);
    return {value.energy_table[4*word+3], value.energy_table[4*word+2],
            value.energy_table[4*word+1], value.energy_table[4*word]};
  endfunction

  task automatic program_set(input config_t value);
    bus_op_t ops[$];
    ops.push_back(op_write(ADDR_GEOMETRY, {20'd0, value.height}));
    ops.push_back(op_write(ADDR_FUSION, {28'd0, value.fusion_enable}));
    for (int i = 0; i < 4; i++) begin
      ops.push_back(op_write(ADDR_THRESHOLD + 12'(4 * i), {20'd0, value.threshold[i]}));
      ops.push_back(op_write(ADDR_ENERGY + 12'(4 * i), energy_word(value, i)));
    end
    bus(ops, "program");
    shadow_model = value;
  endtask

  task automatic check_shadow(input config_t value, input string what);
    bus_op_t ops[$];
    ops.push_back(op_read(ADDR_GEOMETRY, {20'd0, value.height}));
    ops.push_back(op_read(ADDR_FUSION, {28'd0, value.fusion_enable}));
    for (int i = 0; i < 4; i++) begin
      ops.push_back(op_read(ADDR_THRESHOLD + 12'(4 * i), {20'd0, value.threshold[i]}));
      ops.push_back(op_read(ADDR_ENERGY + 12'(4 * i), energy_word(value, i)));
    end
    bus(ops, what);
  endtask

  task automatic commit_set();
    bus_op_t ops[$];
    ops.push_back(op_write(ADDR_CONTROL, 32'h1));
    bus(ops, "commit");
    committed_model = shadow_model;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  // Waits for the stand-in to start a stripe and returns its set
  task automatic run_stripe(output config_t value, input int timeout_cycles = 400);
    int started;
    int waited;
    started = stripes_started;
    tuser_offered = 1'b1;
    waited = 0;
    while (stripes_started == started && waited < timeout_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    tuser_offered = 1'b0;
    check(stripes_started != started, "stripe started before the time-out");
    #0.1;
    value = stripe_set;
    wait (!in_stripe);
    wait_core(2);
  endtask

  task automatic wait_idle_copy();
    int waited;
    waited = 0;
    while ((config_request || config_grant || !config_ready) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    check(waited < 400, "copy settles");
  endtask

  task automatic status_expect(input logic [31:0] value, input string what);
    bus_op_t ops[$];
    wait_fab(4);
    ops.push_back(op_read(ADDR_STATUS, value));
    bus(ops, what);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    bus_op_t     ops[$];
    config_t     value;
    logic [31:0] word;
    int          edges;
    int          count_before;
    logic        request_at_release;
    config_t     before_copy;
    int          expected_count;
    static int          race_errors = 0;
    static int          late_commits = 0;
    static int          same_edge_hits = 0;
    static int          phase_hits [4] = '{0, 0, 0, 0};
    static int          fab_reset_hits = 0;
    static int          fab_reset_watch_hits = 0;
    static logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'hFFC, 12'h011,
                                         12'h012, 12'h80C};

    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------
    section("Reset values");
    #3.3;
    rst_core_n = 1'b1;
    wait_fab(4);
    ops = {};
    ops.push_back(op_read(ADDR_ID, ID_VALUE));
    ops.push_back(op_read(ADDR_CONTROL, 32'h0));
    ops.push_back(op_read(ADDR_STATUS, 32'h0));
    ops.push_back(op_read(ADDR_STRIPE_COUNT, 32'h0));
    bus(ops, "reset values", 1'b1);
    check_shadow(SET_DEFAULT, "reset shadow set");
    check(!config_ready && !config_loaded, "no set loaded after reset");

    // ------------------------------------------------------------------------
    // Write in the first cycle after rst_fab_n
    // ------------------------------------------------------------------------
    section("Write in the first cycle after rst_fab_n");
    @(posedge clk_fab);
    #0.1;
    rst_fab_n = 1'b0;
    wait_fab(2);
    ops = {};
    ops.push_back(op_write(ADDR_GEOMETRY, 32'h0000_0440));
    ops.push_back(op_read(ADDR_GEOMETRY, 32'h0000_0440));
    ops.push_back(op_write(ADDR_THRESHOLD, 32'h0000_0123));
    bus(ops, "first cycle after rst_fab_n", 1'b1);
    ops = {};
    ops.push_back(op_read(ADDR_THRESHOLD, 32'h0000_0123));
    ops.push_back(op_read(ADDR_GEOMETRY, 32'h0000_0440));
    bus(ops, "read back after reset");

    // ------------------------------------------------------------------------
    // Field masks, read-only and write-only registers
    // ------------------------------------------------------------------------
    section("Field masks, read-only and write-only registers");
    ops = {};
    ops.push_back(op_write(ADDR_GEOMETRY, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_FUSION, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_THRESHOLD + 12'h4, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_ENERGY + 12'h8, 32'hFFFF_FFFF));
    ops.push_back(op_write(ADDR_ID, 32'h1234_5678));
    ops.push_back(op_write(ADDR_STRIPE_COUNT, 32'h0000_FFFF));
    ops.push_back(op_write(ADDR_CONTROL, 32'hFFFF_FFFE));
    ops.push_back(op_read(ADDR_GEOMETRY, 32'h0000_0FF0));
    ops.push_back(op_read(ADDR_FUSION, 32'h0000_000F));
    ops.push_back(op_read(ADDR_THRESHOLD + 12'h4, 32'h0000_0FFF));
    ops.push_back(op_read(ADDR_ENERGY + 12'h8, 32'hFFFF_FFFF));
    ops.push_back(op_read(ADDR_ID, ID_VALUE));
    ops.push_back(op_read(ADDR_STRIPE_COUNT, 32'h0));
    ops.push_back(op_read(ADDR_CONTROL, 32'h0));
    bus(ops, "masks and read-only registers");
    check(!config_new && !config_pending, "CONTROL write without COMMIT commits nothing");

    // ------------------------------------------------------------------------
    // Read right behind a write
    // ------------------------------------------------------------------------
    section("Read right behind a write");
    ops = {};
    ops.push_back(op_write(ADDR_ENERGY + 12'hC, 32'h1122_3344));
    ops.push_back(op_read(ADDR_ENERGY + 12'hC, 32'h1122_3344));
    ops.push_back(op_write(ADDR_GEOMETRY, 32'h0000_0128));
    ops.push_back(op_read(ADDR_GEOMETRY, 32'h0000_0120));
    bus(ops, "read behind write");

    // ------------------------------------------------------------------------
    // Unmapped offsets and sizes
    // ------------------------------------------------------------------------
    section("Unmapped offsets and sizes");
    program_set(SET_A);
    ops = {};
    foreach (unmapped[i]) begin
      ops.push_back(op_write(unmapped[i], 32'hFFFF_FFFF, 1'b1));
    end
    ops.push_back(op_read(12'h018, 32'h0, 1'b1));
    ops.push_back(op_read(12'h050, 32'h0, 1'b1));
    ops.push_back(op_read(12'h022, 32'h0, 1'b1));
    bus(ops, "unmapped offsets");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ops = {};
      ops.push_back(op_write(ADDR_GEOMETRY, 32'h0000_0FF0, 1'b1));
      ops[0].size = 3'(size);
      ops.push_back(op_read(ADDR_GEOMETRY, 32'h0, 1'b1));
      ops[1].size = 3'(size);
      ops.push_back(op_write(ADDR_CONTROL, 32'h1, 1'b1));
      ops[2].size = 3'(size);
      ops.push_back(op_write(ADDR_STATUS, 32'h700, 1'b1));
      ops[3].size = 3'(size);
      bus(ops, $sformatf("HSIZE %0d", size));
    end
    check_shadow(SET_A, "shadow set after ERROR writes");
    check(!config_new && !config_pending, "ERROR transfers commit nothing");

    // ------------------------------------------------------------------------
    // IDLE, BUSY, unselected and waited transfers
    // ------------------------------------------------------------------------
    section("IDLE, BUSY, unselected and waited transfers");
    ops = {};
    ops.push_back(op_write(ADDR_GEOMETRY, 32'h0000_0010));
    ops[0].trans = TRANS_IDLE;
    ops.push_back(op_write(ADDR_FUSION, 32'h0000_000A));
    ops[1].trans = TRANS_BUSY;
    ops.push_back(op_write(ADDR_CONTROL, 32'h1));
    ops[2].trans = TRANS_IDLE;
    ops.push_back(op_write(ADDR_THRESHOLD, 32'h0000_0777));
    ops[3].select = 1'b0;
    ops.push_back(op_write(12'h018, 32'h0, 1'b0));
    ops[4].trans = TRANS_IDLE;
    ops.push_back(op_write(ADDR_ENERGY, 32'h0));
    ops[5].trans = TRANS_BUSY;
    bus(ops, "IDLE and BUSY");
    @(posedge clk_fab);
    #0.1;
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_GEOMETRY;
    @(posedge clk_fab);
    #0.1;
    other_slave_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = 32'h0000_0010;
    ops = {};
    ops.push_back(op_write(ADDR_THRESHOLD + 12'h4, 32'h0000_0ABC));
    ops[0].trans = TRANS_SEQ;
    bus(ops, "SEQ write");
    ops = {};
    ops.push_back(op_read(ADDR_THRESHOLD + 12'h4, 32'h0000_0ABC));
    ops[0].trans = TRANS_SEQ;
    bus(ops, "SEQ read");
    value = SET_A;
    value.threshold[1] = 12'hABC;
    check_shadow(value, "shadow set after IDLE, BUSY, unselected and waited transfers");
    check(!config_new && !config_pending, "IDLE COMMIT commits nothing");
    program_set(SET_A);

    // ------------------------------------------------------------------------
    // First copy after reset takes the committed set
    // ------------------------------------------------------------------------
    section("First copy after reset takes the committed set");
    commit_set();
    status_expect(32'h0000_0001, "PENDING after COMMIT");
    boundary_enable = 1'b1;
    run_stripe(value);
    check(value == SET_A, $sformatf("first stripe runs on A (got %s)", set_name(value)));
    check(request_rises == 1, $sformatf("one copy (%0d)", request_rises));
    monitor_sets = 1'b1;
    status_expect(32'h0000_0202, "LOADED and STRIPE_DONE after the stripe");
    ops = {};
    ops.push_back(op_read(ADDR_STRIPE_COUNT, 32'h1));
    bus(ops, "one stripe counted");

    // ------------------------------------------------------------------------
    // Shadow writes while a copy is pending or running
    // ------------------------------------------------------------------------
    section("Shadow writes while a copy is pending or running");
    boundary_enable = 1'b0;
    program_set(SET_B);
    commit_set();
    program_set(SET_A);
    check(config_pending && !config_grant, "copy pending");
    boundary_enable = 1'b1;
    @(posedge clk_fab iff config_grant);
    ops = {};
    for (int i = 0; i < 6; i++) begin
      ops.push_back(op_write(ADDR_THRESHOLD + 12'(4 * (i % 4)), 32'h0000_0F0F));
      ops.push_back(op_write(ADDR_ENERGY + 12'(4 * (i % 4)), 32'h5555_AAAA));
    end
    bus(ops, "shadow writes while the copy runs");
    wait_idle_copy();
    check(core_set == SET_B, $sformatf("core holds the committed B (got %s)", set_name(core_set)));
    program_set(SET_A);

    // ------------------------------------------------------------------------
    // COMMIT while the set is new but not yet granted
    // ------------------------------------------------------------------------
    section("COMMIT while the set is new but not yet granted");
    boundary_enable = 1'b0;
    wait_core(4);
    count_before = request_rises;
    program_set(SET_B);
    commit_set();
    program_set(SET_DEFAULT);
    commit_set();
    program_set(SET_A);
    commit_set();
    status_expect(32'h0000_0203, "PENDING with a new set");
    boundary_enable = 1'b1;
    run_stripe(value);
    check(value == SET_A, $sformatf("stripe runs on the newest set A (got %s)", set_name(value)));
    check(request_rises == count_before + 1, "only the newest set is copied");

    // ------------------------------------------------------------------------
    // COMMIT while the grant is high
    // ------------------------------------------------------------------------
    section("COMMIT while the grant is high");
    for (int attempt = 0; attempt < 3; attempt++) begin
      boundary_enable = 1'b0;
      program_set(SET_B);
      commit_set();
      program_set(SET_A);
      boundary_enable = 1'b1;
      @(posedge clk_fab iff config_grant);
      ops = {};
      ops.push_back(op_write(ADDR_CONTROL, 32'h1, 1'b1));
      bus(ops, "COMMIT while granted");
      check(committed == SET_B, "refused COMMIT leaves the committed set");
      wait_idle_copy();
      check(!config_new, "refused COMMIT sets no new mark");
      check(core_set == SET_B, $sformatf("core copied B (got %s)", set_name(core_set)));
      status_expect(32'h0000_0602, "COMMIT_ERROR set");
    end
    ops = {};
    ops.push_back(op_write(ADDR_STATUS, 32'h0000_0400));
    bus(ops, "clear COMMIT_ERROR");
    status_expect(32'h0000_0202, "COMMIT_ERROR cleared");

    // A CONTROL write without COMMIT is refused too, but sets no COMMIT_ERROR
    boundary_enable = 1'b0;
    program_set(SET_A);
    commit_set();
    boundary_enable = 1'b1;
    @(posedge clk_fab iff config_grant);
    ops = {};
    ops.push_back(op_write(ADDR_CONTROL, 32'h0, 1'b1));
    bus(ops, "CONTROL write while granted");
    wait_idle_copy();
    status_expect(32'h0000_0202, "no COMMIT_ERROR for a CONTROL write of 0");

    // ------------------------------------------------------------------------
    // COMMIT during a stripe
    // ------------------------------------------------------------------------
    section("COMMIT during a stripe");
    stripe_cycles = 600;
    program_set(SET_B);
    tuser_offered = 1'b1;
    wait (in_stripe);
    tuser_offered = 1'b0;
    count_before = stripe_set_changes;
    status_expect(32'h0000_0206, "ACTIVE inside the stripe");
    commit_set();
    status_expect(32'h0000_0207, "PENDING inside the stripe");
    check(!config_request && !config_grant, "no copy inside a stripe");
    wait (!in_stripe);
    check(stripe_set == SET_A, "running stripe kept A");
    check(stripe_set_changes == count_before, "set unchanged through the stripe");
    stripe_cycles = 40;
    run_stripe(value);
    check(value == SET_B, $sformatf("next stripe runs on B (got %s)", set_name(value)));

    // ------------------------------------------------------------------------
    // TUSER pixel offered while a copy is pending
    // ------------------------------------------------------------------------
    section("TUSER pixel offered while a copy is pending");
    boundary_enable = 1'b0;
    program_set(SET_A);
    commit_set();
    wait_core(6);
    count_before = stripes_started;
    tuser_offered = 1'b1;
    boundary_enable = 1'b1;
    wait_core(3);
    check(!config_ready && stripes_started == count_before, "TUSER held off while pending");
    run_stripe(value);
    check(value == SET_A, $sformatf("held stripe runs on A (got %s)", set_name(value)));

    // ------------------------------------------------------------------------
    // COMMIT racing the grant
    // ------------------------------------------------------------------------
    section("COMMIT racing the grant");
    for (int offset = 0; offset < 12; offset++) begin
      boundary_enable = 1'b0;
      wait_core(4);
      program_set((core_set == SET_A) ? SET_B : SET_A);
      commit_set();
      before_copy = committed_model;
      program_set((core_set == SET_A) ? SET_A : SET_B);
      @(posedge clk_fab);
      #0.3;
      boundary_enable = 1'b1;
      count_before = request_rises;
      expected_count = grant_rises;
      repeat (offset) @(posedge clk_fab);
      ops = {};
      ops.push_back(op_write(ADDR_CONTROL, 32'h1));
      ops[0].either_response = 1'b1;
      bus(ops, "COMMIT racing the grant");
      if (!responses[0]) committed_model = shadow_model;
      race_errors += responses[0];
      wait_idle_copy();
      wait_core(8);
      wait_idle_copy();
      check(core_set == committed_model,
            $sformatf("race %0d: core ends on the committed set (%s, ERROR %b)", offset,
                      set_name(core_set), responses[0]));
      check(!config_new, "race: no set left new");
      // A commit after the first copy's grant brings a second copy
      edges = (!responses[0] && rises_at_commit > expected_count) ? 2 : 1;
      late_commits += edges - 1;
      check(request_rises == count_before + edges,
            $sformatf("race %0d: %0d copies (%0d)", offset, edges, request_rises - count_before));
    end
    check(race_errors > 0 && late_commits > 0 && race_errors + late_commits < 12,
          $sformatf("race met every case (%0d ERROR, %0d after the copy)", race_errors,
                    late_commits));

    // ------------------------------------------------------------------------
    // W1C and a STATUS read behind it
    // ------------------------------------------------------------------------
    section("W1C and a STATUS read behind it");
    @(posedge clk_core);
    #0.1;
    line_error = 1'b1;
    @(posedge clk_core);
    #0.1;
    line_error = 1'b0;
    boundary_enable = 1'b0;
    program_set(SET_B);
    commit_set();
    boundary_enable = 1'b1;
    @(posedge clk_fab iff config_grant);
    ops = {};
    ops.push_back(op_write(ADDR_CONTROL, 32'h1, 1'b1));
    bus(ops, "COMMIT_ERROR for W1C");
    wait_idle_copy();
    ops = {};
    ops.push_back(op_read(ADDR_STATUS, 32'h0000_0702));
    ops.push_back(op_write(ADDR_STATUS, 32'h0000_0100));
    ops.push_back(op_read(ADDR_STATUS, 32'h0000_0702));
    ops.push_back(op_read(ADDR_STATUS, 32'h0000_0602));
    ops.push_back(op_write(ADDR_STATUS, 32'hFFFF_F8FF));
    ops.push_back(op_read(ADDR_STATUS, 32'h0000_0602));
    ops.push_back(op_write(ADDR_STATUS, 32'h0000_0600));
    ops.push_back(op_read(ADDR_STATUS, 32'h0000_0602));
    ops.push_back(op_read(ADDR_STATUS, 32'h0000_0002));
    bus(ops, "W1C");

    // A STRIPE_DONE event on the edge of its clear stays set
    for (int delay = 0; delay < 12; delay++) begin
      run_stripe(value);
      repeat (delay / 3) @(posedge clk_fab);
      #(0.8 * (delay % 3));
      ops = {};
      ops.push_back(op_write(ADDR_STATUS, 32'h0000_0200));
      bus(ops, "clear STRIPE_DONE near its event");
      wait_fab(8);
      read_register(ADDR_STATUS, word);
      if (done_event_time == done_clear_time) same_edge_hits++;
      check(word[9] == (done_event_time >= done_clear_time),
            $sformatf("clear %0d: STRIPE_DONE %b with the event at %0.1f and the clear at %0.1f",
                      delay, word[9], done_event_time, done_clear_time));
    end
    check(same_edge_hits > 0, $sformatf("a clear met its event on one edge (%0d)", same_edge_hits));
    ops = {};
    ops.push_back(op_write(ADDR_STATUS, 32'h0000_0200));
    bus(ops, "clear STRIPE_DONE");

    // ------------------------------------------------------------------------
    // Stripe count
    // ------------------------------------------------------------------------
    section("Stripe count");
    read_register(ADDR_STRIPE_COUNT, word);
    count_before = int'(word);
    for (int i = 0; i < 3; i++) run_stripe(value);
    wait_fab(4);
    read_register(ADDR_STRIPE_COUNT, word);
    check(int'(word) == count_before + 3, $sformatf("three stripes counted (%0d)", word));

    // ------------------------------------------------------------------------
    // rst_core_n alone
    // ------------------------------------------------------------------------
    section("rst_core_n alone");
    // Outside a stripe the loaded set is dropped and copied again, and the
    // status levels of the core return no false event.
    expected_count = count_before + 3;
    for (int delay = 2; delay < 30; delay += 3) begin
      run_stripe(value);
      expected_count++;
      wait_core(delay);
      #0.17;
      rst_core_n = 1'b0;
      #3.0;
      rst_core_n = 1'b1;
      wait_fab(10);
      read_register(ADDR_STRIPE_COUNT, word);
      check(int'(word) == expected_count,
            $sformatf("core reset %0d cycles after a stripe: count %0d, expected %0d", delay,
                      int'(word), expected_count));
    end
    count_before = request_rises;
    boundary_enable = 1'b0;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    #4.0;
    rst_core_n = 1'b1;
    status_expect(32'h0000_0200, "LOADED falls in a core reset");
    boundary_enable = 1'b1;
    run_stripe(value);
    check(value == committed_model, $sformatf("set copied again after a core reset (%s)",
                                              set_name(value)));
    check(request_rises == count_before + 1, "one copy after a core reset");

    // rst_core_n during a copy, swept across the handshake
    for (int step = 0; step < 32; step++) begin
      boundary_enable = 1'b0;
      wait_core(4);
      before_copy = core_set;
      program_set((core_set == SET_A) ? SET_B : SET_A);
      commit_set();
      boundary_enable = 1'b1;
      @(posedge clk_core iff config_request);
      #(0.13 + 0.45 * step);
      if (!u_config_core.grant_synced) phase_hits[0]++;
      else if (u_config_core.copy_count == 0) phase_hits[1]++;
      else if (config_request) phase_hits[2]++;
      else phase_hits[3]++;
      rst_core_n = 1'b0;
      #0.05;
      check(!core_reset_n, "core reset asserts at once");
      #3.0;
      check(core_set == before_copy || core_set == committed_model,
            $sformatf("core reset at %0d leaves a whole set (%s)", step, set_name(core_set)));
      check(!config_request, "request falls in the core reset");
      rst_core_n = 1'b1;
      edges = 0;
      while (config_grant && edges < 20) begin
        @(posedge clk_fab);
        edges++;
      end
      check(!config_grant, "grant follows the request down");
      wait_idle_copy();
      run_stripe(value);
      check(value == committed_model,
            $sformatf("core reset at step %0d: whole committed set copied (%s)", step,
                      set_name(value)));
    end

    check(phase_hits[0] > 0 && phase_hits[1] > 0 && phase_hits[2] > 0 && phase_hits[3] > 0,
          $sformatf("core reset met every copy phase (%0d %0d %0d %0d)", phase_hits[0],
                    phase_hits[1], phase_hits[2], phase_hits[3]));

    // ------------------------------------------------------------------------
    // rst_fab_n during a copy
    // ------------------------------------------------------------------------
    section("rst_fab_n during a copy");
    for (int step = 0; step < 12; step++) begin
      boundary_enable = 1'b0;
      wait_core(4);
      program_set((core_set == SET_A) ? SET_B : SET_A);
      commit_set();
      before_copy = committed_model;
      boundary_enable = 1'b1;
      @(posedge clk_core iff config_request);
      repeat (1 + step % 4) @(posedge clk_fab);
      #0.1;
      rst_fab_n = 1'b0;
      @(posedge clk_fab);
      if (config_request && u_config_core.copy_count != 0) fab_reset_watch_hits++;
      #0.1;
      check(!config_grant && committed == SET_DEFAULT, "grant falls, committed set resets");
      @(posedge clk_fab);
      request_at_release = config_request;
      #0.1;
      rst_fab_n = 1'b1;
      shadow_model = SET_DEFAULT;
      committed_model = SET_DEFAULT;
      wait_idle_copy();
      run_stripe(value);
      if (request_at_release) begin
        fab_reset_hits++;
        check(value == SET_DEFAULT,
              $sformatf("fab reset %0d during the copy: reset values copied (%s)", step,
                        set_name(value)));
      end else begin
        check(value == before_copy,
              $sformatf("fab reset %0d after the copy: set kept (%s)", step, set_name(value)));
      end
      check_shadow(SET_DEFAULT, "shadow set after rst_fab_n");
    end
    check(fab_reset_hits >= 3 && fab_reset_watch_hits > 0,
          $sformatf("fab reset met the copy (%0d, %0d after the load)", fab_reset_hits,
                    fab_reset_watch_hits));
    read_register(ADDR_STRIPE_COUNT, word);
    check(word == 32'd1, $sformatf("stripe count restarts after rst_fab_n (%0d)", word));

    // ------------------------------------------------------------------------
    // Clock control
    // ------------------------------------------------------------------------
    section("Clock control");
    boundary_enable = 1'b0;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    #0.01;
    check(!core_reset_n, "reset asserts between edges");
    #2.0;
    rst_core_n = 1'b1;
    edges = 0;
    while (!core_reset_n && edges < 10) begin
      @(posedge clk_core);
      edges++;
      #0.01;
    end
    check(edges == 2, $sformatf("reset released on the second edge (%0d)", edges));

    engine_enable = 1'b0;
    @(negedge clk_core);
    edges = engine_edges;
    wait_core(10);
    #0.1;
    check(engine_edges == edges, $sformatf("gated engine clock is still (%0d)", engine_edges - edges));

    engine_enable = 1'b1;
    @(negedge clk_core);
    edges = engine_edges;
    wait_core(10);
    #0.1;
    check(engine_edges - edges == 10, $sformatf("enabled engine clock runs (%0d)", engine_edges - edges));

    engine_enable = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    edges = engine_edges;
    wait_core(10);
    #0.1;
    check(engine_edges - edges == 10, $sformatf("engine clock runs in reset (%0d)", engine_edges - edges));
    rst_core_n = 1'b1;
    wait_core(4);

    scan_en = 1'b1;
    @(negedge clk_core);
    edges = engine_edges;
    wait_core(10);
    #0.1;
    check(engine_edges - edges == 10, $sformatf("engine clock runs with scan_en (%0d)", engine_edges - edges));
    scan_en = 1'b0;

    test_mode = 1'b1;
    #0.2;
    check(core_reset_n, "test mode reset follows the port high");
    rst_core_n = 1'b0;
    #0.01;
    check(!core_reset_n, "test mode reset follows the port low");
    rst_core_n = 1'b1;
    #0.01;
    check(core_reset_n, "test mode reset released from the port");
    test_mode = 1'b0;

    // ------------------------------------------------------------------------
    // Copy monitors
    // ------------------------------------------------------------------------
    section("Copy monitors");
    check(mixture_errors == 0, $sformatf("core set never mixed (%0d)", mixture_errors));
    check(protocol_errors == 0, $sformatf("request waits for the grant to fall (%0d)",
                                          protocol_errors));
    check(held_set_changes == 0, $sformatf("committed set held while granted (%0d)",
                                           held_set_changes));
    check(stripe_set_changes == 0, $sformatf("set held through every stripe (%0d)",
                                             stripe_set_changes));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
