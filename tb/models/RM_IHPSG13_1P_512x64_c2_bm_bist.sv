// Bank SRAM model with fault injection

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  import vmem_tb_fault_pkg::*;

  logic [63:0] memory [0:511];
  logic [63:0] read_data;
  int          macro = -1;

  // Select the functional or the BIST pins
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  initial begin
    macro = macro_index($sformatf("%m"));
    if (macro < 0 || macro > 8) begin
      $error("%m: no bank index in the instance path");
    end else begin
      models_found++;
    end
  end

  // Access the array
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] <= (memory[address] & ~mask) | (din & mask);
      if (read === 1'b1) begin
        read_data <= apply_faults(macro, 0, address, (memory[address] & ~mask) | (din & mask));
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= apply_faults(macro, 0, address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

  // Count accesses for the bench
  always @(posedge clock) begin
    if (macro >= 0 && enable === 1'b1) begin
      if (A_BIST_EN === 1'b1 && (write === 1'b1 || read === 1'b1)) begin
        bist_accesses[macro][0]++;
      end else if (write === 1'b1) begin
        write_count[macro]++;
      end else if (read === 1'b1) begin
        read_count[macro]++;
      end
    end
  end

  // Check the macro's own rules once reset has acted on the pins. The clock
  // is gated, so the cycles around an A_BIST_EN change are measured in time
  // against the period that the bench gives. Nothing is recorded before the
  // checks are armed, because a netlist started from a random state can give
  // the gated clock a spurious edge during reset.
  realtime bist_en_changed = -1.0;
  realtime last_access_time = -1.0;
  realtime last_enabled_edge = -1.0;
  realtime clock_period = 0.0;

  // Take the port's period when the checks are armed
  always @(posedge check_pins) begin
    if (macro >= 0) clock_period = port_period[macro][0];
    if (clock_period <= 0.0) $error("%m: no clock period given for the BIST_EN rule");
  end

  always @(A_BIST_EN) begin
    if (macro >= 0) bist_enabled[macro][0] = (A_BIST_EN === 1'b1);
    if (macro >= 0 && A_BIST_EN === 1'b1) bist_entries[macro][0]++;
    if (check_pins) begin
      if (last_access_time >= 0.0 && $realtime - last_access_time < 0.5 * clock_period) begin
        $error("%m: access in the cycle before A_BIST_EN changed to %b", A_BIST_EN);
      end
      bist_en_changed = $realtime;
    end
  end

  always @(posedge clock) begin
    logic access;
    access = (enable === 1'b1) && (write === 1'b1 || read === 1'b1);
    if (check_pins) begin
      if ($isunknown(A_BIST_EN) || $isunknown(enable)) begin
        $error("%m: BIST_EN or MEN unknown at a clock edge");
      end else if (enable && ($isunknown(write) || $isunknown(read))) begin
        $error("%m: WEN or REN unknown in an enabled cycle");
      end else if (access && $isunknown(address)) begin
        $error("%m: address unknown in an access");
      end
      if (access && bist_en_changed >= 0.0 && $realtime - bist_en_changed < 1.5 * clock_period) begin
        $error("%m: access %0.3f ns after A_BIST_EN changed to %b, in the cycle after it",
               $realtime - bist_en_changed, A_BIST_EN);
      end
      if (access) last_access_time = $realtime;
      if (enable === 1'b1) last_enabled_edge = $realtime;
    end
  end

  // Registers clear the pins on clock edges, never inside the hold window.
  // An asynchronous clear shortly after an edge would show up here.
  localparam realtime HOLD_NS = 1.05;

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM
           or A_BIST_MEN or A_BIST_WEN or A_BIST_REN or A_BIST_ADDR or A_BIST_DIN or A_BIST_BM) begin
    if (check_pins && last_enabled_edge >= 0.0 && $realtime > last_enabled_edge
        && $realtime - last_enabled_edge < HOLD_NS) begin
      $error("%m: pins changed %0.3f ns after an enabled clock edge, inside the hold window",
             $realtime - last_enabled_edge);
    end
  end

endmodule
