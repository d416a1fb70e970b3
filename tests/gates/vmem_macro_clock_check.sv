// Macro clock checks

// Every macro port's clock comes through a gate that is enabled only for an
// access, so a rising clock edge at the macro must find the port's MEN or
// BIST MEN asserted. The check sits on the macro models' pins and reads the
// values just before the edge, which the macro samples.
module vmem_macro_clock_check #(
  parameter string PORT = "A"
) (
  input logic clock,
  input logic enable,
  input logic bist_enable
);

  // Judge a rise to 1 with both enables known low, so that the unknown
  // enables before the resets have cleared the pins count for nothing
  always @(posedge clock) begin
    if (clock === 1'b1 && $sampled(enable) === 1'b0 && $sampled(bist_enable) === 1'b0) begin
      $error("%m: port %s clocked without an access at %0t", PORT, $time);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist vmem_macro_clock_check #(.PORT("A")) u_clock_check_a (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vmem_macro_clock_check #(.PORT("A")) u_clock_check_a (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vmem_macro_clock_check #(.PORT("B")) u_clock_check_b (
  .clock       (B_CLK),
  .enable      (B_MEN),
  .bist_enable (B_BIST_MEN)
);
