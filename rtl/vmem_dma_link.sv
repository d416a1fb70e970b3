// DMA link control on dma_clk

module vmem_dma_link
  import vmem_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 srst_n,
  input  logic                 fifo_test,

  input  logic                 job_request,
  input  logic                 job_drain,
  input  logic [ADDR_BITS-1:0] job_count,
  output logic                 job_ack,
  output logic                 job_done,

  input  logic                 in_valid,
  output logic                 in_ready,
  output logic                 fifo_write,
  input  logic                 fifo_room,

  output logic                 fifo_read_enable,
  input  logic                 out_valid,
  input  logic                 out_ready,
  input  logic                 fifo_idle,
  input  logic                 fifo_busy
);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    DRAIN
  } state_t;

  state_t                 state_q;
  state_t                 state_next;
  logic                   request_sync;
  logic                   ack_q;
  logic                   done_q;
  logic [ADDR_BITS-1:0]   remaining_q;
  logic [ADDR_BITS-1:0]   remaining_next;
  logic                   ready_q;
  logic                   start;
  logic                   moved;

  // Synchronize the job request
  vmem_sync #(
    .WIDTH         (1),
    .CLOCKED_RESET (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (srst_n),
    .d     (job_request),
    .q     (request_sync)
  );

  // A new job starts only on an empty FIFO and outside the FIFO test.
  // The core side holds the job fields stable until this side answers.
  assign start = (state_q == IDLE) && (request_sync != ack_q) && fifo_idle && !fifo_busy && !fifo_test;
  assign fifo_write = in_valid && ready_q;
  assign moved = fifo_write || (out_valid && out_ready && (state_q == DRAIN));

  always_comb begin
    state_next = state_q;
    remaining_next = remaining_q;
    if (start) begin
      state_next = job_drain ? DRAIN : FILL;
      remaining_next = job_count;
    end else if (moved) begin
      remaining_next = remaining_q - 1'b1;
      if (remaining_q == ADDR_BITS'(1)) begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state_q <= IDLE;
      remaining_q <= '0;
      ack_q <= 1'b0;
      done_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      remaining_q <= remaining_next;
      ready_q <= (state_next == FILL) && (remaining_next != '0) && fifo_room && !fifo_test;
      if (start) begin
        ack_q <= request_sync;
      end
      if (moved && (state_q == DRAIN) && (state_next == IDLE)) begin
        done_q <= !done_q;
      end
    end
  end

  assign job_ack = ack_q;
  assign job_done = done_q;
  // Fill port, at 0 as soon as either reset asserts
  // The FIFO may still take a word that the port hides, until the
  // registers clear on a clock edge. It is lost with the aborted job.
  assign in_ready = ready_q && rst_n;
  assign fifo_read_enable = (state_q == DRAIN) && !fifo_test;

endmodule
