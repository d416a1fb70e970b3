// Vector memory testbench

module vmem_tb;

  import vmem_model_pkg::*;
  import vmem_tb_fault_pkg::*;

  localparam int LANES = vmem_pkg::VECTOR_LANES;
  localparam int ADDR_BITS = vmem_pkg::ADDR_BITS;
  localparam int RING_BITS = vmem_pkg::RING_BITS;
  localparam int SCAN_CHAINS = vmem_pkg::SCAN_CHAINS;
  localparam int SLOTS_PER_BANK = vmem_pkg::SLOTS_PER_BANK;
  localparam int DATA_BITS = 64 * LANES;
  localparam int STROBE_BITS = 8 * LANES;
  localparam bit [STROBE_BITS-1:0] ALL_BYTES = '1;

  // Clocks, asynchronous to each other with odd phase offsets
  real core_period = 8.333;
  localparam real DMA_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(DMA_PERIOD / 2.0) dma_clk = ~dma_clk;
  end

  initial begin
    #7.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint core_cycle;
  longint dma_cycle;
  longint ring_cycle;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge dma_clk) dma_cycle <= dma_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Ports
  logic                   core_rst_n = 1'b0;
  logic                   dma_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   vec_req_valid = 1'b0;
  logic                   vec_req_ready;
  logic                   vec_req_write = 1'b0;
  logic [ADDR_BITS-1:0]   vec_req_base = '0;
  logic [ADDR_BITS-1:0]   vec_req_stride = '0;
  logic [DATA_BITS-1:0]   vec_req_wdata = '0;
  logic [STROBE_BITS-1:0] vec_req_wstrb = '0;
  logic                   vec_rsp_valid;
  logic [DATA_BITS-1:0]   vec_rsp_rdata;
  logic                   dma_in_valid = 1'b0;
  logic                   dma_in_ready;
  logic [63:0]            dma_in_data = '0;
  logic                   dma_out_valid;
  logic                   dma_out_ready = 1'b0;
  logic [63:0]            dma_out_data;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_first = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_first;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  vmem_model model;

  // ------------------------------------------------------------------
  // Run control and error reporting
  // ------------------------------------------------------------------

  string test_name = "workload";
  int    seed = 1;
  int    errors;
  bit    checking;
  real   watchdog_ns;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end


  // ------------------------------------------------------------------
  // Vector port: driver, scoreboard and response monitor
  // ------------------------------------------------------------------

  typedef struct {
    longint  accepted;
    int      passes;
    int      latency;
    int      base;
    int      stride;
    vector_t data;
    strobe_t checked;
  } load_t;

  typedef struct {
    longint  accepted;
    int      base;
    int      stride;
    strobe_t wstrb;
  } store_t;

  load_t   expected_loads [$];

  store_t  recent_stores [$];
  longint  store_cycles [$];
  longint  vec_accepted;
  longint  vec_stores;
  longint  responses_checked;
  longint  last_accept_cycle = -100;
  int      last_accept_passes = 1;
  int      max_one_pass_latency;
  int      max_latency_excess;

  function automatic vector_t random_vector();
    vector_t value;
    for (int word = 0; word < VECTOR_BITS / 32; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic strobe_t random_strobes();
    strobe_t value;
    value[31:0] = $urandom();
    value[63:32] = $urandom();
    return value;
  endfunction

  // Record an accepted request in the model
  function automatic void vec_accept(bit write, int base, int stride, vector_t wdata, strobe_t wstrb);
    int passes = model.passes(stride);
    if (core_cycle < last_accept_cycle + last_accept_passes) begin
      fail($sformatf("request accepted %0d cycles after one of %0d passes",
                     core_cycle - last_accept_cycle, last_accept_passes));
    end
    if (!model.passes_conflict_free(base, stride)) begin
      fail("model error: two lanes of one pass share a bank");
    end
    if (any_macro_in_bist()) fail("vector request accepted while a macro is in BIST");
    last_accept_cycle = core_cycle;
    last_accept_passes = passes;
    vec_accepted++;
    if (write) begin
      model.store(base, stride, wdata, wstrb);
      recent_stores.push_back('{core_cycle, base, stride, wstrb});
      if (recent_stores.size() > 32) void'(recent_stores.pop_front());
      store_cycles.push_back(core_cycle);
      vec_stores++;
    end else begin
      load_t entry;
      entry.accepted = core_cycle;
      entry.passes = passes;
      entry.latency = model.load_latency(stride);
      entry.base = base;
      entry.stride = stride;
      model.load(base, stride, entry.data, entry.checked);
      expected_loads.push_back(entry);
    end
  endfunction

  // Present one request from a falling edge until it transfers. Threads that
  // share the port take turns.
  bit vec_port_taken;

  task automatic vec_send(bit write, int base, int stride, vector_t wdata, strobe_t wstrb);
    if (core_clk !== 1'b0) @(negedge core_clk);
    while (vec_port_taken) @(negedge core_clk);
    vec_port_taken = 1'b1;
    vec_req_valid = 1'b1;
    vec_req_write = write;
    vec_req_base = ADDR_BITS'(base);
    vec_req_stride = ADDR_BITS'(stride);
    vec_req_wdata = wdata[DATA_BITS-1:0];
    vec_req_wstrb = wstrb[STROBE_BITS-1:0];
    while (vec_req_ready !== 1'b1) @(negedge core_clk);
    vec_accept(write, base, stride, wdata, wstrb);
    @(negedge core_clk);
    vec_req_valid = 1'b0;
    vec_port_taken = 1'b0;
  endtask

  task automatic vec_store(int base, int stride, vector_t wdata, strobe_t wstrb = ALL_BYTES);
    vec_send(1'b1, base, stride, wdata, wstrb);
  endtask

  task automatic vec_load(int base, int stride);
    vec_send(1'b0, base, stride, '0, '0);
  endtask

  task automatic vec_drain();
    repeat (20) @(negedge core_clk);
    while (expected_loads.size() != 0) @(negedge core_clk);
  endtask

  // Check each response against the oldest expected load
  always @(negedge core_clk) begin
    if (checking && core_rst_n === 1'b1) begin
      if (vec_rsp_valid === 1'b1) begin
        if (expected_loads.size() == 0) begin
          fail("vec_rsp_valid with no load outstanding");
        end else begin
          load_t entry;
          int latency;
          entry = expected_loads.pop_front();
          latency = int'(core_cycle - entry.accepted);
          responses_checked++;
          if (latency != entry.latency) begin
            fail($sformatf("load base %0d stride %0d: latency %0d, expected %0d",
                           entry.base, entry.stride, latency, entry.latency));
          end
          if (entry.passes == 1 && latency > max_one_pass_latency) max_one_pass_latency = latency;
          for (int lane = 0; lane < LANES; lane++) begin
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
              int bit_index;
              bit_index = 64 * lane + 8 * byte_index;
              if (entry.checked[8 * lane + byte_index]
                  && vec_rsp_rdata[bit_index +: 8] !== entry.data[bit_index +: 8]) begin
                fail($sformatf("load base %0d stride %0d lane %0d (address %0d): read %h, expected %h",
                               entry.base, entry.stride, lane,
                               vmem_model::element_address(entry.base, entry.stride, lane),
                               vec_rsp_rdata[64 * lane +: 64], entry.data[64 * lane +: 64]));
                byte_index = 8;
                lane = LANES;
              end
            end
          end
        end
      end else if (vec_rsp_valid !== 1'b0) begin
        fail("vec_rsp_valid unknown");
      end
      if (expected_loads.size() != 0
          && core_cycle > expected_loads[0].accepted + expected_loads[0].latency) begin
        fail($sformatf("no response for the load accepted in cycle %0d", expected_loads[0].accepted));
        void'(expected_loads.pop_front());
      end
      if ($isunknown(vec_req_ready)) fail("vec_req_ready unknown");
    end
  end

  // Check the port values of a reset from each clock's first rising edge,
  // power-up included. A reset held from time 0 gives the flops no falling
  // edge to act on, so they settle only at that first clock edge.
  always @(negedge core_clk) begin
    if (core_cycle > 0 && core_rst_n === 1'b0) begin
      if (vec_req_ready !== 1'b0) fail("vec_req_ready not low during core reset");
      if (vec_rsp_valid !== 1'b0) fail("vec_rsp_valid not low during core reset");
    end
  end

  // ------------------------------------------------------------------
  // DMA stream: fill source and drain sink on dma_clk
  // ------------------------------------------------------------------

  int        fill_mode;          // 0 idle, 1 valid held, 2 valid with gaps
  bit        fill_open;
  int        fill_job;
  int        fill_count;
  int        fill_accepted;
  longint    fill_first_cycle;
  longint    fill_last_cycle;
  longint    dma_in_total;

  int        drain_mode;         // 0 ready low, 1 ready held, 2 random back-pressure
  bit        drain_open;
  int        drain_count;
  int        drain_received;
  bit [63:0] drain_words [$];
  bit        drain_checked [$];
  longint    dma_out_total;
  bit        drain_stalled;
  bit [63:0] drain_stalled_data;
  int        dma_reset_seen;

  function automatic bit [63:0] fill_data(int job, int index);
    bit [31:0] high = 32'(job) * 32'h9E37_79B9 ^ 32'(index);
    bit [31:0] low = 32'(index) * 32'h85EB_CA6B + 32'(job);
    return {high, low};
  endfunction

  always @(negedge dma_clk) begin
    dma_in_valid = (fill_mode == 1) || (fill_mode == 2 && $urandom_range(3) != 0);
    dma_in_data = fill_open ? fill_data(fill_job, fill_accepted) : {32'hDEAD_BEEF, 32'(dma_cycle)};
    #1;
    if (dma_cycle > 0 && (core_rst_n !== 1'b1 || dma_rst_n !== 1'b1) && dma_in_ready !== 1'b0) begin
      fail("dma_in_ready not low during a reset");
    end
    if (checking && $isunknown(dma_in_ready)) fail("dma_in_ready unknown");
    if (checking && !fill_open && dma_in_ready === 1'b1) begin
      fail($sformatf("dma_in_ready high outside a fill job, dma_in_valid %b", dma_in_valid));
    end
    if (dma_in_valid && dma_in_ready === 1'b1) begin
      dma_in_total++;
      if (!fill_open) begin
        fail("dma_in word accepted outside a fill job");
      end else begin
        if (fill_accepted == 0) fill_first_cycle = core_cycle;
        fill_last_cycle = core_cycle;
        model.fill_word(dma_in_data);
        fill_accepted++;
        if (fill_accepted == fill_count) fill_open = 1'b0;
      end
    end
  end

  always @(negedge dma_clk) begin
    dma_out_ready = (drain_mode == 1) || (drain_mode == 2 && $urandom_range(2) != 0);
    #1;
    if (dma_cycle > 0 && (core_rst_n !== 1'b1 || dma_rst_n !== 1'b1) && dma_out_valid !== 1'b0) begin
      fail("dma_out_valid not low during a reset");
    end
    if (checking && $isunknown(dma_out_valid)) fail("dma_out_valid unknown");
    if (drain_stalled && dma_reset_seen == 0
        && (dma_out_valid !== 1'b1 || dma_out_data !== drain_stalled_data)) begin
      fail("dma_out word changed or withdrawn while dma_out_ready was low");
    end
    dma_reset_seen = 0;
    drain_stalled = (dma_out_valid === 1'b1) && !dma_out_ready;
    drain_stalled_data = dma_out_data;
    if (dma_out_valid === 1'b1 && !drain_open) begin
      fail("dma_out_valid outside a drain job");
    end
    if (dma_out_valid === 1'b1 && dma_out_ready && drain_open) begin
      dma_out_total++;
      if (drain_checked[drain_received] && model.drain_word_checked(drain_received)
          && dma_out_data !== drain_words[drain_received]) begin
        fail($sformatf("drain word %0d: read %h, expected %h", drain_received,
                       dma_out_data, drain_words[drain_received]));
      end
      drain_received++;
      if (drain_received == drain_count) drain_open = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Register ring: master, monitor and frame checks
  // ------------------------------------------------------------------

  typedef struct {
    bit [15:0] header;
    bit [15:0] data0;
    bit [15:0] data1;
  } frame_t;

  frame_t ring_returned [$];
  longint ring_frames_lost;

  function automatic bit [15:0] ring_header(int hop, bit write, bit done, bit [7:0] address);
    return {4'(hop), write, done, 2'b00, address};
  endfunction

  // Send one frame from a falling edge, with idle cycles between words
  task automatic ring_send(bit [15:0] header, bit [15:0] data0, bit [15:0] data1, int gap = 0);
    bit [15:0] words [3] = '{header, data0, data1};
    if (ring_clk !== 1'b0) @(negedge ring_clk);
    for (int index = 0; index < 3; index++) begin
      ring_in_valid = 1'b1;
      ring_in_first = (index == 0);
      ring_in_data = words[index];
      @(negedge ring_clk);
      if (index < 2) begin
        repeat (gap) begin
          ring_in_valid = 1'b0;
          ring_in_first = 1'b0;
          ring_in_data = $urandom();
          @(negedge ring_clk);
        end
      end
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // Collect a returned frame, or report it lost
  task automatic ring_collect(output frame_t frame, output bit returned);
    repeat (2) @(negedge ring_clk);
    returned = ring_returned.size() != 0;
    if (returned) begin
      frame = ring_returned.pop_front();
    end else begin
      ring_frames_lost++;
    end
  endtask

  // One register access through the node; a frame lost to a reset is resent
  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] value,
                             output bit [31:0] result, input int gap = 0);
    frame_t frame;
    bit returned;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_send(ring_header(0, write, 1'b0, address), value[15:0], value[31:16], gap);
      ring_collect(frame, returned);
      if (returned) begin
        if (frame.header !== ring_header(0, write, 1'b1, address)) begin
          fail($sformatf("ring frame to %h returned header %h", address, frame.header));
        end
        result = {frame.data1, frame.data0};
        if (write) begin
          model.register_write(address, value);
        end else begin
          bit [31:0] expected;
          bit [31:0] mask;
          model.register_read(address, expected, mask);
          if ((result & mask) !== (expected & mask)) begin
            fail($sformatf("ring read of %h gave %h, expected %h under mask %h",
                           address, result, expected, mask));
          end
        end
        return;
      end
      note($sformatf("ring frame to %h lost, sending it again", address));
      @(negedge ring_clk);
    end
    fail($sformatf("ring frame to %h lost four times", address));
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] ignored;
    ring_access(1'b1, address, value, ignored);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    ring_access(1'b0, address, 32'h0, value);
  endtask

  // Monitor: every word in comes out one ring cycle later, as the node changes it
  bit        ring_prev_valid;
  bit        ring_prev_first;
  bit [15:0] ring_prev_data;
  bit        ring_prev_reset;
  int        ring_release_edges;
  bit        ring_dropping = 1'b1;
  int        ring_word_index = 3;
  bit        ring_frame_read;
  frame_t    ring_out_frame;
  int        ring_out_index = 3;

  always @(posedge ring_clk) begin
    ring_prev_valid = (ring_in_valid === 1'b1);
    ring_prev_first = (ring_in_first === 1'b1);
    ring_prev_data = ring_in_data;
    ring_prev_reset = (ring_rst_n !== 1'b1);
    ring_release_edges = (ring_rst_n === 1'b1) ? ring_release_edges + 1 : 0;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle > 0 && ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid not low during ring reset");
    end
    if (checking) ring_check_output();
  end

  function automatic void ring_check_output();
    bit [15:0] expected;
    if (ring_rst_n !== 1'b1 || ring_prev_reset) begin
      ring_dropping = 1'b1;
      ring_out_index = 3;
      return;
    end
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (ring_dropping) begin
      if (ring_out_valid !== 1'b1) begin
        if (ring_prev_valid && ring_prev_first && ring_release_edges >= 3) begin
          fail("ring header dropped after the node left reset");
        end
        return;
      end
      if (!(ring_prev_valid && ring_prev_first)) begin
        fail("ring word passed before the first header after reset");
        return;
      end
      ring_dropping = 1'b0;
    end
    if (ring_out_valid !== ring_prev_valid) begin
      fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid, ring_prev_valid));
      return;
    end
    if (!ring_prev_valid) return;
    if (ring_out_first !== ring_prev_first) fail("ring_out_first does not follow ring_in_first");
    if (ring_prev_first) begin
      bit [3:0] hop = ring_prev_data[15:12];
      bit       done = ring_prev_data[10];
      expected = ring_prev_data;
      if (!done && hop != 0) expected[15:12] = hop - 1;
      if (!done && hop == 0) expected[10] = 1'b1;
      ring_frame_read = !done && hop == 0 && !ring_prev_data[11];
      ring_word_index = 1;
      if (ring_out_data !== expected) begin
        fail($sformatf("ring header %h came out as %h, expected %h", ring_prev_data, ring_out_data, expected));
      end
      ring_out_frame.header = ring_out_data;
      ring_out_index = 1;
      return;
    end
    if (!(ring_word_index <= 2 && ring_frame_read) && ring_out_data !== ring_prev_data) begin
      fail($sformatf("ring data word %h came out as %h", ring_prev_data, ring_out_data));
    end
    if (ring_word_index <= 2) ring_word_index++;
    if (ring_out_index == 1) begin
      ring_out_frame.data0 = ring_out_data;
      ring_out_index = 2;
    end else if (ring_out_index == 2) begin
      ring_out_frame.data1 = ring_out_data;
      ring_out_index = 3;
      ring_returned.push_back(ring_out_frame);
    end
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  bit dma_job_open;
  bit dma_job_fill;
  bit bist_open;
  bit bist_aborted_by_reset;
  bit dma_aborted_by_reset;

  // Close the DMA job on the bench side after a reset aborted it
  function automatic void abort_dma_job();
    if (dma_job_open) begin
      model.job_end(1'b1);
      dma_aborted_by_reset = 1'b1;
    end
    dma_job_open = 1'b0;
    fill_open = 1'b0;
    drain_open = 1'b0;
    drain_stalled = 1'b0;
    dma_reset_seen = 1;
  endfunction

  function automatic void core_reset_asserted();
    expected_loads.delete();
    foreach (recent_stores[index]) begin
      if (recent_stores[index].accepted + LANES + 8 >= core_cycle) begin
        model.forget_store(recent_stores[index].base, recent_stores[index].stride,
                           recent_stores[index].wstrb);
      end
    end
    recent_stores.delete();
    last_accept_cycle = -100;
    abort_dma_job();
    if (bist_open) bist_aborted_by_reset = 1'b1;
  endfunction

  // Assert a reset just after an edge of its own clock, inside the SRAM hold
  // window, hold it, and release it between edges
  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    core_reset_asserted();
    note($sformatf("core reset asserted in cycle %0d", core_cycle));
    repeat (cycles) @(negedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_dma_reset(int cycles);
    @(posedge dma_clk);
    #0.2;
    dma_rst_n = 1'b0;
    abort_dma_job();
    if (bist_open) bist_aborted_by_reset = 1'b1;
    note($sformatf("dma reset asserted in dma cycle %0d", dma_cycle));
    repeat (cycles) @(negedge dma_clk);
    #1.9;
    dma_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    model.reset_registers();
    note($sformatf("ring reset asserted in ring cycle %0d", ring_cycle));
    repeat (cycles) @(negedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    ring_returned.delete();
  endtask

  // Vector port must take requests again soon after core reset
  longint core_release_cycle = -1;
  always @(posedge core_rst_n) core_release_cycle = core_cycle;

  // ------------------------------------------------------------------
  // DMA jobs and BIST through the ring
  // ------------------------------------------------------------------

  bit [31:0] last_dma_status;
  bit [31:0] last_bist_status;
  bit [31:0] last_bist_fail;
  int        fill_jobs;

  // Program a job and start it; the bench opens its side before GO
  task automatic dma_start(bit fill, int start, int stride, int count, int steal_age = 0,
                           bit read_status_at_once = 1'b0, bit write_steal_age = 1'b1);
    bit [31:0] status;
    ring_write(REG_DMA_START, start);
    ring_write(REG_DMA_STRIDE, stride);
    ring_write(REG_DMA_COUNT, count);
    if (write_steal_age) ring_write(REG_STEAL_AGE, steal_age);
    model.job_begin(fill, start, stride, count);
    dma_job_open = 1'b1;
    dma_job_fill = fill;
    dma_aborted_by_reset = 1'b0;
    if (fill) begin
      fill_jobs++;
      fill_job = fill_jobs;
      fill_count = count;
      fill_accepted = 0;
      fill_open = count != 0;
    end else begin
      model.drain_expected(drain_words, drain_checked);
      drain_count = count;
      drain_received = 0;
      drain_open = count != 0;
    end
    if (read_status_at_once) begin
      frame_t first_frame;
      frame_t second_frame;
      bit first_returned;
      bit second_returned;
      ring_send(ring_header(0, 1'b1, 1'b0, REG_DMA_CTRL), {14'b0, !fill, 1'b1}, 16'h0);
      ring_send(ring_header(0, 1'b0, 1'b0, REG_DMA_STATUS), 16'h0, 16'h0);
      ring_collect(first_frame, first_returned);
      ring_collect(second_frame, second_returned);
      if (!first_returned || !second_returned) fail("GO or status frame lost");
      model.register_write(REG_DMA_CTRL, {30'b0, !fill, 1'b1});
      status = {second_frame.data1, second_frame.data0};
      if (!status[DMA_BUSY] || status[DMA_DONE] || status[DMA_ABORTED] || status[DMA_REFUSED]
          || status[DMA_LOST] || status[28:16] != 0) begin
        fail($sformatf("DMA_STATUS read right after GO is %h, expected BUSY alone", status));
      end
    end else begin
      ring_write(REG_DMA_CTRL, {30'b0, !fill, 1'b1});
    end
  endtask

  // Poll the status until BUSY clears; check the job against the bench's side
  task automatic dma_wait(output bit [31:0] status, input real timeout_ns = 400000.0);
    realtime deadline = $realtime + timeout_ns;
    do begin
      repeat (8) @(negedge ring_clk);
      ring_read(REG_DMA_STATUS, status);
      if (status[DMA_DONE] && status[DMA_BUSY]) fail($sformatf("DMA_STATUS %h has DONE and BUSY", status));
      if (status[DMA_DONE] && dma_job_open && !dma_job_fill && drain_received != drain_count) begin
        fail($sformatf("drain DONE after %0d of %0d words left dma_out", drain_received, drain_count));
      end
    end while (status[DMA_BUSY] && $realtime < deadline);
    last_dma_status = status;
    if (status[DMA_BUSY]) begin
      fail("DMA job did not end");
      return;
    end
    if (!dma_job_open) return;
    if (status[DMA_DONE]) begin
      int expected_count = dma_job_fill ? fill_count : drain_count;
      int moved = dma_job_fill ? fill_accepted : drain_received;
      if (moved != expected_count) fail($sformatf("DMA job DONE after %0d of %0d words", moved, expected_count));
      if (status[28:16] != 13'(expected_count)) begin
        fail($sformatf("DMA WORDS %0d, expected %0d", status[28:16], expected_count));
      end
      if (status[DMA_ABORTED]) fail("DMA status has DONE and ABORTED");
      model.job_end(1'b0);
    end else begin
      fail($sformatf("DMA job ended without DONE, status %h", status));
      model.job_end(1'b1);
    end
    dma_job_open = 1'b0;
    fill_open = 1'b0;
    drain_open = 1'b0;
  endtask

  task automatic dma_job(bit fill, int start, int stride, int count, int steal_age = 0);
    bit [31:0] status;
    dma_start(fill, start, stride, count, steal_age);
    dma_wait(status);
  endtask

  // BIST: start, wait, and compare the result registers
  // A finished run enables every macro port once and makes the full March
  // C- on it: 10 operations per row with each of the two backgrounds
  localparam int BIST_OPERATIONS = 2 * 10 * ROWS;
  longint unsigned entries_at_start [MACRO_COUNT][2];
  longint unsigned accesses_at_start [MACRO_COUNT][2];

  task automatic bist_start(bit read_status_at_once = 1'b0);
    bist_open = 1'b1;
    bist_aborted_by_reset = 1'b0;
    entries_at_start = bist_entries;
    accesses_at_start = bist_accesses;
    if (read_status_at_once) begin
      frame_t first_frame;
      frame_t second_frame;
      bit first_returned;
      bit second_returned;
      bit [31:0] status;
      ring_send(ring_header(0, 1'b1, 1'b0, REG_BIST_CTRL), 16'h1, 16'h0);
      ring_send(ring_header(0, 1'b0, 1'b0, REG_BIST_STATUS), 16'h0, 16'h0);
      ring_collect(first_frame, first_returned);
      ring_collect(second_frame, second_returned);
      if (!first_returned || !second_returned) fail("START or status frame lost");
      status = {second_frame.data1, second_frame.data0};
      if (!status[BIST_BUSY] || status[BIST_DONE] || status[BIST_PASS] || status[BIST_ABORTED]
          || status[BIST_REFUSED] || status[26:16] != 0) begin
        fail($sformatf("BIST_STATUS read right after START is %h, expected BUSY alone", status));
      end
    end else begin
      ring_write(REG_BIST_CTRL, 32'h1);
    end
  endtask

  task automatic bist_wait(real timeout_ns = 600000.0);
    realtime deadline = $realtime + timeout_ns;
    do begin
      repeat (50) @(negedge ring_clk);
      ring_read(REG_BIST_STATUS, last_bist_status);
    end while (last_bist_status[BIST_BUSY] && $realtime < deadline);
    if (last_bist_status[BIST_BUSY]) fail("BIST did not end");
    ring_read(REG_BIST_FAIL, last_bist_fail);
    bist_open = 1'b0;
  endtask

  task automatic bist_expect(bit pass, bit [10:0] fail_map, int macro = 0, int row = 0);
    bit [31:0] expected_fail = pass ? 32'h0 : {1'b1, 11'b0, 4'(macro), 7'b0, 9'(row)};
    if (!last_bist_status[BIST_DONE] || last_bist_status[BIST_PASS] != pass
        || last_bist_status[BIST_ABORTED] || last_bist_status[BIST_REFUSED]
        || last_bist_status[26:16] != fail_map) begin
      fail($sformatf("BIST_STATUS %h, expected DONE, PASS %b, FAIL_MAP %h", last_bist_status, pass, fail_map));
    end
    if (last_bist_fail !== expected_fail) begin
      fail($sformatf("BIST_FAIL %h, expected %h", last_bist_fail, expected_fail));
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      for (int port = 0; port < (macro < BANKS ? 1 : 2); port++) begin
        longint entries = bist_entries[macro][port] - entries_at_start[macro][port];
        longint accesses = bist_accesses[macro][port] - accesses_at_start[macro][port];
        if (entries != 1 || accesses != BIST_OPERATIONS) begin
          fail($sformatf("macro %0d port %0d entered BIST %0d times with %0d accesses, expected once with %0d",
                         macro, port, entries, accesses, BIST_OPERATIONS));
        end
      end
    end
    note($sformatf("BIST status %h, first failure %h", last_bist_status, last_bist_fail));
  endtask

  task automatic bist_run(bit pass, bit [10:0] fail_map, int macro = 0, int row = 0,
                          bit read_status_at_once = 1'b0);
    bist_start(read_status_at_once);
    bist_wait();
    bist_expect(pass, fail_map, macro, row);
    expect_vector_port_open();
  endtask

  // BIST overwrites the banks, and no vector request may enter while a bank is under test
  bit banks_in_bist;
  function automatic bit any_bank_in_bist();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bist_enabled[bank][0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit any_macro_in_bist();
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (bist_enabled[macro][0] || bist_enabled[macro][1]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (any_bank_in_bist() && !banks_in_bist) model.forget_all();
    banks_in_bist = any_bank_in_bist();
  end

  // No macro may enter BIST unless the bench started it
  bit macros_in_bist;
  always @(negedge core_clk) begin
    if (checking && any_macro_in_bist() && !macros_in_bist && !bist_open) begin
      fail("a macro entered BIST with no START");
    end
    macros_in_bist = any_macro_in_bist();
  end

  // A ring reset with nothing running must start nothing, whichever level
  // the toggle of the last command was left at
  task automatic ring_reset_when_idle();
    bit [31:0] status;
    int saved_fill_mode = fill_mode;
    int saved_drain_mode = drain_mode;
    note("ring reset with nothing running");
    fill_mode = 1;
    drain_mode = 1;
    pulse_ring_reset(2);
    repeat (500) @(negedge core_clk);
    ring_read(REG_DMA_STATUS, status);
    if (status != 0) fail($sformatf("DMA_STATUS %h after a ring reset with no job", status));
    ring_read(REG_BIST_STATUS, status);
    if (status != 0) fail($sformatf("BIST_STATUS %h after a ring reset with no BIST", status));
    fill_mode = saved_fill_mode;
    drain_mode = saved_drain_mode;
  endtask

  // ------------------------------------------------------------------
  // Shared traffic
  // ------------------------------------------------------------------

  // Store known data into every element
  task automatic fill_memory();
    for (int base = 0; base < ELEMENTS; base += LANES) begin
      vec_store(base, 1, random_vector());
    end
  endtask

  // Load every element and compare with the model
  task automatic sweep_memory(int first = 0, int last = ELEMENTS - 1);
    for (int base = first; base <= last; base += LANES) begin
      vec_load(base, 1);
    end
    vec_drain();
  endtask

  // Random one-pass requests inside [low, high) until stopped
  bit background_stop;
  task automatic background_traffic(int low, int high, int idle_percent = 20);
    int strides [4] = '{1, 2, 5, 7};
    while (!background_stop) begin
      int stride = strides[$urandom_range(3)];
      int base = low + $urandom_range(high - low - 1 - (LANES - 1) * stride);
      if ($urandom_range(99) < idle_percent) begin
        @(negedge core_clk);
      end else if ($urandom_range(1)) begin
        vec_store(base, stride, random_vector(), random_strobes());
      end else begin
        vec_load(base, stride);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Corner turns with a concurrent fill, for throughput, latency and power
  task automatic test_workload();
    localparam int MATRIX_ROWS = 2 * LANES;
    localparam int ROW_LENGTH = 64;
    localparam int CHUNKS = (ROW_LENGTH + LANES - 1) / LANES;
    localparam int FILL_START = 1024;
    localparam int FILL_COUNT = 3072;
    longint window_start;
    longint window_end;
    longint writes_start;
    longint writes_end;
    longint accepted_start;
    longint accepted_end;
    longint stores_end;
    realtime window_start_ns;
    realtime window_end_ns;
    bit turning = 1'b1;
    bit [31:0] status;
    real vector_bits;
    real dma_words;
    int iterations;

    note("storing the first matrix");
    for (int row = 0; row < MATRIX_ROWS; row++) begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        vec_store(row * ROW_LENGTH + chunk * LANES, 1, random_vector());
      end
    end
    fill_mode = 1;

    fork
      begin
        note("starting the fill job");
        dma_start(1'b1, FILL_START, 1, FILL_COUNT);
        wait (fill_accepted >= 64);
        window_start = fill_first_cycle + 400;
        wait (core_cycle >= window_start);
        @(negedge core_clk);
        window_start = core_cycle;
        window_start_ns = $realtime;
        writes_start = bank_writes();
        accepted_start = vec_accepted;
        note($sformatf("measurement starts in cycle %0d", window_start));
        wait (!fill_open);
        @(negedge core_clk);
        window_end = core_cycle;
        window_end_ns = $realtime;
        writes_end = bank_writes();
        accepted_end = vec_accepted;
        stores_end = stores_since(window_start - 2);
        note($sformatf("measurement ends in cycle %0d", window_end));
        repeat (100) @(negedge core_clk);
        turning = 1'b0;
        dma_wait(status);
      end
      begin
        while (turning) begin
          // Column loads at stride 64 alternate with row stores at stride 1
          for (int step = 0; step < MATRIX_ROWS * CHUNKS && turning; step++) begin
            int row = step / CHUNKS;
            int chunk = step % CHUNKS;
            int column = step % ROW_LENGTH;
            int block = (step / ROW_LENGTH) % 2;
            vec_load(block * LANES * ROW_LENGTH + column, ROW_LENGTH);
            vec_store(row * ROW_LENGTH + chunk * LANES, 1, random_vector());
          end
          iterations++;
        end
      end
    join
    vec_drain();
    note($sformatf("%0d corner turns done", iterations));

    vector_bits = real'(accepted_end - accepted_start) * DATA_BITS / real'(window_end - window_start);
    dma_words = real'((writes_end - writes_start) - LANES * stores_end)
                / real'(window_end - window_start);
    $display("FIGURE vector_bits_per_cycle %0.1f", vector_bits);
    $display("FIGURE load_latency_cycles %0d", max_one_pass_latency);
    $display("FIGURE dma_words_per_cycle %0.3f", dma_words);
    $display("FIGURE workload_start_ns %0.0f", window_start_ns);
    $display("FIGURE workload_end_ns %0.0f", window_end_ns);
    if (dma_words < 0.83) fail($sformatf("fill rate %0.3f words per core cycle is below 0.83", dma_words));

    note("checking the filled region");
    fill_mode = 0;
    sweep_memory(FILL_START, FILL_START + FILL_COUNT - 1);
  endtask

  function automatic longint bank_writes();
    longint total = 0;
    for (int bank = 0; bank < BANKS; bank++) total += write_count[bank];
    return total;
  endfunction

  // Stores accepted from a cycle on, up to three cycles before now
  function automatic longint stores_since(longint first);
    longint count = 0;
    foreach (store_cycles[index]) begin
      if (store_cycles[index] >= first && store_cycles[index] <= core_cycle - 3) count++;
    end
    return count;
  endfunction

  // Replays: strides that share banks or addresses, lane order and latency
  task automatic test_replay();
    int strides [15] = '{0, 3, 6, 9, 1536, 2304, 4605, 4599, 18, 27, 8190, 4608, 1, 64, 4607};
    note("storing known data");
    fill_memory();
    foreach (strides[index]) begin
      int stride = strides[index];
      int passes = model.passes(stride);
      longint accepts [$];
      note($sformatf("stride %0d, %0d passes", stride, passes));
      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
        int base = $urandom_range(8191);
        vec_store(base, stride, random_vector(), random_strobes());
        accepts.push_back(last_accept_cycle);
        vec_load(base, stride);
        accepts.push_back(last_accept_cycle);
        vec_store(base, stride, random_vector(), random_strobes());
        accepts.push_back(last_accept_cycle);
        vec_load(base + 1, 1);
        accepts.push_back(last_accept_cycle);
        vec_load(base, stride);
        accepts.push_back(last_accept_cycle);
      end
      for (int index = 1; index < accepts.size(); index++) begin
        int expected_gap = (index % 5 == 4) ? 1 : passes;
        if (index % 5 == 0) continue;
        if (accepts[index] - accepts[index - 1] != expected_gap) begin
          fail($sformatf("stride %0d: request accepted %0d cycles after the previous, expected %0d",
                         stride, accepts[index] - accepts[index - 1], expected_gap));
        end
      end
      vec_drain();
    end
    note("same-address lanes with partial byte enables");
    for (int index = 0; index < 16; index++) begin
      int base = $urandom_range(4607);
      vec_store(base, 0, random_vector(), random_strobes());
      vec_store(base, 2304, random_vector(), random_strobes());
      vec_store(base, 1536, random_vector(), random_strobes());
      vec_load(base, 0);
      vec_load(base, 1);
    end
    vec_drain();
    sweep_memory();
  endtask

  // DMA fill and drain: counts, gaps, back-pressure, ordering and refusals
  task automatic test_dma();
    bit [31:0] status;
    note("storing known data");
    fill_memory();

    note("fill with gaps, stride 7, longer than the FIFO");
    fill_mode = 2;
    dma_job(1'b1, 100, 7, 700);
    sweep_memory();
    ring_reset_when_idle();

    note("drain with random back-pressure");
    drain_mode = 2;
    dma_job(1'b0, 100, 7, 700);
    ring_reset_when_idle();

    note("drain held by dma_out_ready low reports no DONE");
    drain_mode = 0;
    dma_start(1'b0, 8000, 4607, 600);
    repeat (300) @(negedge ring_clk);
    ring_read(REG_DMA_STATUS, status);
    if (!status[DMA_BUSY] || status[DMA_DONE]) fail($sformatf("held drain shows status %h", status));
    if (drain_received != 0) fail("drain words left while dma_out_ready was low");
    drain_mode = 2;
    dma_wait(status);

    note("a drain that fits in the FIFO stays busy until its words leave");
    drain_mode = 0;
    dma_start(1'b0, 40, 5, 300);
    repeat (100) @(negedge ring_clk);
    ring_write(REG_BIST_CTRL, 32'h1);
    ring_read(REG_BIST_STATUS, status);
    if (!status[BIST_REFUSED] || status[BIST_BUSY]) fail($sformatf("BIST_STATUS %h after START during a drain", status));
    ring_write(REG_DMA_CTRL, 32'h1);
    ring_read(REG_DMA_STATUS, status);
    if (!status[DMA_BUSY] || status[DMA_DONE] || !status[DMA_REFUSED]) begin
      fail($sformatf("DMA_STATUS %h for a held drain after a second GO", status));
    end
    drain_mode = 1;
    dma_wait(status);

    note("GO and status read back to back, and GO refused while busy");
    fill_mode = 2;
    dma_start(1'b1, 3000, 1, 900, 0, 1'b1);
    ring_write(REG_DMA_CTRL, 32'h3);
    ring_read(REG_DMA_STATUS, status);
    if (!status[DMA_REFUSED] || !status[DMA_BUSY]) fail($sformatf("second GO not refused, status %h", status));
    dma_wait(status);
    dma_start(1'b0, 3000, 1, 900, 0, 1'b1);
    dma_wait(status);

    note("zero-length job");
    fill_mode = 1;
    dma_start(1'b1, 17, 1, 0);
    repeat (10) @(negedge ring_clk);
    dma_wait(status);
    if (!status[DMA_DONE] || status[28:16] != 0) fail($sformatf("empty job status %h", status));

    note("fill and drain with stride 0 and with addresses above 4607");
    dma_job(1'b1, 4000, 0, 5);
    dma_job(1'b1, 8191, 4609, 300);
    drain_mode = 1;
    dma_job(1'b0, 8191, 4609, 300);
    dma_job(1'b0, 4000, 0, 40);

    note("fill while vector traffic runs in another region");
    background_stop = 1'b0;
    fork
      background_traffic(0, 1024);
      begin
        dma_job(1'b1, 2048, 3, 800);
        dma_job(1'b0, 2048, 3, 800);
        background_stop = 1'b1;
      end
    join
    fill_mode = 1;
    vec_drain();
    sweep_memory();
  endtask

  // Fixed-base traffic that keeps one bank idle, without and with forced steals
  task automatic test_steal();
    bit [31:0] status;
    int ready_low;
    int longest_low;
    int run_low;
    longint first_cycle;
    longint writes_before;
    note("storing known data");
    fill_memory();
    fill_mode = 1;

    note("STEAL_AGE 0: full vector rate, the fill stalls behind the lanes' banks");
    dma_start(1'b1, 1024, 1, 400, 0);
    wait (fill_accepted > 0);
    repeat (50) @(negedge core_clk);
    first_cycle = core_cycle;
    for (int index = 0; index < 1500; index++) begin
      // Count once the window has filled behind the busy banks
      if (index == 500) writes_before = bank_writes();
      vec_load(0, 1);
    end
    if (core_cycle - first_cycle > 1500) begin
      fail($sformatf("1500 loads took %0d cycles with STEAL_AGE 0", core_cycle - first_cycle));
    end
    $display("FIGURE steal_off_dma_writes %0d", bank_writes() - writes_before);
    if (bank_writes() != writes_before) begin
      fail($sformatf("%0d DMA writes while the lanes' banks were busy and stealing was off",
                     bank_writes() - writes_before));
    end
    vec_drain();
    dma_wait(status);

    note("STEAL_AGE 16: the fill completes through one-cycle bubbles");
    dma_start(1'b1, 2048, 1, 400, 16);
    wait (fill_accepted > 0);
    first_cycle = core_cycle;
    fork
      begin
        @(negedge core_clk);
        while (fill_open || dma_job_open) begin
          vec_req_valid = 1'b1;
          vec_req_write = 1'b0;
          vec_req_base = 0;
          vec_req_stride = 1;
          if (vec_req_ready === 1'b1) begin
            vec_accept(1'b0, 0, 1, '0, '0);
            if (run_low > longest_low) longest_low = run_low;
            run_low = 0;
          end else begin
            ready_low++;
            run_low++;
          end
          @(negedge core_clk);
        end
        vec_req_valid = 1'b0;
      end
      dma_wait(status);
    join
    vec_drain();
    $display("FIGURE steal_bubbles %0d", ready_low);
    note($sformatf("%0d bubbles in %0d cycles, longest %0d", ready_low, core_cycle - first_cycle, longest_low));
    if (ready_low == 0) fail("no forced steal with STEAL_AGE 16");
    // Each bank holds two aged slots at most, so two steals can follow each other
    if (longest_low > SLOTS_PER_BANK) begin
      fail($sformatf("forced steals held vec_req_ready low for %0d cycles", longest_low));
    end
    if (ready_low > 400) fail($sformatf("%0d bubbles for 400 words", ready_low));
    sweep_memory(2048, 2447);
  endtask

  // ID and the STEAL_AGE that a ring reset leaves
  localparam bit [31:0] ID_VALUE = {16'h564D, 8'h02, 8'(LANES)};
  localparam int STEAL_AGE_RESET = 16;

  task automatic expect_steal_age_reset(string after);
    bit [31:0] value;
    ring_read(REG_STEAL_AGE, value);
    if (value != STEAL_AGE_RESET) begin
      fail($sformatf("STEAL_AGE %0d after %s, expected %0d", value, after, STEAL_AGE_RESET));
    end
  endtask

  // Register ring: map, hop counts, done frames, gaps and reset inside a frame
  task automatic test_ring();
    bit [31:0] value;
    frame_t frame;
    bit returned;
    bit [7:0] writable [5] = '{REG_DMA_START, REG_DMA_STRIDE, REG_DMA_COUNT, REG_DMA_CTRL, REG_STEAL_AGE};

    note("reset values");
    ring_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %h, expected %h", value, ID_VALUE));
    expect_steal_age_reset("power-up");
    ring_read(REG_DMA_STATUS, value);
    if (value != 0) fail($sformatf("DMA_STATUS %h after reset", value));
    ring_read(REG_BIST_STATUS, value);
    if (value != 0) fail($sformatf("BIST_STATUS %h after reset", value));
    ring_read(REG_BIST_FAIL, value);
    if (value != 0) fail($sformatf("BIST_FAIL %h after reset", value));

    note("register map");
    ring_read(REG_ID, value);
    foreach (writable[index]) begin
      ring_read(writable[index], value);
      ring_write(writable[index], 32'hFFFF_FFFC);
      ring_read(writable[index], value);
      ring_write(writable[index], 32'h0000_1556);
      ring_read(writable[index], value);
    end
    ring_write(REG_ID, 32'h0);
    ring_write(REG_DMA_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    ring_write(8'h07, 32'hFFFF_FFFF);
    ring_write(8'h55, 32'hFFFF_FFFF);
    ring_read(REG_ID, value);
    ring_read(REG_DMA_STATUS, value);
    if (value != 0) fail($sformatf("DMA_STATUS %h after writes to it", value));
    ring_read(REG_BIST_STATUS, value);
    if (value != 0) fail($sformatf("BIST_STATUS %h after writes to it", value));
    ring_read(REG_BIST_FAIL, value);
    if (value != 0) fail($sformatf("BIST_FAIL %h after writes to it", value));
    for (int address = 7; address < 256; address += 7) begin
      ring_read(8'(address), value);
    end
    ring_read(8'h55, value);

    note("frames with idle cycles between words");
    ring_access(1'b1, REG_DMA_START, 32'h0000_0ABC, value, 3);
    ring_access(1'b0, REG_DMA_START, 32'h0, value, 1);

    note("frames for nodes further on pass with the hop count lowered");
    for (int hop = 1; hop < 16; hop++) begin
      ring_send(ring_header(hop, 1'b1, 1'b0, REG_DMA_START), 16'(hop), 16'h0);
      ring_collect(frame, returned);
      if (!returned || frame.header !== ring_header(hop - 1, 1'b1, 1'b0, REG_DMA_START)
          || frame.data0 !== 16'(hop) || frame.data1 !== 16'h0) begin
        fail($sformatf("frame with hop %0d returned %h %h %h", hop, frame.header, frame.data0, frame.data1));
      end
      ring_send(ring_header(hop, 1'b0, 1'b0, REG_ID), 16'h1234, 16'h5678, hop % 3);
      ring_collect(frame, returned);
      if (!returned || frame.data0 !== 16'h1234 || frame.data1 !== 16'h5678) fail("read frame for a later node changed");
    end
    ring_read(REG_DMA_START, value);

    note("done frames pass untouched");
    for (int hop = 0; hop < 16; hop += 5) begin
      ring_send(ring_header(hop, 1'b1, 1'b1, REG_DMA_STRIDE), 16'h0777, 16'h0);
      ring_collect(frame, returned);
      if (!returned || frame.header !== ring_header(hop, 1'b1, 1'b1, REG_DMA_STRIDE) || frame.data0 !== 16'h0777) begin
        fail("done frame was changed");
      end
      ring_send(ring_header(hop, 1'b0, 1'b1, REG_ID), 16'hAAAA, 16'h5555);
      ring_collect(frame, returned);
      if (!returned || frame.data0 !== 16'hAAAA || frame.data1 !== 16'h5555) fail("done read frame was changed");
    end
    ring_read(REG_DMA_STRIDE, value);

    note("back-to-back frames");
    ring_send(ring_header(0, 1'b1, 1'b0, REG_STEAL_AGE), 16'h0042, 16'h0);
    ring_send(ring_header(0, 1'b0, 1'b0, REG_STEAL_AGE), 16'h0, 16'h0);
    ring_send(ring_header(2, 1'b0, 1'b0, REG_STEAL_AGE), 16'h0, 16'h0);
    ring_collect(frame, returned);
    model.register_write(REG_STEAL_AGE, 32'h42);
    ring_collect(frame, returned);
    if (!returned || frame.data0 !== 16'h0042) fail("back-to-back read missed the write before it");
    ring_collect(frame, returned);
    if (!returned || frame.header !== ring_header(1, 1'b0, 1'b0, REG_STEAL_AGE)) fail("third back-to-back frame wrong");

    note("ring reset released inside a frame");
    for (int cut = 1; cut <= 2; cut++) begin
      ring_write(REG_DMA_COUNT, 32'h0000_0123);
      ring_in_valid = 1'b1;
      ring_in_first = 1'b1;
      ring_in_data = ring_header(0, 1'b1, 1'b0, REG_DMA_START);
      @(negedge ring_clk);
      if (cut == 2) begin
        ring_in_first = 1'b0;
        ring_in_data = ring_header(0, 1'b1, 1'b0, REG_DMA_STRIDE);
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      pulse_ring_reset(3);
      @(negedge ring_clk);
      // Words of the cut frame, one shaped like a header but without first
      ring_in_valid = 1'b1;
      ring_in_first = 1'b0;
      ring_in_data = ring_header(0, 1'b1, 1'b0, REG_DMA_STRIDE);
      @(negedge ring_clk);
      ring_in_data = 16'h0999;
      @(negedge ring_clk);
      ring_in_data = 16'h0000;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (2) @(negedge ring_clk);
      if (ring_returned.size() != 0) fail("words of a cut frame came out after ring reset");
      ring_returned.delete();
      ring_write(REG_STEAL_AGE, 32'h11);
      foreach (writable[index]) ring_read(writable[index], value);
    end

    note("a frame in the first ring cycle after reset");
    pulse_ring_reset(3);
    ring_write(REG_DMA_COUNT, 32'h0000_0321);
    ring_read(REG_DMA_COUNT, value);
    ring_read(REG_ID, value);
    expect_steal_age_reset("a ring reset");

    note("DMA_STATUS read at each edge after a ring reset during a fill");
    fill_mode = 2;
    dma_start(1'b1, 200, 1, 3000);
    wait (fill_accepted > 100);
    status_after_ring_reset(1'b0);
    dma_wait(value);
    sweep_memory(200, 3199);

    note("BIST_STATUS read at each edge after a ring reset during BIST");
    clear_faults();
    add_fault(5, 0, 300, 11, 1'b1);
    bist_start();
    wait (banks_in_bist);
    status_after_ring_reset(1'b1);
    bist_wait();
    bist_expect(1'b0, 11'h020, 5, 300);
    clear_faults();
  endtask

  // First ring clock edge after a ring reset at which a header is handled
  localparam int FIRST_HANDLED_EDGE = 3;

  // Pulse the ring reset once for each edge from the first to the sixth after
  // its release, and send a status read whose header arrives at that edge. A
  // header before the first handled edge is dropped and sent again.
  task automatic status_after_ring_reset(bit bist);
    bit [7:0] address = bist ? REG_BIST_STATUS : REG_DMA_STATUS;
    string name = bist ? "BIST_STATUS" : "DMA_STATUS";
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      frame_t frame;
      bit returned;
      bit [31:0] status;
      realtime arrival_ns;
      bit [31:0] expected = 32'h1;

      // Release between edges, so the next rising edge is the first
      pulse_ring_reset(2);
      repeat (edge_index - 1) @(negedge ring_clk);
      if (ring_release_edges != edge_index - 1) begin
        fail($sformatf("bench: %0d edges since the ring reset, expected %0d", ring_release_edges, edge_index - 1));
      end
      fork
        ring_send(ring_header(0, 1'b0, 1'b0, address), 16'h0, 16'h0);
        begin
          @(posedge ring_clk);
          arrival_ns = $realtime;
        end
      join
      ring_collect(frame, returned);

      // Check the drop against the first handled edge
      if (returned) begin
        if (edge_index < FIRST_HANDLED_EDGE) begin
          fail($sformatf("%s read with its header at ring edge %0d after reset was answered", name, edge_index));
        end
        if (frame.header !== ring_header(0, 1'b0, 1'b1, address)) begin
          fail($sformatf("%s read at edge %0d returned header %h", name, edge_index, frame.header));
        end
        status = {frame.data1, frame.data0};
      end else begin
        if (edge_index >= FIRST_HANDLED_EDGE) begin
          fail($sformatf("%s read with its header at ring edge %0d after reset was dropped", name, edge_index));
        end
        note($sformatf("%s read at edge %0d dropped, sending it again", name, edge_index));
        ring_read(address, status);
      end

      // Confirm that the job or run was still going
      if (bist ? !any_macro_in_bist() : !fill_open) begin
        fail($sformatf("bench: %s ended before the read at edge %0d", bist ? "BIST" : "the fill", edge_index));
      end

      // BUSY alone, with the other fields at their reset values
      note($sformatf("%s %h for the header at edge %0d (%0.1f ns)", name, status, edge_index, arrival_ns));
      if (status !== expected) begin
        fail($sformatf("%s %h for the header at ring edge %0d after reset (%0.1f ns), expected %h",
                       name, status, edge_index, arrival_ns, expected));
      end
    end
  endtask

  // Each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_resets();
    bit [31:0] status;
    note("storing known data");
    fill_memory();
    fill_mode = 2;
    drain_mode = 1;
    background_stop = 1'b0;
    fork
      background_traffic(0, 1024, 10);
      begin
        reset_cases();
        background_stop = 1'b1;
      end
    join
    vec_drain();
    sweep_memory();
  endtask

  task automatic reset_cases();
    bit [31:0] status;
    bit [31:0] value;
    int accepted_before;

    note("ring reset during a fill: the job runs on and BUSY reloads");
    dma_start(1'b1, 1024, 1, 1500);
    wait (fill_accepted > 200);
    pulse_ring_reset(2);
    ring_write(REG_DMA_START, 32'h0000_0123);
    ring_read(REG_DMA_STATUS, status);
    if (!status[DMA_BUSY]) fail($sformatf("DMA_STATUS %h after ring reset during a job", status));
    ring_read(REG_DMA_START, value);
    ring_read(REG_DMA_COUNT, value);
    ring_write(REG_DMA_CTRL, 32'h1);
    ring_read(REG_DMA_STATUS, status);
    if (!status[DMA_REFUSED]) fail("GO accepted while the job from before the ring reset runs");
    expect_steal_age_reset("a ring reset during a fill");
    dma_wait(status);
    sweep_memory(1024, 2523);

    note("ring reset after a finished fill starts nothing");
    pulse_ring_reset(2);
    repeat (2000) @(negedge core_clk);
    ring_read(REG_DMA_STATUS, status);
    if (status != 0) fail($sformatf("DMA_STATUS %h after ring reset with no job", status));
    ring_write(REG_DMA_CTRL, 32'h0);

    note("core reset in mid-fill");
    dma_start(1'b1, 2600, 1, 1500);
    wait (fill_accepted > 600);
    pulse_core_reset(4);
    reset_status_check(1'b0);
    note("new fill after core reset");
    dma_job(1'b1, 2600, 1, 700);
    sweep_memory(2600, 3299);

    note("dma reset in mid-fill");
    dma_start(1'b1, 1024, 2, 1500);
    wait (fill_accepted > 700);
    pulse_dma_reset(3);
    reset_status_check(1'b0);
    dma_job(1'b1, 1024, 2, 500);
    sweep_memory(1024, 2023);

    note("core reset in mid-drain with the FIFO full");
    drain_mode = 0;
    dma_start(1'b0, 1024, 1, 2000);
    repeat (200) @(negedge ring_clk);
    pulse_core_reset(3);
    drain_mode = 1;
    reset_status_check(1'b0);
    dma_job(1'b0, 1100, 1, 900);

    note("dma reset in mid-drain with the FIFO full");
    drain_mode = 0;
    dma_start(1'b0, 1024, 1, 2000);
    repeat (200) @(negedge ring_clk);
    pulse_dma_reset(3);
    drain_mode = 1;
    reset_status_check(1'b0);
    dma_job(1'b0, 1300, 3, 900);

    note("dma reset in mid-drain while words flow");
    drain_mode = 2;
    dma_start(1'b0, 1024, 1, 2000);
    wait (drain_received > 300);
    pulse_dma_reset(2);
    reset_status_check(1'b0);
    dma_job(1'b0, 1500, 1, 600);

    // The GO crosses to core_clk in a few cycles; cut it at several points,
    // with short and long jobs
    for (int offset = 1; offset <= 41; offset += 2) begin
      int count = (offset % 8 == 1) ? 1200 : 300;
      note($sformatf("ring reset %0d ns after the GO word of a %0d-word fill", offset, count));
      ring_write(REG_DMA_START, 1024);
      ring_write(REG_DMA_STRIDE, 1);
      ring_write(REG_DMA_COUNT, count);
      ring_write(REG_STEAL_AGE, 0);
      model.job_begin(1'b1, 1024, 1, count);
      dma_job_open = 1'b1;
      dma_job_fill = 1'b1;
      fill_jobs++;
      fill_job = fill_jobs;
      fill_count = count;
      fill_accepted = 0;
      fill_open = 1'b1;
      ring_send(ring_header(0, 1'b1, 1'b0, REG_DMA_CTRL), 16'h1, 16'h0);
      #(offset);
      ring_rst_n = 1'b0;
      model.reset_registers();
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_returned.delete();
      ring_read(REG_DMA_STATUS, status);
      if (status[DMA_BUSY]) begin
        note("the GO reached the core before the reset; the job runs once");
        dma_wait(status);
        sweep_memory(1024, 1024 + count - 1);
      end else begin
        note("the GO was lost with the reset");
        repeat (1000) @(negedge core_clk);
        if (fill_accepted != 0) fail($sformatf("ring shows no job but %0d fill words were taken", fill_accepted));
        abort_dma_job();
      end
    end

    note("core reset during the GO transfer, and a command right after");
    ring_write(REG_DMA_START, 3300);
    ring_write(REG_DMA_STRIDE, 1);
    ring_write(REG_DMA_COUNT, 1200);
    model.job_begin(1'b1, 3300, 1, 1200);
    dma_job_open = 1'b1;
    dma_job_fill = 1'b1;
    fill_jobs++;
    fill_job = fill_jobs;
    fill_count = 1200;
    fill_accepted = 0;
    fill_open = 1'b1;
    ring_send(ring_header(0, 1'b1, 1'b0, REG_DMA_CTRL), 16'h1, 16'h0);
    #1;
    core_rst_n = 1'b0;
    core_reset_asserted();
    note("core reset asserted just after the GO word");
    repeat (4) @(negedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    ring_returned.delete();
    reset_status_check(1'b1);
    dma_job(1'b1, 3300, 1, 1200);
    sweep_memory(3300, 4499);

    note("dma reset with no job, and a fill right after");
    pulse_dma_reset(2);
    dma_job(1'b1, 200, 9, 100);

    go_during_dma_reset();
    commands_during_core_reset();
  endtask

  // A GO while dma reset is held is accepted and ends aborted. The bench
  // keeps its fill side closed and dma_in_valid high, so a word taken by the
  // lost job fails in the fill monitor.
  task automatic go_during_dma_reset();
    bit [31:0] status;
    longint words_before;
    note("GO while dma reset is held: the job aborts and takes no word");
    ring_write(REG_DMA_START, 3600);
    ring_write(REG_DMA_STRIDE, 1);
    ring_write(REG_DMA_COUNT, 300);
    ring_write(REG_STEAL_AGE, 0);
    fill_mode = 1;
    words_before = dma_in_total;

    // Hold dma reset around the GO
    @(posedge dma_clk);
    #0.2;
    dma_rst_n = 1'b0;
    abort_dma_job();
    repeat (2) @(negedge ring_clk);
    ring_write(REG_DMA_CTRL, 32'h1);
    repeat (20) @(negedge ring_clk);
    ring_read(REG_DMA_STATUS, status);
    note($sformatf("DMA_STATUS %h with dma reset still held", status));
    if (status[DMA_DONE] || status[DMA_REFUSED] || status[28:16] != 0) begin
      fail($sformatf("DMA_STATUS %h for a GO during dma reset", status));
    end
    @(negedge dma_clk);
    #1.9;
    dma_rst_n = 1'b1;

    // Aborted with no word, and never resumed
    reset_status_check(1'b0);
    repeat (1000) @(negedge core_clk);
    ring_read(REG_DMA_STATUS, status);
    if (status[DMA_BUSY] || !status[DMA_ABORTED] || status[28:16] != 0) begin
      fail($sformatf("DMA_STATUS %h 1000 cycles after the aborted GO", status));
    end
    if (dma_in_total != words_before) begin
      fail($sformatf("%0d dma_in words taken for a GO during dma reset", dma_in_total - words_before));
    end
    sweep_memory(3600, 3899);

    note("GO after the dma reset runs normally");
    dma_job(1'b1, 3600, 1, 300);
    sweep_memory(3600, 3899);
  endtask

  // GO and START while core reset is held are refused, and change nothing
  // in the status but REFUSED
  task automatic commands_during_core_reset();
    bit [31:0] dma_before;
    bit [31:0] bist_before;
    bit [31:0] fail_before;
    bit [31:0] status;
    longint words_before;
    longint accesses_before;
    note("GO and START while core reset is held are refused");
    fill_mode = 1;
    dma_job(1'b1, 3900, 2, 100);
    ring_write(REG_DMA_COUNT, 200);
    ring_read(REG_DMA_STATUS, dma_before);
    ring_read(REG_BIST_STATUS, bist_before);
    ring_read(REG_BIST_FAIL, fail_before);
    words_before = dma_in_total;
    accesses_before = total_bist_accesses();

    // Hold core reset around both commands
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    core_reset_asserted();
    repeat (2) @(negedge ring_clk);
    ring_write(REG_DMA_CTRL, 32'h1);
    ring_read(REG_DMA_STATUS, status);
    note($sformatf("DMA_STATUS %h after GO during core reset, %h before", status, dma_before));
    if (status !== (dma_before | 32'h1 << DMA_REFUSED)) begin
      fail($sformatf("DMA_STATUS %h after GO during core reset, expected %h",
                     status, dma_before | 32'h1 << DMA_REFUSED));
    end
    ring_write(REG_BIST_CTRL, 32'h1);
    ring_read(REG_BIST_STATUS, status);
    note($sformatf("BIST_STATUS %h after START during core reset, %h before", status, bist_before));
    if (status !== (bist_before | 32'h1 << BIST_REFUSED)) begin
      fail($sformatf("BIST_STATUS %h after START during core reset, expected %h",
                     status, bist_before | 32'h1 << BIST_REFUSED));
    end
    ring_read(REG_BIST_FAIL, status);
    if (status !== fail_before) fail($sformatf("BIST_FAIL %h after START during core reset, %h before", status, fail_before));
    @(negedge core_clk);
    #1.1;
    core_rst_n = 1'b1;

    // Nothing starts late after the release
    repeat (2000) @(negedge core_clk);
    ring_read(REG_DMA_STATUS, status);
    if (status !== (dma_before | 32'h1 << DMA_REFUSED)) begin
      fail($sformatf("DMA_STATUS %h after the core reset ended", status));
    end
    ring_read(REG_BIST_STATUS, status);
    if (status !== (bist_before | 32'h1 << BIST_REFUSED)) begin
      fail($sformatf("BIST_STATUS %h after the core reset ended", status));
    end
    if (dma_in_total != words_before) fail("dma_in words taken for a refused GO");
    if (total_bist_accesses() != accesses_before) fail("a macro was accessed for a refused START");

    note("GO after the core reset runs normally");
    dma_job(1'b1, 3900, 2, 200);
    sweep_memory(3900, 4299);
  endtask

  // After a reset that aborted the job: BUSY clears and ABORTED shows, with no words
  task automatic reset_status_check(bit lost_allowed);
    bit [31:0] status;
    realtime deadline = $realtime + 20000.0;
    do begin
      repeat (4) @(negedge ring_clk);
      ring_read(REG_DMA_STATUS, status);
    end while (status[DMA_BUSY] && $realtime < deadline);
    note($sformatf("DMA_STATUS after the reset %h", status));
    if (status[DMA_BUSY] || !status[DMA_ABORTED] || status[DMA_DONE] || status[28:16] != 0) begin
      fail($sformatf("DMA_STATUS %h after a reset aborted the job", status));
    end
    if (status[DMA_LOST] && !lost_allowed) fail("LOST set though the job had started");
  endtask

  // Vector port resumes after core reset within a few cycles
  always @(negedge core_clk) begin
    if (checking && core_rst_n === 1'b1 && core_release_cycle >= 0
        && core_cycle == core_release_cycle + 8 && vec_req_ready !== 1'b1 && !banks_in_bist
        && !bist_open) begin
      fail("vec_req_ready not high 8 cycles after core reset ended");
    end
  end

  // Keep the vector port at full rate during a dma reset alone. A steal
  // pulsed just before the reset may still take its empty cycle after a
  // replay, so the first LANES + 1 cycles of the reset are left out.
  longint dma_reset_cycle = -1;
  always @(negedge dma_rst_n) dma_reset_cycle = core_cycle;

  always @(negedge core_clk) begin
    if (checking && dma_rst_n === 1'b0 && core_rst_n === 1'b1
        && core_cycle > core_release_cycle + 8 && core_cycle > dma_reset_cycle + LANES + 1
        && core_cycle >= last_accept_cycle + last_accept_passes
        && !bist_open && !banks_in_bist && vec_req_ready !== 1'b1) begin
      fail($sformatf("vec_req_ready low in cycle %0d during dma reset, with no replay or BIST", core_cycle));
    end
  end

  // BIST on the banks: pass, status right after start, and a fault in each bank
  task automatic test_bist_banks();
    fill_memory();
    note("BIST with no fault, each run followed by a ring reset");
    bist_run(1'b1, 11'h0);
    ring_reset_when_idle();
    bist_run(1'b1, 11'h0);
    ring_reset_when_idle();
    fill_memory();
    sweep_memory(0, 63);

    note("START and status read back to back, fault on the second run");
    clear_faults();
    add_fault(4, 0, 100, 7, 1'b1);
    bist_run(1'b0, 11'h010, 4, 100, 1'b1);

    for (int bank = 0; bank < BANKS; bank++) begin
      int row = (bank * 113 + 1) % ROWS;
      if (bank == 4) continue;
      if (bank == 8) row = 511;
      if (bank == 0) row = 0;
      clear_faults();
      add_fault(bank, 0, row, (bank * 7) % 64, bank % 2);
      note($sformatf("fault in bank %0d row %0d", bank, row));
      bist_run(1'b0, 11'(1 << bank), bank, row);
    end

    note("ring reset during BIST: the run goes on and BUSY reloads");
    clear_faults();
    add_fault(1, 0, 222, 9, 1'b0);
    bist_start();
    repeat (200) @(negedge ring_clk);
    pulse_ring_reset(2);
    ring_read(REG_BIST_STATUS, last_bist_status);
    if (!last_bist_status[BIST_BUSY]) fail($sformatf("BIST_STATUS %h after ring reset during BIST", last_bist_status));
    ring_write(REG_BIST_CTRL, 32'h1);
    ring_read(REG_BIST_STATUS, last_bist_status);
    if (!last_bist_status[BIST_REFUSED]) fail("START accepted while the BIST from before the ring reset runs");
    bist_wait();
    last_bist_status[BIST_REFUSED] = 1'b0;
    bist_expect(1'b0, 11'h002, 1, 222);
    expect_vector_port_open();

    note("two faults: the earlier row is reported");
    clear_faults();
    add_fault(2, 0, 300, 0, 1'b1);
    add_fault(7, 0, 20, 0, 1'b1);
    bist_run(1'b0, 11'h084, 7, 20);

    note("two faults in one row: the lower macro is reported");
    clear_faults();
    add_fault(6, 0, 40, 0, 1'b1);
    add_fault(3, 0, 40, 0, 1'b1);
    bist_run(1'b0, 11'h048, 3, 40);

    clear_faults();
    note("vector traffic after BIST");
    fill_memory();
    sweep_memory();
  endtask

  // BIST on the FIFO ports, entry and exit around traffic, refusals and resets
  function automatic longint total_bist_accesses();
    longint total = 0;
    for (int macro = 0; macro < MACRO_COUNT; macro++) total += bist_accesses[macro][0] + bist_accesses[macro][1];
    return total;
  endfunction

  task automatic test_bist_fifo();
    bit [31:0] status;
    bit [31:0] value;
    longint accesses_before;
    fill_memory();

    note("fault on each port of each FIFO macro");
    clear_faults();
    add_fault(9, 1, 77, 3, 1'b0);
    bist_run(1'b0, 11'h200, 9, 77);
    clear_faults();
    add_fault(10, 1, 200, 31, 1'b1);
    bist_run(1'b0, 11'h400, 10, 200);
    clear_faults();
    add_fault(9, 0, 5, 12, 1'b1);
    bist_run(1'b0, 11'h200, 9, 5);
    clear_faults();
    add_fault(10, 0, 511, 0, 1'b0);
    bist_run(1'b0, 11'h400, 10, 511);
    clear_faults();

    note("BIST start refused during a fill, and GO refused during BIST");
    fill_memory();
    fill_mode = 2;
    dma_start(1'b1, 500, 1, 1500);
    ring_write(REG_BIST_CTRL, 32'h1);
    ring_read(REG_BIST_STATUS, status);
    if (!status[BIST_REFUSED] || status[BIST_BUSY] || !status[BIST_DONE] || status[26:16] != 11'h400) begin
      fail($sformatf("BIST_STATUS %h after START during a fill", status));
    end
    dma_wait(status);
    sweep_memory(500, 1999);
    bist_start();
    repeat (20) @(negedge ring_clk);
    ring_write(REG_DMA_COUNT, 32'h10);
    ring_write(REG_DMA_CTRL, 32'h1);
    ring_read(REG_DMA_STATUS, status);
    if (!status[DMA_REFUSED] || status[DMA_BUSY]) fail($sformatf("DMA_STATUS %h after GO during BIST", status));
    bist_wait();
    bist_expect(1'b1, 11'h0);

    note("BIST start during stride-0 loads");
    fill_memory();
    background_stop = 1'b0;
    fork
      while (!background_stop) vec_load($urandom_range(4607), 0);
      begin
        repeat (4) @(negedge ring_clk);
        bist_start();
        bist_wait();
        bist_expect(1'b1, 11'h0);
        background_stop = 1'b1;
      end
    join
    vec_drain();

    note("START while dma reset is held: BIST aborts before it touches a macro");
    accesses_before = total_bist_accesses();
    @(posedge dma_clk);
    #0.2;
    dma_rst_n = 1'b0;
    abort_dma_job();
    bist_start();
    repeat (10) @(negedge ring_clk);
    @(negedge dma_clk);
    #1.9;
    dma_rst_n = 1'b1;
    bist_wait();
    bist_abort_check();
    if (total_bist_accesses() != accesses_before) fail("BIST accessed a macro while dma reset was held");

    note("dma reset while the banks are under test");
    fill_mode = 1;
    bist_start();
    wait (banks_in_bist);
    repeat (3000) @(negedge core_clk);
    pulse_dma_reset(3);
    bist_wait();
    bist_abort_check();

    note("dma reset while FIFO port A is under test");
    bist_start();
    wait (bist_enabled[9][0]);
    repeat (2000) @(negedge dma_clk);
    pulse_dma_reset(3);
    bist_wait();
    bist_abort_check();

    note("core reset while FIFO port A is under test");
    bist_start();
    wait (bist_enabled[9][0]);
    repeat (2000) @(negedge dma_clk);
    pulse_core_reset(3);
    bist_wait();
    bist_abort_check();
    note("vector traffic and a fill after the aborted BIST");
    fill_memory();
    dma_job(1'b1, 4000, 1, 300);
    sweep_memory();
    bist_run(1'b1, 11'h0);
    bist_result_hold();
  endtask

  // A finished run's results stay until the next START. The core's own copy
  // of PASS is cleared by a core reset and the result register is clocked at
  // every DMA job end, so both happen here after a passing run.
  task automatic bist_result_hold();
    bit [31:0] held_status = last_bist_status;
    bit [31:0] held_fail = last_bist_fail;
    note("BIST results held across an idle core reset and DMA job ends");
    fill_mode = 1;
    drain_mode = 1;
    pulse_core_reset(3);
    bist_result_check("an idle core reset", held_status, held_fail);
    dma_job(1'b1, 4400, 1, 40);
    bist_result_check("a fill", held_status, held_fail);
    dma_job(1'b0, 4400, 1, 40);
    bist_result_check("a drain", held_status, held_fail);
    dma_job(1'b1, 4400, 1, 0);
    bist_result_check("an empty job", held_status, held_fail);

    // Abort one job in flight and refuse another at the core
    dma_start(1'b1, 4500, 1, 400);
    wait (fill_accepted > 20);
    pulse_dma_reset(3);
    reset_status_check(1'b0);
    bist_result_check("a fill aborted by dma reset", held_status, held_fail);
    @(posedge dma_clk);
    #0.2;
    dma_rst_n = 1'b0;
    abort_dma_job();
    ring_write(REG_DMA_CTRL, 32'h1);
    repeat (20) @(negedge ring_clk);
    @(negedge dma_clk);
    #1.9;
    dma_rst_n = 1'b1;
    reset_status_check(1'b0);
    bist_result_check("a GO during dma reset", held_status, held_fail);
  endtask

  task automatic bist_result_check(string after, bit [31:0] held_status, bit [31:0] held_fail);
    bit [31:0] status;
    bit [31:0] first_failure;
    ring_read(REG_BIST_STATUS, status);
    ring_read(REG_BIST_FAIL, first_failure);
    if (status !== held_status || first_failure !== held_fail) begin
      fail($sformatf("BIST_STATUS %h and BIST_FAIL %h after %s, expected %h and %h held from the run",
                     status, first_failure, after, held_status, held_fail));
    end
  endtask

  // The vector port takes requests again once BIST has ended or was aborted
  task automatic expect_vector_port_open();
    longint asked = core_cycle;
    vec_load($urandom_range(4607), 1);
    if (last_accept_cycle - asked > 20) begin
      fail($sformatf("vector port took %0d cycles to accept a load after BIST", last_accept_cycle - asked));
    end
    vec_drain();
  endtask

  task automatic bist_abort_check();
    if (!last_bist_status[BIST_ABORTED] || last_bist_status[BIST_PASS] || last_bist_status[BIST_BUSY]) begin
      fail($sformatf("BIST_STATUS %h after a reset during BIST", last_bist_status));
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (bist_enabled[macro][0] || bist_enabled[macro][1]) fail($sformatf("macro %0d still in BIST", macro));
    end
    expect_vector_port_open();
  endtask

  // Random vector and DMA traffic against the model
  task automatic test_random();
    int strides [20] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 64, 65, 100, 511, 512, 1536, 2304, 4607, 8191};
    bit [31:0] status;
    note($sformatf("seed %0d", seed));
    fill_memory();
    background_stop = 1'b0;
    fork
      begin
        repeat (4000) begin
          int stride = $urandom_range(3) == 0 ? $urandom_range(8191) : strides[$urandom_range(19)];
          int base = $urandom_range(8191);
          case ($urandom_range(9))
            0, 1: repeat ($urandom_range(3)) @(negedge core_clk);
            2, 3, 4, 5: vec_load(base, stride);
            default: vec_store(base, stride, random_vector(),
                               $urandom_range(3) == 0 ? random_strobes() : ALL_BYTES);
          endcase
        end
        background_stop = 1'b1;
      end
      while (!background_stop) begin
        int count = $urandom_range(1, 500);
        int start = $urandom_range(8191);
        int stride = $urandom_range(1) ? 1 : $urandom_range(8191);
        int steal_age = $urandom_range(1) ? 0 : $urandom_range(1, 255);
        fill_mode = $urandom_range(1, 2);
        drain_mode = $urandom_range(1, 2);
        dma_job($urandom_range(1), start, stride, count, steal_age);
      end
    join
    vec_drain();
    sweep_memory();
  endtask

  // Protocol model traces

  // A bank's oldest waiting slot is served at most STEAL_AGE + LANES + 2
  // cycles after its offer
  localparam int STEAL_SLACK = LANES + 2;

  // Macro index of the FIFO's low half, drain starts tried, errors printed per job
  localparam int FIFO_LOW = BANKS;
  localparam int START_SEARCH = 64;
  localparam int MISSES_SHOWN = 4;

  // Bank and FIFO port B accesses at the macro pins, one sample per core edge
  longint unsigned pin_reads_seen [BANKS];
  longint unsigned pin_writes_seen [BANKS];
  longint unsigned fifo_reads_seen;
  longint unsigned fifo_writes_seen;
  bit [BANKS-1:0]  pin_read;
  bit [BANKS-1:0]  pin_write;
  bit              fifo_access;

  bit      trace_watch;
  bit      trace_fill;
  int      trace_bank = -1;
  bit      pass_due [longint];
  longint  pass_load [longint];
  bit      empty_edge [longint];
  longint  dma_cycles [$];
  int      dma_banks [$];
  longint  fifo_cycles [$];
  longint  watch_first;
  bit [BANKS-1:0] bank_busy [$];
  longint  accept_cycles [$];
  int      accept_passes [$];
  longint  bubble_cycles [$];
  bit      trace_capture;
  int      trace_strides [$];
  bit [DATA_BITS-1:0] trace_responses [$];

  always @(negedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pin_read[bank] = read_count[bank] != pin_reads_seen[bank];
      pin_write[bank] = write_count[bank] != pin_writes_seen[bank];
      pin_reads_seen[bank] = read_count[bank];
      pin_writes_seen[bank] = write_count[bank];
    end
    fifo_access = trace_fill ? read_count[FIFO_LOW] != fifo_reads_seen
                             : write_count[FIFO_LOW] != fifo_writes_seen;
    fifo_reads_seen = read_count[FIFO_LOW];
    fifo_writes_seen = write_count[FIFO_LOW];
    if (trace_watch) trace_check_edge();
    if (trace_capture && vec_rsp_valid === 1'b1) trace_responses.push_back(vec_rsp_rdata);
  end

  // Passes on the followed bank, DMA accesses, and the steal cycles they use.
  // Accesses performed at this edge had their pins set in the cycle before.
  function automatic void trace_check_edge();
    longint edge_index = core_cycle;
    longint pin_cycle = core_cycle - 1;
    if (bank_busy.size() == 0) watch_first = pin_cycle;
    bank_busy.push_back(pin_read | pin_write);
    if (fifo_access) fifo_cycles.push_back(pin_cycle);
    if (pass_due.exists(edge_index)) begin
      if (!pin_read[trace_bank]) begin
        fail($sformatf("pass of the load accepted in cycle %0d did not reach bank %0d in cycle %0d",
                       pass_load[edge_index], trace_bank, edge_index));
      end
      pass_due.delete(edge_index);
      pass_load.delete(edge_index);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (trace_fill ? pin_write[bank] : pin_read[bank]) begin
        dma_cycles.push_back(pin_cycle);
        dma_banks.push_back(bank);
      end
    end
    if (trace_fill && trace_bank >= 0 && pin_write[trace_bank] && !empty_edge.exists(edge_index)) begin
      fail($sformatf("DMA write on bank %0d in cycle %0d, outside the empty S cycle of a steal",
                     trace_bank, edge_index));
    end
    if (empty_edge.exists(edge_index)) empty_edge.delete(edge_index);
  endfunction

  task automatic trace_watch_start(bit fill, int bank);
    vec_drain();
    trace_fill = fill;
    trace_bank = bank;
    pass_due.delete();
    pass_load.delete();
    empty_edge.delete();
    dma_cycles.delete();
    dma_banks.delete();
    fifo_cycles.delete();
    bank_busy.delete();
    accept_cycles.delete();
    accept_passes.delete();
    bubble_cycles.delete();
    trace_watch = 1'b1;
  endtask

  task automatic trace_watch_stop();
    vec_drain();
    trace_watch = 1'b0;
    if (pass_due.size() != 0) fail($sformatf("%0d replay passes never checked", pass_due.size()));
  endtask

  // Hold vec_req_valid high with a new request in every ready cycle until
  // stopped. Kind 0 loads at one address with strides that replay on its
  // bank, kind 1 stores at bases 2304 to 2492, clear of the drain's words,
  // and kind 2 loads at one address with stride 9, every lane on its bank.
  bit traffic_stop;
  int trace_bubbles;
  int trace_replay_bubbles;
  int trace_longest_run;
  longint trace_longest_end;

  task automatic trace_traffic(int kind, int address);
    int load_strides [6] = '{0, 2304, 1536, 3, 1, 0};
    bit holding;
    bit write;
    int base;
    int stride;
    vector_t wdata;
    int run = 0;
    trace_bubbles = 0;
    trace_replay_bubbles = 0;
    trace_longest_run = 0;
    while (vec_port_taken) @(negedge core_clk);
    vec_port_taken = 1'b1;
    @(negedge core_clk);
    while (!traffic_stop) begin
      if (!holding) begin
        if (kind == 0) begin
          write = 1'b0;
          base = address;
          stride = load_strides[$urandom_range(5)];
          wdata = '0;
        end else if (kind == 2) begin
          write = 1'b0;
          base = address;
          stride = 9;
          wdata = '0;
        end else begin
          // Stores at banks 0 to 5 and 3 to 8 keep banks 3 to 5 busy, and
          // replays on one or three banks leave the others idle
          int pattern = $urandom_range(19);
          write = 1'b1;
          base = 2304 + 9 * $urandom_range(20);
          stride = 1;
          if (pattern >= 7 && pattern < 14) base += 3;
          if (pattern >= 14) base += $urandom_range(8);
          if (pattern >= 14) stride = (pattern < 17) ? 0 : 1536;
          wdata = random_vector();
        end
        holding = 1'b1;
      end
      vec_req_valid = 1'b1;
      vec_req_write = write;
      vec_req_base = ADDR_BITS'(base);
      vec_req_stride = ADDR_BITS'(stride);
      vec_req_wdata = wdata[DATA_BITS-1:0];
      vec_req_wstrb = ALL_BYTES;
      if (vec_req_ready === 1'b1) begin
        vec_accept(write, base, stride, wdata, ALL_BYTES);
        accept_cycles.push_back(core_cycle);
        accept_passes.push_back(last_accept_passes);
        if (!write) begin
          for (int pass = 0; pass < last_accept_passes; pass++) begin
            pass_due[last_accept_cycle + 3 + pass] = 1'b1;
            pass_load[last_accept_cycle + 3 + pass] = last_accept_cycle;
          end
          if (trace_capture) trace_strides.push_back(stride);
        end
        holding = 1'b0;
        run = 0;
      end else if (core_cycle >= last_accept_cycle + last_accept_passes) begin
        // Ready low with no replay left marks a steal, whose S cycle is empty
        empty_edge[core_cycle + 3] = 1'b1;
        bubble_cycles.push_back(core_cycle);
        trace_bubbles++;
        if (core_cycle == last_accept_cycle + last_accept_passes && last_accept_passes > 1) begin
          trace_replay_bubbles++;
        end
        run++;
        if (run > trace_longest_run) begin
          trace_longest_run = run;
          trace_longest_end = core_cycle;
        end
      end
      @(negedge core_clk);
    end
    vec_req_valid = 1'b0;
    vec_port_taken = 1'b0;
  endtask

  // Run a DMA job beside the traffic, and stop the traffic once it has ended
  task automatic trace_job(int kind, int address, bit fill, int start, int stride, int count, int steal_age,
                           bit write_steal_age = 1'b1, real timeout_ns = 200000.0);
    bit [31:0] status;
    traffic_stop = 1'b0;
    fork
      trace_traffic(kind, address);
      begin
        repeat (20) @(negedge core_clk);
        dma_start(fill, start, stride, count, steal_age, 1'b0, write_steal_age);
        dma_wait(status, timeout_ns);
        traffic_stop = 1'b1;
      end
    join
    if (trace_longest_run > SLOTS_PER_BANK) begin
      fail($sformatf("forced steals held vec_req_ready low for %0d cycles in a row, up to cycle %0d",
                     trace_longest_run, trace_longest_end));
    end
  endtask

  // Give each word of the job its grant, the n-th DMA access of its bank
  function automatic bit job_grants(string job, int start, int stride, int count,
                                    ref int bank [$], ref longint grant [$]);
    int  word_at [int];
    int  words [BANKS];
    int  served [BANKS];
    bit  complete = 1'b1;
    bank.delete();
    grant.delete();
    foreach (words[index]) begin
      words[index] = 0;
      served[index] = 0;
    end
    for (int word = 0; word < count; word++) begin
      int word_bank = vmem_model::bank_of(vmem_model::dma_address(start, stride, word));
      bank.push_back(word_bank);
      grant.push_back(-1);
      word_at[word_bank * 65536 + words[word_bank]] = word;
      words[word_bank]++;
    end
    foreach (dma_cycles[index]) begin
      int key = dma_banks[index] * 65536 + served[dma_banks[index]];
      if (word_at.exists(key)) grant[word_at[key]] = dma_cycles[index];
      served[dma_banks[index]]++;
    end
    foreach (served[index]) begin
      if (served[index] != words[index]) begin
        fail($sformatf("%s: %0d DMA accesses on bank %0d for %0d words of the job",
                       job, served[index], index, words[index]));
        complete = 1'b0;
      end
    end
    if (fifo_cycles.size() != count) begin
      fail($sformatf("%s: %0d accesses at FIFO port B for %0d words", job, fifo_cycles.size(), count));
      complete = 1'b0;
    end
    return complete;
  endfunction

  function automatic bit bank_idle(int bank, longint cycle);
    longint index = cycle - watch_first;
    if (index < 0 || index >= bank_busy.size()) return 1'b1;
    return !bank_busy[index][bank];
  endfunction

  // Count where the pins depart from the offers: a word served before its
  // offer, a bank left idle while its slot was offered, a wait over the
  // bound, and a low ready cycle of a steal that the offers do not call for
  // or one missing where they do
  function automatic int window_misses(string job, int steal_age, bit report, ref int bank [$],
                                       ref longint grant [$], ref longint offer [$], output int longest);
    longint pulse [$];
    longint expected [$];
    int     misses = 0;
    int     observed = 0;
    int     wanted = 0;
    longest = 0;

    foreach (bank[word]) begin
      int waited = int'(grant[word] - offer[word]);
      if (waited < 0) begin
        misses++;
        if (report && misses <= MISSES_SHOWN) begin
          fail($sformatf("%s: word %0d served on bank %0d in cycle %0d, before its offer in cycle %0d",
                         job, word, bank[word], grant[word], offer[word]));
        end
        continue;
      end
      if (waited > longest) longest = waited;
      if (waited > steal_age + STEAL_SLACK) begin
        misses++;
        if (report && misses <= MISSES_SHOWN) begin
          fail($sformatf("%s: word %0d served %0d cycles after its offer to bank %0d in cycle %0d, bound %0d",
                         job, word, waited, bank[word], offer[word], steal_age + STEAL_SLACK));
        end
      end
      for (longint cycle = offer[word]; cycle < grant[word]; cycle++) begin
        if (bank_idle(bank[word], cycle)) begin
          misses++;
          if (report && misses <= MISSES_SHOWN) begin
            fail($sformatf("%s: bank %0d idle in cycle %0d while word %0d was offered from cycle %0d",
                           job, bank[word], cycle, word, offer[word]));
          end
          break;
        end
      end
    end

    // Steals, matched by their low ready cycle
    vmem_model::steal_pulses(steal_age, bank, offer, grant, pulse);
    vmem_model::steal_bubbles(pulse, accept_cycles, accept_passes, expected);
    while (wanted < expected.size() || observed < bubble_cycles.size()) begin
      if (wanted < expected.size() && observed < bubble_cycles.size() && bubble_cycles[observed] == expected[wanted]) begin
        wanted++;
        observed++;
      end else if (wanted >= expected.size() || (observed < bubble_cycles.size() && bubble_cycles[observed] < expected[wanted])) begin
        misses++;
        if (report && misses <= MISSES_SHOWN) begin
          fail($sformatf("%s: steal with vec_req_ready low in cycle %0d, which no slot's wait of STEAL_AGE %0d calls for",
                         job, bubble_cycles[observed], steal_age));
        end
        observed++;
      end else begin
        misses++;
        if (report && misses <= MISSES_SHOWN) begin
          fail($sformatf("%s: no steal with vec_req_ready low in cycle %0d, which a slot's wait of STEAL_AGE %0d calls for",
                         job, expected[wanted], steal_age));
        end
        wanted++;
      end
    end
    if (report && misses > MISSES_SHOWN) fail($sformatf("%s: %0d departures from the offer rule in all", job, misses));
    return misses;
  endfunction

  // Time every slot of a job from its offer, and return the longest wait
  function automatic int check_window(string job, bit fill, int start, int stride, int count, int steal_age);
    int     bank [$];
    longint grant [$];
    longint offer [$];
    longint latest;
    int     longest;
    if (!job_grants(job, start, stride, count, bank, grant)) return -1;
    if (fill) begin
      vmem_model::window_offers(1'b1, 0, bank, fifo_cycles, grant, offer);
      void'(window_misses(job, steal_age, 1'b1, bank, grant, offer, longest));
      return longest;
    end

    // The pins do not show when a drain starts. Start from the latest first
    // take that serves no word before its offer, and take the latest one
    // that explains every grant and steal.
    latest = grant[0] - 1;
    for (int step = 0; step < 1000; step++) begin
      bit early = 1'b0;
      vmem_model::window_offers(1'b0, latest, bank, fifo_cycles, grant, offer);
      foreach (offer[word]) early |= grant[word] < offer[word];
      if (!early) break;
      latest--;
    end
    for (longint first_take = latest; first_take > latest - START_SEARCH; first_take--) begin
      vmem_model::window_offers(1'b0, first_take, bank, fifo_cycles, grant, offer);
      if (window_misses(job, steal_age, 1'b0, bank, grant, offer, longest) == 0) begin
        note($sformatf("drain's first word taken in cycle %0d and granted in cycle %0d",
                       first_take, grant[0]));
        return longest;
      end
    end
    vmem_model::window_offers(1'b0, latest, bank, fifo_cycles, grant, offer);
    void'(window_misses(job, steal_age, 1'b1, bank, grant, offer, longest));
    return longest;
  endfunction

  // Trace 1: a fill word for the address that a replayed load reads, with
  // the steal pending through the replay. Every job word goes to that one
  // address, and every load there has several lanes on it.
  task automatic trace_replay_steal();
    localparam int ADDRESS = 1000;
    localparam int COUNT = 40;
    int bank = ADDRESS % BANKS;
    bit [63:0] old_word = model.memory[ADDRESS];
    int newest = -1;
    int old_seen = 0;
    int fill_seen = 0;
    int longest;
    note($sformatf("trace 1: fill of %0d words on address %0d (bank %0d) under replayed loads, STEAL_AGE 1",
                   COUNT, ADDRESS, bank));
    if (model.known[ADDRESS] != 8'hFF) fail("trace 1: address not known before the job");
    fill_mode = 1;
    trace_strides.delete();
    trace_responses.delete();
    trace_capture = 1'b1;
    trace_watch_start(1'b1, bank);
    trace_job(0, ADDRESS, 1'b1, ADDRESS, 0, COUNT, 1);
    trace_watch_stop();
    trace_capture = 1'b0;

    if (trace_responses.size() != trace_strides.size()) begin
      fail($sformatf("trace 1: %0d responses for %0d loads", trace_responses.size(), trace_strides.size()));
    end
    foreach (trace_responses[index]) begin
      bit [63:0] word = trace_responses[index][63:0];
      int word_index = -2;
      if (index >= trace_strides.size()) break;
      for (int lane = 1; lane < LANES; lane++) begin
        if (vmem_model::element_address(ADDRESS, trace_strides[index], lane) == ADDRESS
            && trace_responses[index][64 * lane +: 64] !== word) begin
          fail($sformatf("trace 1: load stride %0d lane %0d returned %h, lane 0 on the same address %h",
                         trace_strides[index], lane, trace_responses[index][64 * lane +: 64], word));
        end
      end
      if (word === old_word) word_index = -1;
      for (int job_index = 0; job_index < COUNT; job_index++) begin
        if (word === fill_data(fill_job, job_index)) word_index = job_index;
      end
      if (word_index == -2) begin
        fail($sformatf("trace 1: load stride %0d returned %h, neither the old word nor a fill word",
                       trace_strides[index], word));
      end else if (word_index < newest) begin
        fail($sformatf("trace 1: load stride %0d returned fill word %0d after word %0d",
                       trace_strides[index], word_index, newest));
      end else begin
        newest = word_index;
      end
      if (word_index == -1) old_seen++;
      if (word_index >= 0) fill_seen++;
    end
    longest = check_window("trace 1", 1'b1, ADDRESS, 0, COUNT, 1);
    note($sformatf("%0d loads, %0d with the old word, %0d with a fill word, %0d steals, %0d right after a replay, longest wait %0d of %0d",
                   trace_strides.size(), old_seen, fill_seen, trace_bubbles, trace_replay_bubbles, longest, 1 + STEAL_SLACK));
    if (old_seen == 0 || fill_seen == 0) fail("trace 1: no load before or after the fill words");
    if (trace_replay_bubbles == 0) fail("trace 1: no steal was pending at the end of a replay");
    vec_load(ADDRESS, 0);
  endtask

  // Trace 2: a drain beside back-to-back stores of one and of several
  // passes, so that a second bank ages while a steal is owed
  task automatic trace_merged_steals(int steal_age);
    localparam int COUNT = 300;
    int longest;
    note($sformatf("trace 2: drain of %0d words from address 0 beside back-to-back stores, STEAL_AGE %0d",
                   COUNT, steal_age));
    drain_mode = 1;
    trace_watch_start(1'b0, -1);
    trace_job(1, 0, 1'b0, 0, 1, COUNT, steal_age);
    trace_watch_stop();

    longest = check_window($sformatf("trace 2 STEAL_AGE %0d", steal_age), 1'b0, 0, 1, COUNT, steal_age);
    note($sformatf("%0d steals, %0d right after a replay, longest run %0d, longest wait %0d of %0d",
                   trace_bubbles, trace_replay_bubbles, trace_longest_run, longest, steal_age + STEAL_SLACK));
    if (trace_replay_bubbles == 0) fail("trace 2: no steal was pending at the end of a replay");
  endtask

  // Trace 3: every word of the job in one bank, which the loads keep busy,
  // so each word needs a steal of its own
  task automatic trace_rearm(int steal_age);
    localparam int START = 1005;
    localparam int COUNT = 36;
    int bank = START % BANKS;
    int longest;
    note($sformatf("trace 3: fill of %0d words at stride 9 into bank %0d under loads, STEAL_AGE %0d",
                   COUNT, bank, steal_age));
    fill_mode = 1;
    trace_watch_start(1'b1, bank);
    trace_job(0, START, 1'b1, START, 9, COUNT, steal_age);
    trace_watch_stop();
    longest = check_window($sformatf("trace 3 STEAL_AGE %0d", steal_age), 1'b1, START, 9, COUNT, steal_age);
    note($sformatf("%0d steals, %0d right after a replay, longest wait %0d of %0d",
                   trace_bubbles, trace_replay_bubbles, longest, steal_age + STEAL_SLACK));
    for (int index = 0; index < COUNT; index += LANES) vec_load(START + 9 * index, 9);
    vec_drain();
  endtask

  // A fill of stride 9 into the bank that the loads keep busy, started with
  // STEAL_AGE as the last reset left it
  task automatic steal_default_job(string job, int kind, int address, int start);
    localparam int COUNT = 36;
    localparam real TRAFFIC_NS = 40000.0;
    int steal_age = model.registers[REG_STEAL_AGE];
    int bank = start % BANKS;
    int longest;
    bit [31:0] status;
    note($sformatf("%s: fill of %0d words at stride 9 into bank %0d under loads at %0d, STEAL_AGE not written",
                   job, COUNT, bank, address));
    fill_mode = 1;
    trace_watch_start(1'b1, bank);
    trace_job(kind, address, 1'b1, start, 9, COUNT, steal_age, 1'b0, TRAFFIC_NS);

    // Let a job that outlived the traffic end, so that its late words are timed too
    if (dma_job_open) dma_wait(status);
    trace_watch_stop();

    longest = check_window(job, 1'b1, start, 9, COUNT, steal_age);
    note($sformatf("%0d steals, %0d right after a replay, longest wait %0d of %0d",
                   trace_bubbles, trace_replay_bubbles, longest, steal_age + STEAL_SLACK));
    for (int index = 0; index < COUNT; index += LANES) vec_load(start + 9 * index, 9);
    vec_drain();
  endtask

  task automatic test_steal_default();
    note("storing known data");
    fill_memory();
    steal_default_job("fill after power-up", 2, 1005, 2004);

    note("STEAL_AGE written to 0, then a ring reset");
    ring_write(REG_STEAL_AGE, 32'h0);
    pulse_ring_reset(2);
    steal_default_job("fill after a ring reset", 0, 3000, 3504);
    sweep_memory();
  endtask

  task automatic test_traces();
    note("storing known data");
    fill_memory();
    trace_replay_steal();
    trace_merged_steals(1);
    trace_merged_steals(4);
    trace_rearm(1);
    trace_rearm(13);
    sweep_memory();
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic finish_run();
    repeat (40) @(negedge core_clk);
    if (expected_loads.size() != 0) begin
      fail($sformatf("%0d load responses never arrived", expected_loads.size()));
    end
    note($sformatf("%0d requests, %0d load responses checked, %0d fill words, %0d drain words, %0d errors",
                   vec_accepted, responses_checked, dma_in_total, dma_out_total, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Release the ring reset for two ring clock edges at power-up, and assert
  // it again before the main sequence releases it. The ring's setup
  // registers run on a gated clock that has no edge during reset, so they
  // take their reset values only when the synchronized reset falls, and a
  // two-state simulator gives a reset held from time 0 no falling edge.
  initial begin
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(LANES);
    clear_faults();
    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "bist_banks", "bist_fifo": watchdog_ns = 4000000.0;
      default: watchdog_ns = 1500000.0;
    endcase
    note($sformatf("core clock period %0.3f ns", core_period));

    // Reset all three domains, then release them
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    checking = 1'b1;

    // Give the macro models their clock periods: banks and FIFO port B run
    // on core_clk, FIFO port A on dma_clk
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      port_period[macro][0] = (macro < BANKS) ? core_period : DMA_PERIOD;
      port_period[macro][1] = core_period;
    end
    check_pins = 1'b1;
    if (models_found != MACRO_COUNT) fail($sformatf("%0d of %0d SRAM models found", models_found, MACRO_COUNT));
    @(negedge core_clk);

    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "dma": test_dma();
      "steal": test_steal();
      "ring": test_ring();
      "resets": test_resets();
      "bist_banks": test_bist_banks();
      "bist_fifo": test_bist_fifo();
      "random": test_random();
      "traces": test_traces();
      "steal_default": test_steal_default();
      default: fail({"no test named ", test_name});
    endcase
    finish_run();
  end

endmodule
