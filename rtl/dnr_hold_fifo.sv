// ============================================================================
// dnr_hold_fifo.sv : small register FIFO with reserved, delayed pops
// ============================================================================

module dnr_hold_fifo #(
  parameter int WIDTH     = 32,
  parameter int DEPTH     = 4,
  parameter int POP_DELAY = 2
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       reserve,
  output logic [WIDTH-1:0]           head,
  output logic [4:0]                 occupied,
  output logic [4:0]                 unreserved
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = 5;

  logic [WIDTH-1:0]            storage [DEPTH];
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       reserved;
  logic                        pop;

  // ==========================================================================
  // Pop delay
  // ==========================================================================

  // A pop is decided POP_DELAY cycles before the head is consumed, so the
  // entry is counted as reserved in between.
  generate
    if (POP_DELAY == 0) begin : g_direct
      assign pop = reserve;
    end else begin : g_delayed
      logic [POP_DELAY-1:0] pop_stage;
      always_ff @(posedge clock) begin
        if (!reset_n) begin
          pop_stage <= '0;
        end else begin
          pop_stage[0] <= reserve;
          for (int stage = 1; stage < POP_DELAY; stage++) begin
            pop_stage[stage] <= pop_stage[stage - 1];
          end
        end
      end
      assign pop = pop_stage[POP_DELAY-1];
    end
  endgenerate

  // ==========================================================================
  // Storage
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(pop);
    end
  end

  assign head       = storage[read_pointer];
  assign occupied   = count;
  assign unreserved = count - reserved;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH))) else $error("dnr_hold_fifo: push into a full FIFO");
      assert (!(reserve && unreserved == '0)) else $error("dnr_hold_fifo: reserve with no unreserved entry");
    end
  end

endmodule
