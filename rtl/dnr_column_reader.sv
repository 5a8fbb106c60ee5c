// ============================================================================
// dnr_column_reader.sv : sweeps of coarse column words into holding FIFOs
// ============================================================================

module dnr_column_reader #(
  parameter int WORDS         = 256,
  parameter int BASE          = 0,
  parameter bit STANDALONE    = 1'b1,
  parameter int PREDICT_DEPTH = 4,
  parameter int WINDOW_DEPTH  = 8
) (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          stripe_start,
  input  logic [11:0]   fine_height,
  input  logic [19:0]   writes_done,

  // Port arbitration
  output logic          want,
  output logic [7:0]    address,
  input  logic          grant,
  input  logic [127:0]  read_data,

  // Prediction rows of the finer level
  input  logic          predict_reserve,
  output logic [63:0]   predict_head,
  output logic [4:0]    predict_unreserved,

  // Column words of the coarse window
  input  logic          window_reserve,
  output logic [127:0]  window_head,
  output logic [4:0]    window_unreserved
);

  localparam int WORD_BITS = $clog2(WORDS);

  logic [12:0]          sweep;
  logic [12:0]          sweep_count;
  logic [WORD_BITS-1:0] word;
  logic                 active;
  logic                 has_predict;
  logic                 has_window;
  logic signed [12:0]   newer_row;
  logic [1:0]           older_slot;
  logic [12:0]          previous_sweep;
  logic [19:0]          needed_writes;
  logic                 guard_ok;
  logic                 predict_space;
  logic                 window_space;

  // Reads in flight: granted, presented, returning
  logic [1:0]           predict_flight;
  logic [1:0]           window_flight;
  logic [1:0][1:0]      newer_slot_flight;
  logic [1:0][1:0]      older_slot_flight;

  logic [4:0]           predict_occupied;
  logic [4:0]           window_occupied;
  logic [63:0]          predict_entry;

  // ==========================================================================
  // Sweep order
  // ==========================================================================

  // Sweep s serves the prediction of finer detail row s; an even s also
  // feeds the coarse pass that writes row s/2. The two standalone sweeps
  // feed the mirrored bottom passes of the coarse level.
  assign sweep_count = STANDALONE ? 13'(fine_height) + 13'd2 : 13'(fine_height);
  assign has_predict = sweep < 13'(fine_height);
  assign has_window  = !has_predict || !sweep[0];

  always_comb begin
    if (sweep[0]) begin
      newer_row = signed'(13'(sweep >> 1));
    end else begin
      newer_row = signed'(13'(sweep >> 1)) - 13'sd1;
    end
    older_slot = (newer_row > 13'sd0) ? newer_row[1:0] - 2'd1 : newer_row[1:0];
  end

  // ==========================================================================
  // Read-after-write guard
  // ==========================================================================

  // A word is read only after the last coarse pass before this sweep has
  // written it back.
  assign previous_sweep = (sweep > 13'(fine_height)) ? 13'(fine_height) - 13'd1 : sweep - 13'd1;
  assign needed_writes  = (20'(previous_sweep >> 1) << WORD_BITS) + 20'(word);
  assign guard_ok       = (sweep == '0) || (writes_done > needed_writes);

  // ==========================================================================
  // Request
  // ==========================================================================

  assign predict_space = !has_predict || ((predict_occupied + 5'(predict_flight[0]) + 5'(predict_flight[1])) < 5'(PREDICT_DEPTH));
  assign window_space  = !has_window || ((window_occupied + 5'(window_flight[0]) + 5'(window_flight[1])) < 5'(WINDOW_DEPTH));
  assign want          = active && guard_ok && predict_space && window_space;
  assign address       = 8'(BASE) + 8'(word);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep <= '0;
      word <= '0;
      active <= 1'b0;
      predict_flight <= '0;
      window_flight <= '0;
    end else begin
      if (stripe_start) begin
        sweep <= '0;
        word <= '0;
        active <= 1'b1;
      end else if (want && grant) begin
        word <= word + 1'b1;
        if (word == WORD_BITS'(WORDS - 1)) begin
          sweep <= sweep + 13'd1;
          if (sweep == sweep_count - 13'd1) begin
            active <= 1'b0;
          end
        end
      end
      predict_flight <= {predict_flight[0], want & grant & has_predict};
      window_flight <= {window_flight[0], want & grant & has_window};
    end
  end

  always_ff @(posedge clock) begin
    newer_slot_flight[0] <= newer_row[1:0];
    older_slot_flight[0] <= older_slot;
    newer_slot_flight[1] <= newer_slot_flight[0];
    older_slot_flight[1] <= older_slot_flight[0];
  end

  // ==========================================================================
  // Holding FIFOs
  // ==========================================================================

  assign predict_entry = {read_data[32 * older_slot_flight[1] +: 32], read_data[32 * newer_slot_flight[1] +: 32]};

  dnr_hold_fifo #(
    .WIDTH     (64),
    .DEPTH     (PREDICT_DEPTH),
    .POP_DELAY (2)
  ) u_predict_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (predict_flight[1]),
    .push_data  (predict_entry),
    .reserve    (predict_reserve),
    .head       (predict_head),
    .occupied   (predict_occupied),
    .unreserved (predict_unreserved)
  );

  dnr_hold_fifo #(
    .WIDTH     (128),
    .DEPTH     (WINDOW_DEPTH),
    .POP_DELAY (2)
  ) u_window_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (window_flight[1]),
    .push_data  (read_data),
    .reserve    (window_reserve),
    .head       (window_head),
    .occupied   (window_occupied),
    .unreserved (window_unreserved)
  );


endmodule
