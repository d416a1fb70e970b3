// Macro clock gate checks

// A macro's gated clock may pulse only in a cycle whose rising edge found
// an access enabled: MEN or BIST MEN of that port, outside scan mode. The
// latch gate takes its enable while the clock is low, so the enable is
// sampled at the rising edge and the gated clock while the clock is high.
module vmem_macro_gate_check #(
  parameter string NAME = "macro"
) (
  input logic clk,
  input logic gated_clk,
  input logic men,
  input logic bist_men,
  input logic scan_mode
);

  logic enabled;
  logic started = 1'b0;

  always @(posedge clk) begin
    enabled <= $sampled((men || bist_men) && !scan_mode);
    started <= 1'b1;
  end

  // Judge from the first full cycle on
  always @(negedge clk) begin
    if (started && $sampled(gated_clk) === 1'b1 && enabled !== 1'b1) begin
      $error("%s clocked in a cycle without an access at %0t", NAME, $time);
    end
  end

endmodule

bind vmem_bank vmem_macro_gate_check #(.NAME("bank macro")) u_macro_gate_check (
  .clk       (clk),
  .gated_clk (macro_clk),
  .men       (men),
  .bist_men  (bist.men),
  .scan_mode (scan_mode)
);

bind vmem_dma_fifo vmem_macro_gate_check #(.NAME("FIFO low port A")) u_low_a_gate_check (
  .clk       (dma_clk),
  .gated_clk (a_macro_clk[0]),
  .men       (a_men[0]),
  .bist_men  (a_bist.men),
  .scan_mode (scan_mode)
);

bind vmem_dma_fifo vmem_macro_gate_check #(.NAME("FIFO high port A")) u_high_a_gate_check (
  .clk       (dma_clk),
  .gated_clk (a_macro_clk[1]),
  .men       (a_men[1]),
  .bist_men  (a_bist.men),
  .scan_mode (scan_mode)
);

bind vmem_dma_fifo vmem_macro_gate_check #(.NAME("FIFO low port B")) u_low_b_gate_check (
  .clk       (core_clk),
  .gated_clk (b_macro_clk[0]),
  .men       (b_men[0]),
  .bist_men  (b_bist.men),
  .scan_mode (scan_mode)
);

bind vmem_dma_fifo vmem_macro_gate_check #(.NAME("FIFO high port B")) u_high_b_gate_check (
  .clk       (core_clk),
  .gated_clk (b_macro_clk[1]),
  .men       (b_men[1]),
  .bist_men  (b_bist.men),
  .scan_mode (scan_mode)
);
