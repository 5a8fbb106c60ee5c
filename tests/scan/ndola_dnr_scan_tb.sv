// ============================================================================
// ndola_dnr_scan_tb.sv : scan shift flush of every chain
// ============================================================================

module ndola_dnr_scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int      CHAINS      = 8;
  localparam realtime HALF_PERIOD = 5.0;
  localparam int      CHECK_BITS  = 64;
  localparam int      MAX_REPORTS = 4;

  // Stream order, first bit shifted first: marker, chain number in
  // Manchester code, then 0011 repeated. Against a 64-bit window no other
  // chain, no length from 62 longer to any shorter and no wrong parity gives
  // the same bits.
  localparam logic [0:4] MARKER  = 5'b11101;
  localparam logic [0:3] PATTERN = 4'b0011;
  localparam int         TAG     = 6;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic        clk_fab  = 1'b0;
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

  // Both clocks at 100 MHz in shift mode
  always #HALF_PERIOD clk_core = ~clk_core;
  always #HALF_PERIOD clk_fab  = ~clk_fab;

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
  // Chain table
  // ==========================================================================
  // Two words a chain (length, parity), written by the chain tracer
  logic [31:0] chain_words [2*CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  int          longest;

  task automatic read_chains();
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    foreach (chain_words[index]) begin
      chain_words[index] = 'x;
    end
    $readmemh(path, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown({chain_words[2*chain], chain_words[2*chain+1]}) || chain_words[2*chain] == 0
          || chain_words[2*chain+1] > 1) begin
        $fatal(1, "%s: no valid length and parity for chain %0d", path, chain);
      end
      length[chain] = int'(chain_words[2*chain]);
      parity[chain] = chain_words[2*chain+1][0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // ==========================================================================
  // Flush stream
  // ==========================================================================
  function automatic logic flush_bit(int chain, int index);
    logic [2:0] number;
    if (index < $bits(MARKER)) begin
      return MARKER[index];
    end
    index -= $bits(MARKER);
    number = 3'(chain);
    if (index < TAG) begin
      return number[2 - index / 2] ^ index[0];
    end
    return PATTERN[(index - TAG) % $bits(PATTERN)];
  endfunction

  function automatic void drive_inputs(int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = flush_bit(chain, index);
    end
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int passed = 0;
  int failed = 0;

  // After `shifts` rising edges a chain of length L shows stream bit
  // shifts - L at scan_out, complemented where its parity is odd
  task automatic check_outputs(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (shifts < length[chain]) begin
        continue;
      end
      expected = flush_bit(chain, shifts - length[chain]) ^ parity[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
        if (unknowns[chain] + mismatches[chain] <= MAX_REPORTS) begin
          $display("FAIL chain %0d: scan_out is %b after %0d shifts, expected %b", chain,
                   scan_out[chain], shifts, expected);
        end
      end else if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (unknowns[chain] + mismatches[chain] <= MAX_REPORTS) begin
          $display("FAIL chain %0d: scan_out is %b after %0d shifts, expected %b (stream bit %0d)",
                   chain, scan_out[chain], shifts, expected, shifts - length[chain]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  initial begin
    int total;

    // Shift mode, resets held inactive
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_core_n    = 1'b1;
    rst_fab_n     = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = '0;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = '0;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, parity %0d", chain, length[chain], parity[chain]);
    end

    // All chains at once
    total = longest + CHECK_BITS;
    drive_inputs(0);
    for (int shifts = 1; shifts <= total; shifts++) begin
      @(negedge clk_core);
      check_outputs(shifts);
      drive_inputs(shifts);
    end

    // Verdict per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] >= CHECK_BITS && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: length %0d, parity %0d, %0d bits checked", chain, length[chain],
                 parity[chain], checked[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: length %0d, parity %0d, %0d bits checked, %0d wrong, %0d unknown",
                 chain, length[chain], parity[chain], checked[chain], mismatches[chain],
                 unknowns[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
