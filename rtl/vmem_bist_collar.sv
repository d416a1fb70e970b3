// BIST collar comparator

module vmem_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          check,
  input  logic                          expect_even,
  input  logic                          expect_odd,
  input  logic [vmem_pkg::ROW_BITS-1:0] check_row,
  input  logic                          clear,
  input  logic [WIDTH-1:0]              dout_q,
  output logic                          fail,
  output logic [vmem_pkg::ROW_BITS-1:0] fail_row
);

  logic                          check_q;
  logic                          expect_even_q;
  logic                          expect_odd_q;
  logic [vmem_pkg::ROW_BITS-1:0] check_row_q;
  logic [WIDTH-1:0]              expected;
  logic                          mismatch;
  logic                          active;
  logic                          collar_clk;

  // Clock the collar only around a compare or a clear
  // The compare fields are used only while check_q is set, so they may
  // hold stale values in between; check_q itself keeps the clock for the
  // cycle in which it falls.
  assign active = check || check_q || clear;

  vmem_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // Register the broadcast compare fields at the macro
  // The broadcast crosses the die, so the controller sends them a cycle
  // early and the wide compare below stays local to the DOUT register.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_even_q <= 1'b0;
      expect_odd_q <= 1'b0;
      check_row_q <= '0;
    end else begin
      check_q <= check;
      expect_even_q <= expect_even;
      expect_odd_q <= expect_odd;
      check_row_q <= check_row;
    end
  end

  // Build the expected word from the even and odd pattern bits
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected[i] = (i % 2 == 0) ? expect_even_q : expect_odd_q;
    end
  end

  assign mismatch = check_q && (dout_q != expected);

  // Keep a sticky fail and the first failing row
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_row <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_row <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_row <= check_row_q;
    end
  end

endmodule
