// Lane address generator

module vmem_lane_agu
  import vmem_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 pass_valid,
  input  logic                 pass_active,
  input  logic [ADDR_BITS-1:0] request_base,
  input  logic [ROW_BITS-1:0]  request_stride,
  input  logic [8:0]           request_stride_residue,

  output logic [BANKS-1:0]     lane_bank,
  output logic [ROW_BITS-1:0]  lane_row
);

  logic [8:0]       lane_offset;
  logic [BANKS-1:0] bank_select;

  always_comb begin
    lane_offset = '0;
    for (int residue = 0; residue < 9; residue++) begin
      lane_offset[(LANE * residue) % 9] |= request_stride_residue[residue];
    end
  end

  vmem_mod9 u_bank_mod9 (
    .value   (request_base),
    .offset  (lane_offset),
    .residue (bank_select)
  );

  // Bank of the lane in the next pass, none when the lane is idle
  assign lane_bank = (pass_valid && pass_active) ? bank_select : '0;
  assign lane_row = request_base[ROW_BITS-1:0] + ROW_BITS'(LANE) * request_stride;

endmodule
