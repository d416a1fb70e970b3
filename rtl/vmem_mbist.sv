// Memory BIST controller

module vmem_mbist
  import vmem_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_srst_n,
  input  logic                          dma_clk,
  input  logic                          dma_rst_n,
  input  logic                          dma_srst_n,
  input  logic                          scan_en,
  input  logic                          bist_go,
  output logic                          bist_busy,
  output logic                          bist_end,
  output logic                          bist_pass,
  output logic                          bist_aborted,
  output logic [MACROS-1:0]             bist_fail_map,
  output logic [3:0]                    bist_fail_macro,
  output logic [ROW_BITS-1:0]           bist_fail_row,
  output logic                          bist_fail_valid,
  output logic                          bist_hold,
  input  logic                          pipe_idle,
  input  logic                          window_idle,
  output bist_bus_t                     bank_bist,
  input  logic [BANKS-1:0]              bank_fail,
  input  logic [BANKS-1:0][ROW_BITS-1:0] bank_fail_row,
  input  logic [1:0]                    fifo_b_fail,
  input  logic [1:0][ROW_BITS-1:0]      fifo_b_fail_row,
  output bist_bus_t                     fifo_a_bist,
  input  logic [1:0]                    fifo_a_fail,
  input  logic [1:0][ROW_BITS-1:0]      fifo_a_fail_row,
  output logic                          fifo_test_dma
);

  localparam logic [3:0] FIFO_LOW = 4'(BANKS);
  localparam logic [3:0] FIFO_HIGH = 4'(BANKS + 1);

  typedef enum logic [1:0] {
    IDLE,
    BANKS_TEST,
    PORT_A,
    PORT_A_RELEASE
  } state_t;

  state_t                          state;
  logic                            dma_alive;
  logic                            dma_up;
  logic                            abort;
  logic                            aborted;
  logic                            start;
  logic                            testing;
  logic                            sequencer_done;
  logic                            test_level;
  logic                            ports_held;
  logic                            port_a_request;
  logic                            port_a_acknowledge;
  logic                            port_a_acknowledge_sync;
  logic [1:0]                      port_a_fail;
  logic                            port_a_first_valid;
  logic                            port_a_first_high;
  logic [ROW_BITS-1:0]             port_a_first_row;
  logic [MACROS-1:0]               fail;
  logic [MACROS-1:0][ROW_BITS-1:0] fail_row;
  logic [3:0]                      lowest;
  logic                            first_valid_now;
  logic [3:0]                      first_macro_now;
  logic [ROW_BITS-1:0]             first_row_now;
  logic                            result_enable;
  logic                            result_clk;

  // A dma reset anywhere in the run aborts it
  vmem_sync u_dma_alive (
    .clk   (core_clk),
    .rst_n (dma_rst_n),
    .d     (1'b1),
    .q     (dma_alive)
  );

  // Take the synchronizer's output into one register
  // It falls as soon as the dma reset asserts. Read directly, it would
  // reach the run state and the sequencer in different cycles.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      dma_up <= 1'b0;
    end else begin
      dma_up <= dma_alive;
    end
  end

  assign abort = state != IDLE && (aborted || !dma_up);
  assign start = state == IDLE && bist_go;

  // Banks and FIFO port B on core_clk
  vmem_mbist_seq u_seq (
    .clk     (core_clk),
    .srst_n  (core_srst_n),
    .scan_en (scan_en),
    .start   (start),
    .abort   (abort),
    .quiet   (pipe_idle && window_idle && ports_held),
    .bus     (bank_bist),
    .testing (testing),
    .done    (sequencer_done)
  );

  // FIFO port A on dma_clk
  vmem_mbist_port_a u_port_a (
    .dma_clk            (dma_clk),
    .dma_srst_n         (dma_srst_n),
    .scan_en            (scan_en),
    .request            (port_a_request),
    .test_level         (test_level),
    .acknowledge        (port_a_acknowledge),
    .result_fail        (port_a_fail),
    .result_first_valid (port_a_first_valid),
    .result_first_high  (port_a_first_high),
    .result_first_row   (port_a_first_row),
    .fifo_a_bist        (fifo_a_bist),
    .fifo_a_fail        (fifo_a_fail),
    .fifo_a_fail_row    (fifo_a_fail_row),
    .fifo_test_dma      (fifo_test_dma)
  );

  // Enter only once the dma side holds its ports off
  vmem_sync #(
    .CLOCKED_RESET (1'b1)
  ) u_ports_held (
    .clk   (core_clk),
    .rst_n (core_srst_n),
    .d     (fifo_test_dma),
    .q     (ports_held)
  );

  vmem_sync #(
    .CLOCKED_RESET (1'b1)
  ) u_port_a_acknowledge (
    .clk   (core_clk),
    .rst_n (core_srst_n),
    .d     (port_a_acknowledge),
    .q     (port_a_acknowledge_sync)
  );

  // Failures in macro order
  assign fail = {fifo_b_fail, bank_fail};
  assign fail_row = {fifo_b_fail_row, bank_fail_row};

  always_comb begin
    lowest = '0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (fail[i]) begin
        lowest = 4'(i);
      end
    end
  end

  assign first_valid_now = bist_fail_valid || fail != '0;
  assign first_macro_now = bist_fail_valid ? bist_fail_macro : lowest;
  assign first_row_now = bist_fail_valid ? bist_fail_row : fail_row[lowest];

  // Run control
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      bist_hold <= 1'b0;
      port_a_request <= 1'b0;
      bist_end <= 1'b0;
      bist_pass <= 1'b0;
      bist_aborted <= 1'b0;
    end else begin
      bist_end <= 1'b0;
      if (abort) begin
        aborted <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (bist_go) begin
            state <= BANKS_TEST;
            aborted <= 1'b0;
            bist_hold <= 1'b1;
            bist_pass <= 1'b0;
            bist_aborted <= 1'b0;
          end
        end
        BANKS_TEST: begin
          if (sequencer_done) begin
            state <= abort ? PORT_A_RELEASE : PORT_A;
            port_a_request <= !abort;
          end
        end
        PORT_A: begin
          if (abort || port_a_acknowledge_sync) begin
            state <= PORT_A_RELEASE;
            port_a_request <= 1'b0;
          end
        end
        default: begin
          if (!port_a_acknowledge_sync) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            bist_end <= 1'b1;
            bist_pass <= !abort && bist_fail_map == '0;
            bist_aborted <= abort;
          end
        end
      endcase
    end
  end

  assign bist_busy = state != IDLE;

  // Result fields, clocked only while a run starts or goes on, or in reset
  assign result_enable = state != IDLE || bist_go || !core_srst_n;

  vmem_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_srst_n) begin
      bist_fail_map <= '0;
      bist_fail_valid <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_row <= '0;
    end else if (start) begin
      bist_fail_map <= '0;
      bist_fail_valid <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_row <= '0;
    end else if (state == BANKS_TEST && testing) begin
      if (sequencer_done) begin
        bist_fail_map <= fail;
      end
      bist_fail_valid <= first_valid_now;
      bist_fail_macro <= first_macro_now;
      bist_fail_row <= first_row_now;
    end else if (state == PORT_A && port_a_acknowledge_sync && !abort) begin
      bist_fail_map <= bist_fail_map | {port_a_fail, {BANKS{1'b0}}};
      if (!bist_fail_valid && port_a_first_valid) begin
        bist_fail_valid <= 1'b1;
        bist_fail_macro <= port_a_first_high ? FIFO_HIGH : FIFO_LOW;
        bist_fail_row <= port_a_first_row;
      end
    end
  end

  // Falls only after the bank enable has, so it is cleared with the bus
  // registers and not by the asynchronous reset
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      test_level <= bank_bist.en;
    end else begin
      test_level <= state != IDLE || bank_bist.en;
    end
  end

endmodule
