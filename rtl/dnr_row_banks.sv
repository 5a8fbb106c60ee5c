// ============================================================================
// dnr_row_banks.sv : four level-0 row banks
// ============================================================================

module dnr_row_banks (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 read,
  input  logic [7:0]           read_address,
  input  logic                 write,
  input  logic [1:0]           write_bank,
  input  logic [7:0]           write_address,
  input  logic [63:0]          write_data,
  output logic [3:0][63:0]     read_data
);

  logic [3:0]       request;
  logic [3:0]       write_select;
  logic [3:0][7:0]  address;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The read of a word goes to all four banks, the write to the bank of the
  // oldest row, so the two never meet in one cycle. Requests are held off in
  // reset because the request registers start undefined.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_select[bank] = write && (write_bank == 2'(bank));
      request[bank] = (read | write_select[bank]) & reset_n;
      address[bank] = write_select[bank] ? write_address : read_address;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  dnr_sram_256x64 u_bank0 (
    .clock      (clock),
    .request    (request[0]),
    .write      (write_select[0]),
    .address    (address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  dnr_sram_256x64 u_bank1 (
    .clock      (clock),
    .request    (request[1]),
    .write      (write_select[1]),
    .address    (address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  dnr_sram_256x64 u_bank2 (
    .clock      (clock),
    .request    (request[2]),
    .write      (write_select[2]),
    .address    (address[2]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  dnr_sram_256x64 u_bank3 (
    .clock      (clock),
    .request    (request[3]),
    .write      (write_select[3]),
    .address    (address[3]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(read && write)) else $error("dnr_row_banks: read and write in one cycle");
      if (write) begin
        for (int field = 0; field < 4; field++) begin
          assert (write_data[16 * field + 12 +: 4] == 4'd0) else $error("dnr_row_banks: level-0 sample above 4095");
        end
      end
    end
  end

endmodule
