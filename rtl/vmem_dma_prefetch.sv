// FIFO read prefetch

module vmem_dma_prefetch #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             scan_en,
  input  logic             can_read,
  output logic             issue,
  input  logic [WIDTH-1:0] dout_q,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             in_flight,
  output logic             returning,
  output logic             empty
);

  localparam int QUEUE = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE);

  logic [COUNT_BITS-1:0]   credit_q;
  logic                    pins_q;
  logic                    macro_q;
  logic                    dout_valid_q;
  logic [WIDTH-1:0]        entries [QUEUE];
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
  logic                    head_load;
  logic                    head_clk;

  // Read only as far as the head and queue can hold what is in flight;
  // a word taken this cycle frees its place at once
  assign consume = head_valid_q && out_ready;
  assign issue = can_read && ((credit_q < COUNT_BITS'(DEPTH)) || consume);
  assign head_free = !head_valid_q || out_ready;
  assign from_queue = head_free && (queue_count_q != '0);
  assign bypass = head_free && (queue_count_q == '0) && dout_valid_q;
  assign queue_push = dout_valid_q && !bypass;

  // Track reads up to the DOUT register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pins_q <= 1'b0;
      macro_q <= 1'b0;
      dout_valid_q <= 1'b0;
    end else begin
      pins_q <= issue;
      macro_q <= pins_q;
      dout_valid_q <= macro_q;
    end
  end

  // Count words read and not yet taken
  always_ff @(posedge clk) begin
    if (!srst_n) begin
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
  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    assign entry_load = dout_valid_q && (queue_write_q == INDEX_BITS'(i));

    vmem_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= dout_q;
    end

    assign entries[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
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

  // Select the oldest queued word
  always_comb begin
    queue_head = entries[0];
    for (int i = 1; i < QUEUE; i++) begin
      if (queue_read_q == INDEX_BITS'(i)) begin
        queue_head = entries[i];
      end
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= from_queue || dout_valid_q;
    end
  end

  assign head_load = from_queue || bypass || !srst_n;

  vmem_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!srst_n) begin
      head_data_q <= '0;
    end else if (from_queue) begin
      head_data_q <= queue_head;
    end else begin
      head_data_q <= dout_q;
    end
  end

  assign out_valid = head_valid_q;
  assign out_data = head_data_q;
  assign in_flight = pins_q || macro_q;
  assign returning = macro_q;
  assign empty = (credit_q == '0);

endmodule
