// Memory bank

module vmem_bank
  import vmem_pkg::*;
#(
  parameter int OBSERVE_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 srst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  input  logic                 lane_used,
  input  logic                 lane_write,
  input  logic [ROW_BITS-1:0]  lane_addr,
  input  logic [WORD_BITS-1:0] lane_din,
  input  logic [STRB_BITS-1:0] lane_strb,
  input  logic                 slot_offer,
  input  logic                 slot_write,
  input  logic [ROW_BITS-1:0]  slot_row,
  input  logic [WORD_BITS-1:0] slot_wdata,
  output logic                 used_q,
  output logic [WORD_BITS-1:0] dout_q,

  input  bist_bus_t            bist,
  output logic                 fail,
  output logic [ROW_BITS-1:0]  fail_row
);

  localparam int SRAM_INPUTS = 3 + ROW_BITS + WORD_BITS + STRB_BITS;

  logic                   in_used;
  logic                   in_men;
  logic                   in_wen;
  logic                   in_ren;
  logic [ROW_BITS-1:0]    in_addr;
  logic [WORD_BITS-1:0]   in_din;
  logic [STRB_BITS-1:0]   in_strb;
  logic                   access_next;
  logic                   write_next;
  logic                   address_clk;
  logic                   data_clk;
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

  // Input registers at the pins, the lane term before the slot term
  assign access_next = lane_used || slot_offer;
  assign write_next = lane_used ? lane_write : slot_write;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_men <= 1'b0;
      in_wen <= 1'b0;
      in_used <= 1'b0;
    end else begin
      in_men <= access_next;
      in_wen <= access_next && write_next;
      in_used <= lane_used;
    end
  end

  vmem_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access_next),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  vmem_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access_next && write_next),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    in_addr <= lane_used ? lane_addr : slot_row;
  end

  always_ff @(posedge data_clk) begin
    in_din <= lane_used ? lane_din : slot_wdata;
    in_strb <= lane_used ? lane_strb : '1;
  end

  assign in_ren = in_men && !in_wen;
  assign used_q = in_used;

  // Byte enables to bit mask, next to the macro
  always_comb begin
    for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
      mask[bit_index] = in_strb[bit_index / 8];
      bist_din[bit_index] = (bit_index % 2 == 0) ? bist.data_even : bist.data_odd;
    end
  end

  // Clock the macro only for an access
  assign macro_enable = in_men || bist.men;

  vmem_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  vmem_sram_1p u_sram (
    .clk       (macro_clk),
    .men       (in_men),
    .wen       (in_wen),
    .ren       (in_ren),
    .addr      (in_addr),
    .din       (in_din),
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
      read_done <= in_men && in_ren;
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
  assign sram_inputs = {in_men, in_wen, in_ren, in_addr, in_strb, in_din};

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
