// DMA dual-clock FIFO

module vmem_dma_fifo
  import vmem_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_srst_n,
  input  logic                     core_bist_rst_n,
  input  logic                     dma_clk,
  input  logic                     dma_srst_n,
  input  logic                     dma_bist_rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,

  input  logic                     a_write,
  input  logic [WORD_BITS-1:0]     a_write_data,
  output logic                     a_room,
  input  logic                     a_read_enable,
  output logic                     a_out_valid,
  input  logic                     a_out_ready,
  output logic [WORD_BITS-1:0]     a_out_data,
  output logic                     a_idle,
  output logic                     a_busy,

  input  logic                     b_write,
  input  logic [WORD_BITS-1:0]     b_write_data,
  output logic                     b_room,
  input  logic                     b_read_enable,
  output logic                     b_out_valid,
  input  logic                     b_out_ready,
  output logic [WORD_BITS-1:0]     b_out_data,
  output logic                     b_idle,
  output logic                     b_busy,

  input  bist_bus_t                b_bist,
  output logic [1:0]               b_fail,
  output logic [1:0][ROW_BITS-1:0] b_fail_row,
  input  bist_bus_t                a_bist,
  output logic [1:0]               a_fail,
  output logic [1:0][ROW_BITS-1:0] a_fail_row
);

  localparam int HALF = WORD_BITS / 2;

  logic [ROW_BITS:0]          a_gray;
  logic [ROW_BITS:0]          b_gray;
  logic [1:0]                 a_men;
  logic [1:0]                 a_wen;
  logic [1:0]                 a_ren;
  logic [1:0][ROW_BITS-1:0]   a_addr;
  logic [WORD_BITS-1:0]       a_din;
  logic [WORD_BITS-1:0]       a_dout;
  logic [1:0]                 b_men;
  logic [1:0]                 b_wen;
  logic [1:0]                 b_ren;
  logic [1:0][ROW_BITS-1:0]   b_addr;
  logic [WORD_BITS-1:0]       b_din;
  logic [WORD_BITS-1:0]       b_dout;
  logic [HALF-1:0]            a_bist_din;
  logic [HALF-1:0]            b_bist_din;
  logic [1:0]                 a_macro_clk;
  logic [1:0]                 b_macro_clk;

  // Port A on dma_clk
  vmem_dma_fifo_port u_port_a (
    .clk              (dma_clk),
    .srst_n           (dma_srst_n),
    .bist_rst_n       (dma_bist_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .write            (a_write),
    .write_data       (a_write_data),
    .room             (a_room),
    .read_enable      (a_read_enable),
    .out_valid        (a_out_valid),
    .out_ready        (a_out_ready),
    .out_data         (a_out_data),
    .idle             (a_idle),
    .busy             (a_busy),
    .pointer_gray     (a_gray),
    .other_gray       (b_gray),
    .men              (a_men),
    .wen              (a_wen),
    .ren              (a_ren),
    .addr             (a_addr),
    .din              (a_din),
    .dout             (a_dout),
    .bist_check       (a_bist.check),
    .bist_expect_even (a_bist.expect_even),
    .bist_expect_odd  (a_bist.expect_odd),
    .bist_check_row   (a_bist.check_row),
    .bist_clear       (a_bist.clear),
    .fail             (a_fail),
    .fail_row         (a_fail_row)
  );

  // Port B on core_clk
  vmem_dma_fifo_port u_port_b (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .bist_rst_n       (core_bist_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .write            (b_write),
    .write_data       (b_write_data),
    .room             (b_room),
    .read_enable      (b_read_enable),
    .out_valid        (b_out_valid),
    .out_ready        (b_out_ready),
    .out_data         (b_out_data),
    .idle             (b_idle),
    .busy             (b_busy),
    .pointer_gray     (b_gray),
    .other_gray       (a_gray),
    .men              (b_men),
    .wen              (b_wen),
    .ren              (b_ren),
    .addr             (b_addr),
    .din              (b_din),
    .dout             (b_dout),
    .bist_check       (b_bist.check),
    .bist_expect_even (b_bist.expect_even),
    .bist_expect_odd  (b_bist.expect_odd),
    .bist_check_row   (b_bist.check_row),
    .bist_clear       (b_bist.clear),
    .fail             (b_fail),
    .fail_row         (b_fail_row)
  );

  // Spread the BIST patterns over even and odd bits
  for (genvar i = 0; i < HALF; i++) begin : g_bist_din
    assign a_bist_din[i] = (i % 2 == 0) ? a_bist.data_even : a_bist.data_odd;
    assign b_bist_din[i] = (i % 2 == 0) ? b_bist.data_even : b_bist.data_odd;
  end

  // Clock each macro port only for an access, and never in scan mode
  for (genvar half = 0; half < 2; half++) begin : g_macro_gate
    vmem_clock_gate u_a_gate (
      .clk         (dma_clk),
      .enable      ((a_men[half] || a_bist.men) && !scan_mode),
      .test_enable (1'b0),
      .gated_clk   (a_macro_clk[half])
    );

    vmem_clock_gate u_b_gate (
      .clk         (core_clk),
      .enable      ((b_men[half] || b_bist.men) && !scan_mode),
      .test_enable (1'b0),
      .gated_clk   (b_macro_clk[half])
    );
  end

  // Low word half
  vmem_sram_2p u_sram_low (
    .a_clk       (a_macro_clk[0]),
    .a_men       (a_men[0]),
    .a_wen       (a_wen[0]),
    .a_ren       (a_ren[0]),
    .a_addr      (a_addr[0]),
    .a_din       (a_din[HALF-1:0]),
    .a_mask      ('1),
    .a_dout      (a_dout[HALF-1:0]),
    .a_bist_en   (a_bist.en),
    .a_bist_men  (a_bist.men),
    .a_bist_wen  (a_bist.wen),
    .a_bist_ren  (a_bist.ren),
    .a_bist_addr (a_bist.addr),
    .a_bist_din  (a_bist_din),
    .a_bist_mask ('1),
    .b_clk       (b_macro_clk[0]),
    .b_men       (b_men[0]),
    .b_wen       (b_wen[0]),
    .b_ren       (b_ren[0]),
    .b_addr      (b_addr[0]),
    .b_din       (b_din[HALF-1:0]),
    .b_mask      ('1),
    .b_dout      (b_dout[HALF-1:0]),
    .b_bist_en   (b_bist.en),
    .b_bist_men  (b_bist.men),
    .b_bist_wen  (b_bist.wen),
    .b_bist_ren  (b_bist.ren),
    .b_bist_addr (b_bist.addr),
    .b_bist_din  (b_bist_din),
    .b_bist_mask ('1)
  );

  // High word half
  vmem_sram_2p u_sram_high (
    .a_clk       (a_macro_clk[1]),
    .a_men       (a_men[1]),
    .a_wen       (a_wen[1]),
    .a_ren       (a_ren[1]),
    .a_addr      (a_addr[1]),
    .a_din       (a_din[WORD_BITS-1:HALF]),
    .a_mask      ('1),
    .a_dout      (a_dout[WORD_BITS-1:HALF]),
    .a_bist_en   (a_bist.en),
    .a_bist_men  (a_bist.men),
    .a_bist_wen  (a_bist.wen),
    .a_bist_ren  (a_bist.ren),
    .a_bist_addr (a_bist.addr),
    .a_bist_din  (a_bist_din),
    .a_bist_mask ('1),
    .b_clk       (b_macro_clk[1]),
    .b_men       (b_men[1]),
    .b_wen       (b_wen[1]),
    .b_ren       (b_ren[1]),
    .b_addr      (b_addr[1]),
    .b_din       (b_din[WORD_BITS-1:HALF]),
    .b_mask      ('1),
    .b_dout      (b_dout[WORD_BITS-1:HALF]),
    .b_bist_en   (b_bist.en),
    .b_bist_men  (b_bist.men),
    .b_bist_wen  (b_bist.wen),
    .b_bist_ren  (b_bist.ren),
    .b_bist_addr (b_bist.addr),
    .b_bist_din  (b_bist_din),
    .b_bist_mask ('1)
  );

endmodule
