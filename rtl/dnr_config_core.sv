// ============================================================================
// dnr_config_core.sv : core copy of the committed configuration set
// ============================================================================

module dnr_config_core (
  input  logic             clock,
  input  logic             reset_n,

  // Input stage
  input  logic             stripe_boundary,
  output logic             config_ready,
  output logic             config_loaded,

  // Configuration in use
  output logic [11:0]      stripe_height,
  output logic [3:0]       fusion_enable,
  output logic [3:0][11:0] threshold,
  output logic [15:0][7:0] energy_table,

  // Copy handshake
  output logic             config_request,
  input  logic             config_grant,
  input  logic             config_new,

  // Committed set, held while granted
  input  logic [11:0]      committed_height,
  input  logic [3:0]       committed_fusion_enable,
  input  logic [3:0][11:0] committed_threshold,
  input  logic [15:0][7:0] committed_energy_table
);

  // The grant is watched for this many cycles after the load. A fabric reset
  // in that window drops the grant, and the copy is taken again.
  localparam logic [1:0] WATCH_LAST = 2'd3;

  // After a core reset no request is raised for 15 cycles (13.3 ns). The
  // fabric then sees the aborted request fall, and a grant still on its way
  // for it has reached the grant synchronizer.
  localparam logic [3:0] SETTLE_LAST = 4'd15;

  logic        grant_synced;
  logic        new_synced;
  logic        releasing;
  logic [1:0]  copy_count;
  logic [3:0]  settle_count;
  logic        copy_start;
  logic        copy_load;
  logic [11:4] height;

  // Synchronizers
  // No reset, so that after a core reset the grant of the interrupted copy
  // is still seen and waited out.
  dnr_sync u_grant_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (config_grant),
    .data_out (grant_synced)
  );

  dnr_sync u_new_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (config_new),
    .data_out (new_synced)
  );

  // Settling after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (settle_count != SETTLE_LAST) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Copy control
  assign copy_start = stripe_boundary & ~config_request & ~releasing & ~grant_synced
                    & (settle_count == SETTLE_LAST) & (~config_loaded | new_synced);
  assign copy_load = config_request & grant_synced & (copy_count == 2'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_request <= 1'b0;
      releasing <= 1'b0;
      config_loaded <= 1'b0;
      copy_count <= '0;
    end else if (copy_start) begin
      config_request <= 1'b1;
      copy_count <= '0;
    end else if (config_request) begin
      if (!grant_synced) begin
        copy_count <= '0;
      end else if (copy_count == WATCH_LAST) begin
        config_request <= 1'b0;
        releasing <= 1'b1;
        config_loaded <= 1'b1;
      end else begin
        copy_count <= copy_count + 1'b1;
      end
    end else if (releasing && !grant_synced) begin
      releasing <= 1'b0;
    end
  end

  assign config_ready = config_loaded & ~config_request & ~releasing & ~new_synced;

  // Configuration copy
  // No reset: the set is held through a core reset, and a copy always comes
  // before the next stripe.
  always_ff @(posedge clock) begin
    if (copy_load) begin
      height <= committed_height[11:4];
      fusion_enable <= committed_fusion_enable;
      threshold <= committed_threshold;
      energy_table <= committed_energy_table;
    end
  end

  assign stripe_height = {height, 4'b0000};

endmodule
