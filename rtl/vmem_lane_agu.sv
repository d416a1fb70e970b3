// Lane address generator

module vmem_lane_agu
  import vmem_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 scan_en,

  input  logic                 pass_valid,
  input  logic                 pass_active,
  input  logic                 request_write,
  input  logic [ADDR_BITS-1:0] request_base,
  input  logic [ROW_BITS-1:0]  request_stride,
  input  logic [8:0]           request_stride_residue,
  input  logic [63:0]          request_wdata,
  input  logic [7:0]           request_wstrb,

  output logic [BANKS-1:0]     lane_bank,
  output logic [ROW_BITS-1:0]  lane_row,
  output logic [63:0]          lane_wdata,
  output logic [7:0]           lane_wstrb
);

  logic [8:0]          lane_offset;
  logic [BANKS-1:0]    bank_select;
  logic [ROW_BITS-1:0] row;
  logic                load_row;
  logic                load_data;
  logic                row_clk;
  logic                data_clk;

  // Bank from base mod 9 plus this lane's share of the stride
  // A constant multiple of a one-hot residue needs only wires and ORs.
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

  assign row = request_base[ROW_BITS-1:0] + ROW_BITS'(LANE) * request_stride;

  // Bank select, cleared on clock edges because it drives SRAM enables
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_bank <= '0;
    end else if (pass_valid && pass_active) begin
      lane_bank <= bank_select;
    end else begin
      lane_bank <= '0;
    end
  end

  // Row and store data, loaded only when the lane is served
  assign load_row = pass_valid && pass_active;
  assign load_data = load_row && request_write;

  vmem_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  vmem_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge row_clk) begin
    lane_row <= row;
  end

  always_ff @(posedge data_clk) begin
    lane_wdata <= request_wdata;
    lane_wstrb <= request_wstrb;
  end

endmodule
