// Vector request register

module vmem_request
  import vmem_pkg::*;
#(
  parameter int LANES = 8,
  localparam int PASS_BITS = $clog2(LANES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     srst_n,
  input  logic                     scan_en,

  input  logic                     vec_req_valid,
  output logic                     vec_req_ready,
  input  logic                     vec_req_write,
  input  logic [ADDR_BITS-1:0]     vec_req_base,
  input  logic [ADDR_BITS-1:0]     vec_req_stride,
  input  logic [64*LANES-1:0]      vec_req_wdata,
  input  logic [8*LANES-1:0]       vec_req_wstrb,

  input  logic                     steal_request,
  input  logic                     bist_hold,

  output logic                     pass_valid,
  output logic                     pass_last,
  output logic [LANES-1:0]         pass_lanes,
  output logic                     request_idle,
  output logic                     request_write,
  output logic [ADDR_BITS-1:0]     request_base,
  output logic [ROW_BITS-1:0]      request_stride,
  output logic [3:0]               request_stride_mod9,
  output logic [LANES-1:0][63:0]   request_wdata,
  output logic [LANES-1:0][7:0]    request_wstrb
);

  localparam int TRIPLE_LAST = (LANES + 2) / 3 - 1;
  localparam int SINGLE_LAST = LANES - 1;

  logic                 accept;
  logic [5:0]           digit_sum;
  logic [3:0]           stride_mod9;
  logic                 port_triple;
  logic                 port_single;
  logic                 mode_triple;
  logic                 mode_single;
  logic                 pending;
  logic                 steal_delay;
  logic [PASS_BITS-1:0] pass_index;
  logic                 advance;
  logic                 next_triple;
  logic                 next_single;
  logic [PASS_BITS-1:0] next_pass;
  logic                 next_pending;
  logic [LANES-1:0]     next_lanes;
  logic                 fields_clk;
  logic [LANES-1:0]     lane_clk;

  assign accept = vec_req_valid && vec_req_ready;

  // Stride mod 9 from the port
  // The bias of 18 keeps the alternating sum positive (range 4 to 33).
  assign digit_sum = 6'd18
                   + 6'(vec_req_stride[2:0])
                   - 6'(vec_req_stride[5:3])
                   + 6'(vec_req_stride[8:6])
                   - 6'(vec_req_stride[11:9])
                   + 6'(vec_req_stride[12]);

  always_comb begin
    if (digit_sum >= 6'd27) begin
      stride_mod9 = 4'(digit_sum - 6'd27);
    end else if (digit_sum >= 6'd18) begin
      stride_mod9 = 4'(digit_sum - 6'd18);
    end else if (digit_sum >= 6'd9) begin
      stride_mod9 = 4'(digit_sum - 6'd9);
    end else begin
      stride_mod9 = 4'(digit_sum);
    end
  end

  assign port_single = (stride_mod9 == 4'd0);
  assign port_triple = (stride_mod9 == 4'd3) || (stride_mod9 == 4'd6);

  // Next pass
  assign advance = pending && !steal_delay;

  always_comb begin
    next_triple = mode_triple;
    next_single = mode_single;
    next_pass = pass_index;
    next_pending = pending;
    if (accept) begin
      next_triple = port_triple;
      next_single = port_single;
      next_pass = '0;
      next_pending = port_triple || port_single;
    end else if (advance) begin
      next_pass = pass_index + 1'b1;
      if (mode_single) begin
        next_pending = (next_pass != PASS_BITS'(SINGLE_LAST));
      end else begin
        next_pending = (next_pass != PASS_BITS'(TRIPLE_LAST));
      end
    end
  end

  // Lanes served by the next pass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_single) begin
        next_lanes[lane] = (next_pass == PASS_BITS'(lane));
      end else if (next_triple) begin
        next_lanes[lane] = (next_pass == PASS_BITS'(lane / 3));
      end else begin
        next_lanes[lane] = 1'b1;
      end
    end
  end

  // Pass sequencing
  // A steal pulse holds ready low for one cycle and leaves the cycle after
  // it without a pass, so the S stage gets one cycle with no lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_req_ready <= 1'b0;
      steal_delay <= 1'b0;
      pass_valid <= 1'b0;
      pass_last <= 1'b0;
      pass_lanes <= '0;
      pass_index <= '0;
      pending <= 1'b0;
      mode_triple <= 1'b0;
      mode_single <= 1'b0;
    end else begin
      vec_req_ready <= srst_n && !bist_hold && !steal_request && !next_pending;
      steal_delay <= steal_request;
      pass_valid <= accept || advance;
      pass_last <= !next_pending;
      pass_lanes <= next_lanes;
      pass_index <= next_pass;
      pending <= next_pending;
      mode_triple <= next_triple;
      mode_single <= next_single;
    end
  end

  assign request_idle = !pass_valid && !pending;

  // Request fields, loaded only on a transfer
  vmem_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    request_write <= vec_req_write;
    request_base <= vec_req_base;
    request_stride <= vec_req_stride[ROW_BITS-1:0];
    request_stride_mod9 <= stride_mod9;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vmem_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic [63:0] wdata_q;
    logic [7:0]  wstrb_q;

    always_ff @(posedge lane_clk[lane]) begin
      wdata_q <= vec_req_wdata[64*lane +: 64];
      wstrb_q <= vec_req_wstrb[8*lane +: 8];
    end

    assign request_wdata[lane] = wdata_q;
    assign request_wstrb[lane] = wstrb_q;
  end

endmodule
