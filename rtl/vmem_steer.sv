// Load tracking

module vmem_steer
  import vmem_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              srst_n,
  input  logic                              scan_en,

  input  logic                              pass_valid,
  input  logic                              pass_last,
  input  logic                              request_write,
  input  logic                              request_idle,
  input  logic [LANES-1:0][BANKS-1:0]       lane_bank,

  output logic                              read_valid,
  output logic                              read_last,
  output logic [LANES-1:0][BANKS-1:0]       read_bank,
  output logic                              pipe_idle
);

  logic                        access_valid;
  logic                        access_last;
  logic                        access_write;
  logic                        access_load;
  logic                        dout_load;
  logic                        dout_last;
  logic [LANES-1:0][3:0]       access_index;
  logic [LANES-1:0][3:0]       dout_index;
  logic [LANES-1:0][3:0]       read_index;
  logic                        access_clk;
  logic                        dout_clk;
  logic                        read_clk;

  // Pass control of the S stage, cleared on clock edges like the bank inputs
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

  assign access_load = access_valid && !access_write;

  // Track loads through S (macro pins), D (macro read) and X (read crossbar)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  vmem_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (pass_valid && !request_write),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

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

  // Carry each lane's bank as an index, 15 for an idle lane
  always_ff @(posedge access_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      access_index[lane] <= 4'hf;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lane_bank[lane][bank]) access_index[lane] <= 4'(bank);
      end
    end
  end

  always_ff @(posedge dout_clk) begin
    dout_index <= access_index;
  end

  always_ff @(posedge read_clk) begin
    read_index <= dout_index;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_bank[lane][bank] = (read_index[lane] == 4'(bank));
      end
    end
  end

  assign pipe_idle = request_idle && !access_valid && !dout_load && !read_valid;

endmodule
