// Write crossbar

module vmem_write_xbar
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0][BANKS-1:0]      lane_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0]   lane_row,
  input  logic [LANES-1:0][63:0]           lane_wdata,
  input  logic [LANES-1:0][7:0]            lane_wstrb,

  output logic [BANKS-1:0]                 bank_used,
  output logic [BANKS-1:0][ROW_BITS-1:0]   bank_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]  bank_din,
  output logic [BANKS-1:0][STRB_BITS-1:0]  bank_strb
);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_used[bank] = 1'b0;
      bank_addr[bank] = '0;
      bank_din[bank] = '0;
      bank_strb[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_used[bank] |= lane_bank[lane][bank];
        bank_addr[bank] |= {ROW_BITS{lane_bank[lane][bank]}} & lane_row[lane];
        bank_din[bank] |= {WORD_BITS{lane_bank[lane][bank]}} & lane_wdata[lane];
        bank_strb[bank] |= {STRB_BITS{lane_bank[lane][bank]}} & lane_wstrb[lane];
      end
    end
  end

endmodule
