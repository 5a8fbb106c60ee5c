// ============================================================================
// dnr_ahb_slave.sv : AHB-Lite register file on clk_fab
// ============================================================================

module dnr_ahb_slave (
  input  logic             clock,
  input  logic             reset_n,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,

  // Shadow set and commit
  output logic [11:0]      shadow_height,
  output logic [3:0]       shadow_fusion_enable,
  output logic [3:0][11:0] shadow_threshold,
  output logic [15:0][7:0] shadow_energy_table,
  output logic             commit,
  output logic             control_access,
  input  logic             config_grant,
  input  logic             config_pending,

  // Status
  input  logic             status_loaded,
  input  logic             status_active,
  input  logic             line_error_event,
  input  logic             stripe_done_event,
  input  logic [15:0]      stripe_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [3:0]  INDEX_ID            = 4'd0;
  localparam logic [3:0]  INDEX_CONTROL       = 4'd1;
  localparam logic [3:0]  INDEX_STATUS        = 4'd2;
  localparam logic [3:0]  INDEX_STRIPE_COUNT  = 4'd3;
  localparam logic [3:0]  INDEX_GEOMETRY      = 4'd4;
  localparam logic [3:0]  INDEX_FUSION_ENABLE = 4'd5;
  localparam logic [3:0]  INDEX_THRESHOLD     = 4'd8;
  localparam logic [3:0]  INDEX_ENERGY_TABLE  = 4'd12;

  localparam logic [15:0] ID_DESIGN           = 16'h4E44;
  localparam logic [15:0] ID_REVISION         = 16'h0102;
  localparam logic [2:0]  SIZE_WORD           = 3'd2;

  // ==========================================================================
  // Address phase
  // ==========================================================================
  logic       transfer;
  logic [3:0] index;
  logic       mapped;
  logic       commit_refused;
  logic       error;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[5:2];

  // Offsets 0x018 and 0x01C are holes in the map
  assign mapped = (ahb_haddr[11:6] == '0) & (ahb_haddr[1:0] == 2'b00)
                & (index != 4'd6) & (index != 4'd7);

  // The response is registered before HWDATA is valid, so every write to
  // CONTROL is refused while the grant is high.
  assign commit_refused = ahb_hwrite & (index == INDEX_CONTROL) & config_grant;

  assign error = ~mapped | (ahb_hsize != SIZE_WORD) | commit_refused;

  assign control_access = transfer & ahb_hwrite & mapped & (index == INDEX_CONTROL);

  // ==========================================================================
  // Data phase
  // ==========================================================================
  logic       write_valid;
  logic [3:0] write_index;
  logic       refused_valid;
  logic       write_geometry;
  logic       write_fusion_enable;
  logic [3:0] write_threshold;
  logic [3:0] write_energy_table;
  logic [2:0] status_clear;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      refused_valid <= 1'b0;
    end else begin
      write_valid <= transfer & ahb_hwrite & ~error;
      write_index <= index;
      refused_valid <= transfer & mapped & (ahb_hsize == SIZE_WORD) & commit_refused;
    end
  end

  // Two-cycle ERROR response
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= ~(transfer & error);
      ahb_hresp <= (transfer & error) | ~ahb_hreadyout;
    end
  end

  // Write strobes
  assign write_geometry = write_valid & (write_index == INDEX_GEOMETRY);
  assign write_fusion_enable = write_valid & (write_index == INDEX_FUSION_ENABLE);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_threshold[i] = write_valid & (write_index == INDEX_THRESHOLD + 4'(i));
      write_energy_table[i] = write_valid & (write_index == INDEX_ENERGY_TABLE + 4'(i));
    end
  end

  assign commit = write_valid & (write_index == INDEX_CONTROL) & ahb_hwdata[0];
  assign status_clear = (write_valid & (write_index == INDEX_STATUS)) ? ahb_hwdata[10:8] : 3'b000;

  // ==========================================================================
  // Shadow set
  // ==========================================================================
  // The height is kept in whole groups of 16 rows, 2160 being 135 groups
  logic [11:4]      height;
  logic [11:4]      height_next;
  logic [3:0]       fusion_enable_next;
  logic [3:0][11:0] threshold_next;
  logic [15:0][7:0] energy_table_next;

  always_comb begin
    height_next = write_geometry ? ahb_hwdata[11:4] : height;
    fusion_enable_next = write_fusion_enable ? ahb_hwdata[3:0] : shadow_fusion_enable;
    for (int i = 0; i < 4; i++) begin
      threshold_next[i] = write_threshold[i] ? ahb_hwdata[11:0] : shadow_threshold[i];
      for (int j = 0; j < 4; j++) begin
        energy_table_next[4*i+j] = write_energy_table[i] ? ahb_hwdata[8*j +: 8]
                                                          : shadow_energy_table[4*i+j];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      height <= 8'h87;
      shadow_fusion_enable <= '0;
      shadow_threshold <= '0;
      shadow_energy_table <= {16{8'h80}};
    end else begin
      height <= height_next;
      shadow_fusion_enable <= fusion_enable_next;
      shadow_threshold <= threshold_next;
      shadow_energy_table <= energy_table_next;
    end
  end

  assign shadow_height = {height, 4'b0000};

  // ==========================================================================
  // Status
  // ==========================================================================
  logic line_error;
  logic stripe_done;
  logic commit_error;

  // An event in the cycle of its clear stays set
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_error <= 1'b0;
      stripe_done <= 1'b0;
      commit_error <= 1'b0;
    end else begin
      line_error <= (line_error & ~status_clear[0]) | line_error_event;
      stripe_done <= (stripe_done & ~status_clear[1]) | stripe_done_event;
      commit_error <= (commit_error & ~status_clear[2]) | (refused_valid & ahb_hwdata[0]);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // A read right behind a write to the same shadow register returns the new
  // value. STATUS returns its value from before a clear in the same edge.
  logic [31:0] read_value;
  logic [15:0] revision;

  // Kept apart from the read multiplexer, so that metal alone changes it
  (* keep_hierarchy = "true", dont_touch = "true" *)
  dnr_revision #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (index)
        INDEX_ID:            read_value = {ID_DESIGN, revision};
        INDEX_STATUS:        read_value = {21'd0, commit_error, stripe_done, line_error, 5'd0,
                                           status_active, status_loaded, config_pending};
        INDEX_STRIPE_COUNT:  read_value = {16'd0, stripe_count};
        INDEX_GEOMETRY:      read_value = {20'd0, height_next, 4'd0};
        INDEX_FUSION_ENABLE: read_value = {28'd0, fusion_enable_next};
        4'd8, 4'd9, 4'd10, 4'd11:
                             read_value = {20'd0, threshold_next[index[1:0]]};
        4'd12, 4'd13, 4'd14, 4'd15:
                             read_value = {energy_table_next[4*index[1:0]+3],
                                           energy_table_next[4*index[1:0]+2],
                                           energy_table_next[4*index[1:0]+1],
                                           energy_table_next[4*index[1:0]]};
        default:             read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ahb_hrdata <= '0;
    end else if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
