// BIST collar comparator

module vmem_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check,
  input  logic                          expect_even,
  input  logic                          expect_odd,
  input  logic [vmem_pkg::ROW_BITS-1:0] check_row,
  input  logic                          clear,
  input  logic [WIDTH-1:0]              dout_q,
  output logic                          fail,
  output logic [vmem_pkg::ROW_BITS-1:0] fail_row
);

  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // Build the expected word from the even and odd pattern bits
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected[i] = (i % 2 == 0) ? expect_even : expect_odd;
    end
  end

  assign mismatch = check && (dout_q != expected);

  // Keep a sticky fail and the first failing row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_row <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_row <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_row <= check_row;
    end
  end

endmodule
