// ============================================================================
// fakeram_256x128.sv : port stub of the SRAM for the scan shift check
// ============================================================================

// No scan path passes through the macro, so its read data stays unknown and
// only reaches functional inputs, which scan_en masks
module fakeram_256x128 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [127:0]      wd_in,
  output logic [127:0]      rd_out
);

  assign rd_out = 'x;

endmodule
