// Two-flop synchronizer

module vmem_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit CLOCKED_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Reset on clock edges, for a synchronizer on the path to the SRAM pins
  if (CLOCKED_RESET) begin : g_clocked
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end

endmodule
