// ============================================================================
// dnr_level0_ring.sv : fused level-0 FIFO of twelve rows
// ============================================================================

module dnr_level0_ring (
  input  logic        clock,
  input  logic        reset_n,

  // Stripe
  input  logic        stripe_start,
  input  logic [11:0] stripe_height,

  // Fused level-0 stream in
  input  logic        f0_valid,
  input  logic [12:0] f0_value,
  output logic        f0_space_ok,

  // Fused level-0 stream out
  output logic        value_valid,
  output logic [12:0] value_data,
  input  logic        value_ready
);

  localparam int WORDS         = 2048;
  localparam int LANES         = 3;
  localparam int CAPACITY      = WORDS * LANES;
  localparam int MARGIN        = 64;
  localparam int LAG           = 4;
  localparam int COLUMNS       = 512;

  // ==========================================================================
  // Write position and word assembly
  // ==========================================================================

  logic [8:0]       write_column;
  logic [11:0]      write_row;
  logic [1:0]       write_lane;
  logic [1:0][12:0] assembly;
  logic             on_last_row;
  logic             stripe_last;
  logic             write_now;
  logic [38:0]      write_word;
  logic [10:0]      write_pointer;

  // The last value of a stripe closes a partial word. The row flag lags the
  // row by a cycle, which a row of 512 values hides.
  assign stripe_last = on_last_row && (write_column == 9'(COLUMNS - 1));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      on_last_row <= 1'b0;
    end else begin
      on_last_row <= write_row + 12'd1 == stripe_height;
    end
  end
  assign write_now   = f0_valid && (write_lane == 2'd2 || stripe_last);

  always_comb begin
    write_word = {f0_value, assembly[1], assembly[0]};
    if (write_lane == 2'd0) begin
      write_word = {26'd0, f0_value};
    end else if (write_lane == 2'd1) begin
      write_word = {13'd0, f0_value, assembly[0]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      write_column <= '0;
      write_row <= '0;
      write_lane <= '0;
      write_pointer <= '0;
    end else if (f0_valid) begin
      write_column <= write_column + 9'd1;
      if (write_column == 9'(COLUMNS - 1)) begin
        write_row <= write_row + 12'd1;
      end
      write_lane <= write_now ? 2'd0 : write_lane + 2'd1;
      if (write_now) begin
        write_pointer <= write_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (f0_valid && !write_now) begin
      assembly[write_lane[0]] <= f0_value;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [11:0] words_stored;
  logic [10:0] read_pointer;
  logic        read_request;
  logic        read_grant;
  logic        read_stage1;
  logic        read_stage2;
  logic        unpacker_room;
  logic [38:0] read_data;

  // Writes win: a word must leave the assembly in the cycle it completes
  assign read_request = unpacker_room && (words_stored != 12'd0);
  assign read_grant   = read_request && !write_now;

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      words_stored <= '0;
      read_pointer <= '0;
    end else begin
      words_stored <= words_stored + {11'd0, write_now} - {11'd0, read_grant};
      if (read_grant) begin
        read_pointer <= read_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_grant;
      read_stage2 <= read_stage1;
    end
  end

  dnr_lane_unpacker #(
    .LANES      (LANES),
    .FIELD_BITS (13),
    .WORD_BITS  (39)
  ) u_unpacker (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (stripe_start),
    .word_granted (read_grant),
    .word_valid   (read_stage2),
    .word_data    (read_data),
    .value_ready  (value_ready),
    .value_valid  (value_valid),
    .value_data   (value_data),
    .room         (unpacker_room)
  );

  // ==========================================================================
  // Macro port, registered
  // ==========================================================================

  logic        macro_request;
  logic        macro_write;
  logic [10:0] macro_address;
  logic [38:0] macro_write_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      macro_request <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_request <= write_now || read_grant;
      macro_write <= write_now;
    end
  end

  always_ff @(posedge clock) begin
    if (write_now || read_grant) begin
      macro_address <= write_now ? write_pointer : read_pointer;
    end
    if (write_now) begin
      macro_write_data <= write_word;
    end
  end

  dnr_sram_2048x39 #(
    .REQUESTERS (1)
  ) u_fused0 (
    .clock      (clock),
    .request    (macro_request),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Occupancy and credit
  // ==========================================================================

  // A value counts from its arrival until the cycle after the output stage
  // takes it. The credit is two registers behind the stream, which LAG covers.
  logic [12:0] occupancy;
  logic [12:0] occupancy_next;
  logic        value_taken;

  // The pop is counted a cycle late, which only delays the credit
  assign occupancy_next = occupancy + {12'd0, f0_valid} - {12'd0, value_taken};

  always_ff @(posedge clock) begin
    if (!reset_n || stripe_start) begin
      occupancy <= '0;
      value_taken <= 1'b0;
      f0_space_ok <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      value_taken <= value_valid && value_ready;
      f0_space_ok <= occupancy <= 13'(CAPACITY - MARGIN - LAG);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (occupancy <= 13'(CAPACITY)) else $error("dnr_level0_ring: %0d values held, above twelve rows", occupancy);
      assert (words_stored <= 12'(WORDS)) else $error("dnr_level0_ring: %0d words held", words_stored);
      assert (!(write_now && words_stored == 12'(WORDS))) else $error("dnr_level0_ring: write into a full ring");
      assert (!(f0_valid && $isunknown(f0_value))) else $error("dnr_level0_ring: unknown F0 value");
      assert (!(f0_valid && write_row >= stripe_height)) else $error("dnr_level0_ring: F0 value beyond the stripe");
      assert (!(stripe_start && occupancy != 13'd0)) else $error("dnr_level0_ring: stripe start with %0d values held", occupancy);
    end
  end

endmodule
