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
  output logic [8:0]               request_stride_residue,
  output logic [LANES-1:0][63:0]   request_wdata,
  output logic [LANES-1:0][7:0]    request_wstrb
);

  localparam int TRIPLE_LAST = (LANES + 2) / 3 - 1;
  localparam int SINGLE_LAST = LANES - 1;

  // One-hot residues mod 3
  function automatic logic [2:0] residue_of(input logic [1:0] digit);
    residue_of[0] = (digit == 2'd0) || (digit == 2'd3);
    residue_of[1] = (digit == 2'd1);
    residue_of[2] = (digit == 2'd2);
  endfunction

  function automatic logic [2:0] residue_add(input logic [2:0] a, input logic [2:0] b);
    residue_add[0] = (a[0] && b[0]) || (a[1] && b[2]) || (a[2] && b[1]);
    residue_add[1] = (a[0] && b[1]) || (a[1] && b[0]) || (a[2] && b[2]);
    residue_add[2] = (a[0] && b[2]) || (a[2] && b[0]) || (a[1] && b[1]);
  endfunction

  logic                 ready_q;
  logic                 offer;
  logic                 accept;
  logic [8:0]           stride_residue;
  logic [6:0][2:0]      digit_residue;
  logic [2:0][2:0]      pair_residue;
  logic [1:0][2:0]      quad_residue;
  logic                 port_replay;
  logic                 mode_triple;
  logic                 mode_single;
  logic                 pending;
  logic                 steal_owed;
  logic                 steal_take;
  logic [PASS_BITS-1:0] pass_index;
  logic                 advance;
  logic [PASS_BITS-1:0] next_pass;
  logic                 next_pending;
  logic                 fields_clk;
  logic                 store_accept;
  logic [LANES-1:0]     lane_clk;

  // Transfer at the port
  // The port shows ready low as soon as the core reset asserts, but only
  // pass_valid sees that asynchronous term. Every other register takes the
  // offer, which changes on clock edges alone, so a reset near an edge can
  // drop a whole request and never mix two.
  assign vec_req_ready = ready_q && rst_n;
  assign offer = vec_req_valid && ready_q;
  assign accept = offer && rst_n;

  // Stride mod 9, registered for the lane address generators
  vmem_mod9 u_stride_mod9 (
    .value   (vec_req_stride),
    .offset  (9'b1),
    .residue (stride_residue)
  );

  // Stride mod 3 at the port, for ready
  // Base-4 digits are summed as one-hot residues in a balanced tree, which
  // is shorter than taking it from the residue mod 9.
  always_comb begin
    for (int digit = 0; digit < 7; digit++) begin
      digit_residue[digit] = residue_of(2'(vec_req_stride >> (2 * digit)));
    end
    pair_residue[0] = residue_add(digit_residue[0], digit_residue[1]);
    pair_residue[1] = residue_add(digit_residue[2], digit_residue[3]);
    pair_residue[2] = residue_add(digit_residue[4], digit_residue[5]);
    quad_residue[0] = residue_add(pair_residue[0], pair_residue[1]);
    quad_residue[1] = residue_add(pair_residue[2], digit_residue[6]);
  end

  assign port_replay = (quad_residue[0][0] && quad_residue[1][0])
                    || (quad_residue[0][1] && quad_residue[1][2])
                    || (quad_residue[0][2] && quad_residue[1][1]);

  // Pass pattern of the registered request
  assign mode_single = request_stride_residue[0];
  assign mode_triple = request_stride_residue[3] || request_stride_residue[6];

  // Next pass
  // Passes follow only a request that pass_valid took.
  assign advance = pending && pass_valid;

  always_comb begin
    next_pass = pass_index;
    next_pending = 1'b0;
    if (offer) begin
      next_pass = '0;
      next_pending = port_replay;
    end else if (advance) begin
      next_pass = pass_index + 1'b1;
      if (mode_single) begin
        next_pending = (next_pass != PASS_BITS'(SINGLE_LAST));
      end else begin
        next_pending = (next_pass != PASS_BITS'(TRIPLE_LAST));
      end
    end
  end

  // Lanes served by this pass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (mode_single) begin
        pass_lanes[lane] = (pass_index == PASS_BITS'(lane));
      end else if (mode_triple) begin
        pass_lanes[lane] = (pass_index == PASS_BITS'(lane / 3));
      end else begin
        pass_lanes[lane] = 1'b1;
      end
    end
  end

  // Steal bubble between requests
  // A steal pulse holds ready low for one cycle once no replay pass is left,
  // so the S stage gets one cycle with no lane. Taking it between two passes
  // of a replay would let a DMA slot write the load's address in mid-load.
  assign steal_take = (steal_request || steal_owed) && !next_pending;

  // Pass sequencing, reset on clock edges
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
      steal_owed <= 1'b0;
      pass_valid <= 1'b0;
      pass_last <= 1'b0;
      pass_index <= '0;
      pending <= 1'b0;
    end else begin
      ready_q <= !bist_hold && !steal_take && !next_pending;
      steal_owed <= (steal_request || steal_owed) && next_pending;
      pass_valid <= accept || advance;
      pass_last <= !next_pending;
      pass_index <= next_pass;
      pending <= next_pending;
    end
  end

  assign request_idle = !pass_valid && !pending;

  // Request fields, loaded only on a transfer
  vmem_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    request_write <= vec_req_write;
    request_base <= vec_req_base;
    request_stride <= vec_req_stride[ROW_BITS-1:0];
    request_stride_residue <= stride_residue;
  end

  // Store data, loaded only for a store
  // The lane generators take it only for stores, so loads leave it alone.
  assign store_accept = offer && vec_req_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vmem_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (store_accept),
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
