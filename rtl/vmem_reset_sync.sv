// Reset synchronizer

module vmem_reset_sync #(
  parameter bit ASYNC_OUTPUT = 1'b1,
  parameter bit PORT_OUTPUT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic srst_n_out,
  output logic port_rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic sync_first_stage;
  logic sync_second_stage;

  // Assert at once, release on the second edge
  if (ASYNC_OUTPUT || PORT_OUTPUT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end

  // Select the tester's reset in test mode
  // A kit mux keeps synthesis from adding a glitch-guard term, which would
  // leave a path from the raw reset around the synchronizer in the
  // functional mode.
  if (ASYNC_OUTPUT) begin : g_bypass
    sg13g2_mux2_1 u_bypass (
      .A0 (second_stage),
      .A1 (rst_n),
      .S  (scan_mode),
      .X  (rst_n_out)
    );
  end else begin : g_no_bypass
    assign rst_n_out = 1'b1;
  end

  // Hold ports at 0 from the register itself, in every mode
  // Every timing arc of a gated port then starts at a clock edge.
  if (PORT_OUTPUT) begin : g_port
    assign port_rst_n_out = second_stage;
  end else begin : g_no_port
    assign port_rst_n_out = 1'b1;
  end

  // Assert and release on clock edges, for every register on the path to
  // the SRAM pins. An asynchronous clear there could move the pins, or
  // the registers that feed them, between two clock edges.
  always_ff @(posedge clk) begin
    sync_first_stage <= rst_n;
    sync_second_stage <= sync_first_stage;
  end

  sg13g2_mux2_1 u_sync_bypass (
    .A0 (sync_second_stage),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (srst_n_out)
  );

endmodule
