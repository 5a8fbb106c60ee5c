// ============================================================================
// dnr_row_reader.sv : prediction rows from row-major ring words
// ============================================================================

module dnr_row_reader #(
  parameter int COLUMNS        = 32,
  parameter int FIELD_BITS     = 32,
  parameter int COLUMN_SHIFT   = 2,
  parameter int BASE           = 192,
  parameter bit RESIDUAL_TABLE = 1'b1,
  parameter int DEPTH          = 4
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      stripe_start,
  input  logic [11:0]               row_count,
  input  logic [15:0]               writes_done,

  // Port arbitration
  output logic                      want,
  output logic [7:0]                address,
  input  logic                      grant,
  input  logic [127:0]              read_data,

  // Column entries, newer row in the low half
  input  logic                      reserve,
  output logic [2*FIELD_BITS-1:0]   head,
  output logic [4:0]                unreserved
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int FIELDS      = 128 / FIELD_BITS;

  logic [11:0]            sweep;
  logic [COLUMN_BITS-1:0] column;
  logic                   older_phase;
  logic                   active;
  logic signed [12:0]     newer_row;
  logic [1:0]             older_slot;
  logic [1:0]             row_slot;
  logic [15:0]            needed_writes;
  logic                   guard_ok;
  logic [4:0]             in_flight;
  logic [4:0]             occupied;
  logic [1:0]             flight;
  logic [1:0]             older_flight;
  logic [1:0][$clog2(FIELDS)-1:0] field_flight;
  logic [FIELD_BITS-1:0]  field;
  logic [FIELD_BITS-1:0]  newer_hold;

  // ==========================================================================
  // Rows of the sweep
  // ==========================================================================

  always_comb begin
    if (RESIDUAL_TABLE) begin
      newer_row = signed'(13'(sweep >> 1)) - (sweep[0] ? 13'sd1 : 13'sd2);
    end else begin
      newer_row = signed'(13'(sweep >> 1)) - (sweep[0] ? 13'sd0 : 13'sd1);
    end
    older_slot = (newer_row > 13'sd0) ? newer_row[1:0] - 2'd1 : newer_row[1:0];
    row_slot = older_phase ? older_slot : newer_row[1:0];
  end

  // ==========================================================================
  // Read-after-write guard
  // ==========================================================================

  // Rows are written group by group in raster order, so a group is ready
  // once the count of written groups has passed it.
  assign needed_writes = (16'(newer_row) << 3) + 16'(column >> COLUMN_SHIFT);
  assign guard_ok      = newer_row[12] || (writes_done > needed_writes);

  // ==========================================================================
  // Request
  // ==========================================================================

  assign want    = active && (older_phase || (guard_ok && (occupied + in_flight) < 5'(DEPTH)));
  assign address = 8'(BASE) + {3'b000, row_slot, 3'b000} + 8'(column >> COLUMN_SHIFT);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep <= '0;
      column <= '0;
      older_phase <= 1'b0;
      active <= 1'b0;
      in_flight <= '0;
      flight <= '0;
      older_flight <= '0;
    end else begin
      if (stripe_start) begin
        sweep <= '0;
        column <= '0;
        older_phase <= 1'b0;
        active <= 1'b1;
      end else if (want && grant) begin
        older_phase <= !older_phase;
        if (older_phase) begin
          column <= column + 1'b1;
          if (column == COLUMN_BITS'(COLUMNS - 1)) begin
            sweep <= sweep + 12'd1;
            if (sweep == row_count - 12'd1) begin
              active <= 1'b0;
            end
          end
        end
      end
      in_flight <= in_flight + {4'd0, want & grant & !older_phase} - {4'd0, flight[1] & older_flight[1]};
      flight <= {flight[0], want & grant};
      older_flight <= {older_flight[0], older_phase};
    end
  end

  always_ff @(posedge clock) begin
    field_flight[0] <= column[$clog2(FIELDS)-1:0];
    field_flight[1] <= field_flight[0];
  end

  // ==========================================================================
  // Column entries
  // ==========================================================================

  assign field = read_data[FIELD_BITS * field_flight[1] +: FIELD_BITS];

  always_ff @(posedge clock) begin
    if (flight[1] && !older_flight[1]) begin
      newer_hold <= field;
    end
  end

  dnr_hold_fifo #(
    .WIDTH     (2 * FIELD_BITS),
    .DEPTH     (DEPTH),
    .POP_DELAY (2)
  ) u_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (flight[1] & older_flight[1]),
    .push_data  ({field, newer_hold}),
    .reserve    (reserve),
    .head       (head),
    .occupied   (occupied),
    .unreserved (unreserved)
  );

endmodule
