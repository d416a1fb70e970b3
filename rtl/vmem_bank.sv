// Memory bank

module vmem_bank
  import vmem_pkg::*;
#(
  parameter int OBSERVE_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ROW_BITS-1:0]  addr,
  input  logic [WORD_BITS-1:0] din,
  input  logic [STRB_BITS-1:0] strb,
  output logic [WORD_BITS-1:0] dout_q,

  input  bist_bus_t            bist,
  output logic                 fail,
  output logic [ROW_BITS-1:0]  fail_row
);

  localparam int SRAM_INPUTS = 3 + ROW_BITS + WORD_BITS + STRB_BITS;

  logic [WORD_BITS-1:0]   mask;
  logic [WORD_BITS-1:0]   bist_din;
  logic [WORD_BITS-1:0]   dout;
  logic                   macro_enable;
  logic                   macro_clk;
  logic                   read_done;
  logic                   dout_clk;
  logic [SRAM_INPUTS-1:0] sram_inputs;
  logic [OBSERVE_BITS-1:0] observe_parity;
  logic                   observe_clk;

  // Read only by the scan chain that is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [OBSERVE_BITS-1:0] observe_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Byte enables to bit mask, next to the macro
  always_comb begin
    for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
      mask[bit_index] = strb[bit_index / 8];
      bist_din[bit_index] = (bit_index % 2 == 0) ? bist.data_even : bist.data_odd;
    end
  end

  // Clock the macro only for an access, and never in scan mode
  // The macro holds no scan state, so shift and capture leave it idle with
  // its clock stopped, whatever the shifting flops put on its enables.
  assign macro_enable = (men || bist.men) && !scan_mode;

  vmem_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  vmem_sram_1p u_sram (
    .clk       (macro_clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .mask      (mask),
    .dout      (dout),
    .bist_en   (bist.en),
    .bist_men  (bist.men),
    .bist_wen  (bist.wen),
    .bist_ren  (bist.ren),
    .bist_addr (bist.addr),
    .bist_din  (bist_din),
    .bist_mask ('1)
  );

  // DOUT register at the pins, loaded after every read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else if (bist.en) begin
      read_done <= bist.men && bist.ren;
    end else begin
      read_done <= men && ren;
    end
  end

  vmem_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_q <= dout;
  end

  vmem_bist_collar u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .check       (bist.check),
    .expect_even (bist.expect_even),
    .expect_odd  (bist.expect_odd),
    .check_row   (bist.check_row),
    .clear       (bist.clear),
    .dout_q      (dout_q),
    .fail        (fail),
    .fail_row    (fail_row)
  );

  // Scan observation of the functional SRAM inputs
  // The macro is not in a chain, so these parity flops capture the steering
  // and crossbar logic that ends at its pins. They are clocked only in test
  // mode.
  assign sram_inputs = {men, wen, ren, addr, strb, din};

  always_comb begin
    observe_parity = '0;
    for (int input_index = 0; input_index < SRAM_INPUTS; input_index++) begin
      observe_parity[input_index % OBSERVE_BITS] ^= sram_inputs[input_index];
    end
  end

  vmem_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (scan_mode),
    .test_enable (scan_en),
    .gated_clk   (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe_q <= observe_parity;
  end

endmodule
