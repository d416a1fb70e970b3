// FIFO port A BIST on dma_clk

module vmem_mbist_port_a
  import vmem_pkg::*;
(
  input  logic                      dma_clk,
  input  logic                      dma_srst_n,
  input  logic                      scan_en,
  input  logic                      request,
  input  logic                      test_level,
  output logic                      acknowledge,
  output logic [1:0]                result_fail,
  output logic                      result_first_valid,
  output logic                      result_first_high,
  output logic [ROW_BITS-1:0]       result_first_row,
  output bist_bus_t                 fifo_a_bist,
  input  logic [1:0]                fifo_a_fail,
  input  logic [1:0][ROW_BITS-1:0]  fifo_a_fail_row,
  output logic                      fifo_test_dma
);

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    RUN,
    REPORT
  } state_t;

  state_t              state;
  logic                request_sync;
  logic                test_sync;
  logic                start;
  logic                aborted;
  logic                testing;
  logic                sequencer_done;
  logic                first_valid;
  logic                first_high;
  logic [ROW_BITS-1:0] first_row;
  logic                first_valid_now;
  logic                first_high_now;
  logic [ROW_BITS-1:0] first_row_now;
  logic                result_enable;
  logic                result_clk;

  // Handshake from the core controller
  vmem_sync #(
    .RESET_VALUE   (1'b1),
    .CLOCKED_RESET (1'b1)
  ) u_request (
    .clk   (dma_clk),
    .rst_n (dma_srst_n),
    .d     (request),
    .q     (request_sync)
  );

  vmem_sync #(
    .RESET_VALUE   (1'b1),
    .CLOCKED_RESET (1'b1)
  ) u_test (
    .clk   (dma_clk),
    .rst_n (dma_srst_n),
    .d     (test_level),
    .q     (test_sync)
  );

  assign start = state == IDLE && request_sync;

  vmem_mbist_seq u_seq (
    .clk     (dma_clk),
    .srst_n  (dma_srst_n),
    .scan_en (scan_en),
    .start   (start),
    .abort   (!request_sync),
    .quiet   (1'b1),
    .bus     (fifo_a_bist),
    .testing (testing),
    .done    (sequencer_done)
  );

  // After a reset, wait for the request to fall before serving a new one
  always_ff @(posedge dma_clk) begin
    if (!dma_srst_n) begin
      state <= RELEASE;
      aborted <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          aborted <= 1'b0;
          if (request_sync) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!request_sync) begin
            aborted <= 1'b1;
          end
          if (sequencer_done) begin
            state <= aborted ? IDLE : REPORT;
            acknowledge <= !aborted;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // First failure, low half first on a tie
  assign first_valid_now = first_valid || fifo_a_fail != 2'b00;
  assign first_high_now = first_valid ? first_high : !fifo_a_fail[0];
  assign first_row_now = first_valid ? first_row : (fifo_a_fail[0] ? fifo_a_fail_row[0] : fifo_a_fail_row[1]);

  // Clock the failure and result registers only while a run starts or goes on
  assign result_enable = start || testing || !dma_srst_n;

  vmem_clock_gate u_result_gate (
    .clk         (dma_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!dma_srst_n) begin
      first_valid <= 1'b0;
      first_high <= 1'b0;
      first_row <= '0;
    end else if (start) begin
      first_valid <= 1'b0;
      first_high <= 1'b0;
      first_row <= '0;
    end else if (testing) begin
      first_valid <= first_valid_now;
      first_high <= first_high_now;
      first_row <= first_row_now;
    end
  end

  // Results held for the core while acknowledge is high
  always_ff @(posedge result_clk) begin
    if (state == RUN && sequencer_done && !aborted) begin
      result_fail <= fifo_a_fail;
      result_first_valid <= first_valid_now;
      result_first_high <= first_high_now;
      result_first_row <= first_row_now;
    end
  end

  // Keep the DMA ports off until the enable has fallen and both sides are idle
  always_ff @(posedge dma_clk) begin
    if (!dma_srst_n) begin
      fifo_test_dma <= 1'b1;
    end else begin
      fifo_test_dma <= test_sync || state != IDLE || fifo_a_bist.en;
    end
  end

endmodule
