// Ring commands on core_clk

module vmem_ring_core
  import vmem_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic                 dma_request,
  input  logic                 bist_request,
  output logic                 dma_go,
  input  logic                 dma_busy,
  input  logic                 dma_end,
  input  logic                 dma_aborted,
  input  logic [ADDR_BITS-1:0] dma_words,
  output logic                 bist_go,
  input  logic                 bist_busy,
  input  logic                 bist_end,
  input  logic                 bist_pass,
  input  logic                 bist_aborted,
  input  logic [MACROS-1:0]    bist_fail_map,
  input  logic [3:0]           bist_fail_macro,
  input  logic [ROW_BITS-1:0]  bist_fail_row,
  input  logic                 bist_fail_valid,
  output logic                 dma_served,
  output logic                 dma_active,
  output logic                 dma_finished,
  output logic                 dma_result_tag,
  output logic                 dma_result_aborted,
  output logic [ADDR_BITS-1:0] dma_result_words,
  output logic                 bist_served,
  output logic                 bist_active,
  output logic                 bist_finished,
  output logic                 bist_result_tag,
  output logic                 bist_result_pass,
  output logic                 bist_result_aborted,
  output logic [MACROS-1:0]    bist_result_map,
  output logic [3:0]           bist_result_macro,
  output logic [ROW_BITS-1:0]  bist_result_row,
  output logic                 bist_result_valid
);

  logic       ring_up;
  logic       ring_live;
  logic [2:0] settle;
  logic       adopt;
  logic       dma_request_sync;
  logic       bist_request_sync;
  logic       dma_running;
  logic       bist_running;
  logic       result_clk;

  // Ring reset seen on core_clk
  vmem_sync u_ring_alive (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_up)
  );

  // Take it into one register, since both commands read it
  always_ff @(posedge core_clk) begin
    ring_live <= ring_up;
  end

  // Let the synchronizers fill after the core's own reset
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // Request levels seen while either side was in reset count as served
  assign adopt = !settle[2] || !ring_live;

  vmem_sync #(
    .CLOCKED_RESET (1'b1)
  ) u_dma_request (
    .clk   (core_clk),
    .rst_n (core_srst_n),
    .d     (dma_request),
    .q     (dma_request_sync)
  );

  vmem_sync #(
    .CLOCKED_RESET (1'b1)
  ) u_bist_request (
    .clk   (core_clk),
    .rst_n (core_srst_n),
    .d     (bist_request),
    .q     (bist_request_sync)
  );

  // Commands and completions
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      dma_served <= 1'b0;
      dma_go <= 1'b0;
      dma_running <= 1'b0;
      dma_active <= 1'b0;
      dma_finished <= 1'b0;
      bist_served <= 1'b0;
      bist_go <= 1'b0;
      bist_running <= 1'b0;
      bist_active <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      dma_served <= dma_request_sync;
      dma_go <= !adopt && dma_request_sync != dma_served;
      dma_active <= dma_running || dma_busy || dma_go;
      if (dma_end) begin
        dma_running <= 1'b0;
        dma_finished <= !dma_finished;
      end else if (dma_go) begin
        dma_running <= 1'b1;
      end
      bist_served <= bist_request_sync;
      bist_go <= !adopt && bist_request_sync != bist_served;
      bist_active <= bist_running || bist_busy || bist_go;
      if (bist_end) begin
        bist_running <= 1'b0;
        bist_finished <= !bist_finished;
      end else if (bist_go) begin
        bist_running <= 1'b1;
      end
    end
  end

  // Results held for the ring, clocked only at a completion
  vmem_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (dma_end || bist_end),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (dma_end) begin
      dma_result_tag <= dma_served;
      dma_result_aborted <= dma_aborted;
      dma_result_words <= dma_words;
    end
    if (bist_end) begin
      bist_result_tag <= bist_served;
      bist_result_pass <= bist_pass;
      bist_result_aborted <= bist_aborted;
      bist_result_map <= bist_fail_map;
      bist_result_macro <= bist_fail_macro;
      bist_result_row <= bist_fail_row;
      bist_result_valid <= bist_fail_valid;
    end
  end

endmodule
