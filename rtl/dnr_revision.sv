// ============================================================================
// dnr_revision.sv : metal-programmable revision field
// ============================================================================

module dnr_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] revision
);

  // Each bit has one tie cell of each kind beside the other, and only the one
  // that gives the bit's value is connected. A metal-only revision swaps that
  // connection, so both cells stay in the netlist.
  for (genvar index = 0; index < 16; index++) begin : gen_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
