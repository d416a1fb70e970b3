// DMA bridge

module vmem_dma_bridge
  import vmem_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            core_srst_n,
  input  logic                            dma_clk,
  input  logic                            dma_rst_n,
  input  logic                            dma_srst_n,
  input  logic                            dma_port_rst_n,
  input  logic                            core_rst_n_raw,
  input  logic                            dma_rst_n_raw,
  input  logic                            scan_en,
  input  logic                            scan_mode,

  input  logic                            dma_in_valid,
  output logic                            dma_in_ready,
  input  logic [WORD_BITS-1:0]            dma_in_data,
  output logic                            dma_out_valid,
  input  logic                            dma_out_ready,
  output logic [WORD_BITS-1:0]            dma_out_data,

  input  logic                            dma_go,
  input  logic                            dma_dir,
  input  logic [ADDR_BITS-1:0]            dma_start,
  input  logic [ADDR_BITS-1:0]            dma_stride,
  input  logic [ADDR_BITS-1:0]            dma_count,
  input  logic [7:0]                      dma_steal_age,
  output logic                            dma_busy,
  output logic                            dma_end,
  output logic                            dma_aborted,
  output logic [ADDR_BITS-1:0]            dma_words,

  output logic [BANKS-1:0]                slot_valid,
  output logic [BANKS-1:0]                slot_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]  slot_row,
  output logic [BANKS-1:0][WORD_BITS-1:0] slot_wdata,
  input  logic [BANKS-1:0]                slot_grant,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_dout,
  output logic                            steal_request,

  input  logic                            bist_hold,
  output logic                            window_idle,
  input  bist_bus_t                       fifo_b_bist,
  output logic [1:0]                      fifo_b_fail,
  output logic [1:0][ROW_BITS-1:0]        fifo_b_fail_row,
  input  bist_bus_t                       fifo_a_bist,
  output logic [1:0]                      fifo_a_fail,
  output logic [1:0][ROW_BITS-1:0]        fifo_a_fail_row,
  input  logic                            fifo_test_dma
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  // Cross-domain resets
  logic dma_srst_core_n;
  logic core_port_rst_dma_n;
  logic core_srst_dma_n;
  logic core_path_srst_n;
  logic dma_path_rst_n;
  logic dma_path_srst_n;

  // Job control
  state_t                 state_q;
  logic                   accept;
  logic                   empty_job;
  logic                   refused;
  logic                   launch;
  logic                   finish;
  logic                   abort;
  logic [ADDR_BITS-1:0]   job_start_q;
  logic [ADDR_BITS-1:0]   job_stride_q;
  logic [7:0]             job_steal_age_q;
  logic                   job_drain_q;
  logic [ADDR_BITS-1:0]   job_count_q;
  logic                   end_q;
  logic                   aborted_q;
  logic [ADDR_BITS-1:0]   words_q;
  logic                   request_q;
  logic                   ack_sync;
  logic                   done_sync;
  logic                   done_seen_q;
  logic                   job_ack;
  logic                   job_done;

  // Address generator and drain push
  logic                   run_q;
  logic                   fill_q;
  logic [ADDR_BITS-1:0]   remaining_q;
  logic [3:0]             bank_q;
  logic [ROW_BITS-1:0]    row_q;
  logic [3:0]             stride_bank_q;
  logic [ROW_BITS-1:0]    stride_row_q;
  logic [3:0]             push_bank_q;
  logic                   bank_room;
  logic                   load;
  logic                   push_ready;
  logic                   push;
  logic [WORD_BITS-1:0]   push_data;
  logic [BANKS-1:0]       return_take;

  // Window and FIFO
  logic [BANKS-1:0]                window_full;
  logic                            window_empty;
  logic                            window_quiet;
  logic [BANKS-1:0]                return_valid;
  logic [BANKS-1:0][WORD_BITS-1:0] return_data;
  logic                            fifo_b_room;
  logic                            fifo_b_out_valid;
  logic [WORD_BITS-1:0]            fifo_b_out_data;
  logic                            fifo_b_idle;
  logic                            fifo_b_busy;
  logic                            fifo_a_write;
  logic                            fifo_a_room;
  logic                            fifo_a_read_enable;
  logic                            fifo_a_idle;
  logic                            fifo_a_busy;
  logic                            drain_valid;
  logic [WORD_BITS-1:0]            drain_data;

  // Take an address modulo 9 from the alternating sum of its octal
  // digits. Adding 18 keeps the sum positive.
  function automatic logic [3:0] mod9(input logic [ADDR_BITS-1:0] value);
    logic [5:0] sum;
    sum = 6'(value[2:0]) + 6'(value[8:6]) + 6'(value[12]) + 6'(3'd7 - value[5:3]) + 6'(3'd7 - value[11:9]) + 6'd4;
    if (sum >= 6'd27) begin
      sum = sum - 6'd27;
    end else if (sum >= 6'd18) begin
      sum = sum - 6'd18;
    end else if (sum >= 6'd9) begin
      sum = sum - 6'd9;
    end
    return sum[3:0];
  endfunction

  function automatic logic [3:0] add9(input logic [3:0] bank, input logic [3:0] step);
    logic [4:0] sum;
    sum = 5'(bank) + 5'(step);
    if (sum >= 5'd9) begin
      sum = sum - 5'd9;
    end
    return sum[3:0];
  endfunction

  // Follow the other side's reset too
  vmem_reset_sync #(
    .ASYNC_OUTPUT (1'b0),
    .PORT_OUTPUT  (1'b0)
  ) u_dma_reset_core (
    .clk        (core_clk),
    .rst_n      (dma_rst_n_raw),
    .scan_mode  (scan_mode),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_n_out      (),
    .srst_n_out     (dma_srst_core_n),
    .port_rst_n_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  vmem_reset_sync #(
    .ASYNC_OUTPUT (1'b0)
  ) u_core_reset_dma (
    .clk        (dma_clk),
    .rst_n      (core_rst_n_raw),
    .scan_mode  (scan_mode),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_n_out      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .srst_n_out     (core_srst_dma_n),
    .port_rst_n_out (core_port_rst_dma_n)
  );

  assign core_path_srst_n = core_srst_n && dma_srst_core_n;
  assign dma_path_rst_n = dma_port_rst_n && core_port_rst_dma_n;
  assign dma_path_srst_n = dma_srst_n && core_srst_dma_n;

  // Synchronize the answers of the dma side
  vmem_sync #(
    .WIDTH         (2),
    .CLOCKED_RESET (1'b1)
  ) u_link_sync (
    .clk   (core_clk),
    .rst_n (core_path_srst_n),
    .d     ({job_done, job_ack}),
    .q     ({done_sync, ack_sync})
  );

  // Job state. It runs on the core reset alone, so that a dma reset
  // can still be reported as an aborted job.
  assign accept = dma_go && (state_q == IDLE);
  assign empty_job = accept && (dma_count == '0);
  assign refused = accept && !empty_job && !dma_srst_core_n;
  assign abort = (state_q != IDLE) && !dma_srst_core_n;
  assign launch = (state_q == WAIT) && dma_srst_core_n && (ack_sync == request_q) && fifo_b_idle && !fifo_b_busy && !bist_hold;
  assign finish = (state_q == RUN) && dma_srst_core_n && (fill_q ? ((remaining_q == '0) && window_empty) : (done_sync != done_seen_q));

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      state_q <= IDLE;
      end_q <= 1'b0;
      aborted_q <= 1'b0;
      words_q <= '0;
    end else begin
      end_q <= empty_job || refused || abort || finish;
      if (abort) begin
        state_q <= IDLE;
      end else if (accept && !empty_job && !refused) begin
        state_q <= WAIT;
      end else if (launch) begin
        state_q <= RUN;
      end else if (finish) begin
        state_q <= IDLE;
      end
      if (empty_job || refused || abort) begin
        aborted_q <= refused || abort;
        words_q <= '0;
      end else if (finish) begin
        aborted_q <= 1'b0;
        words_q <= job_count_q;
      end
    end
  end

  assign dma_busy = (state_q != IDLE);
  assign dma_end = end_q;
  assign dma_aborted = aborted_q;
  assign dma_words = words_q;

  // Capture the job at go
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      job_start_q <= '0;
      job_stride_q <= '0;
      job_steal_age_q <= '0;
    end else if (accept) begin
      job_start_q <= dma_start;
      job_stride_q <= dma_stride;
      job_steal_age_q <= dma_steal_age;
    end
  end

  // Direction and count cross to the dma side: held without reset and
  // loaded only when a job is accepted
  always_ff @(posedge core_clk) begin
    if (accept) begin
      job_drain_q <= dma_dir;
      job_count_q <= dma_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_path_srst_n) begin
      request_q <= 1'b0;
      done_seen_q <= 1'b0;
    end else begin
      if (accept && !empty_job && !refused) begin
        request_q <= !request_q;
      end
      if (finish) begin
        done_seen_q <= done_sync;
      end
    end
  end

  // Step bank and row of the next word
  assign load = run_q && (remaining_q != '0) && bank_room && (!fill_q || fifo_b_out_valid);

  always_ff @(posedge core_clk) begin
    if (!core_path_srst_n) begin
      run_q <= 1'b0;
      fill_q <= 1'b0;
      remaining_q <= '0;
      bank_q <= '0;
      row_q <= '0;
      stride_bank_q <= '0;
      stride_row_q <= '0;
      push_bank_q <= '0;
    end else if (launch) begin
      run_q <= 1'b1;
      fill_q <= !job_drain_q;
      remaining_q <= job_count_q;
      bank_q <= mod9(job_start_q);
      row_q <= job_start_q[ROW_BITS-1:0];
      stride_bank_q <= mod9(job_stride_q);
      stride_row_q <= job_stride_q[ROW_BITS-1:0];
      push_bank_q <= mod9(job_start_q);
    end else begin
      if (finish || abort) begin
        run_q <= 1'b0;
      end
      if (load) begin
        remaining_q <= remaining_q - 1'b1;
        bank_q <= add9(bank_q, stride_bank_q);
        row_q <= row_q + stride_row_q;
      end
      if (push) begin
        push_bank_q <= add9(push_bank_q, stride_bank_q);
      end
    end
  end

  // Push drain words into the FIFO in address order
  always_comb begin
    bank_room = 1'b0;
    push_ready = 1'b0;
    push_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_q == 4'(b)) begin
        bank_room = !window_full[b];
      end
      if (push_bank_q == 4'(b)) begin
        push_ready = return_valid[b];
        push_data = return_data[b];
      end
    end
  end

  assign push = run_q && !fill_q && push_ready && fifo_b_room && !bist_hold;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      return_take[b] = push && (push_bank_q == 4'(b));
    end
  end

  vmem_dma_window u_window (
    .clk           (core_clk),
    .srst_n        (core_path_srst_n),
    .scan_en       (scan_en),
    .enable        (run_q && !bist_hold),
    .fill          (fill_q),
    .load          (load),
    .load_bank     (bank_q),
    .load_row      (row_q),
    .load_data     (fifo_b_out_data),
    .full          (window_full),
    .empty         (window_empty),
    .slot_valid    (slot_valid),
    .slot_write    (slot_write),
    .slot_row      (slot_row),
    .slot_wdata    (slot_wdata),
    .slot_grant    (slot_grant),
    .bank_dout     (bank_dout),
    .return_take   (return_take),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .steal_age     (job_steal_age_q),
    .steal_request (steal_request),
    .idle          (window_quiet)
  );

  assign window_idle = window_quiet && !fifo_b_busy;

  // Drain port, at 0 as soon as either reset asserts
  // The FIFO's registers clear on clock edges a few cycles later. A word
  // that the port hides meanwhile is lost with the aborted job.
  assign dma_out_valid = drain_valid && dma_path_rst_n;
  assign dma_out_data = drain_data & {WORD_BITS{dma_path_rst_n}};

  vmem_dma_fifo u_dma_fifo (
    .core_clk        (core_clk),
    .core_srst_n     (core_path_srst_n),
    .core_bist_rst_n (core_rst_n),
    .dma_clk         (dma_clk),
    .dma_srst_n      (dma_path_srst_n),
    .dma_bist_rst_n  (dma_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .a_write         (fifo_a_write),
    .a_write_data    (dma_in_data),
    .a_room          (fifo_a_room),
    .a_read_enable   (fifo_a_read_enable),
    .a_out_valid     (drain_valid),
    .a_out_ready     (dma_out_ready),
    .a_out_data      (drain_data),
    .a_idle          (fifo_a_idle),
    .a_busy          (fifo_a_busy),
    .b_write         (push),
    .b_write_data    (push_data),
    .b_room          (fifo_b_room),
    .b_read_enable   (run_q && fill_q && !bist_hold),
    .b_out_valid     (fifo_b_out_valid),
    .b_out_ready     (load && fill_q),
    .b_out_data      (fifo_b_out_data),
    .b_idle          (fifo_b_idle),
    .b_busy          (fifo_b_busy),
    .b_bist          (fifo_b_bist),
    .b_fail          (fifo_b_fail),
    .b_fail_row      (fifo_b_fail_row),
    .a_bist          (fifo_a_bist),
    .a_fail          (fifo_a_fail),
    .a_fail_row      (fifo_a_fail_row)
  );

  vmem_dma_link u_link (
    .clk              (dma_clk),
    .rst_n            (dma_path_rst_n),
    .srst_n           (dma_path_srst_n),
    .fifo_test        (fifo_test_dma),
    .job_request      (request_q),
    .job_drain        (job_drain_q),
    .job_count        (job_count_q),
    .job_ack          (job_ack),
    .job_done         (job_done),
    .in_valid         (dma_in_valid),
    .in_ready         (dma_in_ready),
    .fifo_write       (fifo_a_write),
    .fifo_room        (fifo_a_room),
    .fifo_read_enable (fifo_a_read_enable),
    .out_valid        (drain_valid),
    .out_ready        (dma_out_ready),
    .fifo_idle        (fifo_a_idle),
    .fifo_busy        (fifo_a_busy)
  );

endmodule
