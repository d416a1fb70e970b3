// Vector memory constants

package vmem_pkg;

  // Lanes per vector, set by the trial synthesis to come nearest the
  // planned 30,000 placed cells (6 to 8 allowed)
  localparam int VECTOR_LANES = 6;

  localparam int BANKS = 9;
  localparam int ROWS = 512;
  localparam int ROW_BITS = 9;
  localparam int ADDR_BITS = 13;
  localparam int WORD_BITS = 64;
  localparam int STRB_BITS = 8;
  // The testbench reads this. The window logic assumes two slots.
  /* verilator lint_off UNUSEDPARAM */
  localparam int SLOTS_PER_BANK = 2;
  /* verilator lint_on UNUSEDPARAM */
  localparam int MACROS = 11;
  localparam int RING_BITS = 16;
  localparam int SCAN_CHAINS = 10;

  // BIST broadcast from the controller to every macro collar on one clock
  typedef struct packed {
    logic                en;
    logic                men;
    logic                wen;
    logic                ren;
    logic [ROW_BITS-1:0] addr;
    logic                data_even;
    logic                data_odd;
    logic                check;
    logic                expect_even;
    logic                expect_odd;
    logic [ROW_BITS-1:0] check_row;
    logic                clear;
  } bist_bus_t;

endpackage
