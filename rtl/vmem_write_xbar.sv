// Write crossbar to the bank pins

module vmem_write_xbar
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                             clk,
  input  logic                             srst_n,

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

  // Data sources of a bank: the lanes, then its DMA slot
  localparam int SOURCES = LANES + 1;
  localparam int SLOT = LANES;

  logic [BANKS-1:0][SOURCES-1:0] writer;
  logic [BANKS-1:0][SOURCES-1:0] owner_q;
  logic [BANKS-1:0][SOURCES-1:0] source;
  logic [BANKS-1:0]              lane_write;

  // Enables
  assign bank_men = bank_used | slot_grant;
  assign bank_wen = (bank_used & {BANKS{access_write}}) | (slot_grant & slot_write);
  assign bank_ren = (bank_used & {BANKS{!access_write}}) | (slot_grant & ~slot_write);

  // AND-OR select of the one lane or slot that owns each bank
  // A DMA word always writes all eight bytes.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr[bank] = {ROW_BITS{slot_grant[bank]}} & slot_row[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        bank_addr[bank] |= {ROW_BITS{lane_bank[lane][bank]}} & lane_row[lane];
      end
    end
  end

  // Writer of each bank in this cycle
  assign lane_write = bank_used & {BANKS{access_write}};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        writer[bank][lane] = lane_bank[lane][bank] && access_write;
      end
      writer[bank][SLOT] = slot_grant[bank] && slot_write[bank];
    end
  end

  // Keep each bank's last writer
  // It selects DIN when the bank does not write. It reaches the bank pins,
  // so it is cleared on clock edges.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!srst_n) begin
        owner_q[bank] <= '0;
      end else if (bank_wen[bank]) begin
        owner_q[bank] <= writer[bank];
      end
    end
  end

  // Hold DIN on the last writer's data and the mask high outside writes
  // The macro samples them only on a write, but every pin that toggles
  // costs power on each clock edge. A lane's data changes only for its
  // own stores, so reads and idle cycles leave the pins still.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      source[bank] = bank_wen[bank] ? writer[bank] : owner_q[bank];
      bank_din[bank] = {WORD_BITS{source[bank][SLOT]}} & slot_wdata[bank];
      bank_strb[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_din[bank] |= {WORD_BITS{source[bank][lane]}} & lane_wdata[lane];
        bank_strb[bank] |= {STRB_BITS{writer[bank][lane]}} & lane_wstrb[lane];
      end
      if (!lane_write[bank]) begin
        bank_strb[bank] = '1;
      end
    end
  end

endmodule
