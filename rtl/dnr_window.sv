// ============================================================================
// dnr_window.sv : row rotation, window registers and engine input
// ============================================================================

module dnr_window #(
  parameter int TAG_BITS   = 32,
  parameter int LIVE_DEPTH = 8
) (
  input  logic                       clock,
  input  logic                       reset_n,

  // Level-0 column load
  input  logic                       load0,
  input  logic                       load0_odd,
  input  logic [4:0][2:0]            load0_source,
  input  logic [23:0]                load0_live,
  input  logic [3:0][63:0]           bank_data,

  // Coarse column loads
  input  logic [3:1]                 load_coarse,
  input  logic [3:1][4:0][2:0]       load_source,
  input  logic [3:1]                 load_live,
  input  logic [3:1][1:0]            load_slot,
  input  logic [3:1][127:0]          window_head,
  output logic [3:1]                 writeback_valid,
  output logic [3:1][127:0]          writeback_data,

  // Coarse samples from the reduce
  input  logic                       reduced_valid,
  input  logic [1:0]                 reduced_level,
  input  logic [31:0]                reduced_value,
  input  logic [3:1]                 live_reserve,
  output logic [3:1][4:0]            live_unreserved,
  output logic [3:1][4:0]            live_occupied,

  // Prediction rows
  input  logic [3:0]                 predict_shift,
  input  logic [3:0][63:0]           predict_head,
  input  logic                       collapse_shift,
  input  logic [31:0]                collapse_head,

  // Window issue
  input  logic                       issue,
  input  logic [1:0]                 issue_level,
  input  logic                       issue_first,
  input  logic                       issue_second,
  input  logic                       issue_penultimate,
  input  logic                       issue_last,
  input  logic [TAG_BITS-1:0]        issue_tag,

  // Engine input
  output logic                       engine_valid,
  output logic [TAG_BITS-1:0]        engine_tag,
  output logic [4:0][4:0][15:0]      engine_window_luma,
  output logic [4:0][4:0][15:0]      engine_window_nir,
  output logic [2:0][15:0]           engine_newer_luma,
  output logic [2:0][15:0]           engine_newer_nir,
  output logic [2:0][15:0]           engine_older_luma,
  output logic [2:0][15:0]           engine_older_nir,
  output logic [2:0][15:0]           engine_collapse_newer,
  output logic [2:0][15:0]           engine_collapse_older
);

  localparam logic [2:0] LIVE = 3'd4;

  // ==========================================================================
  // Level-0 column
  // ==========================================================================

  // The read data passes only this rotation on its way into the window
  // register; the odd column of each word waits in the hold register.
  logic [4:0][4:0][23:0] window0;
  logic [4:0][23:0]      hold0;
  logic [4:0][23:0]      column0;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      if (load0_source[row] == LIVE) begin
        column0[row] = load0_live;
      end else if (load0_odd) begin
        column0[row] = hold0[row];
      end else begin
        column0[row] = {bank_data[load0_source[row][1:0]][27:16], bank_data[load0_source[row][1:0]][11:0]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load0) begin
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 4; column++) begin
          window0[row][column] <= window0[row][column + 1];
        end
        window0[row][4] <= column0[row];
      end
    end
    if (load0 && !load0_odd) begin
      for (int row = 0; row < 5; row++) begin
        hold0[row] <= {bank_data[load0_source[row][1:0]][59:48], bank_data[load0_source[row][1:0]][43:32]};
      end
    end
  end

  // ==========================================================================
  // Live coarse samples
  // ==========================================================================

  logic [3:1][31:0] live_head;

  generate
    for (genvar level = 1; level <= 3; level++) begin : g_live
      dnr_hold_fifo #(
        .WIDTH     (32),
        .DEPTH     (LIVE_DEPTH),
        .POP_DELAY (2)
      ) u_live_fifo (
        .clock      (clock),
        .reset_n    (reset_n),
        .push       (reduced_valid && reduced_level == 2'(level)),
        .push_data  (reduced_value),
        .reserve    (live_reserve[level]),
        .head       (live_head[level]),
        .occupied   (live_occupied[level]),
        .unreserved (live_unreserved[level])
      );
    end
  endgenerate

  // ==========================================================================
  // Coarse columns and write-back
  // ==========================================================================

  logic [3:1][4:0][4:0][31:0] window_coarse;
  logic [3:1][4:0][31:0]      column_coarse;

  always_comb begin
    for (int level = 1; level <= 3; level++) begin
      for (int row = 0; row < 5; row++) begin
        if (load_source[level][row] == LIVE) begin
          column_coarse[level][row] = live_head[level];
        end else begin
          column_coarse[level][row] = window_head[level][32 * load_source[level][row][1:0] +: 32];
        end
      end
      writeback_data[level] = window_head[level];

      // Slot write through constant slices. Yosys writes a variable slice
      // on the left out as a select at a negative offset, which then
      // simulates differently from the source.
      for (int slot = 0; slot < 4; slot++) begin
        if (load_slot[level] == 2'(slot)) begin
          writeback_data[level][32 * slot +: 32] = live_head[level];
        end
      end

      writeback_valid[level] = load_coarse[level] & load_live[level];
    end
  end

  always_ff @(posedge clock) begin
    for (int level = 1; level <= 3; level++) begin
      if (load_coarse[level]) begin
        for (int row = 0; row < 5; row++) begin
          for (int column = 0; column < 4; column++) begin
            window_coarse[level][row][column] <= window_coarse[level][row][column + 1];
          end
          window_coarse[level][row][4] <= column_coarse[level][row];
        end
      end
    end
  end

  // ==========================================================================
  // Prediction rows
  // ==========================================================================

  logic [3:0][2:0][63:0] predict_rows;
  logic [2:0][31:0]      collapse_rows;

  always_ff @(posedge clock) begin
    for (int level = 0; level < 4; level++) begin
      if (predict_shift[level]) begin
        predict_rows[level][0] <= predict_rows[level][1];
        predict_rows[level][1] <= predict_rows[level][2];
        predict_rows[level][2] <= predict_head[level];
      end
    end
    if (collapse_shift) begin
      collapse_rows[0] <= collapse_rows[1];
      collapse_rows[1] <= collapse_rows[2];
      collapse_rows[2] <= collapse_head;
    end
  end

  // ==========================================================================
  // Engine input
  // ==========================================================================

  logic [4:0][4:0][31:0] selected;
  logic [4:0][4:0][31:0] mirrored;
  logic [2:0][63:0]      predict_selected;
  logic [2:0][63:0]      predict_mirrored;
  logic [2:0][31:0]      collapse_mirrored;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        case (issue_level)
          2'd0:    selected[row][column] = {window0[row][column][23:12], 4'd0, window0[row][column][11:0], 4'd0};
          2'd1:    selected[row][column] = window_coarse[1][row][column];
          2'd2:    selected[row][column] = window_coarse[2][row][column];
          default: selected[row][column] = window_coarse[3][row][column];
        endcase
      end
    end
    mirrored = selected;
    for (int row = 0; row < 5; row++) begin
      if (issue_first) begin
        mirrored[row][0] = selected[row][4];
        mirrored[row][1] = selected[row][3];
      end
      if (issue_second) begin
        mirrored[row][0] = selected[row][2];
      end
      if (issue_penultimate) begin
        mirrored[row][4] = selected[row][2];
      end
      if (issue_last) begin
        mirrored[row][3] = selected[row][1];
        mirrored[row][4] = selected[row][0];
      end
    end
    predict_selected = predict_rows[issue_level];
    predict_mirrored = predict_selected;
    collapse_mirrored = collapse_rows;
    if (issue_first || issue_second) begin
      predict_mirrored[0] = predict_selected[2];
      collapse_mirrored[0] = collapse_rows[2];
    end
    if (issue_penultimate || issue_last) begin
      predict_mirrored[2] = predict_selected[0];
      collapse_mirrored[2] = collapse_rows[0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      engine_tag <= issue_tag;
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++) begin
          engine_window_luma[row][column] <= mirrored[row][column][15:0];
          engine_window_nir[row][column] <= mirrored[row][column][31:16];
        end
      end
      for (int column = 0; column < 3; column++) begin
        engine_newer_luma[column] <= predict_mirrored[column][15:0];
        engine_newer_nir[column] <= predict_mirrored[column][31:16];
        engine_older_luma[column] <= predict_mirrored[column][47:32];
        engine_older_nir[column] <= predict_mirrored[column][63:48];
        engine_collapse_newer[column] <= collapse_mirrored[column][15:0];
        engine_collapse_older[column] <= collapse_mirrored[column][31:16];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Level-0 samples are 12-bit codes by construction and the coarser fields
  // span their whole 16 bits, so only the level-1 grid is checked.
  always_ff @(posedge clock) begin
    if (reset_n && writeback_valid[1]) begin
      assert (live_head[1][2:0] == 3'd0 && live_head[1][18:16] == 3'd0) else $error("dnr_window: level-1 sample off its grid");
    end
  end

endmodule
