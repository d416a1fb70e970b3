// DMA FIFO port

module vmem_dma_fifo_port
  import vmem_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,
  input  logic                     bist_rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic                     write,
  input  logic [WORD_BITS-1:0]     write_data,
  output logic                     room,
  input  logic                     read_enable,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [WORD_BITS-1:0]     out_data,
  output logic                     idle,
  output logic                     busy,
  output logic [ROW_BITS:0]        pointer_gray,
  input  logic [ROW_BITS:0]        other_gray,
  output logic [1:0]               men,
  output logic [1:0]               wen,
  output logic [1:0]               ren,
  output logic [1:0][ROW_BITS-1:0] addr,
  output logic [WORD_BITS-1:0]     din,
  input  logic [WORD_BITS-1:0]     dout,
  input  logic                     bist_check,
  input  logic                     bist_expect_even,
  input  logic                     bist_expect_odd,
  input  logic [ROW_BITS-1:0]      bist_check_row,
  input  logic                     bist_clear,
  output logic [1:0]               fail,
  output logic [1:0][ROW_BITS-1:0] fail_row
);

  localparam int HALF = WORD_BITS / 2;

  logic [ROW_BITS:0]          pointer_q;
  logic [ROW_BITS:0]          pointer_plus_q;
  logic [ROW_BITS:0]          gray_q;
  logic [ROW_BITS:0]          other_gray_sync;
  logic [ROW_BITS:0]          other_pointer;
  logic [ROW_BITS:0]          used;
  logic                       can_read;
  logic                       issue;
  logic                       access;
  logic                       prefetch_empty;
  logic                       prefetch_in_flight;
  logic                       read_returning;
  logic                       dout_load;
  logic                       addr_clk;
  logic                       din_clk;
  logic                       dout_clk;
  logic [1:0]                 men_q;
  logic [1:0]                 wen_q;
  logic [1:0]                 ren_q;
  logic [1:0][ROW_BITS-1:0]   addr_q;
  logic [WORD_BITS-1:0]       din_q;
  logic [WORD_BITS-1:0]       dout_q;

  function automatic logic [ROW_BITS:0] to_gray(input logic [ROW_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ROW_BITS:0] from_gray(input logic [ROW_BITS:0] value);
    logic [ROW_BITS:0] result;
    result[ROW_BITS] = value[ROW_BITS];
    for (int i = ROW_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Synchronize the other side's pointer
  vmem_sync #(
    .WIDTH         (ROW_BITS + 1),
    .CLOCKED_RESET (1'b1)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (srst_n),
    .d     (other_gray),
    .q     (other_gray_sync)
  );

  // Decode it in a register of its own, off the path to the pins
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      other_pointer <= '0;
    end else begin
      other_pointer <= from_gray(other_gray_sync);
    end
  end

  assign used = pointer_q - other_pointer;

  // Keep one spare entry for a write accepted in this cycle
  assign room = (used < (ROW_BITS + 1)'(ROWS - 1));
  assign can_read = read_enable && (other_pointer != pointer_q);
  assign access = write || issue;

  // Own pointer, published one cycle after the access reaches the pins,
  // which is the edge at which the macro performs it. The next value is
  // kept ready, so that an access only selects it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pointer_q <= '0;
      pointer_plus_q <= (ROW_BITS + 1)'(1);
      gray_q <= '0;
    end else begin
      if (access) begin
        pointer_q <= pointer_plus_q;
        pointer_plus_q <= pointer_plus_q + 1'b1;
      end
      gray_q <= to_gray(pointer_q);
    end
  end

  assign pointer_gray = gray_q;

  // Pin registers, one set per macro
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
    end else begin
      men_q <= {2{access}};
      wen_q <= {2{write}};
      ren_q <= {2{issue}};
    end
  end

  vmem_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  vmem_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= {2{pointer_q[ROW_BITS-1:0]}};
  end

  always_ff @(posedge din_clk) begin
    din_q <= write_data;
  end

  assign men = men_q;
  assign wen = wen_q;
  assign ren = ren_q;
  assign addr = addr_q;
  assign din = din_q;

  // Load the DOUT register when a read returns
  // DOUT is used only by the prefetch one cycle after a read returns and by
  // the collars one cycle after a BIST check is sent, which is the cycle in
  // which the BIST read returns.
  assign dout_load = read_returning || bist_check;

  vmem_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (dout_load),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_q <= dout;
  end

  vmem_dma_prefetch #(
    .DEPTH (4),
    .WIDTH (WORD_BITS)
  ) u_prefetch (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .can_read  (can_read),
    .issue     (issue),
    .dout_q    (dout_q),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .in_flight (prefetch_in_flight),
    .returning (read_returning),
    .empty     (prefetch_empty)
  );

  assign idle = (other_pointer == pointer_q) && prefetch_empty;
  assign busy = (men_q != '0) || prefetch_in_flight;

  // BIST collars and scan observation, per macro
  for (genvar m = 0; m < 2; m++) begin : g_macro
    vmem_bist_collar #(
      .WIDTH (HALF)
    ) u_collar (
      .clk         (clk),
      .rst_n       (bist_rst_n),
      .scan_en     (scan_en),
      .check       (bist_check),
      .expect_even (bist_expect_even),
      .expect_odd  (bist_expect_odd),
      .check_row   (bist_check_row),
      .clear       (bist_clear),
      .dout_q      (dout_q[HALF*m +: HALF]),
      .fail        (fail[m]),
      .fail_row    (fail_row[m])
    );

    vmem_dma_observe #(
      .WIDTH         (HALF + ROW_BITS + 3),
      .TAPS  (3)
    ) u_observe (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .pins      ({men_q[m], wen_q[m], ren_q[m], addr_q[m], din_q[HALF*m +: HALF]})
    );
  end

endmodule
