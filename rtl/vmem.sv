// Vector memory

module vmem
  import vmem_pkg::*;
#(
  parameter int LANES = VECTOR_LANES
) (
  // Each reset pin feeds an asynchronous and a synchronous synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   dma_clk,
  input  logic                   dma_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_arst_n;
  logic core_srst_n;
  logic core_port_rst_n;
  logic dma_arst_n;
  logic dma_srst_n;
  logic dma_port_rst_n;
  logic ring_arst_n;

  vmem_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out      (core_arst_n),
    .srst_n_out     (core_srst_n),
    .port_rst_n_out (core_port_rst_n)
  );

  vmem_reset_sync u_dma_reset (
    .clk        (dma_clk),
    .rst_n      (dma_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out      (dma_arst_n),
    .srst_n_out     (dma_srst_n),
    .port_rst_n_out (dma_port_rst_n)
  );

  vmem_reset_sync #(
    .PORT_OUTPUT (1'b0)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out      (ring_arst_n),
    // The ring drives no SRAM pins and gates no port, so it needs neither
    // the synchronous nor the port output
    /* verilator lint_off PINCONNECTEMPTY */
    .srst_n_out     (),
    .port_rst_n_out ()
    /* verilator lint_on PINCONNECTEMPTY */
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

  // R stage
  logic                            pass_valid;
  logic                            pass_last;
  logic [LANES-1:0]                pass_lanes;
  logic                            request_idle;
  logic                            request_write;
  logic [ADDR_BITS-1:0]            request_base;
  logic [ROW_BITS-1:0]             request_stride;
  logic [8:0]                      request_stride_residue;
  logic [LANES-1:0][WORD_BITS-1:0] request_wdata;
  logic [LANES-1:0][STRB_BITS-1:0] request_wstrb;

  // A stage
  logic [LANES-1:0][BANKS-1:0]     lane_bank;
  logic [LANES-1:0][ROW_BITS-1:0]  lane_row;
  logic [LANES-1:0][WORD_BITS-1:0] lane_wdata;
  logic [LANES-1:0][STRB_BITS-1:0] lane_wstrb;

  // S stage, at the SRAM pins
  logic                            access_write;
  logic [BANKS-1:0]                bank_used;
  logic [BANKS-1:0]                bank_men;
  logic [BANKS-1:0]                bank_wen;
  logic [BANKS-1:0]                bank_ren;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_din;
  logic [BANKS-1:0][STRB_BITS-1:0] bank_strb;

  // X stage
  logic                            read_valid;
  logic                            read_last;
  logic [LANES-1:0][BANKS-1:0]     read_bank;
  logic [LANES-1:0][WORD_BITS-1:0] lane_rdata;

  vmem_request #(
    .LANES (LANES)
  ) u_request (
    .clk                    (core_clk),
    .rst_n                  (core_port_rst_n),
    .srst_n                 (core_srst_n),
    .scan_en                (scan_en),
    .vec_req_valid          (vec_req_valid),
    .vec_req_ready          (vec_req_ready),
    .vec_req_write          (vec_req_write),
    .vec_req_base           (vec_req_base),
    .vec_req_stride         (vec_req_stride),
    .vec_req_wdata          (vec_req_wdata),
    .vec_req_wstrb          (vec_req_wstrb),
    .steal_request          (steal_request),
    .bist_hold              (bist_hold),
    .pass_valid             (pass_valid),
    .pass_last              (pass_last),
    .pass_lanes             (pass_lanes),
    .request_idle           (request_idle),
    .request_write          (request_write),
    .request_base           (request_base),
    .request_stride         (request_stride),
    .request_stride_residue (request_stride_residue),
    .request_wdata          (request_wdata),
    .request_wstrb          (request_wstrb)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vmem_lane_agu #(
      .LANE (lane)
    ) u_agu (
      .clk                    (core_clk),
      .srst_n                 (core_srst_n),
      .scan_en                (scan_en),
      .pass_valid             (pass_valid),
      .pass_active            (pass_lanes[lane]),
      .request_write          (request_write),
      .request_base           (request_base),
      .request_stride         (request_stride),
      .request_stride_residue (request_stride_residue),
      .request_wdata          (request_wdata[lane]),
      .request_wstrb          (request_wstrb[lane]),
      .lane_bank              (lane_bank[lane]),
      .lane_row               (lane_row[lane]),
      .lane_wdata             (lane_wdata[lane]),
      .lane_wstrb             (lane_wstrb[lane])
    );
  end

  vmem_steer #(
    .LANES (LANES)
  ) u_steer (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .scan_en       (scan_en),
    .pass_valid    (pass_valid),
    .pass_last     (pass_last),
    .request_write (request_write),
    .request_idle  (request_idle),
    .lane_bank     (lane_bank),
    .slot_valid    (slot_valid),
    .bist_enable   (bank_bist.en),
    .access_write  (access_write),
    .bank_used     (bank_used),
    .slot_grant    (slot_grant),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_bank     (read_bank),
    .pipe_idle     (pipe_idle)
  );

  vmem_write_xbar #(
    .LANES (LANES)
  ) u_write_xbar (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .lane_bank    (lane_bank),
    .lane_row     (lane_row),
    .lane_wdata   (lane_wdata),
    .lane_wstrb   (lane_wstrb),
    .access_write (access_write),
    .bank_used    (bank_used),
    .slot_grant   (slot_grant),
    .slot_write   (slot_write),
    .slot_row     (slot_row),
    .slot_wdata   (slot_wdata),
    .bank_men     (bank_men),
    .bank_wen     (bank_wen),
    .bank_ren     (bank_ren),
    .bank_addr    (bank_addr),
    .bank_din     (bank_din),
    .bank_strb    (bank_strb)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vmem_bank u_bank (
      .clk       (core_clk),
      .rst_n     (core_arst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .men       (bank_men[bank]),
      .wen       (bank_wen[bank]),
      .ren       (bank_ren[bank]),
      .addr      (bank_addr[bank]),
      .din       (bank_din[bank]),
      .strb      (bank_strb[bank]),
      .dout_q    (bank_dout[bank]),
      .bist      (bank_bist),
      .fail      (bank_fail[bank]),
      .fail_row  (bank_fail_row[bank])
    );
  end

  vmem_read_xbar #(
    .LANES (LANES)
  ) u_read_xbar (
    .read_bank  (read_bank),
    .bank_dout  (bank_dout),
    .lane_rdata (lane_rdata)
  );

  vmem_reorder #(
    .LANES (LANES)
  ) u_reorder (
    .clk           (core_clk),
    .rst_n         (core_arst_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_bank     (read_bank),
    .lane_rdata    (lane_rdata),
    .vec_rsp_valid (vec_rsp_valid),
    .vec_rsp_rdata (vec_rsp_rdata)
  );

  // ------------------------------------------------------------------
  // Control units: ring node, BIST controller, DMA bridge
  // ------------------------------------------------------------------

  vmem_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_arst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_arst_n),
    .core_srst_n     (core_srst_n),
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
    .dma_port_rst_n  (dma_port_rst_n),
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

  // Chains are stitched after synthesis, which connects scan_in
  assign scan_out = '0;

endmodule
