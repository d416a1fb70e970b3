// Read crossbar from the bank registers

module vmem_read_xbar
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0][BANKS-1:0]     read_bank,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_dout,
  output logic [LANES-1:0][WORD_BITS-1:0] lane_rdata
);

  // One-hot AND-OR select per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rdata[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_rdata[lane] |= {WORD_BITS{read_bank[lane][bank]}} & bank_dout[bank];
      end
    end
  end

endmodule
