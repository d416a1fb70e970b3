// FIFO SRAM model with fault injection

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import vmem_tb_fault_pkg::*;

  logic [31:0] memory [0:511];
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  int          macro = -1;

  // Two BIST accesses closer than this are taken as one cycle of both ports
  localparam realtime SAME_CYCLE_NS = 8.0;
  realtime last_bist_access_a = -1.0;
  realtime last_bist_access_b = -1.0;

  // Select the functional or the BIST pins of port A
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din_a     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Select the functional or the BIST pins of port B
  wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] din_b     = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

  initial begin
    macro = macro_index($sformatf("%m"));
    if (macro != 9 && macro != 10) begin
      $error("%m: no FIFO half (sram_low or sram_high) in the instance path");
    end else begin
      models_found++;
    end
  end

  function automatic logic [31:0] faulty(int port, logic [8:0] row, logic [31:0] data);
    logic [63:0] wide = apply_faults(macro, port, row, {32'b0, data});
    return wide[31:0];
  endfunction

  // Access the array from port A
  always @(posedge clock_a) begin
    if (enable_a === 1'b1 && write_a === 1'b1) begin
      memory[address_a] <= (memory[address_a] & ~mask_a) | (din_a & mask_a);
      if (read_a === 1'b1) begin
        read_data_a <= faulty(0, address_a, (memory[address_a] & ~mask_a) | (din_a & mask_a));
      end
    end else if (enable_a === 1'b1 && read_a === 1'b1) begin
      read_data_a <= faulty(0, address_a, memory[address_a]);
    end
  end

  // Access the array from port B
  always @(posedge clock_b) begin
    if (enable_b === 1'b1 && write_b === 1'b1) begin
      memory[address_b] <= (memory[address_b] & ~mask_b) | (din_b & mask_b);
      if (read_b === 1'b1) begin
        read_data_b <= faulty(1, address_b, (memory[address_b] & ~mask_b) | (din_b & mask_b));
      end
    end else if (enable_b === 1'b1 && read_b === 1'b1) begin
      read_data_b <= faulty(1, address_b, memory[address_b]);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

  // Count accesses for the bench
  always @(posedge clock_a) begin
    if (macro >= 0 && enable_a === 1'b1) begin
      if (A_BIST_EN === 1'b1 && (write_a === 1'b1 || read_a === 1'b1)) begin
        bist_accesses[macro][0]++;
      end
    end
  end

  always @(posedge clock_b) begin
    if (macro >= 0 && enable_b === 1'b1) begin
      if (B_BIST_EN === 1'b1 && (write_b === 1'b1 || read_b === 1'b1)) begin
        bist_accesses[macro][1]++;
      end else if (write_b === 1'b1) begin
        write_count[macro]++;
      end else if (read_b === 1'b1) begin
        read_count[macro]++;
      end
    end
  end

  // Check the macro's own rules once reset has acted on the pins. The clocks
  // are gated, so the cycles around a BIST_EN change are measured in time
  // against the periods that the bench gives. Nothing is recorded before the
  // checks are armed, because a netlist started from a random state can give
  // a gated clock a spurious edge during reset.
  realtime bist_en_changed_a = -1.0;
  realtime bist_en_changed_b = -1.0;
  realtime last_access_time_a = -1.0;
  realtime last_access_time_b = -1.0;
  realtime last_enabled_edge_a = -1.0;
  realtime last_enabled_edge_b = -1.0;
  realtime period_a = 0.0;
  realtime period_b = 0.0;

  // Take the ports' periods when the checks are armed
  always @(posedge check_pins) begin
    if (macro >= 0) begin
      period_a = port_period[macro][0];
      period_b = port_period[macro][1];
    end
    if (period_a <= 0.0 || period_b <= 0.0) $error("%m: no clock period given for the BIST_EN rule");
  end

  always @(A_BIST_EN) begin
    if (macro >= 0) bist_enabled[macro][0] = (A_BIST_EN === 1'b1);
    if (macro >= 0 && A_BIST_EN === 1'b1) bist_entries[macro][0]++;
    if (check_pins) begin
      if (last_access_time_a >= 0.0 && $realtime - last_access_time_a < 0.5 * period_a) begin
        $error("%m: port A access in the cycle before A_BIST_EN changed to %b", A_BIST_EN);
      end
      bist_en_changed_a = $realtime;
    end
  end

  always @(posedge clock_a) begin
    logic access;
    access = (enable_a === 1'b1) && (write_a === 1'b1 || read_a === 1'b1);
    if (check_pins) begin
      if ($isunknown(A_BIST_EN) || $isunknown(enable_a)) begin
        $error("%m: A_BIST_EN or A_MEN unknown at a clock edge");
      end else if (enable_a && ($isunknown(write_a) || $isunknown(read_a))) begin
        $error("%m: A_WEN or A_REN unknown in an enabled cycle");
      end else if (access && $isunknown(address_a)) begin
        $error("%m: port A address unknown in an access");
      end
      if (access && bist_en_changed_a >= 0.0 && $realtime - bist_en_changed_a < 1.5 * period_a) begin
        $error("%m: port A access %0.3f ns after A_BIST_EN changed to %b, in the cycle after it",
               $realtime - bist_en_changed_a, A_BIST_EN);
      end
      if (access && A_BIST_EN === 1'b1 && last_bist_access_b >= 0.0
          && $realtime - last_bist_access_b < SAME_CYCLE_NS) begin
        $error("%m: BIST accesses on both ports in one cycle");
      end
      if (access && A_BIST_EN === 1'b1) last_bist_access_a = $realtime;
      if (access) last_access_time_a = $realtime;
      if (enable_a === 1'b1) last_enabled_edge_a = $realtime;
    end
  end

  always @(B_BIST_EN) begin
    if (macro >= 0) bist_enabled[macro][1] = (B_BIST_EN === 1'b1);
    if (macro >= 0 && B_BIST_EN === 1'b1) bist_entries[macro][1]++;
    if (check_pins) begin
      if (last_access_time_b >= 0.0 && $realtime - last_access_time_b < 0.5 * period_b) begin
        $error("%m: port B access in the cycle before B_BIST_EN changed to %b", B_BIST_EN);
      end
      bist_en_changed_b = $realtime;
    end
  end

  always @(posedge clock_b) begin
    logic access;
    access = (enable_b === 1'b1) && (write_b === 1'b1 || read_b === 1'b1);
    if (check_pins) begin
      if ($isunknown(B_BIST_EN) || $isunknown(enable_b)) begin
        $error("%m: B_BIST_EN or B_MEN unknown at a clock edge");
      end else if (enable_b && ($isunknown(write_b) || $isunknown(read_b))) begin
        $error("%m: B_WEN or B_REN unknown in an enabled cycle");
      end else if (access && $isunknown(address_b)) begin
        $error("%m: port B address unknown in an access");
      end
      if (access && bist_en_changed_b >= 0.0 && $realtime - bist_en_changed_b < 1.5 * period_b) begin
        $error("%m: port B access %0.3f ns after B_BIST_EN changed to %b, in the cycle after it",
               $realtime - bist_en_changed_b, B_BIST_EN);
      end
      if (access && B_BIST_EN === 1'b1 && last_bist_access_a >= 0.0
          && $realtime - last_bist_access_a < SAME_CYCLE_NS) begin
        $error("%m: BIST accesses on both ports in one cycle");
      end
      if (access && B_BIST_EN === 1'b1) last_bist_access_b = $realtime;
      if (access) last_access_time_b = $realtime;
      if (enable_b === 1'b1) last_enabled_edge_b = $realtime;
    end
  end

  // Registers clear the pins on clock edges, never inside the hold window.
  // An asynchronous clear shortly after an edge would show up here.
  localparam realtime HOLD_NS = 1.05;

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM
           or A_BIST_MEN or A_BIST_WEN or A_BIST_REN or A_BIST_ADDR or A_BIST_DIN or A_BIST_BM) begin
    if (check_pins && last_enabled_edge_a >= 0.0 && $realtime > last_enabled_edge_a
        && $realtime - last_enabled_edge_a < HOLD_NS) begin
      $error("%m: port A pins changed %0.3f ns after an enabled clock edge, inside the hold window",
             $realtime - last_enabled_edge_a);
    end
  end

  always @(B_MEN or B_WEN or B_REN or B_ADDR or B_DIN or B_BM
           or B_BIST_MEN or B_BIST_WEN or B_BIST_REN or B_BIST_ADDR or B_BIST_DIN or B_BIST_BM) begin
    if (check_pins && last_enabled_edge_b >= 0.0 && $realtime > last_enabled_edge_b
        && $realtime - last_enabled_edge_b < HOLD_NS) begin
      $error("%m: port B pins changed %0.3f ns after an enabled clock edge, inside the hold window",
             $realtime - last_enabled_edge_b);
    end
  end

endmodule
