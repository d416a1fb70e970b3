// Port reset testbench
//
// Asserts each reset at a moment when the ports that it holds at 0 are 1,
// between clock edges, and checks that they read 0 at once and stay 0
// while the reset is held (the interface, section Resets; the integration
// notes, section Resets):
//   ring      ring_rst_n while a header passes: ring_out_valid,
//             ring_out_first and ring_out_data
//   vector    core_rst_n while a load's response is out: vec_rsp_valid and
//             vec_req_ready, which must be 1 again by the fourth rising
//             edge of core_clk after the release
//   fill      dma_rst_n while a fill job waits for words: dma_in_ready,
//             which stays 0 after the release until a new job starts
//   drain     core_rst_n while a drain offers a word: dma_out_valid,
//             dma_out_data and dma_in_ready
// Runs on the RTL or on a gate netlist without delays.

`timescale 1ns/1ps

module vmem_port_reset_tb;

  import vmem_pkg::*;
  import vmem_ring_map_pkg::*;

  localparam int  LANES = VECTOR_LANES;
  localparam real CORE_PERIOD = 8.333;
  localparam real DMA_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SETTLE = 0.1;
  localparam int  HOLD_CYCLES = 8;
  localparam int  WAIT_CYCLES = 64;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(DMA_PERIOD / 2.0) dma_clk = ~dma_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  logic core_rst_n = 1'b0;
  logic dma_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic                 vec_req_valid = 1'b0;
  logic                 vec_req_ready;
  logic                 vec_rsp_valid;
  logic [64*LANES-1:0]  vec_rsp_rdata;
  logic                 dma_in_ready;
  logic                 dma_out_valid;
  logic                 dma_out_ready = 1'b0;
  logic [63:0]          dma_out_data;
  logic                 ring_out_valid;
  logic                 ring_out_first;
  logic [RING_BITS-1:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The ring input comes from the ring master, or from the bench while it
  // streams headers
  logic                 master_valid;
  logic                 master_first;
  logic [RING_BITS-1:0] master_data;
  logic                 own_ring = 1'b0;
  logic                 own_valid = 1'b0;
  logic                 own_first = 1'b0;
  logic [RING_BITS-1:0] own_data = '0;
  wire                  ring_in_valid = own_ring ? own_valid : master_valid;
  wire                  ring_in_first = own_ring ? own_first : master_first;
  wire [RING_BITS-1:0]  ring_in_data = own_ring ? own_data : master_data;

  vmem dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dma_clk        (dma_clk),
    .dma_rst_n      (dma_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .vec_req_valid  (vec_req_valid),
    .vec_req_ready  (vec_req_ready),
    .vec_req_write  (1'b0),
    .vec_req_base   ('0),
    .vec_req_stride (13'd1),
    .vec_req_wdata  ('0),
    .vec_req_wstrb  ('0),
    .vec_rsp_valid  (vec_rsp_valid),
    .vec_rsp_rdata  (vec_rsp_rdata),
    .dma_in_valid   (1'b0),
    .dma_in_ready   (dma_in_ready),
    .dma_in_data    ('0),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  vmem_ring_master u_master (
    .clk       (ring_clk),
    .in_valid  (master_valid),
    .in_first  (master_first),
    .in_data   (master_data),
    .out_valid (ring_out_valid),
    .out_first (ring_out_first),
    .out_data  (ring_out_data)
  );

  int errors;
  int cases;

  task automatic miss(string text);
    $display("%0.1f ns port reset: %s", $realtime, text);
    errors++;
  endtask

  // The ports that each reset holds at 0, by the clock that they follow
  typedef enum {RING_GROUP, VECTOR_GROUP, DMA_GROUP} group_t;
  typedef enum {RING_FIRST, REQ_READY, RSP_VALID, IN_READY, OUT_VALID} port_t;

  task automatic falling_edge(group_t group);
    case (group)
      RING_GROUP:   @(negedge ring_clk);
      VECTOR_GROUP: @(negedge core_clk);
      default:      @(negedge dma_clk);
    endcase
  endtask

  // Describe a group's ports where any is not 0, or return nothing
  function automatic string not_at_zero(group_t group);
    case (group)
      RING_GROUP:
        if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0 || ring_out_data !== '0)
          return $sformatf("ring_out_valid %b, ring_out_first %b, ring_out_data %h",
                           ring_out_valid, ring_out_first, ring_out_data);
      VECTOR_GROUP:
        if (vec_rsp_valid !== 1'b0 || vec_req_ready !== 1'b0)
          return $sformatf("vec_rsp_valid %b, vec_req_ready %b", vec_rsp_valid, vec_req_ready);
      default:
        if (dma_in_ready !== 1'b0 || dma_out_valid !== 1'b0 || dma_out_data !== '0)
          return $sformatf("dma_in_ready %b, dma_out_valid %b, dma_out_data %h",
                           dma_in_ready, dma_out_valid, dma_out_data);
    endcase
    return "";
  endfunction

  // Check a group just after its reset is asserted, then at each falling
  // edge of its clock while the reset is held
  task automatic check_held(string label, group_t group);
    string text;
    #(SETTLE);
    text = not_at_zero(group);
    if (text != "") miss({label, ": at the assertion ", text});
    repeat (HOLD_CYCLES) begin
      falling_edge(group);
      text = not_at_zero(group);
      if (text != "") miss({label, ": in reset ", text});
    end
  endtask

  // Wait at falling edges of its clock, up to a bound, for a port to be 1
  task automatic wait_for(port_t port, int cycles, output bit seen);
    logic value;
    seen = 1'b0;
    for (int cycle = 0; cycle < cycles && !seen; cycle++) begin
      case (port)
        RING_FIRST: begin
          falling_edge(RING_GROUP);
          value = ring_out_first;
        end
        REQ_READY: begin
          falling_edge(VECTOR_GROUP);
          value = vec_req_ready;
        end
        RSP_VALID: begin
          falling_edge(VECTOR_GROUP);
          value = vec_rsp_valid;
        end
        IN_READY: begin
          falling_edge(DMA_GROUP);
          value = dma_in_ready;
        end
        default: begin
          falling_edge(DMA_GROUP);
          value = dma_out_valid;
        end
      endcase
      seen = value === 1'b1;
    end
  endtask

  // Ring ports in ring reset
  task automatic case_ring();
    bit seen;
    @(negedge ring_clk);
    own_ring = 1'b1;
    own_valid = 1'b1;
    own_first = 1'b1;
    own_data = 16'h0400;
    wait_for(RING_FIRST, 4, seen);
    if (!seen) begin
      miss("ring: no header came out to reset");
      return;
    end
    #(RING_PERIOD / 8.0) ring_rst_n = 1'b0;
    check_held("ring", RING_GROUP);
    own_valid = 1'b0;
    own_first = 1'b0;
    own_data = '0;
    own_ring = 1'b0;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    cases++;
  endtask

  // Vector port in core reset
  task automatic case_vector();
    bit seen;
    wait_for(REQ_READY, WAIT_CYCLES, seen);
    if (!seen) begin
      miss("vector: vec_req_ready never rose");
      return;
    end
    vec_req_valid = 1'b1;
    @(negedge core_clk);
    vec_req_valid = 1'b0;
    wait_for(RSP_VALID, 16, seen);
    if (!seen) begin
      miss("vector: no response came out to reset");
      return;
    end
    #(CORE_PERIOD / 8.0) core_rst_n = 1'b0;
    check_held("vector", VECTOR_GROUP);
    #(CORE_PERIOD / 8.0) core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    if (vec_req_ready !== 1'b1) miss($sformatf("vector: vec_req_ready %b after the fourth edge from the release", vec_req_ready));
    cases++;
  endtask

  // Start a DMA job of COUNT words from element 0
  task automatic start_job(bit drain, int count);
    u_master.write(REG_DMA_START, 32'd0);
    u_master.write(REG_DMA_STRIDE, 32'd1);
    u_master.write(REG_DMA_COUNT, 32'(count));
    u_master.write(REG_DMA_CTRL, {30'd0, drain, 1'b1});
  endtask

  // Fill port in dma reset
  task automatic case_fill();
    bit seen;
    start_job(1'b0, 100);
    wait_for(IN_READY, WAIT_CYCLES, seen);
    if (!seen) begin
      miss("fill: dma_in_ready never rose");
      return;
    end
    #(DMA_PERIOD / 8.0) dma_rst_n = 1'b0;
    check_held("fill", DMA_GROUP);
    dma_rst_n = 1'b1;
    repeat (WAIT_CYCLES) begin
      @(negedge dma_clk);
      if (dma_in_ready !== 1'b0) miss("fill: dma_in_ready rose after the release with no new job");
    end
    cases++;
  endtask

  // Drain port in core reset
  task automatic case_drain();
    bit seen;
    start_job(1'b1, 10);
    wait_for(OUT_VALID, WAIT_CYCLES, seen);
    if (!seen) begin
      miss("drain: dma_out_valid never rose");
      return;
    end
    #(DMA_PERIOD / 8.0) core_rst_n = 1'b0;
    check_held("drain", DMA_GROUP);
    core_rst_n = 1'b1;
    repeat (WAIT_CYCLES) @(negedge dma_clk);
    cases++;
  endtask

  initial begin
    // Reset all three domains for more than five ring_clk cycles
    #250.0;
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    case_ring();
    case_vector();
    case_fill();
    case_drain();

    if (u_master.errors != 0) miss($sformatf("%0d ring accesses not returned", u_master.errors));
    $display("port reset: %0d of 4 cases run, %0d misses", cases, errors);
    if (errors == 0 && cases == 4) begin
      $display("PORT RESET PASS");
    end else begin
      $display("PORT RESET FAIL");
      $fatal(1, "port reset failed");
    end
    $finish;
  end

endmodule
