// Reset synchronizer

module vmem_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic srst_n_out
);

  logic first_stage;
  logic second_stage;
  logic sync_first_stage;
  logic sync_second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Assert and release on clock edges, for registers that feed SRAM pins
  // or macro clock gates. An asynchronous clear there could change the
  // pins inside the macro's hold window.
  always_ff @(posedge clk) begin
    sync_first_stage <= rst_n;
    sync_second_stage <= sync_first_stage;
  end

  // The tester drives the reset directly in test mode
  assign rst_n_out = scan_mode ? rst_n : second_stage;
  assign srst_n_out = scan_mode ? rst_n : sync_second_stage;

endmodule
