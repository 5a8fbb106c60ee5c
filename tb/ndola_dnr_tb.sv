// ============================================================================
// ndola_dnr_tb.sv : self-checking top-level testbench of ndola_dnr
// ============================================================================

module ndola_dnr_tb;

  import dnr_model_pkg::*;
  import dnr_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_core;
  logic        clk_fab;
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

  // single slave on the bus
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
  // Clocks
  // ==========================================================================
  real period_ns     = 0.8888;
  real fab_period_ns = 2.5;

  // inputs change this long after the edge, so that delta-delayed gated clocks never see them early
  real drive_skew    = 0.1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever
      #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #0.3;
    forever
      #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
  end

  longint core_cycle = 0;
  longint fab_cycle  = 0;

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_fab)
    fab_cycle++;

  // ==========================================================================
  // Results
  // ==========================================================================
  int    errors    = 0;
  bit    checks_on = 1'b0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("FAIL  [%0.1f ns] %s", $realtime, message);
    else if (errors == 61)
      $display("FAIL  further failures not printed");
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in run %s", errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Random streams
  // ==========================================================================
  int unsigned seed = 1;
  dnr_random   image_random;
  dnr_random   source_random;
  dnr_random   sink_random;
  dnr_random   test_random;

  // ==========================================================================
  // Stripes
  // ==========================================================================
  dnr_stripe stripes [$];

  // configuration sets of tests/cases
  localparam int unsigned CONFIG_SETS = 11;

  logic [31:0] config_table [0:CONFIG_WORDS * CONFIG_SETS - 1];

  function automatic dnr_config_t config_set(int unsigned index);
    logic [31:0] words [CONFIG_WORDS];
    for (int i = 0; i < CONFIG_WORDS; i++)
      words[i] = config_table[CONFIG_WORDS * index + i];
    return config_from_words(words);
  endfunction

  function automatic dnr_config_t random_config(int unsigned height);
    dnr_config_t c;
    c.height = height;
    c.fusion_enable = 4'(test_random.below(15) + 1);
    for (int l = 0; l < 4; l++)
      c.threshold[l] = test_random.below(400);
    for (int e = 0; e < 16; e++)
      c.energy_table[e] = test_random.below(256);
    return c;
  endfunction

  // ==========================================================================
  // Pixel source
  // ==========================================================================
  typedef struct packed {
    logic [23:0] data;
    logic        user;
    logic        last;
  } beat_t;

  beat_t       source_queue [$];
  int unsigned source_bubble_percent = 0;
  bit          source_pause = 1'b0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  end

  // head of the queue is what is offered, so a queue swapped during a reset re-drives the bus
  always @(posedge clk_core) begin
    bit holding;
    if (s_axis_tvalid && s_axis_tready)
      void'(source_queue.pop_front());
    holding = s_axis_tvalid && !s_axis_tready;
    if (source_queue.size() == 0 || (source_pause && !holding)) begin
      s_axis_tvalid <= #(drive_skew) 1'b0;
    end else if (!holding && source_random.below(100) < source_bubble_percent) begin
      s_axis_tvalid <= #(drive_skew) 1'b0;
    end else begin
      s_axis_tvalid <= #(drive_skew) 1'b1;
      s_axis_tdata <= #(drive_skew) source_queue[0].data;
      s_axis_tuser <= #(drive_skew) source_queue[0].user;
      s_axis_tlast <= #(drive_skew) source_queue[0].last;
    end
  end

  task automatic send_stripe(dnr_stripe s);
    beat_t b;
    stripes.push_back(s);
    for (int p = 0; p < s.pixels(); p++) begin
      b.data = {12'(s.nir[p]), 12'(s.luma[p])};
      b.user = s.user_flag[p];
      b.last = s.last_flag[p];
      source_queue.push_back(b);
    end
  endtask

  // ==========================================================================
  // Input monitor
  // ==========================================================================
  int        in_index       = 0;
  bit        in_active      = 1'b0;
  int        in_position    = 0;
  dnr_stripe in_stripe;
  longint    accepted       = 0;
  longint    discarded      = 0;
  bit        drain_check    = 1'b0;
  bit        output_silent  = 1'b0;
  int        out_index      = 0;
  int        out_position   = 0;
  bit        odd_row_check  = 1'b0;
  int        odd_row_stalls = 0;

  // Odd rows lose only the slots of coarse windows spilled from the row before. The
  // schedule table of the specification gives 7 and 13 for rows 8m + 1 and 8m + 3 at full
  // rate, and its period total leaves about 17 for row 8m + 7.
  localparam int ODD_ROW_STALL_LIMIT = 32;

  // accepted pixels whose TUSER or TLAST break the framing of the raster, with the time of their edge
  realtime   framing_error_time [$];
  int        framing_error_position [$];

  always @(posedge clk_core) begin
    if (checks_on && !rst_core_n && (s_axis_tready || m_axis_tvalid))
      fail("s_axis_tready or m_axis_tvalid high at a clock edge while rst_core_n is low");

    // stalls inside an odd row, sink always ready
    if (odd_row_check && rst_core_n && in_active && in_position % WIDTH != 0 && (in_position / WIDTH) % 2 == 1
        && !s_axis_tready)
      odd_row_stalls++;
    if (rst_core_n && s_axis_tvalid && s_axis_tready) begin
      accepted++;
      if (!in_active) begin
        if (!s_axis_tuser) begin
          discarded++;
        end else if (in_index >= stripes.size()) begin
          fail("stripe start accepted with no stripe planned");
        end else begin
          in_stripe = stripes[in_index];
          in_index++;
          in_active = 1'b1;
          in_position = 0;
          odd_row_stalls = 0;
          in_stripe.start_cycle = core_cycle;
          output_silent = 1'b0;
          if (drain_check && out_index < in_index - 1)
            fail($sformatf("stripe %0d (%s) started with stripe %0d only %0d of %0d pixels out",
                           in_index - 1, in_stripe.name, out_index, out_position,
                           stripes[out_index].pixels()));
        end
      end
      if (in_active) begin
        if (s_axis_tdata != {12'(in_stripe.nir[in_position]), 12'(in_stripe.luma[in_position])})
          fail($sformatf("bench: accepted pixel %0d of stripe %s is not the planned one", in_position, in_stripe.name));
        if (in_position % WIDTH == 0)
          in_stripe.row_cycle[in_position / WIDTH] = core_cycle;
        if ((in_position != 0 && s_axis_tuser) || s_axis_tlast != (in_position % WIDTH == WIDTH - 1)) begin
          framing_error_time.push_back($realtime);
          framing_error_position.push_back(in_position);
        end
        in_position++;
        if (in_position % WIDTH == 0) begin
          if (odd_row_stalls > ODD_ROW_STALL_LIMIT)
            fail($sformatf("stripe %s: odd row %0d held s_axis_tready low for %0d cycles, limit %0d", in_stripe.name,
                           in_position / WIDTH - 1, odd_row_stalls, ODD_ROW_STALL_LIMIT));
          odd_row_stalls = 0;
        end
        if (in_position == in_stripe.pixels()) begin
          in_active = 1'b0;
          in_stripe.last_in_cycle = core_cycle;
          in_stripe.last_in_time = $realtime;
        end
      end
    end
  end

  // a core reset abandons every stripe that has not left completely
  always @(negedge rst_core_n) begin
    if (checks_on) begin
      #0.01;
      if (s_axis_tready || m_axis_tvalid)
        fail("s_axis_tready or m_axis_tvalid still high 10 ps after rst_core_n fell");
      for (int k = out_index; k < in_index; k++)
        stripes[k].aborted = 1'b1;
      out_index = in_index;
      out_position = 0;
      in_active = 1'b0;
      output_silent = 1'b1;
      prev_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Pixel sink and scoreboard
  // ==========================================================================
  int unsigned sink_ready_percent = 100;
  bit          prev_valid = 1'b0;
  bit          prev_ready = 1'b0;
  logic [17:0] prev_beat = '0;

  initial
    m_axis_tready = 1'b0;

  function automatic void finish_stripe(dnr_stripe s, int index);
    s.done = 1'b1;
    s.end_cycle = core_cycle;
    s.matched = -1;
    foreach (s.candidates[c])
      if (s.candidates[c].mismatches == 0 && s.matched < 0)
        s.matched = c;
    if (s.matched >= 0) begin
      $display("stripe %0d (%s) %0dx%0d matches the model under set %s", index, s.name, WIDTH, s.height,
               s.candidates[s.matched].label);
    end else begin
      foreach (s.candidates[c]) begin
        dnr_candidate k;
        k = s.candidates[c];
        fail($sformatf("stripe %0d (%s) against set %s: %0d pixels differ, first at row %0d column %0d expected %0d got %0d",
                       index, s.name, k.label, k.mismatches, k.first_pixel / WIDTH, k.first_pixel % WIDTH,
                       k.first_expected, k.first_got));
      end
    end
  endfunction

  function automatic void take_output();
    dnr_stripe   s;
    int          row;
    int          column;
    int unsigned value;
    if (out_index >= in_index) begin
      fail($sformatf("output pixel (data %h user %b last %b) with no stripe started", m_axis_tdata,
                     m_axis_tuser, m_axis_tlast));
      return;
    end
    s = stripes[out_index];
    row = out_position / WIDTH;
    column = out_position % WIDTH;
    value = m_axis_tdata[11:0];
    if (m_axis_tuser != (out_position == 0))
      fail($sformatf("stripe %0d (%s) row %0d column %0d: TUSER %b", out_index, s.name, row, column, m_axis_tuser));
    if (m_axis_tlast != (column == WIDTH - 1))
      fail($sformatf("stripe %0d (%s) row %0d column %0d: TLAST %b", out_index, s.name, row, column, m_axis_tlast));
    if (m_axis_tdata[15:12] != 4'h0)
      fail($sformatf("stripe %0d (%s) row %0d column %0d: TDATA[15:12] = %h", out_index, s.name, row, column,
                     m_axis_tdata[15:12]));
    s.received[out_position] = value;
    s.received_count++;
    foreach (s.candidates[c]) begin
      if (s.candidates[c].expected[out_position] != value) begin
        if (s.candidates[c].mismatches == 0) begin
          s.candidates[c].first_pixel = out_position;
          s.candidates[c].first_expected = s.candidates[c].expected[out_position];
          s.candidates[c].first_got = value;
        end
        s.candidates[c].mismatches++;
      end
    end
    out_position++;
    if (out_position == s.pixels()) begin
      finish_stripe(s, out_index);
      out_index++;
      out_position = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n) begin
      if (prev_valid && !prev_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its transfer completed");
        else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} != prev_beat)
          fail("m_axis_tdata, TUSER or TLAST changed while m_axis_tready was low");
      end
      if (m_axis_tvalid && output_silent)
        fail("m_axis_tvalid after a core reset before a new stripe was accepted");
      if (m_axis_tvalid && m_axis_tready)
        take_output();
    end
    prev_valid = rst_core_n && m_axis_tvalid;
    prev_ready = m_axis_tready;
    prev_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    m_axis_tready <= #(drive_skew) (sink_random.below(100) < sink_ready_percent);
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
  } ahb_op_t;

  ahb_op_t     ahb_ops [$];
  logic [31:0] mirror [16];

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic void mirror_reset();
    for (int i = 0; i < 16; i++)
      mirror[i] = shadow_reset(12'(4 * i));
  endfunction

  function automatic bit op_legal(ahb_op_t op);
    if (op.size != 3'd2 || op.address[1:0] != 2'b00)
      return 0;
    return op.address <= REG_FUSION_ENABLE || (op.address >= REG_THRESHOLD0 && op.address <= 12'h03C);
  endfunction

  function automatic void ahb_push(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.rdata = '0;
    op.error = 1'b0;
    op.done = 1'b0;
    ahb_ops.push_back(op);
  endfunction

  task automatic ahb_address_phase(int index);
    if (index < ahb_ops.size()) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_ops[index].address;
      ahb_hwrite = ahb_ops[index].write;
      ahb_hsize = ahb_ops[index].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Runs the queued transfers back to back. With stop_on_error the master cancels the
  // transfer behind an ERROR in the response's first cycle, as AHB-Lite allows.
  // Responses are sampled at the falling edge, which holds the value of the next rising edge.
  task automatic ahb_run(bit stop_on_error = 1'b0, bit release_fab_reset = 1'b0);
    int          next;
    int          data;
    int          waits;
    bit          error_wait;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    next = 0;
    data = -1;
    waits = 0;
    error_wait = 1'b0;
    @(posedge clk_fab);
    #(drive_skew);
    if (release_fab_reset)
      rst_fab_n = 1'b1;
    ahb_address_phase(next);
    forever begin
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge clk_fab);
      #(drive_skew);
      if (!ready) begin
        if (data < 0) begin
          fail("ahb_hreadyout low with no transfer in its data phase");
        end else begin
          waits++;
          if (resp)
            error_wait = 1'b1;
          else
            fail($sformatf("wait state with OKAY on address %h", ahb_ops[data].address));
          if (resp && stop_on_error && next < ahb_ops.size()) begin
            next = ahb_ops.size();
            ahb_address_phase(next);
          end
        end
        if (waits > 4) begin
          fail("AHB transfer not completed within two clk_fab cycles");
          ahb_address_phase(ahb_ops.size());
          break;
        end
        continue;
      end
      if (data >= 0) begin
        ahb_ops[data].done = 1'b1;
        ahb_ops[data].error = resp;
        ahb_ops[data].rdata = rdata;
        if (resp && !(waits == 1 && error_wait))
          fail($sformatf("ERROR on address %h without its two-cycle response", ahb_ops[data].address));
        if (resp && stop_on_error)
          next = ahb_ops.size();
      end
      if (next < ahb_ops.size()) begin
        data = next;
        next++;
        waits = 0;
        error_wait = 1'b0;
        ahb_hwdata = ahb_ops[data].wdata;
        ahb_address_phase(next);
      end else begin
        ahb_address_phase(ahb_ops.size());
        break;
      end
    end
  endtask

  // Bus checker: every completed transfer against the register map and the shadow mirror
  function automatic void ahb_check(bit commit_error_allowed = 1'b0, string label = "");
    string where;
    where = (label == "") ? "" : {label, ": "};
    foreach (ahb_ops[i]) begin
      ahb_op_t op;
      op = ahb_ops[i];
      if (!op.done)
        continue;
      if (!op_legal(op)) begin
        if (!op.error)
          fail({where, $sformatf("%s of size %0d at %h got OKAY, expected ERROR", op.write ? "write" : "read", op.size,
                         op.address)});
        continue;
      end
      if (op.error) begin
        if (!(commit_error_allowed && op.write && op.address == REG_CONTROL && op.wdata[0]))
          fail({where, $sformatf("%s at %h got ERROR", op.write ? "write" : "read", op.address)});
        continue;
      end
      if (op.write) begin
        if (is_shadow(op.address))
          mirror[op.address[5:2]] = op.wdata & shadow_mask(op.address);
      end else begin
        logic [31:0] expected;
        logic [31:0] mask;
        mask = 32'hFFFF_FFFF;
        if (is_shadow(op.address))
          expected = mirror[op.address[5:2]];
        else if (op.address == REG_ID)
          expected = ID_VALUE;
        else if (op.address == REG_CONTROL)
          expected = '0;
        else if (op.address == REG_STATUS) begin
          expected = '0;
          mask = ~STATUS_DEFINED;
        end else begin
          expected = '0;
          mask = 32'hFFFF_0000;
        end
        if ((op.rdata & mask) != (expected & mask))
          fail({where, $sformatf("read of %h returned %h, expected %h (bits %h)", op.address, op.rdata, expected, mask)});
      end
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_ops.delete();
    ahb_push(1'b1, address, data);
    ahb_run();
    ahb_check();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_ops.delete();
    ahb_push(1'b0, address, '0);
    ahb_run();
    ahb_check();
    data = ahb_ops[0].rdata;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h in bits %h", what, address, value, expected, mask));
  endtask

  task automatic expect_status_bit(int unsigned bit_index, bit expected, string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] != expected)
      fail($sformatf("%s: STATUS %h, bit %0d should be %b", what, status, bit_index, expected));
  endtask

  // all ten shadow words back to back, then read back
  task automatic write_config(dnr_config_t c);
    ahb_ops.delete();
    for (int i = 0; i < CONFIG_WORDS; i++)
      ahb_push(1'b1, shadow_address(i), config_word(c, i));
    for (int i = 0; i < CONFIG_WORDS; i++)
      ahb_push(1'b0, shadow_address(i), '0);
    ahb_run();
    ahb_check();
  endtask

  task automatic check_shadow(string what);
    ahb_ops.delete();
    for (int i = 0; i < CONFIG_WORDS; i++)
      ahb_push(1'b0, shadow_address(i), '0);
    ahb_run();
    ahb_check(1'b0, what);
  endtask

  task automatic commit(output bit error, input bit error_allowed = 1'b0);
    ahb_ops.delete();
    ahb_push(1'b1, REG_CONTROL, 32'h1);
    ahb_run();
    ahb_check(error_allowed);
    error = ahb_ops[0].error;
  endtask

  // The core may take a stripe start offered in the first cycles after a COMMIT on its old
  // set, before the new mark has crossed, so the stripe that must use the set waits.
  task automatic program_set(dnr_config_t c);
    bit error;
    write_config(c);
    commit(error);
    wait_fab(8);
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    mirror_reset();
    repeat (10)
      @(posedge clk_fab);
    #(drive_skew);
    rst_fab_n = 1'b1;
    #(period_ns * 0.37);
    rst_core_n = 1'b1;
    repeat (6)
      @(posedge clk_core);
    checks_on = 1'b1;
  endtask

  // asserted and released between clock edges
  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (cycles)
      @(posedge clk_core);
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles)
      @(posedge clk_fab);
  endtask

  task automatic wait_row(dnr_stripe s, int row, int limit = 50000);
    longint start;
    start = core_cycle;
    while (s.row_cycle[row] == 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("stripe %s: row %0d not accepted within %0d cycles (%0d pixels accepted in all)", s.name,
                       row, limit, accepted));
        finish_bench();
      end
    end
  endtask

  task automatic wait_done(dnr_stripe s, int limit = 50000);
    longint start;
    longint count;
    start = core_cycle;
    count = -1;
    while (!s.done) begin
      @(posedge clk_core);
      if (s.received_count != count) begin
        count = s.received_count;
        start = core_cycle;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("stripe %s: output stalled for %0d cycles after %0d of %0d pixels (row %0d column %0d), %0d input pixels accepted",
                       s.name, limit, s.received_count, s.pixels(), s.received_count / WIDTH,
                       s.received_count % WIDTH, accepted));
        finish_bench();
      end
    end
  endtask

  task automatic wait_quiet(int cycles);
    int start;
    start = out_index;
    wait_core(cycles);
    if (out_index != start || out_position != 0)
      fail("output pixels after every planned stripe had left");
  endtask

  function automatic dnr_stripe make_stripe(string name, int unsigned height);
    dnr_stripe s;
    s = new(name, height);
    return s;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: sustained throughput with fusion on
  // --------------------------------------------------------------------------
  task automatic test_workload();
    dnr_config_t c;
    dnr_stripe   s;
    longint      cycles;
    real         per_64;
    realtime     window_start;
    realtime     window_end;
    c = config_set(0);
    program_set(c);
    odd_row_check = 1'b1;
    s = make_stripe("workload", c.height);
    fill_scene(s, image_random, 8.0);
    s.add_candidate(c, "workload");
    source_bubble_percent = 0;
    sink_ready_percent = 100;
    send_stripe(s);
    wait_row(s, 16);
    window_start = $realtime;
    wait_row(s, 40);
    window_end = $realtime;
    wait_done(s);
    cycles = s.row_cycle[40] - s.row_cycle[16];
    per_64 = real'(cycles) * 64.0 / real'(24 * WIDTH);
    $display("workload: rows 16 to 39 accepted in %0d clk_core cycles", cycles);
    $display("workload: whole stripe from its first pixel to its last output in %0d cycles",
             s.end_cycle - s.start_cycle);
    $display("FIGURE cycles_per_64_pixels %0.2f", per_64);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // identity: fusion off leaves the luma unchanged
  // --------------------------------------------------------------------------
  task automatic check_identity(dnr_stripe s);
    int differ;
    differ = 0;
    for (int p = 0; p < s.pixels(); p++)
      if (s.received[p] != s.luma[p]) begin
        if (differ == 0)
          fail($sformatf("identity %s: row %0d column %0d input %0d output %0d", s.name, p / WIDTH, p % WIDTH,
                         s.luma[p], s.received[p]));
        differ++;
      end
    if (differ == 0)
      $display("identity %s: output equals the input luma at all %0d pixels", s.name, s.pixels());
  endtask

  task automatic test_identity();
    dnr_config_t c;
    dnr_stripe   a;
    dnr_stripe   b;
    c = config_set(1);
    program_set(c);
    a = make_stripe("random", c.height);
    fill_random(a, image_random);
    a.add_candidate(c, "identity");
    b = make_stripe("extremes", c.height);
    for (int p = 0; p < b.pixels(); p++) begin
      b.luma[p] = (((p % WIDTH) / 3 + (p / WIDTH) / 2) % 2 == 0) ? 4095 : 0;
      b.nir[p] = ((p % WIDTH) % 7 < 3) ? 0 : 4095;
    end
    b.add_candidate(c, "identity");
    sink_ready_percent = 80;
    source_bubble_percent = 5;
    send_stripe(a);
    send_stripe(b);
    wait_done(a);
    wait_done(b);
    check_identity(a);
    check_identity(b);
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // ramps: linear gradients pass within one code
  // --------------------------------------------------------------------------
  // Columns 0 to 46 and 466 to 511 depend on the mirrored sides. Every row is
  // held to one code.
  localparam int RAMP_COLUMN_FIRST = 47;
  localparam int RAMP_COLUMN_LAST  = 465;
  localparam int RAMP_REGIONS      = 5;

  task automatic check_ramp(dnr_stripe s);
    // seed row, reach of levels 0 to 2, clean band, reach of level 3, the rest
    int region_first [RAMP_REGIONS] = '{0, 1, 21, 31, 61};
    int region_worst [RAMP_REGIONS];
    int worst;
    int worst_pixel;
    int over;
    int over_first_row;
    int over_last_row;
    int sides;
    string summary;
    worst = 0;
    worst_pixel = 0;
    over = 0;
    over_first_row = -1;
    over_last_row = -1;
    sides = 0;
    foreach (region_worst[r])
      region_worst[r] = 0;
    for (int y = 0; y < int'(s.height); y++)
      for (int x = 0; x < WIDTH; x++) begin
        int p;
        int d;
        int region;
        p = y * WIDTH + x;
        d = int'(s.received[p]) - int'(s.luma[p]);
        if (d < 0)
          d = -d;
        if (x < RAMP_COLUMN_FIRST || x > RAMP_COLUMN_LAST) begin
          if (d > sides)
            sides = d;
          continue;
        end
        region = 0;
        foreach (region_first[r])
          if (y >= region_first[r])
            region = r;
        if (d > region_worst[region])
          region_worst[region] = d;
        if (d > 1) begin
          over++;
          if (over_first_row < 0)
            over_first_row = y;
          over_last_row = y;
        end
        if (d > worst) begin
          worst = d;
          worst_pixel = p;
        end
      end

    // worst error per row region, the side columns last
    summary = "";
    foreach (region_first[r]) begin
      int last;
      if (region_first[r] >= int'(s.height))
        break;
      last = (r + 1 < RAMP_REGIONS) ? region_first[r + 1] - 1 : int'(s.height) - 1;
      if (last > int'(s.height) - 1)
        last = int'(s.height) - 1;
      if (r > 0)
        summary = {summary, ", "};
      if (last == region_first[r])
        summary = {summary, $sformatf("%0d in row %0d", region_worst[r], last)};
      else
        summary = {summary, $sformatf("%0d in rows %0d to %0d", region_worst[r], region_first[r], last)};
    end
    $display("ramp %s: largest |output - input| in columns %0d to %0d: %s; %0d codes in the side columns",
             s.name, RAMP_COLUMN_FIRST, RAMP_COLUMN_LAST, summary, sides);
    if (over > 0)
      fail($sformatf("ramp %s: %0d pixels in rows %0d to %0d differ from the input by more than 1 code, worst %0d at row %0d column %0d",
                     s.name, over, over_first_row, over_last_row, worst, worst_pixel / WIDTH, worst_pixel % WIDTH));
  endtask

  task automatic test_ramps();
    dnr_config_t tall;
    dnr_config_t short_set;
    dnr_stripe   flat;
    dnr_stripe   equal;
    dnr_stripe   different;
    tall = config_set(2);
    short_set = tall;
    short_set.height = 32;
    flat = make_stripe("horizontal_different", short_set.height);
    fill_ramp(flat, 100.0, 7.0, 0.0, 3800.0, -6.0, 0.0);
    equal = make_stripe("planar_equal", tall.height);
    fill_ramp(equal, 150.0, 3.0, 17.0, 150.0, 3.0, 17.0);
    different = make_stripe("planar_different", tall.height);
    fill_ramp(different, 150.0, 3.0, 17.0, 2000.0, -2.0, 13.0);
    flat.add_candidate(short_set, "ramps 32 rows");
    equal.add_candidate(tall, "ramps");
    different.add_candidate(tall, "ramps");
    sink_ready_percent = 90;
    source_bubble_percent = 3;
    program_set(short_set);
    send_stripe(flat);
    wait_row(flat, 4);
    program_set(tall);
    send_stripe(equal);
    send_stripe(different);
    wait_done(flat);
    check_ramp(flat);
    wait_done(equal);
    check_ramp(equal);
    wait_done(different);
    check_ramp(different);
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // noise: flat noise field with fusion on
  // --------------------------------------------------------------------------
  task automatic test_noise();
    dnr_config_t  c;
    dnr_stripe    s;
    dnr_candidate k;
    real          mean;
    real          input_energy;
    real          change_energy;
    c = config_set(3);
    program_set(c);
    s = make_stripe("noise", c.height);
    fill_noise(s, image_random, 1800.0, 2200.0, 12.0, 8.0, 4.0);
    s.add_candidate(c, "noise");
    sink_ready_percent = 100;
    source_bubble_percent = 25;
    odd_row_check = 1'b1;
    send_stripe(s);
    wait_done(s);
    k = s.candidates[0];
    mean = 0.0;
    foreach (s.luma[p])
      mean += real'(s.luma[p]);
    mean /= real'(s.pixels());
    input_energy = 0.0;
    change_energy = 0.0;
    foreach (s.luma[p]) begin
      input_energy += (real'(s.luma[p]) - mean) ** 2;
      change_energy += (real'(s.received[p]) - real'(s.luma[p])) ** 2;
    end
    input_energy /= real'(s.pixels());
    change_energy /= real'(s.pixels());
    $display("noise: input luma variance %0.2f codes^2, mean (output - input)^2 %0.2f codes^2", input_energy,
             change_energy);
    for (int l = 0; l < 4; l++)
      $display("noise: level %0d band energy %0.3f codes^2 (%0.3f of the input), fused energy %0.3f, largest |F| %0d/16",
               l, k.band_energy[l], k.band_energy[l] / input_energy, k.fused_energy[l], k.max_abs_fused[l]);
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // bright_edge: bright luma edge with a strong NIR edge
  // --------------------------------------------------------------------------
  task automatic report_edge(dnr_stripe s);
    int worst;
    int worst_pixel;
    worst = 0;
    worst_pixel = 0;
    foreach (s.luma[p]) begin
      int d;
      d = int'(s.received[p]) - int'(s.luma[p]);
      if (d < 0)
        d = -d;
      if (d > worst) begin
        worst = d;
        worst_pixel = p;
      end
    end
    $display("bright_edge %s: largest |output - input| %0d codes at row %0d column %0d (input %0d, output %0d)",
             s.name, worst, worst_pixel / WIDTH, worst_pixel % WIDTH, s.luma[worst_pixel], s.received[worst_pixel]);
  endtask

  task automatic test_bright_edge();
    dnr_config_t c;
    dnr_stripe   v;
    dnr_stripe   h;
    c = config_set(4);
    program_set(c);
    v = make_stripe("vertical_edge", c.height);
    fill_edge(v, 1'b0, 259, 3000.0, 4000.0, 1000.0, 3500.0, 40.0);
    h = make_stripe("horizontal_edge", c.height);
    fill_edge(h, 1'b1, 13, 2600.0, 4050.0, 600.0, 4000.0, 30.0);
    v.add_candidate(c, "edge");
    h.add_candidate(c, "edge");
    sink_ready_percent = 85;
    source_bubble_percent = 5;
    send_stripe(v);
    send_stripe(h);
    wait_done(v);
    wait_done(h);
    report_edge(v);
    report_edge(h);
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // stripes: two heads back to back, then idle input
  // --------------------------------------------------------------------------
  task automatic test_stripes();
    dnr_config_t x;
    dnr_config_t y;
    dnr_stripe   a1;
    dnr_stripe   b1;
    dnr_stripe   a2;
    bit          error;
    x = config_set(5);
    y = config_set(6);
    a1 = make_stripe("head_a_1", x.height);
    b1 = make_stripe("head_b_1", y.height);
    a2 = make_stripe("head_a_2", x.height);
    fill_scene(a1, image_random, 6.0);
    fill_scene(b1, image_random, 10.0);
    fill_scene(a2, image_random, 6.0);
    a1.add_candidate(x, "A");
    b1.add_candidate(y, "B");
    a2.add_candidate(x, "A");
    sink_ready_percent = 100;
    source_bubble_percent = 0;
    drain_check = 1'b1;
    program_set(x);
    send_stripe(a1);
    send_stripe(b1);
    send_stripe(a2);

    wait_row(a1, 8);
    write_config(y);
    commit(error);
    expect_status_bit(STATUS_PENDING, 1'b1, "COMMIT during head A stripe");
    expect_status_bit(STATUS_ACTIVE, 1'b1, "inside head A stripe");
    wait_row(b1, 8);
    expect_status_bit(STATUS_PENDING, 1'b0, "head B stripe running on its copy");
    write_config(x);
    commit(error);
    wait_done(a1);
    wait_done(b1);
    wait_done(a2);

    // idle input after the last stripe
    wait_core(400);
    expect_status_bit(STATUS_ACTIVE, 1'b0, "idle after the drain");
    expect_status_bit(STATUS_STRIPE_DONE, 1'b1, "after three stripes");
    expect_status_bit(STATUS_LOADED, 1'b1, "after three stripes");
    expect_register(REG_STRIPE_COUNT, 3, 32'hFFFF, "stripes completed");
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // core_reset: rst_core_n alone under traffic and back-pressure
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    dnr_config_t x;
    dnr_config_t z;
    dnr_stripe   s1;
    dnr_stripe   s2;
    dnr_stripe   s3;
    dnr_stripe   s4;
    dnr_stripe   s5;
    dnr_stripe   s6;
    logic [31:0] status;
    int          remaining;
    bit          error;
    x = config_set(5);
    z = config_set(9);
    program_set(x);
    s1 = make_stripe("interrupted_1", x.height);
    s2 = make_stripe("after_reset_1", x.height);
    s3 = make_stripe("after_reset_2", x.height);
    s4 = make_stripe("reset_after_commit", z.height);
    s5 = make_stripe("interrupted_by_pulse", z.height);
    s6 = make_stripe("after_pulse", z.height);
    fill_scene(s1, image_random, 8.0);
    fill_scene(s2, image_random, 8.0);
    fill_scene(s3, image_random, 8.0);
    fill_scene(s4, image_random, 8.0);
    fill_scene(s5, image_random, 8.0);
    fill_scene(s6, image_random, 8.0);
    s1.add_candidate(x, "X");
    s2.add_candidate(x, "X");
    s3.add_candidate(x, "X");
    s4.add_candidate(z, "Z");
    s5.add_candidate(z, "Z");
    s6.add_candidate(z, "Z");
    sink_ready_percent = 60;
    source_bubble_percent = 10;

    // first reset, rest of the stripe offered and discarded
    send_stripe(s1);
    wait_row(s1, 4);
    ahb_ops.delete();
    for (int i = 0; i < 3; i++)
      ahb_push(1'b1, shadow_address(i), config_word(z, i));
    ahb_run();
    ahb_check();
    wait_row(s1, 9);
    wait_core(137);
    fork
      core_reset_pulse(40);
      begin
        wait (rst_core_n == 1'b0);
        wait_core(20);
        read_status(status);
        if (status[STATUS_LOADED] || status[STATUS_ACTIVE])
          fail($sformatf("STATUS %h during rst_core_n, expected LOADED 0 and ACTIVE 0", status));

        // An unbroken run of CONTROL writes holds the copy grant off, so the core still has
        // no set when STATUS is read right behind it.
        wait (rst_core_n == 1'b1);
        ahb_ops.delete();
        for (int i = 0; i < 16; i++)
          ahb_push(1'b1, REG_CONTROL, 32'h0);
        ahb_push(1'b0, REG_STATUS, '0);
        ahb_run();
        ahb_check();
        if (ahb_ops[16].rdata[STATUS_LOADED])
          fail($sformatf("STATUS %h after rst_core_n with the copy held off, expected LOADED 0", ahb_ops[16].rdata));
      end
    join
    remaining = source_queue.size();
    send_stripe(s2);
    wait_row(s2, 0);
    if (discarded != remaining)
      fail($sformatf("%0d of the interrupted stripe's %0d remaining pixels were accepted and discarded",
                     discarded, remaining));
    check_shadow("shadow set after rst_core_n");
    expect_status_bit(STATUS_LOADED, 1'b1, "copy taken after rst_core_n");

    // second reset, next stripe start offered as the reset ends
    wait_row(s2, 11);
    wait_core(301);
    fork
      core_reset_pulse(5);
      begin
        wait (rst_core_n == 1'b0);
        wait_core(2);
        source_queue.delete();
        send_stripe(s3);
      end
    join
    wait_done(s3);

    // reset right after a COMMIT, while the next stripe start waits
    ahb_ops.delete();
    for (int i = 3; i < CONFIG_WORDS; i++)
      ahb_push(1'b1, shadow_address(i), config_word(z, i));
    ahb_run();
    ahb_check();
    commit(error);
    wait_fab(2);
    core_reset_pulse(4);
    send_stripe(s4);

    // The release ends on a low grant before the stripe start is taken, so a COMMIT
    // right behind the start gets OKAY.
    wait (in_index == 4);
    commit(error);
    if (error)
      fail("COMMIT right after the stripe start that followed a copy got ERROR");
    wait_done(s4);

    // Reset pulse between two edges, with the input open and an output beat offered. The
    // port pin is high again at the next edge, so only the synchronized reset stops both.
    send_stripe(s5);
    send_stripe(s6);
    wait_row(s5, 20);
    sink_ready_percent = 100;
    do begin
      @(posedge clk_core);
      #(period_ns * 0.3);
    end while (!m_axis_tvalid || !s_axis_tready);
    rst_core_n = 1'b0;
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.5);
    if (s_axis_tready || m_axis_tvalid)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b one edge after a short rst_core_n pulse, the core should be in reset",
                     s_axis_tready, m_axis_tvalid));
    sink_ready_percent = 60;
    wait_done(s6);
    if (!s1.aborted || !s2.aborted || !s5.aborted)
      fail("an interrupted stripe was not abandoned by the bench");
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // fab_reset: rst_fab_n alone under traffic, access in the first cycle after it
  // --------------------------------------------------------------------------
  task automatic test_fab_reset();
    dnr_config_t x;
    dnr_config_t y;
    dnr_stripe   s1;
    dnr_stripe   s2;
    dnr_stripe   s3;
    x = config_set(5);
    y = random_config(32);
    program_set(x);
    s1 = make_stripe("through_fab_reset", x.height);
    s2 = make_stripe("no_commit_after_reset", x.height);
    s3 = make_stripe("commit_after_reset", y.height);
    fill_scene(s1, image_random, 8.0);
    fill_scene(s2, image_random, 8.0);
    fill_scene(s3, image_random, 8.0);
    s1.add_candidate(x, "X");
    s2.add_candidate(x, "X");
    s3.add_candidate(y, "Y");
    sink_ready_percent = 80;
    source_bubble_percent = 5;
    send_stripe(s1);
    send_stripe(s2);
    wait_row(s1, 10);

    // reset held over four edges, released with the first address phase
    #0.7;
    rst_fab_n = 1'b0;
    mirror_reset();
    wait_fab(4);
    ahb_ops.delete();
    ahb_push(1'b1, REG_THRESHOLD0 + 12'h4, 32'h0000_0ABC);
    ahb_push(1'b0, REG_ID, '0);
    ahb_run(1'b0, 1'b1);
    ahb_check();

    // reset values, and the first write read back
    ahb_ops.delete();
    for (int i = 0; i < 16; i++)
      if (i != 6 && i != 7)
        ahb_push(1'b0, 12'(4 * i), '0);
    ahb_run();
    ahb_check();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].address == REG_STATUS && (ahb_ops[i].rdata & 32'h0000_0701) != 0)
        fail($sformatf("STATUS after rst_fab_n reads %h, PENDING and sticky bits should be 0", ahb_ops[i].rdata));
      if (ahb_ops[i].address == REG_STRIPE_COUNT && ahb_ops[i].rdata != 0)
        fail($sformatf("STRIPE_COUNT after rst_fab_n reads %h", ahb_ops[i].rdata));
    end
    if (mirror[9] != 32'hABC)
      fail("write in the first clk_fab cycle after rst_fab_n was not stored");

    wait_done(s1);
    wait_core(40);
    expect_register(REG_STRIPE_COUNT, 1, 32'hFFFF, "one stripe completed since rst_fab_n");
    expect_status_bit(STATUS_STRIPE_DONE, 1'b1, "stripe drained after rst_fab_n");
    wait_done(s2);
    program_set(y);
    send_stripe(s3);
    wait_done(s3);
    wait_core(40);
    expect_register(REG_STRIPE_COUNT, 3, 32'hFFFF, "three stripes completed since rst_fab_n");
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // backpressure: random sink stalls and input bubbles
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    dnr_config_t c;
    dnr_stripe   s [2];
    dnr_stripe   held;
    int          stopped;
    c = random_config(32);
    $display("backpressure: set %s", config_text(c));
    program_set(c);
    foreach (s[i]) begin
      s[i] = make_stripe($sformatf("backpressure_%0d", i), c.height);
      fill_scene(s[i], image_random, 12.0);
      s[i].add_candidate(c, "random");
      send_stripe(s[i]);
    end
    fork
      begin
        while (!s[1].done) begin
          sink_ready_percent = 10 + test_random.below(90);
          source_bubble_percent = test_random.below(60);
          wait_core(50 + test_random.below(900));
        end
      end
      begin
        wait_done(s[0]);
        wait_done(s[1]);
      end
    join

    // sink held in mid-stripe until the fused level-0 store stops the input
    held = make_stripe("sink_held", c.height);
    fill_scene(held, image_random, 12.0);
    held.add_candidate(c, "random");
    sink_ready_percent = 100;
    source_bubble_percent = 0;
    send_stripe(held);
    wait_row(held, 18);
    sink_ready_percent = 0;
    stopped = 0;
    for (int cycle = 0; cycle < 40000 && stopped < 3000 && in_active; cycle++) begin
      @(posedge clk_core);
      stopped = s_axis_tready ? 0 : stopped + 1;
    end
    if (stopped < 3000)
      fail($sformatf("input not stopped with the sink held at 0%% ready, %0d of %0d pixels accepted", in_position,
                     held.pixels()));
    sink_ready_percent = 70;
    source_bubble_percent = 20;
    wait_done(held);
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // malformed: TLAST early and late, TUSER inside a stripe
  // --------------------------------------------------------------------------
  task automatic expect_line_error(dnr_stripe s, int row, string what);
    wait_row(s, row);
    expect_status_bit(STATUS_LINE_ERROR, 1'b1, what);
    reg_write(REG_STATUS, 32'hFFFF_FEFF);
    expect_status_bit(STATUS_LINE_ERROR, 1'b1, {what, ", W1C of the other bits"});
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, {what, ", then W1C"});
  endtask

  task automatic test_malformed();
    dnr_config_t c;
    dnr_stripe   bad;
    dnr_stripe   good;
    c = random_config(32);
    $display("malformed: set %s", config_text(c));
    program_set(c);
    bad = make_stripe("malformed", c.height);
    good = make_stripe("clean", c.height);
    fill_scene(bad, image_random, 8.0);
    fill_scene(good, image_random, 8.0);
    bad.last_flag[3 * WIDTH + 300] = 1'b1;
    bad.last_flag[7 * WIDTH + 511] = 1'b0;
    bad.last_flag[10 * WIDTH + 4] = 1'b1;
    bad.user_flag[13 * WIDTH + 100] = 1'b1;
    bad.user_flag[20 * WIDTH] = 1'b1;
    bad.last_flag[20 * WIDTH] = 1'b1;
    bad.add_candidate(c, "random");
    good.add_candidate(c, "random");
    sink_ready_percent = 75;
    source_bubble_percent = 10;
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, "before any stripe");
    send_stripe(bad);
    wait_row(bad, 3);
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, "rows 0 to 2 well formed");
    expect_line_error(bad, 5, "TLAST on column 300 of row 3");
    expect_line_error(bad, 9, "no TLAST on row 7");
    expect_line_error(bad, 12, "TLAST on column 4 of row 10");
    expect_line_error(bad, 15, "TUSER on column 100 of row 13");
    expect_line_error(bad, 22, "TUSER and TLAST on column 0 of row 20");
    wait_done(bad);
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, "rows 21 to 31 well formed");
    reg_write(REG_STATUS, 32'h0000_0000);
    send_stripe(good);
    wait_done(good);
    wait_core(20);
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, "after a clean stripe");
    wait_quiet(200);

    // Framing errors behind a W1C of LINE_ERROR
    test_error_after_clear();
  endtask

  // --------------------------------------------------------------------------
  // error_after_clear: a framing error behind a W1C of LINE_ERROR sets it again
  // --------------------------------------------------------------------------
  // Two early TLASTs on an odd row, a gap of clk_core cycles apart, and a W1C of LINE_ERROR that takes
  // effect between them. With 17 the W1C is the transfer right behind the first STATUS read that returns
  // LINE_ERROR; with 15 that is too late, so the W1C is timed from the first error's accepting edge, and
  // the read right behind it shows that it cleared the first error's bit. The first error is held back
  // to set the phase of clk_core against clk_fab, which is swept over the phases that put the W1C
  // between the errors.
  int  clear_gaps [2]   = '{17, 15};
  bit  clear_reacts [2] = '{1'b1, 1'b0};
  int  clear_row        = 11;
  int  clear_column     = 200;
  int  clear_phases     = 3;
  int  clear_hold_limit = 48;

  // second error this long behind the edge at which the W1C takes effect
  real clear_margin_min_ns = 0.2;
  real clear_margin_max_ns = 4.0;

  // For planning alone; the checks take the times of the ports. A framing error's status level rises one
  // clk_core edge behind its accepting edge, and the sticky bit is set at the third clk_fab edge behind that.
  localparam int ERROR_LEVEL_EDGES = 1;
  localparam int STICKY_FAB_EDGES  = 3;

  realtime core_period_ns = 0.0;
  realtime fab_edge_ns    = 0.0;

  // first clk_fab rising edge after t, and the last one at or before t
  function automatic realtime fab_edge_after(realtime t);
    return fab_edge_ns + real'($rtoi((t - fab_edge_ns) / fab_period_ns + 1.0e-6) + 1) * fab_period_ns;
  endfunction

  function automatic realtime fab_edge_at(realtime t);
    return fab_edge_ns + real'($rtoi((t - fab_edge_ns) / fab_period_ns + 1.0e-6)) * fab_period_ns;
  endfunction

  // clk_fab edge at which the W1C takes effect, for a first error accepted at a and the second gap cycles
  // later; 0 where no edge puts it between them
  function automatic realtime planned_clear(realtime a, int gap, bit react);
    realtime level;
    realtime second;
    realtime clear;
    level = a + ERROR_LEVEL_EDGES * core_period_ns;
    second = a + gap * core_period_ns;
    if (react)
      clear = fab_edge_after(level) + (STICKY_FAB_EDGES + 2) * fab_period_ns;
    else
      clear = fab_edge_at(second - clear_margin_min_ns);
    if (clear < fab_edge_after(level) + STICKY_FAB_EDGES * fab_period_ns - 0.001
        || second - clear < clear_margin_min_ns - 0.001 || second - clear > clear_margin_max_ns + 0.001)
      return 0.0;
    return clear;
  endfunction

  // STATUS poller: a read in every clk_fab cycle and one W1C of LINE_ERROR
  bit          poll_react;
  realtime     poll_clear_at;
  int          poll_tail  = 24;
  int          poll_limit = 400;
  int          poll_write;
  realtime     poll_clear_edge;
  realtime     poll_first_set;
  realtime     poll_set_again;
  logic [31:0] poll_behind;

  // With poll_react the first read that returns LINE_ERROR turns the transfer behind it into the W1C; it is
  // already on the bus, so its HWRITE changes at the falling edge where the read data is sampled. Else the
  // W1C takes effect at the clk_fab edge poll_clear_at, once that is set.
  task automatic poll_status();
    int          addr;
    int          data;
    int          cycles;
    bit          write;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    realtime     edge_time;
    ahb_ops.delete();
    poll_write = -1;
    poll_clear_edge = 0.0;
    poll_first_set = 0.0;
    poll_set_again = 0.0;
    poll_behind = 'x;
    data = -1;
    cycles = 0;
    @(posedge clk_fab);
    #(drive_skew);
    ahb_push(1'b0, REG_STATUS, '0);
    addr = 0;
    ahb_address_phase(addr);
    while (addr >= 0 || data >= 0) begin
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      if (poll_react && poll_write < 0 && addr >= 0 && data >= 0 && !ahb_ops[data].write && ready
          && rdata[STATUS_LINE_ERROR]) begin
        poll_write = addr;
        ahb_ops[addr].write = 1'b1;
        ahb_ops[addr].wdata = 32'h0000_0100;
        ahb_address_phase(addr);
      end
      @(posedge clk_fab);
      edge_time = $realtime;
      #(drive_skew);
      cycles++;
      if (!ready) begin
        fail("STATUS transfer with a wait state");
        ahb_address_phase(ahb_ops.size());
        break;
      end
      if (data >= 0) begin
        ahb_ops[data].done = 1'b1;
        ahb_ops[data].error = resp;
        ahb_ops[data].rdata = rdata;
        if (data == poll_write) begin
          poll_clear_edge = edge_time;
        end else if (poll_write >= 0 && data == poll_write + 1) begin
          poll_behind = rdata;
        end else if (rdata[STATUS_LINE_ERROR]) begin
          if ((poll_write < 0 || data < poll_write) && poll_first_set == 0.0)
            poll_first_set = edge_time;
          if (poll_write >= 0 && data > poll_write + 1 && poll_set_again == 0.0)
            poll_set_again = edge_time;
        end
      end
      data = addr;
      if (data >= 0)
        ahb_hwdata = ahb_ops[data].wdata;
      if (addr < 0)
        continue;
      if ((poll_write >= 0 && ahb_ops.size() > poll_write + poll_tail) || cycles > poll_limit) begin
        addr = -1;
        ahb_address_phase(ahb_ops.size());
        continue;
      end
      // a transfer whose address is taken at the next edge ends at the one after it
      write = !poll_react && poll_write < 0 && poll_clear_at > 0.0
              && edge_time + 2.0 * fab_period_ns > poll_clear_at - 0.001;
      if (write && edge_time + 2.0 * fab_period_ns > poll_clear_at + 0.001)
        fail($sformatf("bench: the W1C planned for %0.3f ns was issued too late", poll_clear_at));
      ahb_push(write, REG_STATUS, write ? 32'h0000_0100 : '0);
      addr = ahb_ops.size() - 1;
      if (write)
        poll_write = addr;
      ahb_address_phase(addr);
    end
    if (poll_write < 0)
      fail($sformatf("no W1C of LINE_ERROR within %0d clk_fab cycles of STATUS reads", poll_limit));
    ahb_check(1'b0, "STATUS poll");
  endtask

  // One stripe with two early TLASTs gap cycles apart on clear_row. The pick-th of the phases that put the
  // W1C between them, in rising order of the first clk_fab edge behind the first error's status level;
  // phases gives how many of those the sweep takes.
  task automatic clear_trial(dnr_config_t c, int gap, bit react, int pick, output int phases);
    dnr_stripe   s;
    beat_t       b;
    int          first;
    int          errors_before;
    int          holds [$];
    realtime     offsets [$];
    realtime     start;
    realtime     first_time;
    realtime     second_time;
    realtime     margin;
    int          hold;
    int          cycles_apart;
    logic [31:0] status;
    string       what;
    first = clear_row * WIDTH + clear_column;
    s = make_stripe($sformatf("clear_%0d_%0d", gap, pick), c.height);
    fill_scene(s, image_random, 8.0);
    s.last_flag[first] = 1'b1;
    s.last_flag[first + gap] = 1'b1;
    s.add_candidate(c, "random");
    what = $sformatf("errors %0d cycles apart, phase %0d", gap, pick);
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, {what, ", before the stripe"});
    errors_before = framing_error_time.size();

    // the stripe up to the first error
    stripes.push_back(s);
    for (int p = 0; p < first; p++) begin
      b.data = {12'(s.nir[p]), 12'(s.luma[p])};
      b.user = s.user_flag[p];
      b.last = s.last_flag[p];
      source_queue.push_back(b);
    end
    while (source_queue.size() != 0)
      @(posedge clk_core);
    @(posedge clk_core);
    start = $realtime;
    #(drive_skew);

    // Pixels queued hold cycles after start are offered from the next edge and taken at the one after it.
    // The phases that put the W1C between the errors, each once, in rising order.
    for (int h = 0; h < clear_hold_limit; h++) begin
      realtime a;
      realtime level;
      realtime offset;
      int      k;
      a = start + (h + 2) * core_period_ns;
      if (planned_clear(a, gap, react) == 0.0)
        continue;
      level = a + ERROR_LEVEL_EDGES * core_period_ns;
      offset = fab_edge_after(level) - level;
      k = 0;
      while (k < offsets.size() && offsets[k] < offset - 0.001)
        k++;
      if (k < offsets.size() && offsets[k] < offset + 0.001)
        continue;
      offsets.insert(k, offset);
      holds.insert(k, h);
    end
    phases = (offsets.size() < clear_phases) ? offsets.size() : clear_phases;
    if (phases == 0) begin
      fail($sformatf("%s: no phase within %0d cycles puts the W1C between the errors", what, clear_hold_limit));
      hold = 0;
    end else if (phases == 1) begin
      hold = holds[offsets.size() / 2];
    end else begin
      hold = holds[(pick * (offsets.size() - 1) + (phases - 1) / 2) / (phases - 1)];
    end
    repeat (hold)
      @(posedge clk_core);
    #(drive_skew);

    // the rest of the stripe, with STATUS polled until after the W1C
    poll_react = react;
    poll_clear_at = 0.0;
    for (int p = first; p < s.pixels(); p++) begin
      b.data = {12'(s.nir[p]), 12'(s.luma[p])};
      b.user = s.user_flag[p];
      b.last = s.last_flag[p];
      source_queue.push_back(b);
    end
    fork
      poll_status();
      begin
        longint since;
        since = core_cycle;
        while (framing_error_time.size() == errors_before && core_cycle - since < 1000)
          @(posedge clk_core);
        if (framing_error_time.size() > errors_before && !react) begin
          poll_clear_at = planned_clear(framing_error_time[errors_before], gap, react);
          if (poll_clear_at == 0.0)
            fail($sformatf("%s: no clk_fab edge between the errors for the W1C", what));
        end
      end
    join
    wait_done(s);
    wait_fab(4);
    read_status(status);

    // the case must have been hit: the errors gap cycles apart and the W1C between them, after the first
    // had set LINE_ERROR
    if (framing_error_time.size() != errors_before + 2 || framing_error_position[errors_before] != first
        || framing_error_position[errors_before + 1] != first + gap) begin
      fail($sformatf("%s: case not hit, %0d framing errors accepted, expected 2 at pixels %0d and %0d", what,
                     framing_error_time.size() - errors_before, first, first + gap));
      return;
    end
    first_time = framing_error_time[errors_before];
    second_time = framing_error_time[errors_before + 1];
    cycles_apart = $rtoi((second_time - first_time) / core_period_ns + 0.5);
    margin = second_time - poll_clear_edge;
    $display({$sformatf("error_after_clear: %0d apart, phase %0d of %0d: error 1 at %0.3f ns, W1C at %0.3f ns, ", gap,
                        pick, phases, first_time, poll_clear_edge),
              $sformatf("error 2 at %0.3f ns (%0.3f ns after the W1C), LINE_ERROR read again at %0.3f ns, ",
                        second_time, margin, poll_set_again),
              $sformatf("STATUS %h after the stripe", status)});
    if (cycles_apart != gap)
      fail($sformatf("%s: case not hit, the errors were taken %0d clk_core cycles apart", what, cycles_apart));
    if (poll_write < 0 || poll_clear_edge <= first_time || margin < clear_margin_min_ns - 0.001
        || margin > clear_margin_max_ns + 0.001)
      fail($sformatf("%s: case not hit, the W1C took effect at %0.3f ns, error 1 at %0.3f ns, error 2 at %0.3f ns",
                     what, poll_clear_edge, first_time, second_time));
    if (poll_behind[STATUS_LINE_ERROR] !== 1'b1)
      fail($sformatf("%s: case not hit, the read right behind the W1C returned %h, so LINE_ERROR was not set", what,
                     poll_behind));
    if (react && (poll_first_set == 0.0 || poll_first_set <= first_time))
      fail($sformatf("%s: case not hit, LINE_ERROR first read at %0.3f ns", what, poll_first_set));

    // the rule
    if (!status[STATUS_LINE_ERROR])
      fail($sformatf("%s: STATUS %h after the stripe, LINE_ERROR lost for the error taken %0.3f ns after its W1C",
                     what, status, margin));
    reg_write(REG_STATUS, 32'h0000_0300);
    expect_status_bit(STATUS_LINE_ERROR, 1'b0, {what, ", W1C after the stripe"});
  endtask

  task automatic test_error_after_clear();
    dnr_config_t c;
    realtime     t;
    int          phases;
    c = random_config(32);
    $display("error_after_clear: set %s", config_text(c));
    program_set(c);
    sink_ready_percent = 100;
    source_bubble_percent = 0;
    @(posedge clk_core);
    t = $realtime;
    @(posedge clk_core);
    core_period_ns = $realtime - t;
    @(posedge clk_fab);
    fab_edge_ns = $realtime;
    foreach (clear_gaps[g]) begin
      phases = 1;
      for (int i = 0; i < phases; i++)
        clear_trial(c, clear_gaps[g], clear_reacts[g], i, phases);
    end
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // ahb: register map, ERROR responses, commit rules, STATUS
  // --------------------------------------------------------------------------
  task automatic busy_transfers(string what);
    ahb_ops.delete();
    for (int i = 0; i < 16; i++)
      if (i != 6 && i != 7)
        ahb_push(1'b0, 12'(4 * i), '0);
    ahb_push(1'b1, REG_THRESHOLD0 + 12'hC, 32'h0000_0321);
    ahb_push(1'b1, 12'h018, 32'h1);
    ahb_push(1'b0, REG_THRESHOLD0, '0);
    ahb_push(1'b0, REG_THRESHOLD0 + 12'hC, '0);
    ahb_run();
    ahb_check(1'b0, what);
  endtask

  task automatic test_ahb();
    dnr_config_t p;
    dnr_config_t q;
    dnr_config_t last_okay;
    dnr_config_t mixed;
    dnr_stripe   s [4];
    logic [31:0] status;
    logic [11:0] bad_address [$];
    bit          error;
    int          error_at;

    // reset values
    ahb_ops.delete();
    for (int i = 0; i < 16; i++)
      if (i != 6 && i != 7)
        ahb_push(1'b0, 12'(4 * i), '0);
    ahb_run();
    ahb_check();
    foreach (ahb_ops[i])
      if (ahb_ops[i].address == REG_STATUS && ahb_ops[i].rdata[10:8] != 3'b000)
        fail($sformatf("STATUS after reset reads %h", ahb_ops[i].rdata));

    // every register with patterns
    foreach (mirror[i]) begin
      logic [11:0] address;
      address = 12'(4 * i);
      if (!is_shadow(address))
        continue;
      reg_write(address, 32'hFFFF_FFFF);
      expect_register(address, mirror[i], 32'hFFFF_FFFF, "all ones");
      reg_write(address, 32'h0000_0000);
      expect_register(address, 32'h0, 32'hFFFF_FFFF, "all zeros");
      reg_write(address, 32'hA5C3_5A3C ^ (32'h1111_1111 * i));
      expect_register(address, mirror[i], 32'hFFFF_FFFF, "pattern");
    end
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STRIPE_COUNT, 32'h0000_FFFF);
    ahb_ops.delete();
    ahb_push(1'b0, REG_ID, '0);
    ahb_push(1'b0, REG_CONTROL, '0);
    ahb_push(1'b0, REG_STRIPE_COUNT, '0);
    ahb_run();
    ahb_check();

    // ERROR responses change nothing
    bad_address = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h012,
                    12'h023, 12'h036};
    foreach (bad_address[i]) begin
      ahb_ops.delete();
      ahb_push(1'b1, bad_address[i], 32'hFFFF_FFFF);
      ahb_push(1'b0, bad_address[i], '0);
      ahb_run();
      ahb_check();
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_ops.delete();
      ahb_push(1'b1, REG_THRESHOLD0, 32'h0000_0F0F, 3'(size));
      ahb_push(1'b0, REG_THRESHOLD0, '0, 3'(size));
      ahb_push(1'b1, REG_CONTROL, 32'h1, 3'(size));
      ahb_run();
      ahb_check();
    end
    check_shadow("after ERROR transfers");
    expect_status_bit(STATUS_PENDING, 1'b0, "COMMIT with a bad size ignored");

    // transfer behind an ERROR, cancelled and not cancelled
    ahb_ops.delete();
    ahb_push(1'b1, 12'h018, 32'h1);
    ahb_push(1'b1, REG_THRESHOLD0 + 12'h8, 32'h0000_05A5);
    ahb_run(1'b1);
    if (ahb_ops[1].done)
      fail("bench: cancelled transfer completed");
    ahb_check();
    check_shadow("transfer cancelled behind an ERROR");
    ahb_ops.delete();
    ahb_push(1'b0, 12'h01C, '0);
    ahb_push(1'b1, REG_THRESHOLD0 + 12'h8, 32'h0000_05A5);
    ahb_run();
    ahb_check();
    check_shadow("transfer behind an ERROR");

    // CONTROL with bit 0 clear commits nothing
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    wait_fab(1);
    expect_status_bit(STATUS_PENDING, 1'b0, "CONTROL write without COMMIT");

    // stripe 0 under P, with PENDING seen after the commit
    p = config_set(7);
    q = config_set(8);
    foreach (s[i]) begin
      s[i] = make_stripe($sformatf("ahb_%0d", i), 32);
      fill_scene(s[i], image_random, 8.0);
    end
    s[0].add_candidate(p, "P");
    s[1].add_candidate(p, "P");
    s[2].add_candidate(q, "Q");
    mixed = q;
    mixed.fusion_enable = p.fusion_enable;
    s[3].add_candidate(q, "Q");
    s[3].add_candidate(mixed, "Q with P's FUSION_ENABLE");
    sink_ready_percent = 90;
    source_bubble_percent = 5;
    write_config(p);
    commit(error);
    wait_fab(1);
    expect_status_bit(STATUS_PENDING, 1'b1, "just after COMMIT");
    wait_fab(8);
    send_stripe(s[0]);
    send_stripe(s[1]);
    wait_row(s[0], 6);
    read_status(status);
    if (status[STATUS_PENDING] || !status[STATUS_LOADED] || !status[STATUS_ACTIVE])
      fail($sformatf("STATUS %h inside the first stripe, expected PENDING 0, LOADED 1, ACTIVE 1", status));

    // shadow writes without COMMIT reach no stripe
    write_config(q);
    wait_row(s[1], 4);
    expect_status_bit(STATUS_PENDING, 1'b0, "shadow writes without COMMIT");

    // COMMIT during a stripe takes effect after its drain
    commit(error);
    for (int i = 0; i < 3; i++) begin
      wait_core(500);
      expect_status_bit(STATUS_PENDING, 1'b1, "COMMIT during a stripe");
    end
    wait_done(s[0]);
    wait_done(s[1]);
    send_stripe(s[2]);
    wait_done(s[2]);
    wait_core(40);
    read_status(status);
    if ((status & STATUS_DEFINED) != 32'h0000_0202)
      fail($sformatf("STATUS %h after three stripes and idle, expected 00000202", status));
    expect_register(REG_STRIPE_COUNT, 3, 32'hFFFF, "stripes completed");

    // W1C with a read behind it
    ahb_ops.delete();
    ahb_push(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    ahb_push(1'b0, REG_STATUS, '0);
    ahb_push(1'b0, REG_STATUS, '0);
    ahb_run();
    ahb_check();
    if (!ahb_ops[1].rdata[STATUS_STRIPE_DONE])
      fail($sformatf("read right behind the W1C write returned %h, expected the value before the clear",
                     ahb_ops[1].rdata));
    if (ahb_ops[2].rdata[STATUS_STRIPE_DONE] || !ahb_ops[2].rdata[STATUS_LOADED])
      fail($sformatf("STATUS %h after W1C, expected STRIPE_DONE 0 and LOADED 1", ahb_ops[2].rdata));

    // COMMIT while the copy runs: a FUSION_ENABLE write and a COMMIT in turn
    ahb_ops.delete();
    for (int i = 0; i < 60; i++) begin
      ahb_push(1'b1, REG_FUSION_ENABLE, config_word((i % 2 == 0) ? mixed : q, 1));
      ahb_push(1'b1, REG_CONTROL, 32'h1);
    end
    fork
      begin
        ahb_run(1'b1);
        ahb_check(1'b1);
      end
      begin
        wait_fab(6);
        send_stripe(s[3]);
      end
    join
    error_at = -1;
    foreach (ahb_ops[i])
      if (ahb_ops[i].done && ahb_ops[i].error) begin
        error_at = i;
        break;
      end
    last_okay = q;
    if (error_at < 0) begin
      fail("no COMMIT got ERROR while the copy was running");
    end else begin
      if (error_at >= 2 && ((error_at / 2) % 2 == 1))
        last_okay = mixed;
      $display("ahb: COMMIT %0d of the sequence got ERROR, the stripe must run on set %s", error_at / 2,
               s[3].candidates[config_equal(last_okay, q) ? 0 : 1].label);
      wait_fab(2);
      expect_status_bit(STATUS_COMMIT_ERROR, 1'b1, "COMMIT that got ERROR");
      reg_write(REG_STATUS, 32'h0000_0400);
      expect_status_bit(STATUS_COMMIT_ERROR, 1'b0, "COMMIT_ERROR after W1C");
    end
    // transfers stay bounded while the output is held back
    wait_row(s[3], 12);
    sink_ready_percent = 0;
    wait_core(2000);
    busy_transfers("sink held");
    sink_ready_percent = 90;
    wait_done(s[3]);
    if (error_at >= 0 && s[3].matched >= 0 && !config_equal(s[3].candidates[s[3].matched].configuration, last_okay))
      fail("stripe after the refused COMMIT did not run on the set of the last COMMIT that got OKAY");
    wait_core(40);
    expect_status_bit(STATUS_PENDING, 1'b0, "after the refused COMMIT and the stripe");

    // and while rst_core_n is held
    rst_core_n = 1'b0;
    wait_core(20);
    busy_transfers("rst_core_n held");
    expect_register(REG_STRIPE_COUNT, 4, 32'hFFFF, "stripes completed, core in reset");
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
    wait_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // commit_sweep: COMMIT moved across stripe starts
  // --------------------------------------------------------------------------
  // offsets in clk_fab cycles from the end of the previous stripe's drain
  int sweep_stripes = 10;
  int sweep_offsets [$] = '{-6, -2, 0, 1, 2, 3, 4, 6};

  // three sets in turn, so the sets before and after a boundary and the one before those all differ
  task automatic test_commit_sweep();
    dnr_config_t sets [3];
    string       labels [3];
    dnr_stripe   s [$];
    int          effective;
    int          old_set [$];
    int          new_set [$];
    realtime     drain;
    bit          error;
    bit          started;
    sets[0] = config_set(7);
    sets[1] = config_set(8);
    sets[2] = config_set(10);
    labels = '{"P", "Q", "R"};
    for (int i = 0; i < sweep_stripes; i++) begin
      s.push_back(make_stripe($sformatf("sweep_%0d", i), 32));
      fill_scene(s[i], image_random, 8.0);
    end
    s[0].add_candidate(sets[0], labels[0]);
    s[1].add_candidate(sets[1], labels[1]);
    old_set = '{0, 1};
    new_set = '{0, 1};
    sink_ready_percent = 100;
    source_bubble_percent = 0;
    program_set(sets[0]);
    foreach (s[i])
      send_stripe(s[i]);

    // stripe 1 committed well inside stripe 0; its drain gives the time of every later one
    wait_row(s[0], 16);
    write_config(sets[1]);
    commit(error);
    effective = 1;
    wait_row(s[1], 0);
    drain = real'(s[0].end_cycle - s[0].last_in_cycle) * period_ns;
    $display("commit_sweep: drain of %0d clk_core cycles, next stripe start after %0d cycles with a copy",
             s[0].end_cycle - s[0].last_in_cycle, s[1].start_cycle - s[0].last_in_cycle);

    // later boundaries swept in clk_fab cycles around the copy
    for (int b = 2; b < sweep_stripes; b++) begin
      int      offset;
      int      target;
      realtime when;
      target = (effective + 1) % 3;
      offset = sweep_offsets[(b - 2) % sweep_offsets.size()];
      write_config(sets[target]);
      while (s[b - 1].last_in_cycle == 0)
        @(posedge clk_core);
      when = s[b - 1].last_in_time + drain + offset * fab_period_ns - 2.0 * fab_period_ns;
      if (when > $realtime)
        #(when - $realtime);
      commit(error, 1'b1);
      started = (s[b].start_cycle != 0);
      if (s[b].received_count != 0)
        fail($sformatf("bench: stripe %0d left before its sets were known", b));
      s[b].add_candidate(sets[effective], labels[effective]);
      old_set.push_back(effective);
      if (error) begin
        new_set.push_back(effective);
        reg_write(REG_STATUS, 32'h0000_0400);
      end else begin
        s[b].add_candidate(sets[target], labels[target]);
        new_set.push_back(target);
        effective = target;
      end
      $display("commit_sweep: boundary %0d, offset %0d clk_fab cycles, COMMIT %s, %s the stripe start",
               b, offset, error ? "ERROR" : "OKAY", started ? "after" : "before");
    end
    foreach (s[i])
      wait_done(s[i]);

    foreach (s[i])
      if (s[i].matched >= 0)
        $display("commit_sweep: stripe %0d ran on set %s", i, s[i].candidates[s[i].matched].label);
    wait_quiet(200);
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  real watchdog_us = 600.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL  no +test=NAME given");
      errors++;
      finish_bench();
    end
    void'($value$plusargs("seed=%d", seed));
    image_random = new(seed, 1);
    source_random = new(seed, 2);
    sink_random = new(seed, 3);
    test_random = new(seed, 4);
    $readmemh("tests/cases/dnr_configs.hex", config_table);
    if (config_table[0] === 'x) begin
      fail("tests/cases/dnr_configs.hex could not be read");
      finish_bench();
    end
    case (test_name)
      "commit_sweep", "core_reset", "ahb", "backpressure": watchdog_us = 1200.0;
      default: watchdog_us = 600.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    power_on_reset();
    case (test_name)
      "workload":          test_workload();
      "identity":          test_identity();
      "ramps":             test_ramps();
      "noise":             test_noise();
      "bright_edge":       test_bright_edge();
      "stripes":           test_stripes();
      "core_reset":        test_core_reset();
      "fab_reset":         test_fab_reset();
      "backpressure":      test_backpressure();
      "malformed":         test_malformed();
      "error_after_clear": test_error_after_clear();
      "ahb":               test_ahb();
      "commit_sweep":      test_commit_sweep();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (stripes[i])
      if (!stripes[i].aborted && !stripes[i].done)
        fail($sformatf("stripe %0d (%s) never left completely", i, stripes[i].name));
    if (source_queue.size() != 0)
      fail($sformatf("%0d input pixels were never accepted", source_queue.size()));
    finish_bench();
  end

endmodule
