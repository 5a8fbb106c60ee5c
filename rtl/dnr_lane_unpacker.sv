// ============================================================================
// dnr_lane_unpacker.sv : two-word read queue, one field a pop
// ============================================================================

module dnr_lane_unpacker #(
  parameter int LANES      = 9,
  parameter int FIELD_BITS = 14,
  parameter int WORD_BITS  = 128
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  clear,
  input  logic                  word_granted,
  input  logic                  word_valid,
  input  logic [WORD_BITS-1:0]  word_data,
  input  logic                  value_ready,
  output logic                  value_valid,
  output logic [FIELD_BITS-1:0] value_data,
  output logic                  room
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [1:0][WORD_BITS-1:0] entry;
  logic [1:0]                entry_count;
  logic [1:0]                outstanding;
  logic [LANE_BITS-1:0]      lane;
  logic                      pop;
  logic                      pop_word;

  // ==========================================================================
  // Head field
  // ==========================================================================

  assign value_valid = entry_count != 2'd0;
  assign pop         = value_ready && value_valid;
  assign pop_word    = pop && (lane == LANE_BITS'(LANES - 1));

  always_comb begin
    value_data = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane == LANE_BITS'(index)) begin
        value_data = entry[0][index * FIELD_BITS +: FIELD_BITS];
      end
    end
  end

  // A read granted now returns two cycles later, so room counts it
  assign room = (entry_count + outstanding) < 2'd2;

  // ==========================================================================
  // Queue control
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      entry_count <= 2'd0;
      lane <= '0;
    end else begin
      entry_count <= entry_count - {1'b0, pop_word} + {1'b0, word_valid};
      if (pop) begin
        lane <= pop_word ? '0 : lane + 1'b1;
      end
    end
  end

  // Reads in flight are not cancelled by clear
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, word_granted} - {1'b0, word_valid};
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (pop_word) begin
      if (entry_count == 2'd2) begin
        entry[0] <= entry[1];
      end else if (word_valid) begin
        entry[0] <= word_data;
      end
      if (entry_count == 2'd2 && word_valid) begin
        entry[1] <= word_data;
      end
    end else if (word_valid) begin
      if (entry_count == 2'd0) begin
        entry[0] <= word_data;
      end else begin
        entry[1] <= word_data;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(word_valid && entry_count == 2'd2 && !pop_word)) else $error("dnr_lane_unpacker: word arrived with the queue full");
      assert (!(clear && outstanding != 2'd0)) else $error("dnr_lane_unpacker: cleared with a read in flight");
      assert (!(word_valid && outstanding == 2'd0)) else $error("dnr_lane_unpacker: word arrived without a read");
    end
  end

endmodule
