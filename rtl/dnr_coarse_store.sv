// ============================================================================
// dnr_coarse_store.sv : level-1 and level-2/3 row stores
// ============================================================================

module dnr_coarse_store #(
  parameter int PREDICT_DEPTH = 4,
  parameter int WINDOW_DEPTH  = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  stripe_start,
  input  logic [11:0]           stripe_height,

  // Prediction rows, level 0 to 3
  input  logic [3:0]            predict_reserve,
  output logic [3:0][63:0]      predict_head,
  output logic [3:0][4:0]       predict_unreserved,

  // Column words of the coarse windows, level 1 to 3
  input  logic [3:1]            window_reserve,
  output logic [3:1][127:0]     window_head,
  output logic [3:1][4:0]       window_unreserved,

  // Collapsed level-3 rows for the level-2 collapse
  input  logic                  collapse_reserve,
  output logic [31:0]           collapse_head,
  output logic [4:0]            collapse_unreserved,

  // Writes
  input  logic [3:1]            writeback_valid,
  input  logic [3:1][127:0]     writeback_data,
  input  logic                  residual_valid,
  input  logic [31:0]           residual_value,
  input  logic                  collapsed_valid,
  input  logic [15:0]           collapsed_value
);

  // Word map of the level-2/3 store
  localparam int LEVEL3_BASE    = 128;
  localparam int RESIDUAL_BASE  = 192;
  localparam int COLLAPSED_BASE = 224;

  logic [11:0] height1;
  logic [11:0] height2;
  logic [11:0] height3;

  assign height1 = stripe_height >> 1;
  assign height2 = stripe_height >> 2;
  assign height3 = stripe_height >> 3;

  logic [127:0] level1_read_data;
  logic [127:0] level23_read_data;

  // ==========================================================================
  // Write counters and write-back addresses
  // ==========================================================================

  logic [19:0] level1_writes;
  logic [19:0] level2_writes;
  logic [19:0] level3_writes;
  logic [15:0] residual_writes;
  logic [15:0] collapsed_writes;
  logic [7:0]  level1_column;
  logic [6:0]  level2_column;
  logic [5:0]  level3_column;

  // ==========================================================================
  // Readers
  // ==========================================================================

  logic       level1_want;
  logic [7:0] level1_address;
  logic       level1_grant;
  logic       level2_want;
  logic [7:0] level2_address;
  logic       level2_grant;
  logic       level3_want;
  logic [7:0] level3_address;
  logic       level3_grant;
  logic       residual_want;
  logic [7:0] residual_address;
  logic       residual_grant;
  logic       collapsed_want;
  logic [7:0] collapsed_address;
  logic       collapsed_grant;

  dnr_column_reader #(
    .WORDS         (256),
    .BASE          (0),
    .STANDALONE    (1'b1),
    .PREDICT_DEPTH (PREDICT_DEPTH),
    .WINDOW_DEPTH  (WINDOW_DEPTH)
  ) u_level1_reader (
    .clock              (clock),
    .reset_n            (reset_n),
    .stripe_start       (stripe_start),
    .fine_height        (stripe_height),
    .writes_done        (level1_writes),
    .want               (level1_want),
    .address            (level1_address),
    .grant              (level1_grant),
    .read_data          (level1_read_data),
    .predict_reserve    (predict_reserve[0]),
    .predict_head       (predict_head[0]),
    .predict_unreserved (predict_unreserved[0]),
    .window_reserve     (window_reserve[1]),
    .window_head        (window_head[1]),
    .window_unreserved  (window_unreserved[1])
  );

  dnr_column_reader #(
    .WORDS         (128),
    .BASE          (0),
    .STANDALONE    (1'b1),
    .PREDICT_DEPTH (PREDICT_DEPTH),
    .WINDOW_DEPTH  (WINDOW_DEPTH)
  ) u_level2_reader (
    .clock              (clock),
    .reset_n            (reset_n),
    .stripe_start       (stripe_start),
    .fine_height        (height1),
    .writes_done        (level2_writes),
    .want               (level2_want),
    .address            (level2_address),
    .grant              (level2_grant),
    .read_data          (level23_read_data),
    .predict_reserve    (predict_reserve[1]),
    .predict_head       (predict_head[1]),
    .predict_unreserved (predict_unreserved[1]),
    .window_reserve     (window_reserve[2]),
    .window_head        (window_head[2]),
    .window_unreserved  (window_unreserved[2])
  );

  dnr_column_reader #(
    .WORDS         (64),
    .BASE          (LEVEL3_BASE),
    .STANDALONE    (1'b0),
    .PREDICT_DEPTH (PREDICT_DEPTH),
    .WINDOW_DEPTH  (WINDOW_DEPTH)
  ) u_level3_reader (
    .clock              (clock),
    .reset_n            (reset_n),
    .stripe_start       (stripe_start),
    .fine_height        (height2),
    .writes_done        (level3_writes),
    .want               (level3_want),
    .address            (level3_address),
    .grant              (level3_grant),
    .read_data          (level23_read_data),
    .predict_reserve    (predict_reserve[2]),
    .predict_head       (predict_head[2]),
    .predict_unreserved (predict_unreserved[2]),
    .window_reserve     (window_reserve[3]),
    .window_head        (window_head[3]),
    .window_unreserved  (window_unreserved[3])
  );

  dnr_row_reader #(
    .COLUMNS        (32),
    .FIELD_BITS     (32),
    .COLUMN_SHIFT   (2),
    .BASE           (RESIDUAL_BASE),
    .RESIDUAL_TABLE (1'b1),
    .DEPTH          (PREDICT_DEPTH)
  ) u_residual_reader (
    .clock        (clock),
    .reset_n      (reset_n),
    .stripe_start (stripe_start),
    .row_count    (height3),
    .writes_done  (residual_writes),
    .want         (residual_want),
    .address      (residual_address),
    .grant        (residual_grant),
    .read_data    (level23_read_data),
    .reserve      (predict_reserve[3]),
    .head         (predict_head[3]),
    .unreserved   (predict_unreserved[3])
  );

  dnr_row_reader #(
    .COLUMNS        (64),
    .FIELD_BITS     (16),
    .COLUMN_SHIFT   (3),
    .BASE           (COLLAPSED_BASE),
    .RESIDUAL_TABLE (1'b0),
    .DEPTH          (PREDICT_DEPTH)
  ) u_collapsed_reader (
    .clock        (clock),
    .reset_n      (reset_n),
    .stripe_start (stripe_start),
    .row_count    (height2),
    .writes_done  (collapsed_writes),
    .want         (collapsed_want),
    .address      (collapsed_address),
    .grant        (collapsed_grant),
    .read_data    (level23_read_data),
    .reserve      (collapse_reserve),
    .head         (collapse_head),
    .unreserved   (collapse_unreserved)
  );

  // ==========================================================================
  // Level-1 store
  // ==========================================================================

  // A write-back is presented in the cycle after it arrives, ahead of any
  // read, so it never waits. Requests are held off in reset because the
  // request registers start undefined.
  logic         level1_write_present;
  logic [7:0]   level1_write_address;
  logic [127:0] level1_write_data;
  logic         level1_read_present;
  logic [7:0]   level1_read_address;

  assign level1_grant = !writeback_valid[1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      level1_write_present <= 1'b0;
      level1_read_present <= 1'b0;
    end else begin
      level1_write_present <= writeback_valid[1];
      level1_read_present <= level1_want & level1_grant;
    end
  end

  always_ff @(posedge clock) begin
    if (writeback_valid[1]) begin
      level1_write_address <= level1_column;
      level1_write_data <= writeback_data[1];
    end
    if (level1_want && level1_grant) begin
      level1_read_address <= level1_address;
    end
  end

  dnr_sram_256x128 #(
    .REQUESTERS (2)
  ) u_level1_rows (
    .clock      (clock),
    .request    ({level1_read_present, level1_write_present} & {2{reset_n}}),
    .write      (2'b01),
    .address    ({level1_read_address, level1_write_address}),
    .write_data ({128'd0, level1_write_data}),
    .read_data  (level1_read_data)
  );

  // ==========================================================================
  // Residual and collapsed level-3 gathers
  // ==========================================================================

  logic [10:0]       residual_index;
  logic [2:0][31:0]  residual_gather;
  logic              residual_pending;
  logic [7:0]        residual_write_address;
  logic [127:0]      residual_write_data;
  logic [11:0]       collapsed_index;
  logic [6:0][15:0]  collapsed_gather;
  logic              collapsed_pending;
  logic [7:0]        collapsed_write_address;
  logic [127:0]      collapsed_write_data;
  logic              residual_present;
  logic              collapsed_present;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      residual_index <= '0;
      residual_pending <= 1'b0;
      collapsed_index <= '0;
      collapsed_pending <= 1'b0;
    end else begin
      if (stripe_start) begin
        residual_index <= '0;
        collapsed_index <= '0;
      end else begin
        if (residual_valid) begin
          residual_index <= residual_index + 11'd1;
        end
        if (collapsed_valid) begin
          collapsed_index <= collapsed_index + 12'd1;
        end
      end
      if (residual_valid && residual_index[1:0] == 2'd3) begin
        residual_pending <= 1'b1;
      end else if (residual_present) begin
        residual_pending <= 1'b0;
      end
      if (collapsed_valid && collapsed_index[2:0] == 3'd7) begin
        collapsed_pending <= 1'b1;
      end else if (collapsed_present) begin
        collapsed_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (residual_valid) begin
      if (residual_index[1:0] == 2'd3) begin
        residual_write_address <= 8'(RESIDUAL_BASE) + {3'b000, residual_index[6:5], residual_index[4:2]};
        residual_write_data <= {residual_value, residual_gather[2], residual_gather[1], residual_gather[0]};
      end else begin
        residual_gather[residual_index[1:0]] <= residual_value;
      end
    end
    if (collapsed_valid) begin
      if (collapsed_index[2:0] == 3'd7) begin
        collapsed_write_address <= 8'(COLLAPSED_BASE) + {3'b000, collapsed_index[7:6], collapsed_index[5:3]};
        collapsed_write_data <= {collapsed_value, collapsed_gather[6], collapsed_gather[5], collapsed_gather[4],
                                 collapsed_gather[3], collapsed_gather[2], collapsed_gather[1], collapsed_gather[0]};
      end else begin
        collapsed_gather[collapsed_index[2:0]] <= collapsed_value;
      end
    end
  end

  // ==========================================================================
  // Level-2/3 store arbitration
  // ==========================================================================

  // Write-backs first, then the residual and collapsed rows, then reads.
  logic         level23_writeback;
  logic         select_residual;
  logic         select_collapsed;
  logic         select_read;
  logic         level23_write_present;
  logic [7:0]   level23_write_address;
  logic [127:0] level23_write_data;
  logic         level23_read_present;
  logic [7:0]   level23_read_address;
  logic [7:0]   read_address_next;

  assign level23_writeback = writeback_valid[2] | writeback_valid[3];
  assign select_residual   = !level23_writeback && residual_pending && !residual_present;
  assign select_collapsed  = !level23_writeback && !select_residual && collapsed_pending && !collapsed_present;
  assign select_read       = !level23_writeback && !select_residual && !select_collapsed;

  assign level3_grant     = select_read;
  assign residual_grant   = select_read && !level3_want;
  assign collapsed_grant  = select_read && !level3_want && !residual_want;
  assign level2_grant     = select_read && !level3_want && !residual_want && !collapsed_want;

  always_comb begin
    if (level3_want) begin
      read_address_next = level3_address;
    end else if (residual_want) begin
      read_address_next = residual_address;
    end else if (collapsed_want) begin
      read_address_next = collapsed_address;
    end else begin
      read_address_next = level2_address;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      level23_write_present <= 1'b0;
      residual_present <= 1'b0;
      collapsed_present <= 1'b0;
      level23_read_present <= 1'b0;
    end else begin
      level23_write_present <= level23_writeback;
      residual_present <= select_residual;
      collapsed_present <= select_collapsed;
      level23_read_present <= select_read & (level2_want | level3_want | residual_want | collapsed_want);
    end
  end

  always_ff @(posedge clock) begin
    if (writeback_valid[2]) begin
      level23_write_address <= {1'b0, level2_column};
      level23_write_data <= writeback_data[2];
    end else if (writeback_valid[3]) begin
      level23_write_address <= 8'(LEVEL3_BASE) + {2'b00, level3_column};
      level23_write_data <= writeback_data[3];
    end
    if (select_read) begin
      level23_read_address <= read_address_next;
    end
  end

  dnr_sram_256x128 #(
    .REQUESTERS (4)
  ) u_level23_rows (
    .clock      (clock),
    .request    ({level23_read_present, collapsed_present, residual_present, level23_write_present} & {4{reset_n}}),
    .write      (4'b0111),
    .address    ({level23_read_address, collapsed_write_address, residual_write_address, level23_write_address}),
    .write_data ({128'd0, collapsed_write_data, residual_write_data, level23_write_data}),
    .read_data  (level23_read_data)
  );

  // ==========================================================================
  // Write counters
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      level1_writes <= '0;
      level2_writes <= '0;
      level3_writes <= '0;
      residual_writes <= '0;
      collapsed_writes <= '0;
      level1_column <= '0;
      level2_column <= '0;
      level3_column <= '0;
    end else if (stripe_start) begin
      level1_writes <= '0;
      level2_writes <= '0;
      level3_writes <= '0;
      residual_writes <= '0;
      collapsed_writes <= '0;
      level1_column <= '0;
      level2_column <= '0;
      level3_column <= '0;
    end else begin
      level1_writes <= level1_writes + 20'(level1_write_present);
      level2_writes <= level2_writes + 20'(level23_write_present && !level23_write_address[7]);
      level3_writes <= level3_writes + 20'(level23_write_present && level23_write_address[7]);
      residual_writes <= residual_writes + 16'(residual_present);
      collapsed_writes <= collapsed_writes + 16'(collapsed_present);
      level1_column <= level1_column + 8'(writeback_valid[1]);
      level2_column <= level2_column + 7'(writeback_valid[2]);
      level3_column <= level3_column + 6'(writeback_valid[3]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(writeback_valid[2] && writeback_valid[3])) else $error("dnr_coarse_store: two level-2/3 write-backs in one cycle");
      assert (!(residual_valid && residual_index[1:0] == 2'd3 && residual_pending && !residual_present))
        else $error("dnr_coarse_store: residual write overrun");
      assert (!(collapsed_valid && collapsed_index[2:0] == 3'd7 && collapsed_pending && !collapsed_present))
        else $error("dnr_coarse_store: collapsed level-3 write overrun");
    end
  end

endmodule
