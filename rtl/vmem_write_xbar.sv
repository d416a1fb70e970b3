// Write crossbar to the bank pins

module vmem_write_xbar
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0][BANKS-1:0]      lane_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0]   lane_row,
  input  logic [LANES-1:0][63:0]           lane_wdata,
  input  logic [LANES-1:0][7:0]            lane_wstrb,
  input  logic                             access_write,
  input  logic [BANKS-1:0]                 bank_used,

  input  logic [BANKS-1:0]                 slot_grant,
  input  logic [BANKS-1:0]                 slot_write,
  input  logic [BANKS-1:0][ROW_BITS-1:0]   slot_row,
  input  logic [BANKS-1:0][WORD_BITS-1:0]  slot_wdata,

  output logic [BANKS-1:0]                 bank_men,
  output logic [BANKS-1:0]                 bank_wen,
  output logic [BANKS-1:0]                 bank_ren,
  output logic [BANKS-1:0][ROW_BITS-1:0]   bank_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]  bank_din,
  output logic [BANKS-1:0][STRB_BITS-1:0]  bank_strb
);

  // Enables
  assign bank_men = bank_used | slot_grant;
  assign bank_wen = (bank_used & {BANKS{access_write}}) | (slot_grant & slot_write);
  assign bank_ren = (bank_used & {BANKS{!access_write}}) | (slot_grant & ~slot_write);

  // AND-OR select of the one lane or slot that owns each bank
  // A DMA word always writes all eight bytes.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr[bank] = {ROW_BITS{slot_grant[bank]}} & slot_row[bank];
      bank_din[bank] = {WORD_BITS{slot_grant[bank]}} & slot_wdata[bank];
      bank_strb[bank] = {STRB_BITS{slot_grant[bank]}};
      for (int lane = 0; lane < LANES; lane++) begin
        bank_addr[bank] |= {ROW_BITS{lane_bank[lane][bank]}} & lane_row[lane];
        bank_din[bank] |= {WORD_BITS{lane_bank[lane][bank]}} & lane_wdata[lane];
        bank_strb[bank] |= {STRB_BITS{lane_bank[lane][bank]}} & lane_wstrb[lane];
      end
    end
  end

endmodule
