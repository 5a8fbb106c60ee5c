// ============================================================================
// dnr_output_stage.sv : level-0 collapse and pixel output stream
// ============================================================================

module dnr_output_stage (
  input  logic        clock,
  input  logic        reset_n,

  // Stripe
  input  logic        stripe_start,
  input  logic [11:0] stripe_height,
  output logic        stripe_output_done,

  // Readiness
  input  logic [10:0] c1_rows_complete,
  output logic [11:0] output_rows_read,

  // Fused level-0 stream
  input  logic        f0_valid,
  input  logic [12:0] f0_value,
  output logic        f0_ready,

  // Level-1 row pair, half codes
  output logic        c1_pair_start,
  output logic [1:0]  c1_newer_slot,
  output logic [1:0]  c1_older_slot,
  input  logic        c1_pair_valid,
  input  logic [13:0] c1_newer_value,
  input  logic [13:0] c1_older_value,
  output logic        c1_pair_ready,

  // Pixel out, AXI4-Stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int         PREDICT_LATENCY = 3;
  localparam int         FIFO_DEPTH      = 8;
  localparam logic [2:0] GRID            = 3'd4;

  // ==========================================================================
  // Row control
  // ==========================================================================

  logic        stripe_active;
  logic [11:0] row;
  logic        row_active;
  logic        loading;
  logic        second_load;
  logic [8:0]  column;
  logic        seed;
  logic        c1_ready;
  logic        row_start;
  logic        issue;
  logic        row_done;
  logic        last_row;
  logic        shift_pop;
  logic        fifo_room;


  // Row y predicts from C1 rows a = floor((y - 1) / 2) and a - 1
  assign c1_ready  = c1_rows_complete >= 11'((row + 12'd1) >> 1);
  assign row_start = stripe_active && !row_active && c1_ready;

  // Column j + 2 enters the window with the odd column of j
  assign shift_pop = column[0] && (column[8:1] <= 8'd253) && !seed;
  assign issue     = row_active && !loading && f0_valid && fifo_room && (!shift_pop || c1_pair_valid);
  assign row_done  = issue && column == 9'd511;

  assign f0_ready      = issue;
  assign c1_pair_ready = (loading && c1_pair_valid) || (issue && shift_pop);
  assign c1_pair_start = row_start && !seed;

  assign output_rows_read = row;

  // The flag lags the row by a cycle, and a row takes far longer than that
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_row <= 1'b0;
    end else begin
      last_row <= row + 12'd1 == stripe_height;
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
      c1_newer_slot <= '0;
      c1_older_slot <= '0;
    end else if (stripe_start) begin
      stripe_active <= 1'b1;
      row <= '0;
      seed <= 1'b1;
      row_active <= 1'b0;
      loading <= 1'b0;
      second_load <= 1'b0;
      column <= '0;
      c1_newer_slot <= '0;
      c1_older_slot <= '0;
    end else begin
      if (row_start) begin
        row_active <= 1'b1;
        loading <= !seed;
        second_load <= 1'b0;
        column <= '0;
      end
      if (loading && c1_pair_valid) begin
        second_load <= 1'b1;
        if (second_load) begin
          loading <= 1'b0;
        end
      end
      if (issue) begin
        column <= column + 9'd1;
      end
      if (row_done) begin
        row_active <= 1'b0;
        seed <= 1'b0;
        row <= row + 12'd1;
        if (last_row) begin
          stripe_active <= 1'b0;
        end
        if (!row[0] && row >= 12'd2) begin
          c1_older_slot <= c1_newer_slot;
          c1_newer_slot <= (c1_newer_slot == 2'd2) ? 2'd0 : c1_newer_slot + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Level-1 windows
  // ==========================================================================

  // Index 0 is column j - 1, mirrored at both ends of the 256 columns
  logic [2:0][15:0] newer_window;
  logic [2:0][15:0] older_window;
  logic [15:0]      newer_sample;
  logic [15:0]      older_sample;

  assign newer_sample = {c1_newer_value[12:0], 3'd0};
  assign older_sample = {c1_older_value[12:0], 3'd0};

  always_ff @(posedge clock) begin
    if (loading && c1_pair_valid) begin
      if (!second_load) begin
        newer_window[1] <= newer_sample;
        older_window[1] <= older_sample;
      end else begin
        newer_window[0] <= newer_sample;
        newer_window[2] <= newer_sample;
        older_window[0] <= older_sample;
        older_window[2] <= older_sample;
      end
    end else if (issue && column[0] && !seed) begin
      newer_window[0] <= newer_window[1];
      newer_window[1] <= newer_window[2];
      older_window[0] <= older_window[1];
      older_window[1] <= older_window[2];
      newer_window[2] <= shift_pop ? newer_sample : newer_window[1];
      older_window[2] <= shift_pop ? older_sample : older_window[1];
    end
  end

  // ==========================================================================
  // Prediction and collapse
  // ==========================================================================

  logic                                   prediction_valid;
  logic [15:0]                            prediction;
  logic [PREDICT_LATENCY:1]               fused_valid;
  logic signed [PREDICT_LATENCY:1][16:0]  fused_delay;
  logic [PREDICT_LATENCY+1:1][2:0]        flag_delay;
  logic                                   collapsed_valid;
  logic [15:0]                            collapsed;
  logic [2:0]                             issue_flags;

  // Flags: first pixel of the stripe, end of line, end of stripe
  assign issue_flags = {last_row && column == 9'd511, column == 9'd511, seed && column == 9'd0};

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
      fused_delay[1] <= 17'(signed'(f0_value)) <<< 4;
      flag_delay[1] <= issue_flags;
    end
    for (int stage = 2; stage <= PREDICT_LATENCY; stage++) begin
      if (fused_valid[stage - 1]) begin
        fused_delay[stage] <= fused_delay[stage - 1];
        flag_delay[stage] <= flag_delay[stage - 1];
      end
    end
    if (fused_valid[PREDICT_LATENCY]) begin
      flag_delay[PREDICT_LATENCY + 1] <= flag_delay[PREDICT_LATENCY];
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

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][13:0] fifo_entry;
  logic [2:0]                  fifo_write_pointer;
  logic [2:0]                  fifo_read_pointer;
  logic [3:0]                  fifo_count;
  logic [2:0]                  in_flight;
  logic                        fifo_pop;
  logic                        last_in_fifo;

  // Every issued pixel has an entry waiting for it
  assign fifo_room = (fifo_count + 4'(in_flight)) < 4'(FIFO_DEPTH);
  assign fifo_pop  = (fifo_count != 4'd0) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      in_flight <= '0;
      stripe_output_done <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {3'd0, collapsed_valid} - {3'd0, fifo_pop};
      in_flight <= in_flight + {2'd0, issue} - {2'd0, collapsed_valid};
      if (collapsed_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      stripe_output_done <= collapsed_valid && last_in_fifo;
    end
  end

  assign last_in_fifo = flag_delay[PREDICT_LATENCY + 1][2];

  always_ff @(posedge clock) begin
    if (collapsed_valid) begin
      fifo_entry[fifo_write_pointer] <= {flag_delay[PREDICT_LATENCY + 1][1:0], collapsed[15:4]};
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Reset in full, so no unknown reaches the ports
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (fifo_pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= {4'd0, fifo_entry[fifo_read_pointer][11:0]};
      m_axis_tuser <= fifo_entry[fifo_read_pointer][12];
      m_axis_tlast <= fifo_entry[fifo_read_pointer][13];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (prediction_valid == fused_valid[PREDICT_LATENCY]) else $error("dnr_output_stage: prediction latency differs from %0d", PREDICT_LATENCY);
      assert (!(collapsed_valid && (collapsed > 16'd65520 || collapsed[3:0] != 4'd0))) else $error("dnr_output_stage: output %0d off the level-0 range", collapsed);
      assert (fifo_count <= 4'(FIFO_DEPTH)) else $error("dnr_output_stage: output FIFO overflow");
      assert (!(issue && !seed && $isunknown({newer_window, older_window}))) else $error("dnr_output_stage: unknown C1 window");
      assert (!(m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))) else $error("dnr_output_stage: unknown output pixel");
      assert (!(stripe_start && row_active)) else $error("dnr_output_stage: stripe start during a row");
    end
  end

endmodule
