// Scan exit testbench
//
// Loads every chain with pseudo-random bits, leaves scan test by the
// sequence that +exit_case names, then runs the functional clocks with the
// ports idle and finally stores and loads one vector. The sequences:
//   full     the integration notes' exit: scan_en to 0 and all three resets
//            asserted with scan_mode at 1, two pulses of every clock,
//            scan_mode to 0 with the resets held, then the resets held for
//            more than five ring_clk cycles and released
//   unreset  scan_en and scan_mode lowered with the resets released and no
//            pulses, so the chains' data stays in the registers
//   no_ring  the full sequence with ring_rst_n left released
// From the end of shift to the first request, every macro port must see no
// access and no BIST_EN change next to one, and no port may offer or
// accept a transfer. Then every ring register must read its reset value,
// the vector port must be ready, and a load must return the store's data.

`timescale 1ns/1ps

module vmem_scan_exit_tb;

  import vmem_pkg::*;
  import vmem_ring_map_pkg::*;

  localparam int  CHAINS = SCAN_CHAINS;
  localparam int  LANES = VECTOR_LANES;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CORE_PERIOD = 8.333;
  localparam real DMA_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  // Reset held after scan_mode falls: more than five ring_clk cycles
  localparam real RESET_HOLD = 250.0;
  // Idle core cycles after the last release before the first request
  localparam int  IDLE_CYCLES = 64;
  localparam int  READY_WAIT = 16;
  localparam int  RESPONSE_WAIT = 16;
  // Nine bank ports and both ports of each FIFO macro
  localparam int  SINGLE_PORT_WATCHES = 9;
  localparam int  DUAL_PORT_WATCHES = 4;
  // Ring registers and their reset values (the interface, section Registers)
  localparam int          RING_REGISTERS = 10;
  localparam logic [7:0]  RING_ADDRESSES [RING_REGISTERS] = '{REG_ID, REG_DMA_START, REG_DMA_STRIDE,
    REG_DMA_COUNT, REG_DMA_CTRL, REG_STEAL_AGE, REG_DMA_STATUS, REG_BIST_CTRL, REG_BIST_STATUS, REG_BIST_FAIL};
  localparam logic [31:0] RING_RESETS [RING_REGISTERS] = '{32'h564D_0200 | LANES, 0, 0, 0, 0, 16, 0, 0, 0, 0};
  localparam logic [ADDR_BITS-1:0] BASE = 13'd1234;
  localparam logic [ADDR_BITS-1:0] STRIDE = 13'd1;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dma_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic                 vec_req_valid = 1'b0;
  logic                 vec_req_ready;
  logic                 vec_req_write = 1'b0;
  logic [ADDR_BITS-1:0] vec_req_base = '0;
  logic [ADDR_BITS-1:0] vec_req_stride = '0;
  logic [64*LANES-1:0]  vec_req_wdata = '0;
  logic [8*LANES-1:0]   vec_req_wstrb = '0;
  logic                 vec_rsp_valid;
  logic [64*LANES-1:0]  vec_rsp_rdata;
  logic                 dma_in_ready;
  logic                 dma_out_valid;
  logic [63:0]          dma_out_data;
  logic                 ring_in_valid;
  logic                 ring_in_first;
  logic [RING_BITS-1:0] ring_in_data;
  logic                 ring_out_valid;
  logic                 ring_out_first;
  logic [RING_BITS-1:0] ring_out_data;

  vmem dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dma_clk        (dma_clk),
    .dma_rst_n      (dma_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .vec_req_valid  (vec_req_valid),
    .vec_req_ready  (vec_req_ready),
    .vec_req_write  (vec_req_write),
    .vec_req_base   (vec_req_base),
    .vec_req_stride (vec_req_stride),
    .vec_req_wdata  (vec_req_wdata),
    .vec_req_wstrb  (vec_req_wstrb),
    .vec_rsp_valid  (vec_rsp_valid),
    .vec_rsp_rdata  (vec_rsp_rdata),
    .dma_in_valid   (1'b0),
    .dma_in_ready   (dma_in_ready),
    .dma_in_data    ('0),
    .dma_out_valid  (dma_out_valid),
    .dma_out_ready  (1'b0),
    .dma_out_data   (dma_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  vmem_ring_master u_master (
    .clk       (ring_clk),
    .in_valid  (ring_in_valid),
    .in_first  (ring_in_first),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_first (ring_out_first),
    .out_data  (ring_out_data)
  );

  // Functional clocks, each on its own period once the exit has begun
  bit functional = 1'b0;
  initial forever begin
    wait (functional);
    #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end
  initial forever begin
    wait (functional);
    #(DMA_PERIOD / 2.0) dma_clk = ~dma_clk;
  end
  initial forever begin
    wait (functional);
    #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Ports watched from the end of shift to the first request
  bit idle = 1'b0;
  int ring_offers;
  int dma_offers;
  int responses;
  always @(posedge ring_clk) if (idle && ring_out_valid !== 1'b0) ring_offers++;
  always @(posedge dma_clk) if (idle && (dma_out_valid !== 1'b0 || dma_in_ready !== 1'b0)) dma_offers++;
  always @(posedge core_clk) if (idle && vec_rsp_valid !== 1'b0) responses++;

  int length [CHAINS];
  int longest;
  string exit_case;
  int errors;

  // Sum the accesses and BIST_EN changes of every watched macro port
  function automatic longint unsigned watched_events();
    longint unsigned total = 0;
    foreach (vmem_macro_watch_pkg::watches[index]) begin
      total += vmem_macro_watch_pkg::watches[index].accesses + vmem_macro_watch_pkg::watches[index].changes;
    end
    return total;
  endfunction

  // One rising edge of every clock at the shift period
  task automatic pulse_all();
    #(SHIFT_PERIOD / 2.0);
    core_clk = 1'b1;
    dma_clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    core_clk = 1'b0;
    dma_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Offer one request at the falling edge and hold it until it transfers
  task automatic request(logic write, logic [64*LANES-1:0] data, output bit taken);
    @(negedge core_clk);
    vec_req_valid = 1'b1;
    vec_req_write = write;
    vec_req_base = BASE;
    vec_req_stride = STRIDE;
    vec_req_wdata = data;
    vec_req_wstrb = '1;
    taken = 1'b0;
    for (int cycle = 0; cycle < READY_WAIT && !taken; cycle++) begin
      @(posedge core_clk);
      taken = $sampled(vec_req_ready) === 1'b1;
    end
    @(negedge core_clk);
    vec_req_valid = 1'b0;
  endtask

  initial begin
    logic [31:0] state [CHAINS];
    longint unsigned shift_events;
    longint unsigned idle_events;
    logic [64*LANES-1:0] data;
    bit taken;
    bit answered;
    logic [31:0] value;
    realtime release_time;

    if (!$value$plusargs("exit_case=%s", exit_case)
        || !(exit_case inside {"full", "unreset", "no_ring"})) begin
      $display("exit: +exit_case=full, unreset or no_ring is required");
      $display("EXIT FAIL");
      $fatal(1, "no exit case");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("exit: no length for chain %0d", chain);
        $display("EXIT FAIL");
        $fatal(1, "chain lengths missing");
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
    end

    // Load every flop with a pseudo-random bit
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      pulse_all();
    end
    shift_events = watched_events();
    $display("exit: %0d shift cycles loaded; %0d macro accesses and BIST_EN changes in shift",
             longest, shift_events);
    $display("exit: shift ends at %0.1f ns", $realtime);

    // Leave scan test
    idle = 1'b1;
    #(SHIFT_PERIOD / 4.0);
    scan_en = 1'b0;
    if (exit_case != "unreset") begin
      core_rst_n = 1'b0;
      dma_rst_n = 1'b0;
      if (exit_case == "full") ring_rst_n = 1'b0;
      pulse_all();
      pulse_all();
    end
    #(SHIFT_PERIOD / 4.0);
    scan_mode = 1'b0;
    functional = 1'b1;
    $display("exit: case %s, scan_mode low at %0.1f ns", exit_case, $realtime);
    if (exit_case != "unreset") begin
      #(RESET_HOLD);
      core_rst_n = 1'b1;
      #37.0 dma_rst_n = 1'b1;
      #53.0 ring_rst_n = 1'b1;
    end
    release_time = $realtime;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    idle = 1'b0;
    idle_events = watched_events() - shift_events;

    // Report every port of every macro
    foreach (vmem_macro_watch_pkg::watches[index]) begin
      automatic vmem_macro_watch_pkg::watch_t watch = vmem_macro_watch_pkg::watches[index];
      $display("exit: macro %s port %s: %0d accesses, %0d BIST_EN changes next to an access, since the start",
               watch.path, watch.port, watch.accesses, watch.changes);
    end
    $display("exit: from the end of shift to %0d core cycles after the release at %0.1f ns: %0d macro accesses and BIST_EN changes, %0d ring words, %0d DMA offers, %0d vector responses",
             IDLE_CYCLES, release_time, idle_events, ring_offers, dma_offers, responses);
    if (vmem_macro_watch_pkg::watches.size() != SINGLE_PORT_WATCHES + DUAL_PORT_WATCHES) begin
      $display("exit: %0d macro ports watched, %0d expected", vmem_macro_watch_pkg::watches.size(),
               SINGLE_PORT_WATCHES + DUAL_PORT_WATCHES);
      errors++;
    end
    if (shift_events != 0 || idle_events != 0 || ring_offers != 0 || dma_offers != 0 || responses != 0) errors++;
    if (vec_req_ready !== 1'b1) begin
      $display("exit: vec_req_ready is %b after the idle cycles", vec_req_ready);
      errors++;
    end

    // Read every ring register
    for (int index = 0; index < RING_REGISTERS; index++) begin
      u_master.read(RING_ADDRESSES[index], value);
      if (value !== RING_RESETS[index]) begin
        $display("exit: ring register 0x%02h reads %h, its reset value is %h", RING_ADDRESSES[index], value,
                 RING_RESETS[index]);
        errors++;
      end
    end
    $display("exit: %0d ring registers read, %0d frames not returned", RING_REGISTERS, u_master.errors);
    if (u_master.errors != 0) errors++;

    // Store one vector and load it back
    for (int lane = 0; lane < LANES; lane++) begin
      data[64*lane +: 64] = 64'h5A0F_3C96_0000_0000 ^ (64'(lane + 1) * 64'h0001_0203_0405_0607);
    end
    request(1'b1, data, taken);
    if (!taken) begin
      $display("exit: the store was not accepted in %0d cycles", READY_WAIT);
      errors++;
    end
    request(1'b0, '0, taken);
    if (!taken) begin
      $display("exit: the load was not accepted in %0d cycles", READY_WAIT);
      errors++;
    end
    answered = 1'b0;
    for (int cycle = 0; cycle < RESPONSE_WAIT && !answered; cycle++) begin
      @(negedge core_clk);
      if (vec_rsp_valid === 1'b1) begin
        answered = 1'b1;
        if (vec_rsp_rdata !== data) begin
          $display("exit: the load returned %h, the store wrote %h", vec_rsp_rdata, data);
          errors++;
        end else begin
          $display("exit: the load returned the store's %0d lanes", LANES);
        end
      end
    end
    if (!answered) begin
      $display("exit: no response to the load in %0d cycles", RESPONSE_WAIT);
      errors++;
    end

    if (errors == 0) begin
      $display("EXIT PASS");
    end else begin
      $display("EXIT FAIL");
      $fatal(1, "scan exit failed");
    end
    $finish;
  end

endmodule
