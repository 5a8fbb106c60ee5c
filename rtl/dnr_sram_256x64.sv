// ============================================================================
// dnr_sram_256x64.sv : level-0 row bank, 256 words of 64 bits
// ============================================================================

module dnr_sram_256x64 #(
  parameter int REQUESTERS = 1
) (
  input  logic                         clock,
  input  logic [REQUESTERS-1:0]        request,
  input  logic [REQUESTERS-1:0]        write,
  input  logic [REQUESTERS-1:0][7:0]   address,
  input  logic [REQUESTERS-1:0][63:0]  write_data,
  output logic [63:0]                  read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // Requester select
  always_comb begin
    macro_enable = 1'b0;
    macro_write = 1'b0;
    macro_address = '0;
    macro_write_data = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      macro_enable = macro_enable | request[index];
      macro_write = macro_write | (request[index] & write[index]);
      macro_address = macro_address | (address[index] & {8{request[index]}});
      macro_write_data = macro_write_data | (write_data[index] & {64{request[index]}});
    end
  end

  // Single port: at most one request a cycle
  always_ff @(posedge clock) begin
    assert ($onehot0(request)) else $error("dnr_sram_256x64: %0d requests in one cycle", $countones(request));
  end

  fakeram_256x64 u_macro (
    .clk     (clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
