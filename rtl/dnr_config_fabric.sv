// ============================================================================
// dnr_config_fabric.sv : committed configuration set and copy grant
// ============================================================================

module dnr_config_fabric (
  input  logic             clock,
  input  logic             reset_n,

  // Register file
  input  logic             commit,
  input  logic             control_access,
  input  logic [11:0]      shadow_height,
  input  logic [3:0]       shadow_fusion_enable,
  input  logic [3:0][11:0] shadow_threshold,
  input  logic [15:0][7:0] shadow_energy_table,
  output logic             config_pending,

  // Copy handshake
  input  logic             config_request,
  output logic             config_grant,
  output logic             config_new,

  // Committed set
  output logic [11:0]      committed_height,
  output logic [3:0]       committed_fusion_enable,
  output logic [3:0][11:0] committed_threshold,
  output logic [15:0][7:0] committed_energy_table
);

  logic        request_synced;
  logic        grant_next;
  logic [11:4] committed_groups;

  // Request synchronizer
  dnr_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (config_request),
    .data_out (request_synced)
  );

  // Grant
  // The grant does not rise in the address phase of a CONTROL write. That
  // write was answered OKAY on a low grant, so its commit lands at the next
  // edge, and the set must not change after the grant has risen.
  assign grant_next = request_synced & (config_grant | ~control_access);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_grant <= 1'b0;
    end else begin
      config_grant <= grant_next;
    end
  end

  // New mark
  // A commit on the edge where the grant rises is taken by that copy, so the
  // rising grant wins.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_new <= 1'b0;
    end else if (grant_next & ~config_grant) begin
      config_new <= 1'b0;
    end else if (commit) begin
      config_new <= 1'b1;
    end
  end

  assign config_pending = config_new | config_grant;

  // Committed set
  // The height is kept in whole groups of 16 rows
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      committed_groups <= 8'h87;
      committed_fusion_enable <= '0;
      committed_threshold <= '0;
      committed_energy_table <= {16{8'h80}};
    end else if (commit) begin
      committed_groups <= shadow_height[11:4];
      committed_fusion_enable <= shadow_fusion_enable;
      committed_threshold <= shadow_threshold;
      committed_energy_table <= shadow_energy_table;
    end
  end

  assign committed_height = {committed_groups, 4'b0000};

endmodule
