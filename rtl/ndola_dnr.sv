// ============================================================================
// ndola_dnr.sv : color/NIR pyramid noise reducer, top level
// ============================================================================

module ndola_dnr (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  // Pixel in, AXI4-Stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Pixel out, AXI4-Stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // Control, AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_reset_n;
  logic port_gate_n;
  logic engine_clock;
  logic engine_clock_enable;

  dnr_clock_control u_clock_control (
    .clock                (clk_core),
    .reset_in_n           (rst_core_n),
    .test_mode            (test_mode),
    .scan_enable          (scan_en),
    .engine_enable        (engine_clock_enable),
    .reset_n              (core_reset_n),
    .synchronized_reset_n (port_gate_n),
    .engine_clock         (engine_clock)
  );

  // ==========================================================================
  // Control on clk_fab
  // ==========================================================================
  logic             commit;
  logic             control_access;
  logic [11:0]      shadow_height;
  logic [3:0]       shadow_fusion_enable;
  logic [3:0][11:0] shadow_threshold;
  logic [15:0][7:0] shadow_energy_table;
  logic             config_pending;
  logic             config_request;
  logic             config_grant;
  logic             config_new;
  logic [11:0]      committed_height;
  logic [3:0]       committed_fusion_enable;
  logic [3:0][11:0] committed_threshold;
  logic [15:0][7:0] committed_energy_table;
  logic             status_loaded;
  logic             status_active;
  logic             line_error_event;
  logic             stripe_done_event;
  logic [15:0]      stripe_count;
  logic             loaded_level;
  logic             active_level;
  logic             line_error_level;
  logic             stripe_done_level;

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
    .shadow_height        (shadow_height),
    .shadow_fusion_enable (shadow_fusion_enable),
    .shadow_threshold     (shadow_threshold),
    .shadow_energy_table  (shadow_energy_table),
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
    .shadow_height           (shadow_height),
    .shadow_fusion_enable    (shadow_fusion_enable),
    .shadow_threshold        (shadow_threshold),
    .shadow_energy_table     (shadow_energy_table),
    .config_pending          (config_pending),
    .config_request          (config_request),
    .config_grant            (config_grant),
    .config_new              (config_new),
    .committed_height        (committed_height),
    .committed_fusion_enable (committed_fusion_enable),
    .committed_threshold     (committed_threshold),
    .committed_energy_table  (committed_energy_table)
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
  // Configuration copy and status on clk_core
  // ==========================================================================
  logic             stripe_boundary;
  logic             config_ready;
  logic             config_loaded;
  logic [11:0]      stripe_height;
  logic [3:0]       fusion_enable;
  logic [3:0][11:0] threshold;
  logic [15:0][7:0] energy_table;
  logic             stripe_active;
  logic             line_error;
  logic             stripe_done;

  dnr_config_core u_config_core (
    .clock                   (clk_core),
    .reset_n                 (core_reset_n),
    .stripe_boundary         (stripe_boundary),
    .config_ready            (config_ready),
    .config_loaded           (config_loaded),
    .stripe_height           (stripe_height),
    .fusion_enable           (fusion_enable),
    .threshold               (threshold),
    .energy_table            (energy_table),
    .config_request          (config_request),
    .config_grant            (config_grant),
    .config_new              (config_new),
    .committed_height        (committed_height),
    .committed_fusion_enable (committed_fusion_enable),
    .committed_threshold     (committed_threshold),
    .committed_energy_table  (committed_energy_table)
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

  // ==========================================================================
  // Pixel path
  // ==========================================================================
  logic core_tready;
  logic core_tvalid;

  dnr_core u_core (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .engine_clock        (engine_clock),
    .engine_clock_enable (engine_clock_enable),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (core_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .m_axis_tvalid       (core_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .config_ready        (config_ready),
    .config_height       (stripe_height),
    .fusion_enable       (fusion_enable),
    .threshold           (threshold),
    .energy_table        (energy_table),
    .stripe_boundary     (stripe_boundary),
    .stripe_active       (stripe_active),
    .line_error          (line_error),
    .stripe_done         (stripe_done)
  );

  // The synchronizer's flops clear as rst_core_n falls, so the gate closes in
  // the cycle that a core reset begins and stays closed until the core is
  // released, also after a pulse shorter than a cycle. The gate takes the
  // second flop ahead of the test-mode select, which keeps the select's delay
  // off the timed path from rst_core_n to the two outputs. Taking rst_core_n
  // here as well let synthesis share it into the core's reset logic, where it
  // became an unsynchronized path to the registers.
  assign s_axis_tready = core_tready & port_gate_n;
  assign m_axis_tvalid = core_tvalid & port_gate_n;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
