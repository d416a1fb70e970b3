// Vector memory

module vmem
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   dma_clk,
  input  logic                   dma_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   vec_req_valid,
  output logic                   vec_req_ready,
  input  logic                   vec_req_write,
  input  logic [ADDR_BITS-1:0]   vec_req_base,
  input  logic [ADDR_BITS-1:0]   vec_req_stride,
  input  logic [64*LANES-1:0]    vec_req_wdata,
  input  logic [8*LANES-1:0]     vec_req_wstrb,
  output logic                   vec_rsp_valid,
  output logic [64*LANES-1:0]    vec_rsp_rdata,

  input  logic                   dma_in_valid,
  output logic                   dma_in_ready,
  input  logic [63:0]            dma_in_data,
  output logic                   dma_out_valid,
  input  logic                   dma_out_ready,
  output logic [63:0]            dma_out_data,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,
  output logic [RING_BITS-1:0]   ring_out_data,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_arst_n;
  logic core_srst_n;
  logic dma_arst_n;
  logic dma_srst_n;
  logic ring_arst_n;
  logic ring_srst_n;

  vmem_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_arst_n),
    .srst_n_out (core_srst_n)
  );

  vmem_reset_sync u_dma_reset (
    .clk        (dma_clk),
    .rst_n      (dma_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (dma_arst_n),
    .srst_n_out (dma_srst_n)
  );

  vmem_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (ring_arst_n),
    .srst_n_out (ring_srst_n)
  );

  // Window slots offered to the banks
  logic [BANKS-1:0]                slot_valid;
  logic [BANKS-1:0]                slot_write;
  logic [BANKS-1:0][ROW_BITS-1:0]  slot_row;
  logic [BANKS-1:0][WORD_BITS-1:0] slot_wdata;
  logic [BANKS-1:0]                slot_grant;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_dout;
  logic                            steal_request;

  // BIST of the banks
  logic                            bist_hold;
  logic                            pipe_idle;
  bist_bus_t                       bank_bist;
  logic [BANKS-1:0]                bank_fail;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_fail_row;

  // DMA job between the ring and the bridge
  logic                            dma_go;
  logic                            dma_dir;
  logic [ADDR_BITS-1:0]            dma_start;
  logic [ADDR_BITS-1:0]            dma_stride;
  logic [ADDR_BITS-1:0]            dma_count;
  logic [7:0]                      dma_steal_age;
  logic                            dma_busy;
  logic                            dma_end;
  logic                            dma_aborted;
  logic [ADDR_BITS-1:0]            dma_words;

  // BIST job between the ring and the controller
  logic                            bist_go;
  logic                            bist_busy;
  logic                            bist_end;
  logic                            bist_pass;
  logic                            bist_aborted;
  logic [MACROS-1:0]               bist_fail_map;
  logic [3:0]                      bist_fail_macro;
  logic [ROW_BITS-1:0]             bist_fail_row;
  logic                            bist_fail_valid;

  // BIST of the FIFO macros
  logic                            window_idle;
  bist_bus_t                       fifo_a_bist;
  logic [1:0]                      fifo_b_fail;
  logic [1:0][ROW_BITS-1:0]        fifo_b_fail_row;
  logic [1:0]                      fifo_a_fail;
  logic [1:0][ROW_BITS-1:0]        fifo_a_fail_row;
  logic                            fifo_test_dma;

  // ------------------------------------------------------------------
  // Vector path: request, lane address generators, steering, crossbars,
  // banks and reorder register
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Control units: ring node, BIST controller, DMA bridge
  // ------------------------------------------------------------------

  vmem_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_arst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_arst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .dma_go          (dma_go),
    .dma_dir         (dma_dir),
    .dma_start       (dma_start),
    .dma_stride      (dma_stride),
    .dma_count       (dma_count),
    .dma_steal_age   (dma_steal_age),
    .dma_busy        (dma_busy),
    .dma_end         (dma_end),
    .dma_aborted     (dma_aborted),
    .dma_words       (dma_words),
    .bist_go         (bist_go),
    .bist_busy       (bist_busy),
    .bist_end        (bist_end),
    .bist_pass       (bist_pass),
    .bist_aborted    (bist_aborted),
    .bist_fail_map   (bist_fail_map),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_row   (bist_fail_row),
    .bist_fail_valid (bist_fail_valid)
  );

  vmem_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_arst_n),
    .core_srst_n     (core_srst_n),
    .dma_clk         (dma_clk),
    .dma_rst_n       (dma_arst_n),
    .dma_srst_n      (dma_srst_n),
    .scan_en         (scan_en),
    .bist_go         (bist_go),
    .bist_busy       (bist_busy),
    .bist_end        (bist_end),
    .bist_pass       (bist_pass),
    .bist_aborted    (bist_aborted),
    .bist_fail_map   (bist_fail_map),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_row   (bist_fail_row),
    .bist_fail_valid (bist_fail_valid),
    .bist_hold       (bist_hold),
    .pipe_idle       (pipe_idle),
    .window_idle     (window_idle),
    .bank_bist       (bank_bist),
    .bank_fail       (bank_fail),
    .bank_fail_row   (bank_fail_row),
    .fifo_b_fail     (fifo_b_fail),
    .fifo_b_fail_row (fifo_b_fail_row),
    .fifo_a_bist     (fifo_a_bist),
    .fifo_a_fail     (fifo_a_fail),
    .fifo_a_fail_row (fifo_a_fail_row),
    .fifo_test_dma   (fifo_test_dma)
  );

  vmem_dma_bridge u_dma_bridge (
    .core_clk        (core_clk),
    .core_rst_n      (core_arst_n),
    .core_srst_n     (core_srst_n),
    .dma_clk         (dma_clk),
    .dma_rst_n       (dma_arst_n),
    .dma_srst_n      (dma_srst_n),
    .core_rst_n_raw  (core_rst_n),
    .dma_rst_n_raw   (dma_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .dma_in_valid    (dma_in_valid),
    .dma_in_ready    (dma_in_ready),
    .dma_in_data     (dma_in_data),
    .dma_out_valid   (dma_out_valid),
    .dma_out_ready   (dma_out_ready),
    .dma_out_data    (dma_out_data),
    .dma_go          (dma_go),
    .dma_dir         (dma_dir),
    .dma_start       (dma_start),
    .dma_stride      (dma_stride),
    .dma_count       (dma_count),
    .dma_steal_age   (dma_steal_age),
    .dma_busy        (dma_busy),
    .dma_end         (dma_end),
    .dma_aborted     (dma_aborted),
    .dma_words       (dma_words),
    .slot_valid      (slot_valid),
    .slot_write      (slot_write),
    .slot_row        (slot_row),
    .slot_wdata      (slot_wdata),
    .slot_grant      (slot_grant),
    .bank_dout       (bank_dout),
    .steal_request   (steal_request),
    .bist_hold       (bist_hold),
    .window_idle     (window_idle),
    .fifo_b_bist     (bank_bist),
    .fifo_b_fail     (fifo_b_fail),
    .fifo_b_fail_row (fifo_b_fail_row),
    .fifo_a_bist     (fifo_a_bist),
    .fifo_a_fail     (fifo_a_fail),
    .fifo_a_fail_row (fifo_a_fail_row),
    .fifo_test_dma   (fifo_test_dma)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
