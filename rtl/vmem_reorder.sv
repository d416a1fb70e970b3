// Response reorder register

module vmem_reorder
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            read_valid,
  input  logic                            read_last,
  input  logic [LANES-1:0][BANKS-1:0]     read_bank,
  input  logic [LANES-1:0][WORD_BITS-1:0] lane_rdata,

  output logic                            vec_rsp_valid,
  output logic [WORD_BITS*LANES-1:0]      vec_rsp_rdata
);

  logic [LANES-1:0] lane_clk;

  // Whole vector once the last pass is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_rsp_valid <= 1'b0;
    end else begin
      vec_rsp_valid <= read_valid && read_last;
    end
  end

  // Each lane loads in the pass that served it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vmem_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (read_valid && (|read_bank[lane])),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic [WORD_BITS-1:0] rdata_q;

    always_ff @(posedge lane_clk[lane]) begin
      rdata_q <= lane_rdata[lane];
    end

    assign vec_rsp_rdata[WORD_BITS*lane +: WORD_BITS] = rdata_q;
  end

endmodule
