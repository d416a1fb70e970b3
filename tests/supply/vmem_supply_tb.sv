// Supply pin testbench

`timescale 1ns/1ps

module vmem_supply_tb;

  import vmem_ring_map_pkg::*;

  localparam int LANES = vmem_pkg::VECTOR_LANES;
  localparam int DATA_BITS = 64 * LANES;
  localparam int STROBE_BITS = 8 * LANES;
  localparam real CORE_PERIOD = 8.333;
  localparam real DMA_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(DMA_PERIOD / 2.0) dma_clk = ~dma_clk;
  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // Supplies, driven from the bench
  logic supply_on = 1'b1;
  wire  vdd = supply_on;
  wire  vss = 1'b0;

  logic                   core_rst_n = 1'b0;
  logic                   dma_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   vec_req_valid = 1'b0;
  logic                   vec_req_ready;
  logic                   vec_req_write = 1'b0;
  logic [12:0]            vec_req_base = '0;
  logic [12:0]            vec_req_stride = '0;
  logic [DATA_BITS-1:0]   vec_req_wdata = '0;
  logic [STROBE_BITS-1:0] vec_req_wstrb = '0;
  logic                   vec_rsp_valid;
  logic [DATA_BITS-1:0]   vec_rsp_rdata;
  logic                   dma_in_ready;
  logic                   dma_out_valid;
  logic [63:0]            dma_out_data;
  logic                   ring_in_valid;
  logic                   ring_in_first;
  logic [15:0]            ring_in_data;
  logic                   ring_out_valid;
  logic                   ring_out_first;
  logic [15:0]            ring_out_data;
  logic [9:0]             scan_out;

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
    .dma_in_data    (64'b0),
    .dma_out_valid  (dma_out_valid),
    .dma_out_ready  (1'b0),
    .dma_out_data   (dma_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out),
    .VDD            (vdd),
    .VSS            (vss)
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

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns supply: ERROR %s", $realtime, message);
  endfunction

  initial begin
    #100000.0;
    fail("watchdog: the run did not end within 100 us");
    $display("SUPPLY FAIL");
    $fatal(1, "watchdog");
  end

  // Send one request and wait until the port takes it
  task automatic vec_request(bit write, logic [DATA_BITS-1:0] data);
    int waited = 0;
    @(negedge core_clk);
    vec_req_valid = 1'b1;
    vec_req_write = write;
    vec_req_base = 13'd9;
    vec_req_stride = 13'd1;
    vec_req_wdata = data;
    vec_req_wstrb = '1;
    while (vec_req_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited == 100) fail("vec_req_ready did not rise within 100 cycles");
    @(negedge core_clk);
    vec_req_valid = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [DATA_BITS-1:0] stored;
    int waited;

    // Release the resets with the supplies on
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    $display("%0.1f ns supply: resets released with VDD at 1 and VSS at 0", $realtime);

    // Read the ID register through the ring
    ring.read(REG_ID, value);
    if (value !== {16'h564D, 8'h02, 8'(LANES)}) fail($sformatf("ID register reads %h", value));
    $display("%0.1f ns supply: ID %h", $realtime, value);

    // Store one vector and load it back through the macros
    for (int word = 0; word < DATA_BITS / 32; word++) stored[32 * word +: 32] = 32'h5A3C_0000 + word;
    vec_request(1'b1, stored);
    vec_request(1'b0, '0);
    waited = 0;
    while (vec_rsp_valid !== 1'b1 && waited < 50) begin
      @(negedge core_clk);
      waited++;
    end
    if (vec_rsp_valid !== 1'b1) fail("no load response");
    else if (vec_rsp_rdata !== stored) fail("load returned other data than was stored");
    $display("%0.1f ns supply: vector store and load done", $realtime);

    // Check the outputs while powered
    @(negedge core_clk);
    if ($isunknown({vec_req_ready, vec_rsp_valid, dma_in_ready, dma_out_valid, ring_out_valid}))
      fail("an output is unknown with the supplies on");

    // Take VDD away: every output driver must lose its value
    supply_on = 1'b0;
    repeat (2) @(negedge core_clk);
    $display("%0.1f ns supply: VDD at 0, vec_req_ready %b ring_out_valid %b dma_in_ready %b",
             $realtime, vec_req_ready, ring_out_valid, dma_in_ready);
    if (vec_req_ready !== 1'bx) fail("vec_req_ready keeps a value without VDD");
    if (vec_rsp_valid !== 1'bx) fail("vec_rsp_valid keeps a value without VDD");
    if (dma_in_ready !== 1'bx) fail("dma_in_ready keeps a value without VDD");
    if (dma_out_valid !== 1'bx) fail("dma_out_valid keeps a value without VDD");
    if (ring_out_valid !== 1'bx) fail("ring_out_valid keeps a value without VDD");

    if (errors == 0 && ring.errors == 0) begin
      $display("SUPPLY PASS");
      $finish;
    end
    $display("SUPPLY FAIL");
    $fatal(1, "supply pin check failed");
  end

endmodule
