// FIFO read prefetch

module vmem_dma_prefetch #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             can_read,
  output logic             issue,
  input  logic [WIDTH-1:0] dout_q,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             in_flight,
  output logic             empty
);

  localparam int QUEUE = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE);

  logic [COUNT_BITS-1:0]   credit_q;
  logic                    pins_q;
  logic                    macro_q;
  logic                    dout_valid_q;
  logic [WIDTH-1:0]        queue_q [QUEUE];
  logic [INDEX_BITS-1:0]   queue_write_q;
  logic [INDEX_BITS-1:0]   queue_read_q;
  logic [COUNT_BITS-1:0]   queue_count_q;
  logic                    head_valid_q;
  logic [WIDTH-1:0]        head_data_q;
  logic [WIDTH-1:0]        queue_head;
  logic                    consume;
  logic                    head_free;
  logic                    from_queue;
  logic                    bypass;
  logic                    queue_push;

  // Read only as far as the head and queue can hold what is in flight;
  // a word taken this cycle frees its place at once
  assign consume = head_valid_q && out_ready;
  assign issue = can_read && ((credit_q < COUNT_BITS'(DEPTH)) || consume);
  assign head_free = !head_valid_q || out_ready;
  assign from_queue = head_free && (queue_count_q != '0);
  assign bypass = head_free && (queue_count_q == '0) && dout_valid_q;
  assign queue_push = dout_valid_q && !bypass;

  // Track reads from the pin registers to the DOUT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_q <= 1'b0;
      macro_q <= 1'b0;
      dout_valid_q <= 1'b0;
    end else begin
      pins_q <= issue;
      macro_q <= pins_q;
      dout_valid_q <= macro_q;
    end
  end

  // Count words issued and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else if (issue && !consume) begin
      credit_q <= credit_q + 1'b1;
    end else if (!issue && consume) begin
      credit_q <= credit_q - 1'b1;
    end
  end

  // Queue behind the head. Every returned word is written to the free
  // entry, so that the data enables do not wait for out_ready; the entry
  // counts only if the word did not go straight to the head.
  always_ff @(posedge clk) begin
    if (dout_valid_q) begin
      queue_q[queue_write_q] <= dout_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= (queue_write_q == INDEX_BITS'(QUEUE - 1)) ? '0 : queue_write_q + 1'b1;
      end
      if (from_queue) begin
        queue_read_q <= (queue_read_q == INDEX_BITS'(QUEUE - 1)) ? '0 : queue_read_q + 1'b1;
      end
      if (queue_push && !from_queue) begin
        queue_count_q <= queue_count_q + 1'b1;
      end else if (!queue_push && from_queue) begin
        queue_count_q <= queue_count_q - 1'b1;
      end
    end
  end

  // Oldest queued word
  always_comb begin
    queue_head = queue_q[0];
    for (int i = 1; i < QUEUE; i++) begin
      if (queue_read_q == INDEX_BITS'(i)) begin
        queue_head = queue_q[i];
      end
    end
  end

  // Head register drives the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_data_q <= '0;
    end else if (head_free) begin
      head_valid_q <= from_queue || dout_valid_q;
      if (from_queue) begin
        head_data_q <= queue_head;
      end else if (bypass) begin
        head_data_q <= dout_q;
      end
    end
  end

  assign out_valid = head_valid_q;
  assign out_data = head_data_q;
  assign in_flight = pins_q || macro_q;
  assign empty = (credit_q == '0);

endmodule
