// Scan shift testbench

`timescale 1ns/1ps

module vmem_scan_tb;

  localparam int CHAINS = 10;
  localparam int LANES = vmem_pkg::VECTOR_LANES;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int MARGIN = 8;
  localparam int RANDOM_BITS = 64;
  localparam int SINGLE_PORT_MACROS = 9;
  localparam int DUAL_PORT_MACROS = 2;

  // One tester clock drives every domain in shift
  logic shift_clk = 1'b0;
  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vmem dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .dma_clk        (shift_clk),
    .dma_rst_n      (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .vec_req_valid  (1'b0),
    .vec_req_ready  (),
    .vec_req_write  (1'b0),
    .vec_req_base   ('0),
    .vec_req_stride ('0),
    .vec_req_wdata  ('0),
    .vec_req_wstrb  ('0),
    .vec_rsp_valid  (),
    .vec_rsp_rdata  (),
    .dma_in_valid   (1'b0),
    .dma_in_ready   (),
    .dma_in_data    ('0),
    .dma_out_valid  (),
    .dma_out_ready  (1'b0),
    .dma_out_data   (),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stimulus [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_one [CHAINS];
  int cycles;
  int errors;
  int macro_errors;

  // Build each chain's pattern from zeros, a walking one, alternating pairs
  // and a random tail
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int span = length[chain] + MARGIN;
      int state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (int step = 0; step < span; step++) stimulus[chain].push_back(1'b0);
      stimulus[chain].push_back(1'b1);
      for (int step = 0; step < span; step++) stimulus[chain].push_back(1'b0);
      for (int step = 0; step < span; step++) stimulus[chain].push_back(step[1]);
      for (int step = 0; step < RANDOM_BITS; step++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[chain].push_back(state[0]);
      end
      for (int step = 0; step < length[chain]; step++) stimulus[chain].push_back(1'b0);
      if (stimulus[chain].size() > cycles) cycles = stimulus[chain].size();
    end
  endtask

  function automatic bit stimulus_bit(int chain, int cycle);
    return cycle < stimulus[chain].size() ? stimulus[chain][cycle] : 1'b0;
  endfunction

  initial begin
    int source;
    logic expected;
    int single_port;
    int dual_port_a;
    int dual_port_b;
    int busy_ports;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])
          || length[chain] < 1) begin
        $display("scan: no length for chain %0d", chain);
        $display("SCAN FAIL");
        $fatal(1, "chain lengths missing");
      end
      first_one[chain] = -1;
    end
    build_patterns();
    $display("scan: shifting %0d cycles at %0.1f ns through %0d chains", cycles, SHIFT_PERIOD, CHAINS);

    // Shift. A bit on scan_in before rising edge k is on scan_out after
    // rising edge k + length - 1, sampled on the falling edge.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus_bit(chain, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source >= 0 && source < stimulus[chain].size()) begin
          expected = stimulus[chain][source] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
          if (first_one[chain] < 0 && source >= length[chain] + MARGIN && (scan_out[chain] ^ inverted[chain]) === 1'b1) begin
            first_one[chain] = cycle + 1 - (length[chain] + MARGIN);
          end
        end
        scan_in[chain] = stimulus_bit(chain, cycle + 1);
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops, walking one out after %0d cycles, %0d bits checked, %0d mismatches",
               chain, length[chain], first_one[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || first_one[chain] != length[chain] || checked[chain] == 0) errors++;
    end

    // Report each macro port, which must stay idle in shift
    foreach (vmem_macro_watch_pkg::watches[index]) begin
      automatic vmem_macro_watch_pkg::watch_t watch = vmem_macro_watch_pkg::watches[index];
      $display("scan: macro %s port %s: %0d accesses, %0d BIST_EN changes next to an access",
               watch.path, watch.port, watch.accesses, watch.changes);
      if (watch.accesses != 0 || watch.changes != 0) busy_ports++;
      if (watch.ports == 1) single_port++;
      else if (watch.port == "A") dual_port_a++;
      else dual_port_b++;
    end
    $display("scan: %0d single-port and %0d dual-port macros watched", single_port, dual_port_a);
    if (single_port != SINGLE_PORT_MACROS || dual_port_a != DUAL_PORT_MACROS || dual_port_b != DUAL_PORT_MACROS) begin
      $display("scan: %0d single-port and %0d dual-port macros expected, with every port watched",
               SINGLE_PORT_MACROS, DUAL_PORT_MACROS);
      macro_errors++;
    end
    if (busy_ports != 0) begin
      $display("scan: %0d of %0d macro ports accessed in shift", busy_ports, vmem_macro_watch_pkg::watches.size());
      macro_errors++;
    end

    if (errors == 0 && macro_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      if (errors != 0) $display("scan: %0d of %0d chains failed", errors, CHAINS);
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
