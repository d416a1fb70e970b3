// Scan observation of SRAM inputs

module vmem_dma_observe #(
  parameter int WIDTH = 44,
  parameter int TAPS = 3
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] pins
);

  logic            observe_clk;
  logic [TAPS-1:0] tree;

  // Read only by the scan chain that is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [TAPS-1:0] observe_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Fold interleaved pins into each tap
  always_comb begin
    tree = '0;
    for (int i = 0; i < WIDTH; i++) begin
      tree[i % TAPS] = tree[i % TAPS] ^ pins[i];
    end
  end

  vmem_clock_gate u_gate (
    .clk         (clk),
    .enable      (scan_mode),
    .test_enable (scan_en),
    .gated_clk   (observe_clk)
  );

  // These flops have no functional load. The keep attribute holds them
  // through synthesis until they are joined to the chains.
  always_ff @(posedge observe_clk) begin
    observe_q <= tree;
  end

endmodule
