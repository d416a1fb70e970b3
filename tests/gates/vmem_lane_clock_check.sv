// Response lane clock check

// Each lane of the response register loads only in the pass that serves it
// (the plan, section Clock gating), so outside scan shift a rising
// edge of a lane's gated clock must find read_valid and one of the lane's
// bank bits set just before it. An edge with either known to be 0 is an
// error; edges ahead of the first load, with the terms unknown, count for
// nothing.
module vmem_lane_clock_check #(
  parameter int LANES = 6
) (
  input logic                                   scan_en,
  input logic [LANES-1:0]                       lane_clk,
  input logic                                   read_valid,
  input logic [LANES-1:0][vmem_pkg::BANKS-1:0]  read_bank
);

  longint unsigned judged;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      if (lane_clk[lane] === 1'b1 && $sampled(scan_en) === 1'b0) begin
        judged++;
        if ($sampled(read_valid) === 1'b0 || $sampled(read_bank[lane]) === '0) begin
          $error("%m: lane %0d clocked outside a pass that serves it at %0t", lane, $time);
        end
      end
    end
  end

  final begin
    $display("lane clock check: %0d lane clock edges judged", judged);
  end

endmodule

bind vmem_reorder vmem_lane_clock_check #(.LANES(LANES)) u_lane_clock_check (
  .scan_en    (scan_en),
  .lane_clk   (lane_clk),
  .read_valid (read_valid),
  .read_bank  (read_bank)
);
