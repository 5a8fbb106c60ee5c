// ============================================================================
// ndola_dnr_reset_tb.sv : four-state reset check of the control outputs
// ============================================================================

module ndola_dnr_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam realtime CORE_HALF = 0.4444;
  localparam realtime FAB_HALF  = 1.25;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_STRIPE_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_GEOMETRY     = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD0   = 12'h020;
  localparam logic [11:0] ADDR_HOLE         = 12'h018;

  localparam logic [31:0] ID_VALUE     = 32'h4E44_0102;
  localparam int          WIDTH        = 512;
  localparam int          HEIGHT       = 32;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n;
  logic        rst_fab_n;

  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;

  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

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

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #CORE_HALF clk_core = ~clk_core;
  always #FAB_HALF clk_fab = ~clk_fab;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ndola_dnr dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void result(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // ==========================================================================
  // Cycle counts and reset tracking
  // ==========================================================================
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint core_release_cycle = 0;
  longint fab_release_cycle = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_fab) fab_cycle++;

  always @(posedge rst_core_n) core_release_cycle = core_cycle;
  always @(posedge rst_fab_n) fab_release_cycle = fab_cycle;

  // The gated ports are checked from the assertion of rst_core_n, the
  // registered ports from the first edge of their clock with the reset low.
  bit check_gated = 1'b0;
  bit check_core = 1'b0;
  bit check_fab = 1'b0;

  always @(negedge rst_core_n) begin
    if (rst_core_n === 1'b0) begin
      check_gated = 1'b1;
      #0.001;
      sample_gated();
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      check_core = 1'b1;
    end
  end

  always @(posedge clk_fab) begin
    if (rst_fab_n === 1'b0) begin
      check_fab = 1'b1;
    end
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================
  string phase = "power-on reset";
  int    phase_samples = 0;
  int    phase_unknowns = 0;
  bit    reported[string];

  function automatic void unknown_seen(string port, logic value, string domain, longint cycle,
                                       logic reset_n, longint release_cycle);
    string when;
    phase_unknowns++;
    // The first unknown of each port in a phase is reported
    if (!reported.exists(port)) begin
      reported[port] = 1'b1;
      when = (reset_n === 1'b1) ? $sformatf("%0d after the reset release", cycle - release_cycle)
                                : "reset asserted";
      $error("%s is %b at %0.3f ns, %s cycle %0d, %s, phase '%s'",
             port, value, $realtime, domain, cycle, when, phase);
    end
  endfunction

  function automatic void sample_gated();
    phase_samples++;
    if ($isunknown(s_axis_tready)) unknown_seen("s_axis_tready", s_axis_tready, "clk_core", core_cycle, rst_core_n, core_release_cycle);
    if ($isunknown(m_axis_tvalid)) unknown_seen("m_axis_tvalid", m_axis_tvalid, "clk_core", core_cycle, rst_core_n, core_release_cycle);
  endfunction

  always @(negedge clk_core) begin
    if (check_gated) begin
      sample_gated();
    end
    if (check_core) begin
      phase_samples++;
      if ($isunknown(m_axis_tuser)) unknown_seen("m_axis_tuser", m_axis_tuser, "clk_core", core_cycle, rst_core_n, core_release_cycle);
      if ($isunknown(m_axis_tlast)) unknown_seen("m_axis_tlast", m_axis_tlast, "clk_core", core_cycle, rst_core_n, core_release_cycle);
      if ($isunknown(dut.engine_clock)) unknown_seen("engine_clock", dut.engine_clock, "clk_core", core_cycle, rst_core_n, core_release_cycle);
    end
  end

  always @(negedge clk_fab) begin
    if (check_fab) begin
      phase_samples++;
      if ($isunknown(ahb_hreadyout)) unknown_seen("ahb_hreadyout", ahb_hreadyout, "clk_fab", fab_cycle, rst_fab_n, fab_release_cycle);
      if ($isunknown(ahb_hresp)) unknown_seen("ahb_hresp", ahb_hresp, "clk_fab", fab_cycle, rst_fab_n, fab_release_cycle);
    end
  end

  // Each phase is one result: no unknown control output in any sample
  task automatic end_phase(string next);
    result(phase_samples > 0 && phase_unknowns == 0,
           $sformatf("%s: %0d samples, %0d unknown", phase, phase_samples, phase_unknowns));
    phase = next;
    reported.delete();
    phase_samples = 0;
    phase_unknowns = 0;
  endtask

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  // Payloads stay unknown whenever their valid is low
  task automatic pixel_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tuser <= 1'bx;
    s_axis_tlast <= 1'bx;
  endtask

  task automatic bus_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_haddr <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // rst_core_n moves between edges, at an offset from the rising edge
  task automatic core_reset_assert(realtime offset);
    @(posedge clk_core);
    #offset;
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_release(realtime offset);
    @(posedge clk_core);
    #offset;
    rst_core_n = 1'b1;
  endtask

  // rst_fab_n moves with clk_fab, as a bus reset does, and takes the
  // master's transfer back to IDLE. The caller starts it at a rising edge.
  task automatic fab_reset_pulse(int cycles);
    rst_fab_n <= 1'b0;
    bus_idle();
    ahb_hwdata <= 'x;
    repeat (cycles) @(posedge clk_fab);
    rst_fab_n <= 1'b1;
  endtask

  // ==========================================================================
  // AHB transfers
  // ==========================================================================
  bit bus_busy = 1'b0;

  // One transfer with an IDLE cycle behind it. The read data is checked at
  // every edge of the data phase.
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic response);
    bus_busy = 1'b1;
    @(posedge clk_fab);
    ahb_hsel <= 1'b1;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do @(posedge clk_fab); while (ahb_hready !== 1'b1);
    bus_idle();
    ahb_hwdata <= write ? wdata : 'x;
    do begin
      @(posedge clk_fab);
      if (!write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) begin
        unknown_seen("ahb_hrdata", ^ahb_hrdata, "clk_fab", fab_cycle, rst_fab_n, fab_release_cycle);
      end
    end while (ahb_hready !== 1'b1);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    ahb_hwdata <= 'x;
    bus_busy = 1'b0;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, string what, bit expect_error = 1'b0,
                           logic [2:0] size = 3'd2);
    logic [31:0] rdata;
    logic        response;
    bus_transfer(1'b1, address, data, size, rdata, response);
    result(response === expect_error, $sformatf("%s: HRESP %b", what, response));
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data, input string what,
                          input bit expect_error = 1'b0);
    logic response;
    bus_transfer(1'b0, address, 'x, 3'd2, data, response);
    if (expect_error) begin
      result(response === 1'b1, $sformatf("%s: HRESP %b", what, response));
    end else begin
      result(response === 1'b0 && !$isunknown(data), $sformatf("%s: HRESP %b, HRDATA %h", what, response, data));
    end
  endtask

  // ==========================================================================
  // Pixel source and sink
  // ==========================================================================
  int unsigned sink_ready_percent = 70;
  int          outputs_seen = 0;
  int          user_seen = 0;
  int          last_seen = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      m_axis_tready <= ($urandom_range(99) < sink_ready_percent);
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      outputs_seen++;
      if (m_axis_tuser === 1'b1) user_seen++;
      if (m_axis_tlast === 1'b1) last_seen++;
    end
  end

  // Rows of a stripe from row first on, with a gap now and then. The source
  // is outside the core's reset domain, so it keeps offering through a core
  // reset.
  task automatic send_rows(int first, int rows);
    @(posedge clk_core);
    for (int row = first; row < first + rows; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        while ($urandom_range(15) == 0) begin
          pixel_idle();
          @(posedge clk_core);
        end
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= {12'(row * 37 + column), 12'(column * 5 + row)};
        s_axis_tuser <= (row == 0 && column == 0);
        s_axis_tlast <= (column == WIDTH - 1);
        do @(posedge clk_core); while (s_axis_tready !== 1'b1);
      end
    end
    pixel_idle();
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] data;
  int          engine_edges;
  int          cycles;

  always @(posedge dut.engine_clock) engine_edges++;

  initial begin
    // Power-on: every input unknown but the static mode pins
    rst_core_n = 1'bx;
    rst_fab_n = 1'bx;
    s_axis_tvalid = 1'bx;
    s_axis_tdata = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // ------------------------------------------------------------------------
    // Power-on reset of both domains
    // ------------------------------------------------------------------------
    // Each reset is asserted before the first rising edge of its clock. The
    // core synchronizer reads an unknown reset as released, so an edge with
    // rst_core_n unknown would start the core from unknown state.
    #0.2;
    rst_core_n = 1'b0;
    check_gated = 1'b1;
    s_axis_tvalid = 1'b0;
    #0.4;
    rst_fab_n = 1'b0;
    ahb_htrans = TRANS_IDLE;
    wait_fab(4);
    rst_fab_n <= 1'b1;
    bus_idle();
    wait_core(3);
    core_reset_release(0.31);
    result(check_gated && check_core && check_fab, "every check armed by the power-on reset");
    wait_core(2);
    end_phase("idle after power-on reset");

    wait_core(300);
    end_phase("engine gate closed");

    // ------------------------------------------------------------------------
    // Engine clock gate closed
    // ------------------------------------------------------------------------
    force dut.u_clock_control.engine_enable = 1'b0;
    wait_core(4);
    engine_edges = 0;
    wait_core(100);
    result(engine_edges == 0, $sformatf("engine clock stopped with its enable closed: %0d edges", engine_edges));

    // The gated group must still see its reset edges
    core_reset_assert(0.17);
    engine_edges = 0;
    wait_core(6);
    cycles = engine_edges;
    core_reset_release(0.53);
    wait_core(3);
    result(cycles >= 4, $sformatf("engine clock runs in reset with its enable closed: %0d edges in 6 cycles", cycles));
    wait_core(100);
    release dut.u_clock_control.engine_enable;
    end_phase("register accesses");

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------
    bus_read(ADDR_ID, data, "read ID");
    result(data === ID_VALUE, $sformatf("ID reads %h", data));
    bus_write(ADDR_GEOMETRY, 32'(HEIGHT), "write GEOMETRY");
    bus_read(ADDR_GEOMETRY, data, "read GEOMETRY");
    result(data === 32'(HEIGHT), $sformatf("GEOMETRY reads back %h", data));
    bus_write(ADDR_THRESHOLD0, 32'h0000_0030, "write THRESHOLD0");
    bus_read(ADDR_HOLE, data, "read of a hole in the map", 1'b1);
    bus_write(ADDR_GEOMETRY, 32'h40, "byte-sized write", 1'b1, 3'd0);
    bus_write(ADDR_CONTROL, 32'h1, "COMMIT");
    wait_fab(20);
    bus_read(ADDR_STATUS, data, "read STATUS after COMMIT");
    bus_write(ADDR_STATUS, 32'h0000_0700, "clear STATUS");
    end_phase("one stripe");

    // ------------------------------------------------------------------------
    // One stripe with back-pressure
    // ------------------------------------------------------------------------
    fork
      send_rows(0, HEIGHT);
      begin
        wait_core(3000);
        bus_read(ADDR_STATUS, data, "read STATUS in the stripe");
      end
    join
    cycles = 0;
    while (last_seen < HEIGHT && cycles < 20000) begin
      wait_core(1);
      cycles++;
    end
    result(outputs_seen == WIDTH * HEIGHT && user_seen == 1 && last_seen == HEIGHT,
           $sformatf("stripe out: %0d pixels, %0d TUSER, %0d TLAST", outputs_seen, user_seen, last_seen));
    wait_core(50);
    bus_read(ADDR_STRIPE_COUNT, data, "read STRIPE_COUNT");
    result(data === 32'd1, $sformatf("STRIPE_COUNT reads %h", data));
    end_phase("rst_core_n alone, mid-stripe");

    // ------------------------------------------------------------------------
    // rst_core_n alone, in the middle of a stripe
    // ------------------------------------------------------------------------
    fork
      send_rows(0, 6);
      begin
        wait_core(2500);
        core_reset_assert(0.61);
        fork
          bus_read(ADDR_STATUS, data, "read STATUS in a core reset");
          wait_core(10);
        join
        core_reset_release(0.2);
      end
    join
    wait_core(200);
    end_phase("rst_fab_n alone, mid-stripe");

    // ------------------------------------------------------------------------
    // rst_fab_n alone, under pixel traffic and in a read's data phase
    // ------------------------------------------------------------------------
    fork
      send_rows(0, 4);
      begin
        wait_core(1500);
        fork
          bus_read(ADDR_ID, data, "read ID before a fabric reset");
          begin
            do @(posedge clk_fab); while (ahb_htrans !== TRANS_NONSEQ);
            fab_reset_pulse(3);
          end
        join
        wait_fab(2);
        bus_read(ADDR_ID, data, "read ID after a fabric reset");
        result(data === ID_VALUE, $sformatf("ID reads %h after a fabric reset", data));
        bus_read(ADDR_STATUS, data, "read STATUS after a fabric reset");
      end
    join
    wait_core(300);
    end_phase("end");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Time-out
  initial begin
    #1ms;
    $display("time-out at %0t ps", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
