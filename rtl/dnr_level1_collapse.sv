// ============================================================================
// dnr_level1_collapse.sv : collapsed level-1 rows from F1 and C2
// ============================================================================

module dnr_level1_collapse (
  input  logic        clock,
  input  logic        reset_n,

  // Stripe
  input  logic        stripe_start,
  input  logic [11:0] stripe_height,

  // Readiness
  input  logic [9:0]  c2_rows_complete,
  input  logic [11:0] output_rows_read,

  // Fused level-1 stream
  input  logic        f1_valid,
  input  logic [13:0] f1_value,
  output logic        f1_ready,

  // Level-2 row pair
  output logic        c2_pair_start,
  output logic [5:0]  c2_newer_start,
  output logic [5:0]  c2_older_start,
  input  logic        c2_pair_valid,
  input  logic [15:0] c2_newer_value,
  input  logic [15:0] c2_older_value,
  output logic        c2_pair_ready,
  output logic        c2_release,

  // Collapsed level-1 stream, half codes
  output logic        c1_valid,
  output logic [13:0] c1_value
);

  localparam int         PREDICT_LATENCY = 3;
  localparam logic [2:0] GRID            = 3'd3;
  localparam int         C2_WORDS        = 41;
  localparam int         C2_ROW_WORDS    = 16;

  // ==========================================================================
  // Row control
  // ==========================================================================

  logic        stripe_active;
  logic [10:0] row;
  logic        row_active;
  logic        loading;
  logic        second_load;
  logic [7:0]  column;
  logic        seed;
  logic        c2_ready;
  logic        slot_free;
  logic        row_start;
  logic        issue;
  logic        row_done;
  logic        last_row;
  logic        shift_pop;


  // Row q predicts from C2 rows a = floor((q - 1) / 2) and a - 1
  assign c2_ready  = c2_rows_complete >= 10'((row + 11'd1) >> 1);

  // Row q overwrites the slot of row q - 3, last read by output row 2q - 2
  assign slot_free = (row < 11'd3) || (output_rows_read >= 12'({row, 1'b0} - 12'd1));

  assign row_start = stripe_active && !row_active && c2_ready && slot_free;

  // Column j + 2 enters the window with the odd column of j
  assign shift_pop = column[0] && (column[7:1] <= 7'd125) && !seed;
  assign issue     = row_active && !loading && f1_valid && (!shift_pop || c2_pair_valid);
  assign row_done  = issue && column == 8'd255;

  assign f1_ready      = issue;
  assign c2_pair_ready = (loading && c2_pair_valid) || (issue && shift_pop);
  assign c2_pair_start = row_start && !seed;

  // The flag lags the row by a cycle, and a row takes far longer than that
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_row <= 1'b0;
    end else begin
      last_row <= row + 11'd1 == stripe_height[11:1];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stripe_active <= 1'b0;
      row <= '0;
      seed <= 1'b1;
      row_active <= 1'b0;
      loading <= 1'b0;
      second_load <= 1'b0;
      column <= '0;
      c2_newer_start <= '0;
      c2_older_start <= '0;
      c2_release <= 1'b0;
    end else if (stripe_start) begin
      stripe_active <= 1'b1;
      row <= '0;
      seed <= 1'b1;
      row_active <= 1'b0;
      loading <= 1'b0;
      second_load <= 1'b0;
      column <= '0;
      c2_newer_start <= '0;
      c2_older_start <= '0;
      c2_release <= 1'b0;
    end else begin
      c2_release <= 1'b0;
      if (row_start) begin
        row_active <= 1'b1;
        loading <= !seed;
        second_load <= 1'b0;
        column <= '0;
      end
      if (loading && c2_pair_valid) begin
        second_load <= 1'b1;
        if (second_load) begin
          loading <= 1'b0;
        end
      end
      if (issue) begin
        column <= column + 8'd1;
      end
      if (row_done) begin
        row_active <= 1'b0;
        seed <= 1'b0;
        row <= row + 11'd1;
        c2_release <= !row[0] && row >= 11'd4;
        if (last_row) begin
          stripe_active <= 1'b0;
        end
        if (!row[0] && row >= 11'd2) begin
          c2_older_start <= c2_newer_start;
          c2_newer_start <= (c2_newer_start >= 6'(C2_WORDS - C2_ROW_WORDS)) ? c2_newer_start - 6'(C2_WORDS - C2_ROW_WORDS) : c2_newer_start + 6'(C2_ROW_WORDS);
        end
      end
    end
  end

  // ==========================================================================
  // Level-2 windows
  // ==========================================================================

  // Index 0 is column j - 1, mirrored at both ends of the 128 columns
  logic [2:0][15:0] newer_window;
  logic [2:0][15:0] older_window;

  always_ff @(posedge clock) begin
    if (loading && c2_pair_valid) begin
      if (!second_load) begin
        newer_window[1] <= c2_newer_value;
        older_window[1] <= c2_older_value;
      end else begin
        newer_window[0] <= c2_newer_value;
        newer_window[2] <= c2_newer_value;
        older_window[0] <= c2_older_value;
        older_window[2] <= c2_older_value;
      end
    end else if (issue && column[0] && !seed) begin
      newer_window[0] <= newer_window[1];
      newer_window[1] <= newer_window[2];
      older_window[0] <= older_window[1];
      older_window[1] <= older_window[2];
      newer_window[2] <= shift_pop ? c2_newer_value : newer_window[1];
      older_window[2] <= shift_pop ? c2_older_value : older_window[1];
    end
  end

  // ==========================================================================
  // Prediction and collapse
  // ==========================================================================

  logic                                   prediction_valid;
  logic [15:0]                            prediction;
  logic [PREDICT_LATENCY:1]               fused_valid;
  logic signed [PREDICT_LATENCY:1][16:0]  fused_delay;
  logic                                   collapsed_valid;
  logic [15:0]                            collapsed;

  dnr_predict u_predict (
    .clock      (clock),
    .reset_n    (reset_n),
    .valid_in   (issue),
    .newer_row  (newer_window),
    .older_row  (older_window),
    .weights    ({1'b0, row[0]}),
    .odd_column (column[0]),
    .grid       (GRID),
    .seed       (seed),
    .valid_out  (prediction_valid),
    .prediction (prediction)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fused_valid <= '0;
    end else begin
      fused_valid <= {fused_valid[PREDICT_LATENCY-1:1], issue};
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      fused_delay[1] <= 17'(signed'(f1_value)) <<< 3;
    end
    for (int stage = 2; stage <= PREDICT_LATENCY; stage++) begin
      if (fused_valid[stage - 1]) begin
        fused_delay[stage] <= fused_delay[stage - 1];
      end
    end
  end

  dnr_collapse_add u_collapse_add (
    .clock      (clock),
    .reset_n    (reset_n),
    .valid_in   (prediction_valid),
    .fused      (fused_delay[PREDICT_LATENCY]),
    .prediction (prediction),
    .grid       (GRID),
    .valid_out  (collapsed_valid),
    .collapsed  (collapsed)
  );

  assign c1_valid = collapsed_valid;
  assign c1_value = {1'b0, collapsed[15:3]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (prediction_valid == fused_valid[PREDICT_LATENCY]) else $error("dnr_level1_collapse: prediction latency differs from %0d", PREDICT_LATENCY);
      assert (!(collapsed_valid && (collapsed > 16'd65528 || collapsed[2:0] != 3'd0))) else $error("dnr_level1_collapse: C1 %0d off the level-1 range", collapsed);
      assert (!(issue && $isunknown({newer_window, older_window}) && !seed)) else $error("dnr_level1_collapse: unknown C2 window");
      assert (!(stripe_start && (row_active || fused_valid != '0 || collapsed_valid))) else $error("dnr_level1_collapse: stripe start during a row");
    end
  end

endmodule
