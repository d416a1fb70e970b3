// Memory BIST testbench for netlists

`timescale 1ns/1ps

module vmem_bist_tb;

  import vmem_tb_fault_pkg::*;
  import vmem_ring_map_pkg::*;

  localparam int LANES = vmem_pkg::VECTOR_LANES;
  localparam int DATA_BITS = 64 * LANES;
  localparam int STROBE_BITS = 8 * LANES;
  localparam real CORE_PERIOD = 8.333;
  localparam real DMA_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;

  // March C- with two backgrounds: ten accesses per row for each
  localparam longint ACCESSES_PER_PORT = 2 * 10 * 512;


  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(DMA_PERIOD / 2.0) dma_clk = ~dma_clk;
  end

  initial begin
    #7.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic        core_rst_n = 1'b0;
  logic        dma_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  vmem dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dma_clk        (dma_clk),
    .dma_rst_n      (dma_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .vec_req_valid  (1'b0),
    .vec_req_ready  (),
    .vec_req_write  (1'b0),
    .vec_req_base   (13'b0),
    .vec_req_stride (13'b0),
    .vec_req_wdata  ({DATA_BITS{1'b0}}),
    .vec_req_wstrb  ({STROBE_BITS{1'b0}}),
    .vec_rsp_valid  (),
    .vec_rsp_rdata  (),
    .dma_in_valid   (1'b0),
    .dma_in_ready   (),
    .dma_in_data    (64'b0),
    .dma_out_valid  (),
    .dma_out_ready  (1'b0),
    .dma_out_data   (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'b0),
    .scan_out       ()
  );

  vmem_ring_master ring (
    .clk       (ring_clk),
    .in_valid  (ring_in_valid),
    .in_first  (ring_in_first),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_first (ring_out_first),
    .out_data  (ring_out_data)
  );

  string test = "pass";
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns bist: ERROR %s", $realtime, message);
  endfunction

  initial begin
    #2000000.0;
    fail("watchdog: the run did not end within 2 ms");
    $display("BISTCHECK FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] first_fail;
    logic [10:0] expected_map;
    logic [31:0] expected_fail;
    int polls;

    void'($value$plusargs("test=%s", test));
    clear_faults();

    // Arm the faults. Bank 6 and FIFO port B fail in the phase on core_clk,
    // where the FIFO's row 40 is read before the bank's row 300, so the
    // FIFO's high half is the first failure. FIFO port A fails later, in
    // the phase on dma_clk.
    if (test == "pass") begin
      expected_map = '0;
      expected_fail = '0;
    end else if (test == "fail") begin
      add_fault(6, 0, 300, 17, 1'b1);
      add_fault(10, 1, 40, 5, 1'b1);
      add_fault(9, 0, 7, 30, 1'b0);
      expected_map = 11'b110_0100_0000;
      expected_fail = {1'b1, 11'b0, 4'd10, 7'b0, 9'd40};
    end else begin
      fail({"no test named ", test});
      $display("BISTCHECK FAIL");
      $fatal(1, "unknown test");
    end
    $display("bist: test %s, expecting FAIL_MAP %h and BIST_FAIL %h", test, expected_map, expected_fail);

    // Reset every domain, then release
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    if (models_found != MACRO_COUNT) fail($sformatf("%0d of %0d SRAM models found in the netlist", models_found, MACRO_COUNT));

    // Start and poll until BUSY clears
    $display("%0.1f ns bist: START", $realtime);
    ring.write(REG_BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      repeat (50) @(negedge ring_clk);
      ring.read(REG_BIST_STATUS, status);
      polls++;
      if (polls % 20 == 0) $display("%0.1f ns bist: BIST_STATUS %h", $realtime, status);
    end while (status[0] !== 1'b0 && polls < 400);
    ring.read(REG_BIST_FAIL, first_fail);
    $display("%0.1f ns bist: BIST_STATUS %h, BIST_FAIL %h", $realtime, status, first_fail);

    // Compare the result registers
    if (status[0] !== 1'b0) fail("BUSY did not clear");
    if (status[1] !== 1'b1) fail("DONE not set");
    if (status[2] !== (test == "pass")) fail($sformatf("PASS is %b", status[2]));
    if (status[4:3] !== 2'b00) fail("ABORTED or REFUSED set");
    if (status[26:16] !== expected_map) fail($sformatf("FAIL_MAP %h, expected %h", status[26:16], expected_map));
    if (first_fail !== expected_fail) fail($sformatf("BIST_FAIL %h, expected %h", first_fail, expected_fail));

    // Every macro port under test must have seen the whole march
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      for (int port = 0; port < (macro < 9 ? 1 : 2); port++) begin
        if (bist_accesses[macro][port] != ACCESSES_PER_PORT) begin
          fail($sformatf("macro %0d port %0d had %0d BIST accesses, expected %0d", macro, port,
                         bist_accesses[macro][port], ACCESSES_PER_PORT));
        end
      end
    end
    $display("bist: %0d BIST accesses on bank 0, %0d and %0d on the FIFO's low half", bist_accesses[0][0],
             bist_accesses[9][0], bist_accesses[9][1]);

    if (errors == 0 && ring.errors == 0) begin
      $display("BISTCHECK PASS");
      $finish;
    end
    $display("BISTCHECK FAIL");
    $fatal(1, "BIST on the netlist failed");
  end

endmodule
