// ============================================================================
// dnr_level1_store.sv : fused level-1 FIFO and collapse rows
// ============================================================================

module dnr_level1_store (
  input  logic        clock,
  input  logic        reset_n,

  // Stripe
  input  logic        stripe_start,
  input  logic [11:0] stripe_height,

  // Fused level-1 stream in
  input  logic        f1_valid,
  input  logic [13:0] f1_value,
  output logic        f1_space_ok,

  // Collapsed level-2 stream in
  input  logic        c2_valid,
  input  logic [15:0] c2_value,
  output logic        c2_space_ok,
  input  logic        c2_release,
  output logic [9:0]  c2_rows_complete,

  // Fused level-1 stream out
  output logic        f1_out_valid,
  output logic [13:0] f1_out_value,
  input  logic        f1_out_ready,

  // Level-2 row pair out
  input  logic        c2_pair_start,
  input  logic [5:0]  c2_newer_start,
  input  logic [5:0]  c2_older_start,
  output logic        c2_pair_valid,
  output logic [15:0] c2_newer_value,
  output logic [15:0] c2_older_value,
  input  logic        c2_pair_ready,

  // Collapsed level-1 stream in, half codes
  input  logic        c1_valid,
  input  logic [13:0] c1_value,
  output logic [10:0] c1_rows_complete,

  // Level-1 row pair out, half codes
  input  logic        c1_pair_start,
  input  logic [1:0]  c1_newer_slot,
  input  logic [1:0]  c1_older_slot,
  output logic        c1_pair_valid,
  output logic [13:0] c1_newer_value,
  output logic [13:0] c1_older_value,
  input  logic        c1_pair_ready
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam int F1_WORDS     = 128;
  localparam int F1_LANES     = 9;
  localparam int F1_CAPACITY  = F1_WORDS * F1_LANES;
  localparam int C1_BASE      = 128;
  localparam int C1_ROW_WORDS = 29;
  localparam int C1_LANES     = 9;
  localparam int C2_BASE      = 215;
  localparam int C2_WORDS     = 41;
  localparam int C2_ROW_WORDS = 16;
  localparam int C2_LANES     = 8;
  localparam int C2_CAPACITY  = C2_WORDS * C2_LANES;
  localparam int MARGIN       = 64;
  localparam int LAG          = 4;

  function automatic logic [7:0] c1_slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    c1_slot_base = 8'(C1_BASE);
      2'd1:    c1_slot_base = 8'(C1_BASE + C1_ROW_WORDS);
      default: c1_slot_base = 8'(C1_BASE + 2 * C1_ROW_WORDS);
    endcase
  endfunction

  function automatic logic [5:0] c2_next(input logic [5:0] word);
    c2_next = (word == 6'(C2_WORDS - 1)) ? 6'd0 : word + 6'd1;
  endfunction

  // ==========================================================================
  // Requesters
  // ==========================================================================

  // Priority order: writes, then the output stage's reads, then the collapse
  localparam int C1_WRITE  = 0;
  localparam int F1_WRITE  = 1;
  localparam int C2_WRITE  = 2;
  localparam int C1_NEWER  = 3;
  localparam int C1_OLDER  = 4;
  localparam int F1_READ   = 5;
  localparam int C2_NEWER  = 6;
  localparam int C2_OLDER  = 7;
  localparam int REQUESTERS = 8;
  localparam logic [REQUESTERS-1:0] READERS = 8'b1111_1000;

  logic [REQUESTERS-1:0]       request;
  logic [REQUESTERS-1:0]       grant;
  logic [REQUESTERS-1:0][7:0]  request_address;
  logic [127:0]                read_data;

  assign grant = request & (~request + 1'b1);

  // ==========================================================================
  // Fused level-1 FIFO, write side
  // ==========================================================================

  logic [7:0]                  f1_column;
  logic [10:0]                 f1_row;
  logic [3:0]                  f1_lane;
  logic [F1_LANES-2:0][13:0]   f1_assembly;
  logic                        f1_on_last_row;
  logic                        f1_stripe_last;
  logic                        f1_complete;
  logic [127:0]                f1_word;
  logic [6:0]                  f1_write_pointer;
  logic                        f1_pending;
  logic [127:0]                f1_pending_word;
  logic [6:0]                  f1_pending_address;

  // The row flag lags the row by a cycle, which a row of 256 values hides
  assign f1_stripe_last = f1_on_last_row && (f1_column == 8'd255);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      f1_on_last_row <= 1'b0;
    end else begin
      f1_on_last_row <= f1_row + 11'd1 == stripe_height[11:1];
    end
  end
  assign f1_complete    = f1_valid && (f1_lane == 4'(F1_LANES - 1) || f1_stripe_last);

  // Lanes above the newest value are zero in a partial word
  always_comb begin
    f1_word = '0;
    for (int lane = 0; lane < F1_LANES - 1; lane++) begin
      if (4'(lane) < f1_lane) begin
        f1_word[lane * 14 +: 14] = f1_assembly[lane];
      end
    end
    for (int lane = 0; lane < F1_LANES; lane++) begin
      if (4'(lane) == f1_lane) begin
        f1_word[lane * 14 +: 14] = f1_value;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      f1_column <= '0;
      f1_row <= '0;
      f1_lane <= '0;
      f1_write_pointer <= '0;
    end else if (f1_valid) begin
      f1_column <= f1_column + 8'd1;
      if (f1_column == 8'd255) begin
        f1_row <= f1_row + 11'd1;
      end
      f1_lane <= f1_complete ? 4'd0 : f1_lane + 4'd1;
      if (f1_complete) begin
        f1_write_pointer <= (f1_write_pointer == 7'(F1_WORDS - 1)) ? 7'd0 : f1_write_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < F1_LANES - 1; lane++) begin
      if (f1_valid && !f1_complete && f1_lane == 4'(lane)) begin
        f1_assembly[lane] <= f1_value;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      f1_pending <= 1'b0;
    end else if (f1_complete) begin
      f1_pending <= 1'b1;
    end else if (grant[F1_WRITE]) begin
      f1_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (f1_complete) begin
      f1_pending_word <= f1_word;
      f1_pending_address <= f1_write_pointer;
    end
  end

  assign request[F1_WRITE] = f1_pending;
  assign request_address[F1_WRITE] = {1'b0, f1_pending_address};

  // ==========================================================================
  // Fused level-1 FIFO, read side
  // ==========================================================================

  logic [7:0] f1_words_stored;
  logic [6:0] f1_read_pointer;
  logic       f1_room;

  assign request[F1_READ] = f1_room && (f1_words_stored != 8'd0);
  assign request_address[F1_READ] = {1'b0, f1_read_pointer};

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      f1_words_stored <= '0;
      f1_read_pointer <= '0;
    end else begin
      f1_words_stored <= f1_words_stored + {7'd0, grant[F1_WRITE]} - {7'd0, grant[F1_READ]};
      if (grant[F1_READ]) begin
        f1_read_pointer <= (f1_read_pointer == 7'(F1_WORDS - 1)) ? 7'd0 : f1_read_pointer + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Collapsed level-2 rows, write side
  // ==========================================================================

  logic [2:0]                  c2_lane;
  logic [3:0]                  c2_word_index;
  logic [5:0]                  c2_write_pointer;
  logic [C2_LANES-2:0][15:0]   c2_assembly;
  logic                        c2_complete;
  logic                        c2_pending;
  logic                        c2_pending_row_end;
  logic [127:0]                c2_pending_word;
  logic [7:0]                  c2_pending_address;

  assign c2_complete = c2_valid && c2_lane == 3'(C2_LANES - 1);

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c2_lane <= '0;
      c2_word_index <= '0;
      c2_write_pointer <= '0;
    end else if (c2_valid) begin
      c2_lane <= c2_lane + 3'd1;
      if (c2_complete) begin
        c2_word_index <= c2_word_index + 4'd1;
        c2_write_pointer <= c2_next(c2_write_pointer);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < C2_LANES - 1; lane++) begin
      if (c2_valid && c2_lane == 3'(lane)) begin
        c2_assembly[lane] <= c2_value;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c2_pending <= 1'b0;
    end else if (c2_complete) begin
      c2_pending <= 1'b1;
    end else if (grant[C2_WRITE]) begin
      c2_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (c2_complete) begin
      c2_pending_word <= {c2_value, c2_assembly[6], c2_assembly[5], c2_assembly[4], c2_assembly[3], c2_assembly[2], c2_assembly[1], c2_assembly[0]};
      c2_pending_address <= 8'(C2_BASE) + 8'(c2_write_pointer);
      c2_pending_row_end <= c2_word_index == 4'(C2_ROW_WORDS - 1);
    end
  end

  assign request[C2_WRITE] = c2_pending;
  assign request_address[C2_WRITE] = c2_pending_address;

  // ==========================================================================
  // Collapsed level-1 rows, write side
  // ==========================================================================

  logic [3:0]                  c1_lane;
  logic [7:0]                  c1_column;
  logic [4:0]                  c1_word_index;
  logic [1:0]                  c1_write_slot;
  logic [C1_LANES-2:0][13:0]   c1_assembly;
  logic                        c1_complete;
  logic                        c1_row_end;
  logic [127:0]                c1_word;
  logic                        c1_pending;
  logic                        c1_pending_row_end;
  logic [127:0]                c1_pending_word;
  logic [7:0]                  c1_pending_address;

  assign c1_row_end  = c1_column == 8'd255;
  assign c1_complete = c1_valid && (c1_lane == 4'(C1_LANES - 1) || c1_row_end);

  always_comb begin
    c1_word = '0;
    for (int lane = 0; lane < C1_LANES - 1; lane++) begin
      if (4'(lane) < c1_lane) begin
        c1_word[lane * 14 +: 14] = c1_assembly[lane];
      end
    end
    for (int lane = 0; lane < C1_LANES; lane++) begin
      if (4'(lane) == c1_lane) begin
        c1_word[lane * 14 +: 14] = c1_value;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c1_lane <= '0;
      c1_column <= '0;
      c1_word_index <= '0;
      c1_write_slot <= '0;
    end else if (c1_valid) begin
      c1_column <= c1_column + 8'd1;
      c1_lane <= c1_complete ? 4'd0 : c1_lane + 4'd1;
      if (c1_complete) begin
        c1_word_index <= c1_row_end ? 5'd0 : c1_word_index + 5'd1;
      end
      if (c1_row_end) begin
        c1_write_slot <= (c1_write_slot == 2'd2) ? 2'd0 : c1_write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < C1_LANES - 1; lane++) begin
      if (c1_valid && !c1_complete && c1_lane == 4'(lane)) begin
        c1_assembly[lane] <= c1_value;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c1_pending <= 1'b0;
    end else if (c1_complete) begin
      c1_pending <= 1'b1;
    end else if (grant[C1_WRITE]) begin
      c1_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (c1_complete) begin
      c1_pending_word <= c1_word;
      c1_pending_address <= c1_slot_base(c1_write_slot) + 8'(c1_word_index);
      c1_pending_row_end <= c1_row_end;
    end
  end

  assign request[C1_WRITE] = c1_pending;
  assign request_address[C1_WRITE] = c1_pending_address;

  // ==========================================================================
  // Completed rows
  // ==========================================================================

  // A row counts once its last word has been granted, which is before any read of it
  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c2_rows_complete <= '0;
      c1_rows_complete <= '0;
    end else begin
      if (grant[C2_WRITE] && c2_pending_row_end) begin
        c2_rows_complete <= c2_rows_complete + 10'd1;
      end
      if (grant[C1_WRITE] && c1_pending_row_end) begin
        c1_rows_complete <= c1_rows_complete + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Row pair readers
  // ==========================================================================

  logic [4:0] c1_newer_word;
  logic [4:0] c1_older_word;
  logic [7:0] c1_newer_base;
  logic [7:0] c1_older_base;
  logic       c1_newer_room;
  logic       c1_older_room;
  logic [4:0] c2_newer_word;
  logic [4:0] c2_older_word;
  logic [5:0] c2_newer_pointer;
  logic [5:0] c2_older_pointer;
  logic       c2_newer_room;
  logic       c2_older_room;

  assign request[C1_NEWER] = c1_newer_room && (c1_newer_word != 5'(C1_ROW_WORDS));
  assign request[C1_OLDER] = c1_older_room && (c1_older_word != 5'(C1_ROW_WORDS));
  assign request[C2_NEWER] = c2_newer_room && (c2_newer_word != 5'(C2_ROW_WORDS));
  assign request[C2_OLDER] = c2_older_room && (c2_older_word != 5'(C2_ROW_WORDS));
  assign request_address[C1_NEWER] = c1_newer_base + 8'(c1_newer_word);
  assign request_address[C1_OLDER] = c1_older_base + 8'(c1_older_word);
  assign request_address[C2_NEWER] = 8'(C2_BASE) + 8'(c2_newer_pointer);
  assign request_address[C2_OLDER] = 8'(C2_BASE) + 8'(c2_older_pointer);

  // Word counters rest at the row length when no pair is streaming
  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c1_newer_word <= 5'(C1_ROW_WORDS);
      c1_older_word <= 5'(C1_ROW_WORDS);
    end else if (c1_pair_start) begin
      c1_newer_word <= '0;
      c1_older_word <= '0;
    end else begin
      if (grant[C1_NEWER]) begin
        c1_newer_word <= c1_newer_word + 5'd1;
      end
      if (grant[C1_OLDER]) begin
        c1_older_word <= c1_older_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      c2_newer_word <= 5'(C2_ROW_WORDS);
      c2_older_word <= 5'(C2_ROW_WORDS);
    end else if (c2_pair_start) begin
      c2_newer_word <= '0;
      c2_older_word <= '0;
    end else begin
      if (grant[C2_NEWER]) begin
        c2_newer_word <= c2_newer_word + 5'd1;
      end
      if (grant[C2_OLDER]) begin
        c2_older_word <= c2_older_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (c1_pair_start) begin
      c1_newer_base <= c1_slot_base(c1_newer_slot);
      c1_older_base <= c1_slot_base(c1_older_slot);
    end
    if (c2_pair_start) begin
      c2_newer_pointer <= c2_newer_start;
      c2_older_pointer <= c2_older_start;
    end else begin
      if (grant[C2_NEWER]) begin
        c2_newer_pointer <= c2_next(c2_newer_pointer);
      end
      if (grant[C2_OLDER]) begin
        c2_older_pointer <= c2_next(c2_older_pointer);
      end
    end
  end

  // ==========================================================================
  // Macro port, registered
  // ==========================================================================

  logic                         macro_request;
  logic                         macro_write;
  logic [7:0]                   macro_address;
  logic [127:0]                 macro_write_data;
  logic [REQUESTERS-1:0]        read_stage1;
  logic [REQUESTERS-1:0]        read_stage2;
  logic [7:0]                   granted_address;
  logic [127:0]                 granted_write_data;
  logic                         granted_write;

  always_comb begin
    granted_address = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      granted_address = granted_address | (request_address[index] & {8{grant[index]}});
    end
  end

  assign granted_write = grant[C1_WRITE] || grant[F1_WRITE] || grant[C2_WRITE];

  always_comb begin
    granted_write_data = c2_pending_word;
    if (grant[C1_WRITE]) begin
      granted_write_data = c1_pending_word;
    end else if (grant[F1_WRITE]) begin
      granted_write_data = f1_pending_word;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      macro_request <= 1'b0;
      macro_write <= 1'b0;
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      macro_request <= request != '0;
      macro_write <= granted_write;
      read_stage1 <= grant & READERS;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clock) begin
    if (request != '0) begin
      macro_address <= granted_address;
    end
    if (granted_write) begin
      macro_write_data <= granted_write_data;
    end
  end

  dnr_sram_256x128 #(
    .REQUESTERS (1)
  ) u_fused1 (
    .clock      (clock),
    .request    (macro_request),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Unpackers
  // ==========================================================================

  logic        c1_newer_valid;
  logic        c1_older_valid;
  logic        c2_newer_valid;
  logic        c2_older_valid;
  logic [15:0] c2_newer_field;
  logic [15:0] c2_older_field;

  assign c1_pair_valid = c1_newer_valid && c1_older_valid;
  assign c2_pair_valid = c2_newer_valid && c2_older_valid;

  dnr_lane_unpacker #(
    .LANES      (F1_LANES),
    .FIELD_BITS (14),
    .WORD_BITS  (128)
  ) u_f1_unpacker (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (stripe_start),
    .word_granted (grant[F1_READ]),
    .word_valid   (read_stage2[F1_READ]),
    .word_data    (read_data),
    .value_ready  (f1_out_ready),
    .value_valid  (f1_out_valid),
    .value_data   (f1_out_value),
    .room         (f1_room)
  );

  dnr_lane_unpacker #(
    .LANES      (C1_LANES),
    .FIELD_BITS (14),
    .WORD_BITS  (128)
  ) u_c1_newer_unpacker (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (c1_pair_start),
    .word_granted (grant[C1_NEWER]),
    .word_valid   (read_stage2[C1_NEWER]),
    .word_data    (read_data),
    .value_ready  (c1_pair_ready && c1_pair_valid),
    .value_valid  (c1_newer_valid),
    .value_data   (c1_newer_value),
    .room         (c1_newer_room)
  );

  dnr_lane_unpacker #(
    .LANES      (C1_LANES),
    .FIELD_BITS (14),
    .WORD_BITS  (128)
  ) u_c1_older_unpacker (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (c1_pair_start),
    .word_granted (grant[C1_OLDER]),
    .word_valid   (read_stage2[C1_OLDER]),
    .word_data    (read_data),
    .value_ready  (c1_pair_ready && c1_pair_valid),
    .value_valid  (c1_older_valid),
    .value_data   (c1_older_value),
    .room         (c1_older_room)
  );

  dnr_lane_unpacker #(
    .LANES      (C2_LANES),
    .FIELD_BITS (16),
    .WORD_BITS  (128)
  ) u_c2_newer_unpacker (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (c2_pair_start),
    .word_granted (grant[C2_NEWER]),
    .word_valid   (read_stage2[C2_NEWER]),
    .word_data    (read_data),
    .value_ready  (c2_pair_ready && c2_pair_valid),
    .value_valid  (c2_newer_valid),
    .value_data   (c2_newer_field),
    .room         (c2_newer_room)
  );

  dnr_lane_unpacker #(
    .LANES      (C2_LANES),
    .FIELD_BITS (16),
    .WORD_BITS  (128)
  ) u_c2_older_unpacker (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (c2_pair_start),
    .word_granted (grant[C2_OLDER]),
    .word_valid   (read_stage2[C2_OLDER]),
    .word_data    (read_data),
    .value_ready  (c2_pair_ready && c2_pair_valid),
    .value_valid  (c2_older_valid),
    .value_data   (c2_older_field),
    .room         (c2_older_room)
  );

  assign c2_newer_value = c2_newer_field;
  assign c2_older_value = c2_older_field;

  // ==========================================================================
  // Occupancy and credit
  // ==========================================================================

  // F1 counts from arrival until the cycle after the collapse takes it, C2 until
  // its row is released. Each credit is two registers behind its stream, which LAG covers.
  logic [10:0] f1_occupancy;
  logic [10:0] f1_occupancy_next;
  logic [8:0]  c2_occupancy;
  logic [8:0]  c2_occupancy_next;
  logic        f1_taken;

  assign f1_occupancy_next = f1_occupancy + {10'd0, f1_valid} - {10'd0, f1_taken};
  assign c2_occupancy_next = c2_occupancy + {8'd0, c2_valid} - (c2_release ? 9'd128 : 9'd0);

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      f1_occupancy <= '0;
      f1_taken <= 1'b0;
      c2_occupancy <= '0;
      f1_space_ok <= 1'b0;
      c2_space_ok <= 1'b0;
    end else begin
      f1_occupancy <= f1_occupancy_next;
      f1_taken <= f1_out_valid && f1_out_ready;
      c2_occupancy <= c2_occupancy_next;
      f1_space_ok <= f1_occupancy <= 11'(F1_CAPACITY - MARGIN - LAG);
      c2_space_ok <= c2_occupancy <= 9'(C2_CAPACITY - MARGIN - LAG);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (f1_occupancy <= 11'(F1_CAPACITY)) else $error("dnr_level1_store: %0d F1 values held", f1_occupancy);
      assert (f1_words_stored <= 8'(F1_WORDS)) else $error("dnr_level1_store: %0d F1 words held", f1_words_stored);
      assert (!(grant[F1_WRITE] && f1_words_stored == 8'(F1_WORDS))) else $error("dnr_level1_store: F1 write into a full FIFO");
      assert (c2_occupancy <= 9'(C2_CAPACITY)) else $error("dnr_level1_store: %0d C2 values held", c2_occupancy);
      assert (!(c2_release && c2_occupancy < 9'd128)) else $error("dnr_level1_store: C2 row released twice");
      assert (!(f1_complete && f1_pending && !grant[F1_WRITE])) else $error("dnr_level1_store: F1 word overrun");
      assert (!(c2_complete && c2_pending && !grant[C2_WRITE])) else $error("dnr_level1_store: C2 word overrun");
      assert (!(c1_complete && c1_pending && !grant[C1_WRITE])) else $error("dnr_level1_store: C1 word overrun");
      assert (!(f1_valid && $isunknown(f1_value))) else $error("dnr_level1_store: unknown F1 value");
      assert (!(c2_valid && $isunknown(c2_value))) else $error("dnr_level1_store: unknown C2 value");
      assert (!(c1_valid && $isunknown(c1_value))) else $error("dnr_level1_store: unknown C1 value");
      assert (!(c1_valid && c1_value > 14'd8191)) else $error("dnr_level1_store: C1 %0d above 8191 half codes", c1_value);
      assert (!(f1_valid && f1_row >= 11'(stripe_height[11:1]))) else $error("dnr_level1_store: F1 value beyond the stripe");
      assert (!(c1_pair_start && (c1_newer_word != 5'(C1_ROW_WORDS) || c1_older_word != 5'(C1_ROW_WORDS)))) else $error("dnr_level1_store: C1 pair restarted early");
      assert (!(c2_pair_start && (c2_newer_word != 5'(C2_ROW_WORDS) || c2_older_word != 5'(C2_ROW_WORDS)))) else $error("dnr_level1_store: C2 pair restarted early");
      assert (!(stripe_start && (f1_occupancy != 11'd0 || f1_pending || c1_pending || c2_pending))) else $error("dnr_level1_store: stripe start with values held");
    end
  end

endmodule
