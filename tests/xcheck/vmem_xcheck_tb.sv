// Four-state reset testbench

`timescale 1ns/1ps

module vmem_xcheck_tb;

  import vmem_ring_map_pkg::*;

  localparam int LANES = vmem_pkg::VECTOR_LANES;
  localparam int DATA_BITS = 64 * LANES;
  localparam int STROBE_BITS = 8 * LANES;
  localparam real CORE_PERIOD = 8.333;
  localparam real DMA_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int DMA_WORDS = 8;
  localparam int DMA_START = 64;

  // Ring register map

  // Clocks with odd phase offsets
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

  // Ports, with data fields unknown while their valid is low
  logic                   core_rst_n = 1'b0;
  logic                   dma_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   vec_req_valid = 1'b0;
  logic                   vec_req_ready;
  logic                   vec_req_write = 'x;
  logic [12:0]            vec_req_base = 'x;
  logic [12:0]            vec_req_stride = 'x;
  logic [DATA_BITS-1:0]   vec_req_wdata = 'x;
  logic [STROBE_BITS-1:0] vec_req_wstrb = 'x;
  logic                   vec_rsp_valid;
  logic [DATA_BITS-1:0]   vec_rsp_rdata;
  logic                   dma_in_valid = 1'b0;
  logic                   dma_in_ready;
  logic [63:0]            dma_in_data = 'x;
  logic                   dma_out_valid;
  logic                   dma_out_ready = 1'b0;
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
    .dma_in_valid   (dma_in_valid),
    .dma_in_ready   (dma_in_ready),
    .dma_in_data    (dma_in_data),
    .dma_out_valid  (dma_out_valid),
    .dma_out_ready  (dma_out_ready),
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
    .scan_out       (scan_out)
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

  bit checking;
  int unknowns;
  int unknown_samples [string];
  int errors;
  int responses;
  int drained;
  int ring_words;
  logic [63:0] fill_words [DMA_WORDS];
  logic [63:0] drain_words [DMA_WORDS];

  function automatic void unknown(string signal, string clock);
    unknowns++;
    unknown_samples[signal]++;
    if (unknowns <= 20) $display("%0.1f ns xcheck: %s is unknown at a falling edge of %s", $realtime, signal, clock);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns xcheck: ERROR %s", $realtime, message);
  endfunction

  // Sample every output in the middle of its own clock's cycle. scan_out is
  // left out: it shows the last flop of each chain, which can be a data
  // register without reset.
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(vec_req_ready)) unknown("vec_req_ready", "core_clk");
      if ($isunknown(vec_rsp_valid)) unknown("vec_rsp_valid", "core_clk");
      if (vec_rsp_valid === 1'b1) begin
        responses++;
        if ($isunknown(vec_rsp_rdata)) unknown("vec_rsp_rdata with vec_rsp_valid", "core_clk");
      end
    end
  end

  always @(negedge dma_clk) begin
    if (checking) begin
      if ($isunknown(dma_in_ready)) unknown("dma_in_ready", "dma_clk");
      if ($isunknown(dma_out_valid)) unknown("dma_out_valid", "dma_clk");
      if (dma_out_valid === 1'b1) begin
        if ($isunknown(dma_out_data)) unknown("dma_out_data with dma_out_valid", "dma_clk");
        if (dma_out_ready === 1'b1) begin
          if (drained < DMA_WORDS) drain_words[drained] = dma_out_data;
          drained++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", "ring_clk");
      if ($isunknown(ring_out_first)) unknown("ring_out_first", "ring_clk");
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        if ($isunknown(ring_out_data)) unknown("ring_out_data with ring_out_valid", "ring_clk");
      end
    end
  end

  // Sample the macros' enables too. An unknown enable after reset could
  // start an access or a BIST cycle in silicon.
  function automatic void macro_pins(string macro, string clock, logic memory_enable, logic bist_enable);
    if ($isunknown(memory_enable)) unknown({macro, " MEN"}, clock);
    if ($isunknown(bist_enable)) unknown({macro, " BIST_EN"}, clock);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      macro_pins("bank 0 A", "core_clk", dut.\g_bank[0].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[0].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 1 A", "core_clk", dut.\g_bank[1].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[1].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 2 A", "core_clk", dut.\g_bank[2].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[2].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 3 A", "core_clk", dut.\g_bank[3].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[3].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 4 A", "core_clk", dut.\g_bank[4].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[4].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 5 A", "core_clk", dut.\g_bank[5].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[5].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 6 A", "core_clk", dut.\g_bank[6].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[6].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 7 A", "core_clk", dut.\g_bank[7].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[7].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("bank 8 A", "core_clk", dut.\g_bank[8].u_bank.u_sram.u_macro .A_MEN, dut.\g_bank[8].u_bank.u_sram.u_macro .A_BIST_EN);
      macro_pins("FIFO low B", "core_clk", dut.\u_dma_bridge.u_dma_fifo.u_sram_low.u_macro .B_MEN, dut.\u_dma_bridge.u_dma_fifo.u_sram_low.u_macro .B_BIST_EN);
      macro_pins("FIFO high B", "core_clk", dut.\u_dma_bridge.u_dma_fifo.u_sram_high.u_macro .B_MEN, dut.\u_dma_bridge.u_dma_fifo.u_sram_high.u_macro .B_BIST_EN);
    end
  end

  always @(negedge dma_clk) begin
    if (checking) begin
      macro_pins("FIFO low A", "dma_clk", dut.\u_dma_bridge.u_dma_fifo.u_sram_low.u_macro .A_MEN, dut.\u_dma_bridge.u_dma_fifo.u_sram_low.u_macro .A_BIST_EN);
      macro_pins("FIFO high A", "dma_clk", dut.\u_dma_bridge.u_dma_fifo.u_sram_high.u_macro .A_MEN, dut.\u_dma_bridge.u_dma_fifo.u_sram_high.u_macro .A_BIST_EN);
    end
  end

  // Watchdog
  initial begin
    #200000.0;
    fail("watchdog: the run did not end within 200 us");
    $display("XCHECK FAIL");
    $fatal(1, "watchdog");
  end

  // Vector request, held until the port takes it
  task automatic vec_request(bit write, int base, int stride, logic [DATA_BITS-1:0] data);
    int waited = 0;
    @(negedge core_clk);
    vec_req_valid = 1'b1;
    vec_req_write = write;
    vec_req_base = 13'(base);
    vec_req_stride = 13'(stride);
    vec_req_wdata = write ? data : 'x;
    vec_req_wstrb = write ? '1 : 'x;
    while (vec_req_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited == 100) fail("vec_req_ready did not rise within 100 cycles");
    @(negedge core_clk);
    vec_req_valid = 1'b0;
    vec_req_write = 'x;
    vec_req_base = 'x;
    vec_req_stride = 'x;
    vec_req_wdata = 'x;
    vec_req_wstrb = 'x;
  endtask

  // Poll DMA_STATUS until the job leaves BUSY
  task automatic dma_wait(string job);
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (4) @(negedge ring_clk);
      ring.read(REG_DMA_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[1:0] !== 2'b10 || status[28:16] !== 13'(DMA_WORDS)) begin
      fail($sformatf("%s ended with DMA_STATUS %h", job, status));
    end else begin
      $display("%0.1f ns xcheck: %s done, DMA_STATUS %h", $realtime, job, status);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [DATA_BITS-1:0] stored;
    int waited;

    // Start from all-X with every reset asserted, then release them
    $display("xcheck: resets asserted for %0d ring cycles from an unknown start", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("%0.1f ns xcheck: resets released, outputs checked from here", $realtime);
    repeat (8) @(negedge ring_clk);

    // Read the ID register
    ring.read(REG_ID, value);
    if (value !== {16'h564D, 8'h02, 8'(LANES)}) fail($sformatf("ID register reads %h", value));
    $display("%0.1f ns xcheck: ID %h", $realtime, value);

    // Store one vector and load it back
    for (int word = 0; word < DATA_BITS / 32; word++) stored[32 * word +: 32] = 32'hA5C3_0000 + word;
    vec_request(1'b1, 0, 1, stored);
    vec_request(1'b0, 0, 1, 'x);
    waited = 0;
    while (responses == 0 && waited < 50) begin
      @(negedge core_clk);
      waited++;
    end
    if (responses != 1) begin
      fail($sformatf("%0d load responses, expected 1", responses));
    end else if (vec_rsp_rdata !== stored) begin
      fail("load returned other data than was stored");
    end
    $display("%0.1f ns xcheck: vector store and load done", $realtime);

    // Fill a few words through dma_in
    ring.write(REG_DMA_START, DMA_START);
    ring.write(REG_DMA_STRIDE, 1);
    ring.write(REG_DMA_COUNT, DMA_WORDS);
    ring.write(REG_DMA_CTRL, 32'h1);
    for (int word = 0; word < DMA_WORDS; word++) begin
      fill_words[word] = {32'h0D0A_0000 + word, 32'hF111_0000 + word};
      @(negedge dma_clk);
      dma_in_valid = 1'b1;
      dma_in_data = fill_words[word];
      waited = 0;
      while (dma_in_ready !== 1'b1 && waited < 2000) begin
        @(negedge dma_clk);
        waited++;
      end
      if (waited == 2000) fail("dma_in_ready did not rise");
    end
    @(negedge dma_clk);
    dma_in_valid = 1'b0;
    dma_in_data = 'x;
    dma_wait("fill");

    // Drain them back through dma_out
    dma_out_ready = 1'b1;
    ring.write(REG_DMA_CTRL, 32'h3);
    dma_wait("drain");
    dma_out_ready = 1'b0;
    if (drained != DMA_WORDS) fail($sformatf("%0d words drained, expected %0d", drained, DMA_WORDS));
    for (int word = 0; word < DMA_WORDS && word < drained; word++) begin
      if (drain_words[word] !== fill_words[word]) fail($sformatf("drained word %0d is %h", word, drain_words[word]));
    end

    // Idle a little, then judge
    repeat (8) @(negedge ring_clk);
    $display("xcheck: %0d load responses, %0d words drained, %0d ring words, %0d unknown samples, %0d ring errors",
             responses, drained, ring_words, unknowns, ring.errors);
    foreach (unknown_samples[signal]) begin
      $display("xcheck: %s unknown in %0d samples", signal, unknown_samples[signal]);
    end
    if (unknowns == 0 && errors == 0 && ring.errors == 0 && responses > 0 && drained > 0 && ring_words > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1, "four-state reset check failed");
  end

endmodule
