// ============================================================================
// fakeram7_2048x39.sv : port stub of the SRAM for the scan shift check
// ============================================================================

// No scan path passes through the macro, so its read data stays unknown and
// only reaches functional inputs, which scan_en masks
module fakeram7_2048x39 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [10:0]       addr_in,
  input  logic [38:0]       wd_in,
  output logic [38:0]       rd_out
);

  assign rd_out = 'x;

endmodule
