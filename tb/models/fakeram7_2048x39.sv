// ============================================================================
// fakeram7_2048x39.sv : simulation model of the kit SRAM, plain writes
// ============================================================================

// The kit's model ORs a write into the old word, which a store that rewrites
// its words cannot use; this one overwrites and reads X after an idle edge.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(ce_in === 1'b1 && $isunknown({we_in, addr_in}))) else $error("fakeram7_2048x39: unknown control with the macro enabled");
  end

endmodule
