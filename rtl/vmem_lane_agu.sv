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
  input  logic [3:0]           request_stride_mod9,
  input  logic [63:0]          request_wdata,
  input  logic [7:0]           request_wstrb,

  output logic [BANKS-1:0]     lane_bank,
  output logic [ROW_BITS-1:0]  lane_row,
  output logic [63:0]          lane_wdata,
  output logic [7:0]           lane_wstrb
);

  logic [5:0]          lane_offset;
  logic [5:0]          digit_sum;
  logic [BANKS-1:0]    bank_select;
  logic [ROW_BITS-1:0] row;
  logic                load_row;
  logic                load_data;
  logic                row_clk;
  logic                data_clk;

  // Bank from base mod 9 plus this lane's share of the stride
  assign lane_offset = 6'((LANE * request_stride_mod9) % 9);

  // The bias of 18 keeps the alternating sum positive (range 4 to 41).
  assign digit_sum = 6'd18
                   + 6'(request_base[2:0])
                   - 6'(request_base[5:3])
                   + 6'(request_base[8:6])
                   - 6'(request_base[11:9])
                   + 6'(request_base[12])
                   + lane_offset;

  // Reduce into 0..8 and decode at once
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_select[bank] = (digit_sum == 6'(bank))
                       || (digit_sum == 6'(bank + 9))
                       || (digit_sum == 6'(bank + 18))
                       || (digit_sum == 6'(bank + 27))
                       || (digit_sum == 6'(bank + 36));
    end
  end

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
