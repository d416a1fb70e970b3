// Lane address generator

module vmem_lane_agu
  import vmem_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 pass_valid,
  input  logic                 pass_active,
  input  logic [ROW_BITS-1:0]  request_base,
  input  logic [ROW_BITS-1:0]  request_stride,
  input  logic [8:0]           request_stride_residue,
  input  logic [8:0]           request_base_residue,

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

  // Add the one-hot residues of the base and the lane's offset
  always_comb begin
    for (int sum = 0; sum < 9; sum++) begin
      bank_select[sum] = 1'b0;
      for (int part = 0; part < 9; part++) begin
        bank_select[sum] = bank_select[sum] || (request_base_residue[part] && lane_offset[(sum - part + 9) % 9]);
      end
    end
  end

  // Bank of the lane in the next pass, none when the lane is idle
  assign lane_bank = (pass_valid && pass_active) ? bank_select : '0;
  assign lane_row = request_base + ROW_BITS'(LANE) * request_stride;

endmodule
