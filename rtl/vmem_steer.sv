// Bank steering and load tracking

module vmem_steer
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              srst_n,
  input  logic                              scan_en,

  input  logic                              pass_valid,
  input  logic                              pass_last,
  input  logic                              request_write,
  input  logic                              request_idle,
  input  logic [LANES-1:0][BANKS-1:0]       lane_bank,

  input  logic [BANKS-1:0]                  slot_valid,
  input  logic                              bist_enable,

  output logic                              access_write,
  output logic [BANKS-1:0]                  bank_used,
  output logic [BANKS-1:0]                  slot_grant,

  output logic                              read_valid,
  output logic                              read_last,
  output logic [LANES-1:0][BANKS-1:0]       read_bank,
  output logic                              pipe_idle
);

  logic                        access_valid;
  logic                        access_last;
  logic                        access_load;
  logic                        dout_load;
  logic                        dout_last;
  logic [LANES-1:0][BANKS-1:0] dout_bank;
  logic                        dout_clk;
  logic                        read_clk;

  // Pass control of the S stage, cleared on clock edges like the lane banks
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      access_valid <= 1'b0;
      access_last <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= pass_valid;
      access_last <= pass_last;
      access_write <= request_write;
    end
  end

  // Banks taken by the lanes of this pass
  // Lanes of one pass never share a bank, so an OR selects the lane.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_used[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_used[bank] = bank_used[bank] || lane_bank[lane][bank];
      end
    end
  end

  // Idle banks serve their DMA slot
  assign slot_grant = slot_valid & ~bank_used & {BANKS{!bist_enable}};

  // Track loads through D (macro read) and X (read crossbar)
  assign access_load = access_valid && !access_write;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dout_load <= 1'b0;
      dout_last <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      dout_load <= access_load;
      dout_last <= access_last;
      read_valid <= dout_load;
      read_last <= dout_last;
    end
  end

  vmem_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  vmem_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (dout_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_bank <= lane_bank;
  end

  always_ff @(posedge read_clk) begin
    read_bank <= dout_bank;
  end

  assign pipe_idle = request_idle && !access_valid && !dout_load && !read_valid;

endmodule
