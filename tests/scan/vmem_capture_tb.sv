// Scan capture testbench

`timescale 1ns/1ps

module vmem_capture_tb;

  localparam int CHAINS = 10;
  localparam real PERIOD = 40.0;

  // One 25 MHz tester clock drives every domain
  logic tester_clk = 1'b0;
  always #(PERIOD / 2.0) tester_clk = ~tester_clk;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vmem dut (
    .core_clk       (tester_clk),
    .core_rst_n     (1'b1),
    .dma_clk        (tester_clk),
    .dma_rst_n      (1'b1),
    .ring_clk       (tester_clk),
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
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int          length [CHAINS];
  int          longest;
  int          patterns;
  int          seed;
  int          response;
  string       response_path;
  logic [31:0] state [CHAINS];
  string       unloaded [CHAINS];

  // Draw the next bit of one chain's xorshift stream
  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    // Read the chain lengths and the run settings
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("capture: no length for chain %0d", chain);
        $fatal(1, "chain lengths missing");
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) $fatal(1, "no +patterns");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("response=%s", response_path)) $fatal(1, "no +response file");
    response = $fopen(response_path, "w");
    if (response == 0) $fatal(1, "cannot write %s", response_path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'(seed) * 32'h9E37_79B9 ^ (chain + 1) * 32'h85EB_CA6B;
      if (state[chain] == 0) state[chain] = 32'h1;
    end
    $display("capture: %0d patterns, %0d shift cycles each at %0.1f ns, seed %0d",
             patterns, longest, PERIOD, seed);

    // Change inputs on falling edges, away from the capturing edge
    @(negedge tester_clk);

    // Load each pattern while the previous capture is unloaded. The last
    // flop's captured bit is on scan_out before the first shift edge.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) unloaded[chain] = "";
      for (int shift = 0; shift < longest; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern > 0 && shift < length[chain]) begin
            unloaded[chain] = {unloaded[chain], $sformatf("%b", scan_out[chain])};
          end
          scan_in[chain] = pattern < patterns ? next_bit(chain) : 1'b0;
        end
        @(negedge tester_clk);
      end

      // Record the unloaded response, one line per chain
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (unloaded[chain].len() != length[chain]) $fatal(1, "chain %0d unloaded %0d bits", chain, unloaded[chain].len());
          $fdisplay(response, "pattern %0d chain %0d %s", pattern, chain, unloaded[chain]);
        end
        $display("capture: pattern %0d of %0d unloaded", pattern, patterns);
      end
      if (pattern == patterns) break;

      // Pulse one capture edge with scan_en low
      scan_en = 1'b0;
      @(negedge tester_clk);
      scan_en = 1'b1;
    end

    $fclose(response);
    $display("capture: response written to %s", response_path);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
