// Macro access and register duty count

package vmem_access_count_pkg;

  localparam int MACRO_PORTS = 13;
  localparam int KINDS = 6;

  typedef enum int {
    READ,
    WRITE,
    READ_WRITE,
    BIST,
    NEITHER,
    IDLE
  } kind_t;

  typedef struct {
    string  name;
    string  domain;
    string  enable;
    int     bits;
    int     parts;
    longint cycles;
    longint loads;
    longint changes;
    longint toggles;
  } group_t;

  typedef struct {
    string  name;
    longint cycles;
    longint kinds [KINDS];
    longint din_write;
    longint din_other;
    longint mask_write;
    longint mask_other;
    longint addr_write;
    longint addr_other;
  } port_t;

  // Counting window in ns, the whole run unless plusargs narrow it
  realtime from_ns = 0.0;
  realtime to_ns = 1.0e15;

  group_t groups [int];
  port_t  ports [MACRO_PORTS];

  function automatic bit counting();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

endpackage

// One macro port, sampled before each rising edge of its domain clock
module vmem_access_port
  import vmem_access_count_pkg::*;
#(
  parameter int    INDEX = 0,
  parameter string NAME = ""
) (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [8:0]  addr,
  input logic [63:0] din,
  input logic [63:0] mask,
  input logic        bist_en,
  input logic        bist_men
);

  logic [8:0]  addr_last;
  logic [63:0] din_last;
  logic [63:0] mask_last;
  bit          primed;

  initial ports[INDEX].name = NAME;

  always @(posedge clk) begin
    automatic kind_t kind;
    automatic bit    write;

    // Classify the access that this edge performs
    if (bist_en === 1'b1) begin
      kind = (bist_men === 1'b1) ? BIST : IDLE;
    end else if (men !== 1'b1) begin
      kind = IDLE;
    end else if (wen === 1'b1 && ren === 1'b1) begin
      kind = READ_WRITE;
    end else if (wen === 1'b1) begin
      kind = WRITE;
    end else if (ren === 1'b1) begin
      kind = READ;
    end else begin
      kind = NEITHER;
    end
    write = (kind == WRITE || kind == READ_WRITE);

    // Count the kind and the pin toggles that led up to this edge
    if (counting()) begin
      ports[INDEX].cycles++;
      ports[INDEX].kinds[kind]++;
      if (primed) begin
        if (write) begin
          ports[INDEX].din_write += $countones(din ^ din_last);
          ports[INDEX].mask_write += $countones(mask ^ mask_last);
          ports[INDEX].addr_write += $countones(addr ^ addr_last);
        end else begin
          ports[INDEX].din_other += $countones(din ^ din_last);
          ports[INDEX].mask_other += $countones(mask ^ mask_last);
          ports[INDEX].addr_other += $countones(addr ^ addr_last);
        end
      end
    end
    addr_last = addr;
    din_last = din;
    mask_last = mask;
    primed = 1'b1;
  end

endmodule

// One register group. A load counts only while part is high, and a change
// is charged to the edge that made it, so two rows can split the same
// registers by the kind of request that loads them.
module vmem_access_group
  import vmem_access_count_pkg::*;
#(
  parameter int    ORDER = 0,
  parameter string NAME = "",
  parameter string DOMAIN = "core",
  parameter string ENABLE = "none",
  parameter int    PARTS = 1
) (
  input logic              clk,
  input logic [PARTS-1:0]  load,
  input logic              part,
  input logic [2047:0]     q,
  input int                bits
);

  logic [2047:0] q_last;
  bit            part_last;
  bit            primed;

  initial begin
    groups[ORDER].name = NAME;
    groups[ORDER].domain = DOMAIN;
    groups[ORDER].enable = ENABLE;
    groups[ORDER].parts = PARTS;
  end

  always @(posedge clk) begin
    groups[ORDER].bits = bits;
    if (counting()) begin
      groups[ORDER].cycles++;
      if (part === 1'b1) groups[ORDER].loads += $countones(load);
      if (primed && part_last && q !== q_last) begin
        groups[ORDER].changes++;
        groups[ORDER].toggles += $countones(q ^ q_last);
      end
    end
    q_last = q;
    part_last = (part === 1'b1);
    primed = 1'b1;
  end

endmodule

`define ACCESS_GROUP(INSTANCE, ORDER_, NAME_, DOMAIN_, CLK_, ENABLE_, PARTS_, LOAD_, PART_, Q_) \
  vmem_access_group #( \
    .ORDER (ORDER_), .NAME (NAME_), .DOMAIN (DOMAIN_), .ENABLE (ENABLE_), .PARTS (PARTS_) \
  ) INSTANCE ( \
    .clk (CLK_), .load (LOAD_), .part (PART_), .q (Q_), .bits ($bits(Q_)) \
  );

module vmem_access_count
  import vmem_pkg::*;
  import vmem_access_count_pkg::*;
#(
  parameter int LANES = VECTOR_LANES
) (
  input logic core_clk,
  input logic dma_clk,
  input logic ring_clk
);

  localparam int FIFO_LOW_A = BANKS;
  localparam int FIFO_LOW_B = BANKS + 1;
  localparam int FIFO_HIGH_A = BANKS + 2;
  localparam int FIFO_HIGH_B = BANKS + 3;

  // Needed and unused accesses per bank
  longint lane_reads [BANKS];
  longint lane_reads_delivered [BANKS];
  longint lane_reads_dropped [BANKS];
  longint reads_unloaded [BANKS];
  longint lane_writes [BANKS];
  longint lane_writes_masked [BANKS];
  longint fill_writes [BANKS];
  longint drain_reads [BANKS];
  longint drain_reads_captured [BANKS];
  longint drain_reads_dropped [BANKS];
  longint drain_words_pushed [BANKS];
  longint stray_captures [BANKS];

  // Bank registers
  logic [BANKS-1:0]                    bank_read_done;
  logic [BANKS-1:0][63:0]              bank_dout;
  logic [BANKS-1:0][11:0]              bank_collar_fields;
  logic [BANKS-1:0][9:0]               bank_collar_fail;
  logic [BANKS-1:0][3:0]               bank_observe;
  logic [BANKS-1:0]                    bank_scan_mode;

  // FIFO words through each side
  longint fifo_a_words_in;
  longint fifo_a_words_out;
  longint fifo_b_words_in;
  longint fifo_b_words_out;

  longint core_cycles;
  longint dma_cycles;
  longint ring_cycles;

  initial begin
    if ($value$plusargs("access_from_ns=%f", from_ns)) $display("access-count: window from %0.0f ns", from_ns);
    if ($value$plusargs("access_to_ns=%f", to_ns)) $display("access-count: window to %0.0f ns", to_ns);
  end

  always @(posedge core_clk) if (counting()) core_cycles++;
  always @(posedge dma_clk) if (counting()) dma_cycles++;
  always @(posedge ring_clk) if (counting()) ring_cycles++;

  // ------------------------------------------------------------------
  // Macro pins
  // ------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_port
    vmem_access_port #(
      .INDEX (b),
      .NAME  ($sformatf("bank%0d", b))
    ) u_port (
      .clk      (core_clk),
      .men      (g_bank[b].u_bank.u_sram.men),
      .wen      (g_bank[b].u_bank.u_sram.wen),
      .ren      (g_bank[b].u_bank.u_sram.ren),
      .addr     (g_bank[b].u_bank.u_sram.addr),
      .din      (g_bank[b].u_bank.u_sram.din),
      .mask     (g_bank[b].u_bank.u_sram.mask),
      .bist_en  (g_bank[b].u_bank.u_sram.bist_en),
      .bist_men (g_bank[b].u_bank.u_sram.bist_men)
    );
  end

  vmem_access_port #(.INDEX (FIFO_LOW_A), .NAME ("fifo_low.A")) u_fifo_low_a (
    .clk      (dma_clk),
    .men      (u_dma_bridge.u_dma_fifo.u_sram_low.a_men),
    .wen      (u_dma_bridge.u_dma_fifo.u_sram_low.a_wen),
    .ren      (u_dma_bridge.u_dma_fifo.u_sram_low.a_ren),
    .addr     (u_dma_bridge.u_dma_fifo.u_sram_low.a_addr),
    .din      (64'(u_dma_bridge.u_dma_fifo.u_sram_low.a_din)),
    .mask     (64'(u_dma_bridge.u_dma_fifo.u_sram_low.a_mask)),
    .bist_en  (u_dma_bridge.u_dma_fifo.u_sram_low.a_bist_en),
    .bist_men (u_dma_bridge.u_dma_fifo.u_sram_low.a_bist_men)
  );

  vmem_access_port #(.INDEX (FIFO_LOW_B), .NAME ("fifo_low.B")) u_fifo_low_b (
    .clk      (core_clk),
    .men      (u_dma_bridge.u_dma_fifo.u_sram_low.b_men),
    .wen      (u_dma_bridge.u_dma_fifo.u_sram_low.b_wen),
    .ren      (u_dma_bridge.u_dma_fifo.u_sram_low.b_ren),
    .addr     (u_dma_bridge.u_dma_fifo.u_sram_low.b_addr),
    .din      (64'(u_dma_bridge.u_dma_fifo.u_sram_low.b_din)),
    .mask     (64'(u_dma_bridge.u_dma_fifo.u_sram_low.b_mask)),
    .bist_en  (u_dma_bridge.u_dma_fifo.u_sram_low.b_bist_en),
    .bist_men (u_dma_bridge.u_dma_fifo.u_sram_low.b_bist_men)
  );

  vmem_access_port #(.INDEX (FIFO_HIGH_A), .NAME ("fifo_high.A")) u_fifo_high_a (
    .clk      (dma_clk),
    .men      (u_dma_bridge.u_dma_fifo.u_sram_high.a_men),
    .wen      (u_dma_bridge.u_dma_fifo.u_sram_high.a_wen),
    .ren      (u_dma_bridge.u_dma_fifo.u_sram_high.a_ren),
    .addr     (u_dma_bridge.u_dma_fifo.u_sram_high.a_addr),
    .din      (64'(u_dma_bridge.u_dma_fifo.u_sram_high.a_din)),
    .mask     (64'(u_dma_bridge.u_dma_fifo.u_sram_high.a_mask)),
    .bist_en  (u_dma_bridge.u_dma_fifo.u_sram_high.a_bist_en),
    .bist_men (u_dma_bridge.u_dma_fifo.u_sram_high.a_bist_men)
  );

  vmem_access_port #(.INDEX (FIFO_HIGH_B), .NAME ("fifo_high.B")) u_fifo_high_b (
    .clk      (core_clk),
    .men      (u_dma_bridge.u_dma_fifo.u_sram_high.b_men),
    .wen      (u_dma_bridge.u_dma_fifo.u_sram_high.b_wen),
    .ren      (u_dma_bridge.u_dma_fifo.u_sram_high.b_ren),
    .addr     (u_dma_bridge.u_dma_fifo.u_sram_high.b_addr),
    .din      (64'(u_dma_bridge.u_dma_fifo.u_sram_high.b_din)),
    .mask     (64'(u_dma_bridge.u_dma_fifo.u_sram_high.b_mask)),
    .bist_en  (u_dma_bridge.u_dma_fifo.u_sram_high.b_bist_en),
    .bist_men (u_dma_bridge.u_dma_fifo.u_sram_high.b_bist_men)
  );

  // ------------------------------------------------------------------
  // Accesses that an output needs
  // ------------------------------------------------------------------

  // A lane read is delivered when the reorder register takes its bank's
  // DOUT register two edges later and a response follows before that lane
  // is loaded again. A drain read is needed when the window captures it.
  // Both are charged to the window of the edge that issued the read.
  logic [BANKS-1:0] lane_read_d1;
  logic [BANKS-1:0] lane_read_d2;
  logic [BANKS-1:0] drain_read_d1;
  logic [BANKS-1:0] drain_read_d2;
  int               lane_held [LANES];
  bit [BANKS-1:0]   counted_d1;
  bit [BANKS-1:0]   counted_d2;
  bit               lane_held_counted [LANES];

  initial begin
    lane_read_d1 = '0;
    lane_read_d2 = '0;
    drain_read_d1 = '0;
    drain_read_d2 = '0;
    foreach (lane_held[lane]) lane_held[lane] = -1;
    counted_d1 = '0;
    counted_d2 = '0;
  end

  always @(posedge core_clk) begin
    automatic logic [BANKS-1:0] lane_read_now = '0;
    automatic logic [BANKS-1:0] drain_read_now = '0;
    automatic bit               count = counting();

    for (int b = 0; b < BANKS; b++) begin
      automatic bit lane = (u_steer.bank_used[b] === 1'b1);
      automatic bit slot = (u_steer.slot_grant[b] === 1'b1);
      automatic bit bist = (u_mbist.bank_bist.en === 1'b1);

      // Pins of this edge by owner
      if (!bist && lane && u_steer.access_write === 1'b1) begin
        if (count) lane_writes[b]++;
        if (count && u_write_xbar.bank_strb[b] === '0) lane_writes_masked[b]++;
      end else if (!bist && lane) begin
        lane_read_now[b] = 1'b1;
        if (count) lane_reads[b]++;
      end else if (!bist && slot && u_write_xbar.slot_write[b] === 1'b1) begin
        if (count) fill_writes[b]++;
      end else if (!bist && slot) begin
        drain_read_now[b] = 1'b1;
        if (count) drain_reads[b]++;
      end

      // DOUT register one edge after a read
      if ((lane_read_d1[b] || drain_read_d1[b]) && bank_read_done[b] !== 1'b1) begin
        if (count) reads_unloaded[b]++;
      end

      // Window capture two edges after a drain read
      if (drain_read_d2[b]) begin
        if (u_dma_bridge.u_window.read_dout_q[b] === 1'b1 && u_dma_bridge.u_window.fill !== 1'b1) begin
          if (counted_d2[b]) drain_reads_captured[b]++;
        end else begin
          if (counted_d2[b]) drain_reads_dropped[b]++;
        end
      end
      if (u_dma_bridge.return_take[b] === 1'b1 && count) drain_words_pushed[b]++;
    end

    // Reorder lanes two edges after a lane read
    if (u_reorder.read_valid === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (u_reorder.read_bank[lane][b] === 1'b1) begin
            if (lane_held[lane] >= 0 && lane_held_counted[lane]) begin
              lane_reads_dropped[lane_held[lane]]++;
            end
            if (lane_read_d2[b]) begin
              lane_held[lane] = b;
              lane_held_counted[lane] = counted_d2[b];
            end else begin
              lane_held[lane] = -1;
              if (count) stray_captures[b]++;
            end
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      automatic bit taken = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_reorder.read_valid === 1'b1 && u_reorder.read_bank[lane][b] === 1'b1) taken = 1'b1;
      end
      if (lane_read_d2[b] && !taken && counted_d2[b]) lane_reads_dropped[b]++;
    end

    // Response carries every held lane
    if (u_reorder.read_valid === 1'b1 && u_reorder.read_last === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_held[lane] >= 0 && lane_held_counted[lane]) lane_reads_delivered[lane_held[lane]]++;
        lane_held[lane] = -1;
      end
    end

    counted_d2 = counted_d1;
    counted_d1 = {BANKS{count}};
    lane_read_d2 = lane_read_d1;
    lane_read_d1 = lane_read_now;
    drain_read_d2 = drain_read_d1;
    drain_read_d1 = drain_read_now;

    // Words through port B
    if (counting()) begin
      if (u_dma_bridge.u_dma_fifo.b_write === 1'b1) fifo_b_words_in++;
      if (u_dma_bridge.u_dma_fifo.b_out_valid === 1'b1 && u_dma_bridge.u_dma_fifo.b_out_ready === 1'b1) fifo_b_words_out++;
    end
  end

  // Words through port A
  always @(posedge dma_clk) begin
    if (counting()) begin
      if (u_dma_bridge.u_dma_fifo.a_write === 1'b1) fifo_a_words_in++;
      if (u_dma_bridge.u_dma_fifo.a_out_valid === 1'b1 && u_dma_bridge.u_dma_fifo.a_out_ready === 1'b1) fifo_a_words_out++;
    end
  end

  // ------------------------------------------------------------------
  // Register groups
  // ------------------------------------------------------------------

  // Window rows and data per bank and slot
  for (genvar b = 0; b < BANKS; b++) begin : g_window
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic row_load;
      logic data_fill;
      logic data_drain;

      assign row_load = u_dma_bridge.u_window.load_here[b] && (u_dma_bridge.u_window.load_slot[b] == 1'(s));
      assign data_fill = u_dma_bridge.u_window.fill && row_load;
      assign data_drain = (s == 0) && !u_dma_bridge.u_window.fill && u_dma_bridge.u_window.read_dout_q[b];

      `ACCESS_GROUP(u_row, 100 + 4 * (2 * b + s), $sformatf("window.row_q[%0d][%0d]", b, s), "core", core_clk,
                    "load_here & slot", 1, row_load, 1'b1, u_dma_bridge.u_window.rows[b][s])
      `ACCESS_GROUP(u_data_fill, 101 + 4 * (2 * b + s), $sformatf("window.data_q[%0d][%0d] fill", b, s), "core", core_clk,
                    "fill & load_here & slot", 1, data_fill, u_dma_bridge.u_window.fill, u_dma_bridge.u_window.words[b][s])
      `ACCESS_GROUP(u_data_drain, 102 + 4 * (2 * b + s), $sformatf("window.data_q[%0d][%0d] drain", b, s), "core", core_clk,
                    "!fill & read_dout_q", 1, data_drain, !u_dma_bridge.u_window.fill, u_dma_bridge.u_window.words[b][s])
    end
  end

  // Window control
  `ACCESS_GROUP(u_window_slots, 200, "window valid/head/offer/write_q", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_dma_bridge.u_window.valid_q, u_dma_bridge.u_window.head_q, u_dma_bridge.u_window.offer_q,
                 u_dma_bridge.u_window.write_q})
  `ACCESS_GROUP(u_window_reads, 201, "window read_sram/read_dout/return_valid", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_dma_bridge.u_window.read_sram_q, u_dma_bridge.u_window.read_dout_q, u_dma_bridge.u_window.return_valid_q})
  `ACCESS_GROUP(u_window_steal, 202, "window age_q/steal", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_dma_bridge.u_window.age_q, u_dma_bridge.u_window.steal_q, u_dma_bridge.u_window.steal_armed_q})

  // Bridge job and address generator
  `ACCESS_GROUP(u_bridge_job, 210, "bridge job registers", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_dma_bridge.state_q, u_dma_bridge.end_q, u_dma_bridge.aborted_q, u_dma_bridge.words_q,
                 u_dma_bridge.job_start_q, u_dma_bridge.job_stride_q, u_dma_bridge.job_steal_age_q,
                 u_dma_bridge.job_drain_q, u_dma_bridge.job_count_q, u_dma_bridge.request_q, u_dma_bridge.done_seen_q})
  `ACCESS_GROUP(u_bridge_address, 211, "bridge address generator", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_dma_bridge.run_q, u_dma_bridge.fill_q, u_dma_bridge.remaining_q, u_dma_bridge.bank_q,
                 u_dma_bridge.row_q, u_dma_bridge.stride_bank_q, u_dma_bridge.stride_row_q, u_dma_bridge.push_bank_q})
  `ACCESS_GROUP(u_link, 212, "dma link", "dma", dma_clk, "none", 1, 1'b1, 1'b1,
                {u_dma_bridge.u_link.state_q, u_dma_bridge.u_link.remaining_q, u_dma_bridge.u_link.ack_q,
                 u_dma_bridge.u_link.done_q, u_dma_bridge.u_link.ready_q})

  // FIFO ports, B on core_clk and A on dma_clk
  `define FIFO_PORT_GROUPS(SIDE, SIDE_NAME, BASE, DOMAIN, CLK, PORT) \
    `ACCESS_GROUP(u_``SIDE``_pointer, BASE, {"fifo ", SIDE_NAME, " pointer_q/plus"}, DOMAIN, CLK, "access", 1, \
                  PORT.access, 1'b1, {PORT.pointer_q, PORT.pointer_plus_q}) \
    `ACCESS_GROUP(u_``SIDE``_gray, BASE + 1, {"fifo ", SIDE_NAME, " gray/sync/other"}, DOMAIN, CLK, "none", 1, 1'b1, 1'b1, \
                  {PORT.gray_q, PORT.u_pointer_sync.first_stage, PORT.u_pointer_sync.q, PORT.other_pointer}) \
    `ACCESS_GROUP(u_``SIDE``_pins, BASE + 2, {"fifo ", SIDE_NAME, " men/wen/ren_q"}, DOMAIN, CLK, "none", 1, 1'b1, 1'b1, \
                  {PORT.men_q, PORT.wen_q, PORT.ren_q}) \
    `ACCESS_GROUP(u_``SIDE``_addr, BASE + 3, {"fifo ", SIDE_NAME, " addr_q"}, DOMAIN, CLK, "access", 1, \
                  PORT.access, 1'b1, PORT.addr_q) \
    `ACCESS_GROUP(u_``SIDE``_din, BASE + 4, {"fifo ", SIDE_NAME, " din_q"}, DOMAIN, CLK, "write", 1, \
                  PORT.write, 1'b1, PORT.din_q) \
    `ACCESS_GROUP(u_``SIDE``_dout, BASE + 5, {"fifo ", SIDE_NAME, " dout_q"}, DOMAIN, CLK, "none", 1, 1'b1, 1'b1, \
                  PORT.dout_q) \
    `ACCESS_GROUP(u_``SIDE``_queue, BASE + 6, {"fifo ", SIDE_NAME, " prefetch queue_q"}, DOMAIN, CLK, "dout_valid & entry", 3, \
                  {PORT.u_prefetch.dout_valid_q && PORT.u_prefetch.queue_write_q == 2'd2, \
                   PORT.u_prefetch.dout_valid_q && PORT.u_prefetch.queue_write_q == 2'd1, \
                   PORT.u_prefetch.dout_valid_q && PORT.u_prefetch.queue_write_q == 2'd0}, 1'b1, \
                  {PORT.u_prefetch.entries[2], PORT.u_prefetch.entries[1], PORT.u_prefetch.entries[0]}) \
    `ACCESS_GROUP(u_``SIDE``_head, BASE + 7, {"fifo ", SIDE_NAME, " prefetch head_data_q"}, DOMAIN, CLK, "head_free & (from_queue | bypass)", 1, \
                  PORT.u_prefetch.head_free && (PORT.u_prefetch.from_queue || PORT.u_prefetch.bypass), 1'b1, \
                  PORT.u_prefetch.head_data_q) \
    `ACCESS_GROUP(u_``SIDE``_control, BASE + 8, {"fifo ", SIDE_NAME, " prefetch control"}, DOMAIN, CLK, "none", 1, 1'b1, 1'b1, \
                  {PORT.u_prefetch.credit_q, PORT.u_prefetch.pins_q, PORT.u_prefetch.macro_q, PORT.u_prefetch.dout_valid_q, \
                   PORT.u_prefetch.queue_write_q, PORT.u_prefetch.queue_read_q, PORT.u_prefetch.queue_count_q, \
                   PORT.u_prefetch.head_valid_q}) \
    `ACCESS_GROUP(u_``SIDE``_collar, BASE + 9, {"fifo ", SIDE_NAME, " collars"}, DOMAIN, CLK, "none", 1, 1'b1, 1'b1, \
                  {PORT.g_macro[0].u_collar.check_q, PORT.g_macro[0].u_collar.expect_even_q, \
                   PORT.g_macro[0].u_collar.expect_odd_q, PORT.g_macro[0].u_collar.check_row_q, \
                   PORT.g_macro[0].u_collar.fail, PORT.g_macro[0].u_collar.fail_row, \
                   PORT.g_macro[1].u_collar.check_q, PORT.g_macro[1].u_collar.expect_even_q, \
                   PORT.g_macro[1].u_collar.expect_odd_q, PORT.g_macro[1].u_collar.check_row_q, \
                   PORT.g_macro[1].u_collar.fail, PORT.g_macro[1].u_collar.fail_row}) \
    `ACCESS_GROUP(u_``SIDE``_observe, BASE + 10, {"fifo ", SIDE_NAME, " scan observation"}, DOMAIN, CLK, "scan_mode", 1, \
                  PORT.scan_mode, 1'b1, {PORT.g_macro[0].u_observe.observe_q, PORT.g_macro[1].u_observe.observe_q})

  `FIFO_PORT_GROUPS(B, "B", 300, "core", core_clk, u_dma_bridge.u_dma_fifo.u_port_b)
  `FIFO_PORT_GROUPS(A, "A", 320, "dma", dma_clk, u_dma_bridge.u_dma_fifo.u_port_a)

  // Request register
  `ACCESS_GROUP(u_request_control, 400, "request pass control", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_request.vec_req_ready, u_request.steal_owed, u_request.pass_valid, u_request.pass_last,
                 u_request.pass_index, u_request.pending})
  `ACCESS_GROUP(u_request_fields_store, 401, "request fields (stores)", "core", core_clk, "accept", 1,
                u_request.accept, u_request.vec_req_write,
                {u_request.request_write, u_request.request_base, u_request.request_stride, u_request.request_stride_residue})
  `ACCESS_GROUP(u_request_fields_load, 402, "request fields (loads)", "core", core_clk, "accept", 1,
                u_request.accept, !u_request.vec_req_write,
                {u_request.request_write, u_request.request_base, u_request.request_stride, u_request.request_stride_residue})

  logic [LANES-1:0]            request_lane_load;
  logic [LANES-1:0][71:0]      request_lane_data;
  logic [LANES-1:0]            agu_row_load;
  logic [LANES-1:0]            agu_data_load;
  logic [LANES-1:0][BANKS-1:0] agu_bank;
  logic [LANES-1:0][8:0]       agu_row;
  logic [LANES-1:0][71:0]      agu_data;
  logic [LANES-1:0]            reorder_load;
  logic [LANES-1:0][63:0]      reorder_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_group
    assign request_lane_load[lane] = u_request.accept;
    assign request_lane_data[lane] = {u_request.g_lane[lane].wdata_q, u_request.g_lane[lane].wstrb_q};
    assign agu_row_load[lane] = g_lane[lane].u_agu.load_row;
    assign agu_data_load[lane] = g_lane[lane].u_agu.load_data;
    assign agu_bank[lane] = g_lane[lane].u_agu.lane_bank;
    assign agu_row[lane] = g_lane[lane].u_agu.lane_row;
    assign agu_data[lane] = {g_lane[lane].u_agu.lane_wdata, g_lane[lane].u_agu.lane_wstrb};
    assign reorder_load[lane] = u_reorder.read_valid && (|u_reorder.read_bank[lane]);
    assign reorder_data[lane] = u_reorder.g_lane[lane].rdata_q;
  end

  `ACCESS_GROUP(u_request_data_store, 403, "request lane wdata/wstrb (stores)", "core", core_clk, "accept", LANES,
                request_lane_load, u_request.vec_req_write, request_lane_data)
  `ACCESS_GROUP(u_request_data_load, 404, "request lane wdata/wstrb (loads)", "core", core_clk, "accept", LANES,
                request_lane_load, !u_request.vec_req_write, request_lane_data)

  // Lane address generators
  `ACCESS_GROUP(u_agu_bank, 410, "agu lane_bank", "core", core_clk, "none", 1, 1'b1, 1'b1, agu_bank)
  `ACCESS_GROUP(u_agu_row, 411, "agu lane_row", "core", core_clk, "load_row", LANES, agu_row_load, 1'b1, agu_row)
  `ACCESS_GROUP(u_agu_data, 412, "agu lane_wdata/wstrb", "core", core_clk, "load_data", LANES, agu_data_load, 1'b1, agu_data)

  // Steering and reorder
  `ACCESS_GROUP(u_steer_control, 420, "steer pass/load tracking", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_steer.access_valid, u_steer.access_last, u_steer.access_write, u_steer.dout_load,
                 u_steer.dout_last, u_steer.read_valid, u_steer.read_last})
  `ACCESS_GROUP(u_steer_dout_bank, 421, "steer dout_bank", "core", core_clk, "access_load", 1,
                u_steer.access_load, 1'b1, u_steer.dout_bank)
  `ACCESS_GROUP(u_steer_read_bank, 422, "steer read_bank", "core", core_clk, "dout_load", 1,
                u_steer.dout_load, 1'b1, u_steer.read_bank)
  `ACCESS_GROUP(u_reorder_valid, 430, "reorder vec_rsp_valid", "core", core_clk, "none", 1, 1'b1, 1'b1,
                u_reorder.vec_rsp_valid)
  `ACCESS_GROUP(u_reorder_lanes, 431, "reorder lane rdata_q", "core", core_clk, "read_valid & lane", LANES,
                reorder_load, 1'b1, reorder_data)

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_group
    assign bank_read_done[b] = g_bank[b].u_bank.read_done;
    assign bank_dout[b] = g_bank[b].u_bank.dout_q;
    assign bank_collar_fields[b] = {g_bank[b].u_bank.u_collar.check_q, g_bank[b].u_bank.u_collar.expect_even_q,
                                    g_bank[b].u_bank.u_collar.expect_odd_q, g_bank[b].u_bank.u_collar.check_row_q};
    assign bank_collar_fail[b] = {g_bank[b].u_bank.u_collar.fail, g_bank[b].u_bank.u_collar.fail_row};
    assign bank_observe[b] = g_bank[b].u_bank.observe_q;
    assign bank_scan_mode[b] = g_bank[b].u_bank.scan_mode;
  end

  `ACCESS_GROUP(u_bank_read_done, 440, "bank read_done", "core", core_clk, "none", 1, 1'b1, 1'b1, bank_read_done)
  `ACCESS_GROUP(u_bank_dout, 441, "bank dout_q", "core", core_clk, "read_done", BANKS, bank_read_done, 1'b1, bank_dout)
  `ACCESS_GROUP(u_bank_collar_fields, 442, "bank collar compare fields", "core", core_clk, "none", 1, 1'b1, 1'b1,
                bank_collar_fields)
  `ACCESS_GROUP(u_bank_collar_fail, 443, "bank collar fail/fail_row", "core", core_clk, "none", 1, 1'b1, 1'b1,
                bank_collar_fail)
  `ACCESS_GROUP(u_bank_observe, 444, "bank scan observation", "core", core_clk, "scan_mode", BANKS,
                bank_scan_mode, 1'b1, bank_observe)

  // BIST controller and sequencers
  `ACCESS_GROUP(u_mbist_control, 450, "mbist run control and results", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_mbist.state, u_mbist.aborted, u_mbist.bist_hold, u_mbist.port_a_request, u_mbist.bist_end,
                 u_mbist.bist_pass, u_mbist.bist_aborted, u_mbist.bist_fail_map, u_mbist.bist_fail_valid,
                 u_mbist.bist_fail_macro, u_mbist.bist_fail_row, u_mbist.test_level,
                 u_mbist.u_dma_alive.first_stage, u_mbist.u_dma_alive.q,
                 u_mbist.u_ports_held.first_stage, u_mbist.u_ports_held.q,
                 u_mbist.u_port_a_acknowledge.first_stage, u_mbist.u_port_a_acknowledge.q})
  `ACCESS_GROUP(u_mbist_seq_state, 451, "mbist core sequencer state", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_mbist.u_seq.state, u_mbist.u_seq.quiet_last, u_mbist.u_seq.flush_last})
  `ACCESS_GROUP(u_mbist_seq_counter, 452, "mbist core sequencer counters", "core", core_clk, "counter_enable", 1,
                u_mbist.u_seq.counter_enable, 1'b1,
                {u_mbist.u_seq.row, u_mbist.u_seq.element, u_mbist.u_seq.second, u_mbist.u_seq.checkerboard})
  `ACCESS_GROUP(u_mbist_seq_bus, 453, "mbist core sequencer bus", "core", core_clk, "none", 1, 1'b1, 1'b1,
                u_mbist.u_seq.bus)
  `ACCESS_GROUP(u_mbist_port_a, 454, "mbist port A control", "dma", dma_clk, "none", 1, 1'b1, 1'b1,
                {u_mbist.u_port_a.state, u_mbist.u_port_a.aborted, u_mbist.u_port_a.acknowledge,
                 u_mbist.u_port_a.first_valid, u_mbist.u_port_a.first_high, u_mbist.u_port_a.first_row,
                 u_mbist.u_port_a.result_fail, u_mbist.u_port_a.result_first_valid,
                 u_mbist.u_port_a.result_first_high, u_mbist.u_port_a.result_first_row,
                 u_mbist.u_port_a.fifo_test_dma,
                 u_mbist.u_port_a.u_request.first_stage, u_mbist.u_port_a.u_request.q,
                 u_mbist.u_port_a.u_test.first_stage, u_mbist.u_port_a.u_test.q})
  `ACCESS_GROUP(u_mbist_port_a_state, 455, "mbist port A sequencer state", "dma", dma_clk, "none", 1, 1'b1, 1'b1,
                {u_mbist.u_port_a.u_seq.state, u_mbist.u_port_a.u_seq.quiet_last, u_mbist.u_port_a.u_seq.flush_last})
  `ACCESS_GROUP(u_mbist_port_a_counter, 456, "mbist port A sequencer counters", "dma", dma_clk, "counter_enable", 1,
                u_mbist.u_port_a.u_seq.counter_enable, 1'b1,
                {u_mbist.u_port_a.u_seq.row, u_mbist.u_port_a.u_seq.element, u_mbist.u_port_a.u_seq.second,
                 u_mbist.u_port_a.u_seq.checkerboard})
  `ACCESS_GROUP(u_mbist_port_a_bus, 457, "mbist port A sequencer bus", "dma", dma_clk, "none", 1, 1'b1, 1'b1,
                u_mbist.u_port_a.u_seq.bus)

  // Ring node
  `ACCESS_GROUP(u_ring_frame, 460, "ring frame and output", "ring", ring_clk, "none", 1, 1'b1, 1'b1,
                {u_ring.aligned, u_ring.word_index, u_ring.frame_act, u_ring.frame_write, u_ring.frame_address,
                 u_ring.data_hold, u_ring.ring_out_valid, u_ring.ring_out_first, u_ring.ring_out_data})
  `ACCESS_GROUP(u_ring_setup, 461, "ring setup registers", "ring", ring_clk, "register_write", 1,
                u_ring.register_write, 1'b1,
                {u_ring.start_address, u_ring.stride, u_ring.count, u_ring.direction, u_ring.steal_age})
  `ACCESS_GROUP(u_ring_job, 462, "ring job fields", "ring", ring_clk, "register_write & dma_accept", 1,
                u_ring.register_write && u_ring.dma_accept, 1'b1,
                {u_ring.dma_dir, u_ring.dma_start, u_ring.dma_stride, u_ring.dma_count, u_ring.dma_steal_age})
  `ACCESS_GROUP(u_ring_status, 463, "ring status and synchronizers", "ring", ring_clk, "none", 1, 1'b1, 1'b1,
                {u_ring.core_live, u_ring.settle,
                 u_ring.dma_request, u_ring.dma_finished_seen, u_ring.dma_inherited, u_ring.dma_status_busy,
                 u_ring.dma_done, u_ring.dma_status_aborted, u_ring.dma_refused, u_ring.dma_lost, u_ring.dma_word_count,
                 u_ring.bist_request, u_ring.bist_finished_seen, u_ring.bist_inherited, u_ring.bist_status_busy,
                 u_ring.bist_done, u_ring.bist_status_pass, u_ring.bist_status_aborted, u_ring.bist_refused,
                 u_ring.bist_map, u_ring.bist_first_macro, u_ring.bist_first_row, u_ring.bist_first_valid,
                 u_ring.u_core_alive.first_stage, u_ring.u_core_alive.q,
                 u_ring.u_dma_served.first_stage, u_ring.u_dma_served.q,
                 u_ring.u_dma_active.first_stage, u_ring.u_dma_active.q,
                 u_ring.u_dma_finished.first_stage, u_ring.u_dma_finished.q,
                 u_ring.u_bist_served.first_stage, u_ring.u_bist_served.q,
                 u_ring.u_bist_active.first_stage, u_ring.u_bist_active.q,
                 u_ring.u_bist_finished.first_stage, u_ring.u_bist_finished.q})
  `ACCESS_GROUP(u_ring_core_control, 464, "ring core-side control", "core", core_clk, "none", 1, 1'b1, 1'b1,
                {u_ring.u_ring_core.ring_live, u_ring.u_ring_core.settle,
                 u_ring.u_ring_core.u_ring_alive.first_stage, u_ring.u_ring_core.u_ring_alive.q,
                 u_ring.u_ring_core.u_dma_request.first_stage, u_ring.u_ring_core.u_dma_request.q,
                 u_ring.u_ring_core.u_bist_request.first_stage, u_ring.u_ring_core.u_bist_request.q,
                 u_ring.u_ring_core.dma_served, u_ring.u_ring_core.dma_go, u_ring.u_ring_core.dma_running,
                 u_ring.u_ring_core.dma_active, u_ring.u_ring_core.dma_finished,
                 u_ring.u_ring_core.bist_served, u_ring.u_ring_core.bist_go, u_ring.u_ring_core.bist_running,
                 u_ring.u_ring_core.bist_active, u_ring.u_ring_core.bist_finished})
  `ACCESS_GROUP(u_ring_core_results, 465, "ring core-side results", "core", core_clk, "dma_end | bist_end", 1,
                u_ring.u_ring_core.dma_end || u_ring.u_ring_core.bist_end, 1'b1,
                {u_ring.u_ring_core.dma_result_tag, u_ring.u_ring_core.dma_result_aborted,
                 u_ring.u_ring_core.dma_result_words, u_ring.u_ring_core.bist_result_tag,
                 u_ring.u_ring_core.bist_result_pass, u_ring.u_ring_core.bist_result_aborted,
                 u_ring.u_ring_core.bist_result_map, u_ring.u_ring_core.bist_result_macro,
                 u_ring.u_ring_core.bist_result_row, u_ring.u_ring_core.bist_result_valid})

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------

  // Pad a name on the right, as the table columns need
  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string per_cycle(longint count, longint cycles);
    return (cycles == 0) ? "-" : $sformatf("%0.4f", real'(count) / real'(cycles));
  endfunction

  final begin
    automatic longint unused_total = 0;
    automatic longint read_write_total = 0;

    $display("access-count: core cycles %0d, dma cycles %0d, ring cycles %0d, from %0.0f ns to %0.0f ns",
             core_cycles, dma_cycles, ring_cycles, from_ns, (to_ns > 1.0e14) ? $realtime : to_ns);

    // Macro kinds
    $display("access-count: macro kinds per cycle");
    $display("access-count: %s %7s %7s %7s %7s %7s %7s %7s", pad("macro.port", 12), "cycles",
             "read", "write", "rd+wr", "bist", "neither", "idle");
    for (int index = 0; index < MACRO_PORTS; index++) begin
      automatic port_t port = ports[index];
      $display("access-count: %s %7d %7s %7s %7s %7s %7s %7s", pad(port.name, 12), port.cycles,
               per_cycle(port.kinds[READ], port.cycles), per_cycle(port.kinds[WRITE], port.cycles),
               per_cycle(port.kinds[READ_WRITE], port.cycles), per_cycle(port.kinds[BIST], port.cycles),
               per_cycle(port.kinds[NEITHER], port.cycles), per_cycle(port.kinds[IDLE], port.cycles));
      read_write_total += port.kinds[READ_WRITE];
    end

    // Pin toggles
    $display("access-count: pin toggles per cycle, in write cycles and in all other cycles");
    $display("access-count: %s %9s %9s %9s %9s %9s %9s", pad("macro.port", 12),
             "din.wr", "din.other", "mask.wr", "mask.oth", "addr.wr", "addr.oth");
    for (int index = 0; index < MACRO_PORTS; index++) begin
      automatic port_t port = ports[index];
      $display("access-count: %s %9s %9s %9s %9s %9s %9s", pad(port.name, 12),
               per_cycle(port.din_write, port.cycles), per_cycle(port.din_other, port.cycles),
               per_cycle(port.mask_write, port.cycles), per_cycle(port.mask_other, port.cycles),
               per_cycle(port.addr_write, port.cycles), per_cycle(port.addr_other, port.cycles));
    end

    // Needed against actual
    $display("access-count: bank accesses, needed against actual (counts)");
    $display("access-count: %s %8s %8s %8s %8s %8s %8s %8s %8s", pad("bank", 6),
             "ln.rd", "ln.rd.ok", "ln.wr", "ln.wr.ok", "fill.wr", "drain.rd", "drain.ok", "pushed");
    for (int b = 0; b < BANKS; b++) begin
      $display("access-count: %s %8d %8d %8d %8d %8d %8d %8d %8d", pad($sformatf("bank%0d", b), 6),
               lane_reads[b], lane_reads_delivered[b], lane_writes[b], lane_writes[b] - lane_writes_masked[b],
               fill_writes[b], drain_reads[b], drain_reads_captured[b], drain_words_pushed[b]);
    end
    $display("access-count: fifo words: A in %0d, B out %0d (fill); B in %0d, A out %0d (drain)",
             fifo_a_words_in, fifo_b_words_out, fifo_b_words_in, fifo_a_words_out);
    for (int index = BANKS; index < MACRO_PORTS; index++) begin
      automatic port_t port = ports[index];
      automatic bit    side_a = (index == FIFO_LOW_A || index == FIFO_HIGH_A);
      $display("access-count: %s writes %0d needed %0d, reads %0d needed %0d", pad(port.name, 12),
               port.kinds[WRITE], side_a ? fifo_a_words_in : fifo_b_words_in,
               port.kinds[READ], side_a ? fifo_a_words_out : fifo_b_words_out);
      unused_total += (port.kinds[WRITE] - (side_a ? fifo_a_words_in : fifo_b_words_in))
                    + (port.kinds[READ] - (side_a ? fifo_a_words_out : fifo_b_words_out));
    end

    // Unused accesses
    $display("access-count: unused accesses (counts)");
    $display("access-count: %s %8s %8s %8s %8s %8s %8s %8s", pad("macro.port", 12),
             "rd.lost", "rd.noreg", "wr.mask0", "drain.ls", "rd+wr", "neither", "stray");
    for (int index = 0; index < MACRO_PORTS; index++) begin
      automatic port_t port = ports[index];
      if (index < BANKS) begin
        automatic int b = index;
        $display("access-count: %s %8d %8d %8d %8d %8d %8d %8d", pad(port.name, 12),
                 lane_reads[b] - lane_reads_delivered[b], reads_unloaded[b], lane_writes_masked[b],
                 drain_reads[b] - drain_reads_captured[b], port.kinds[READ_WRITE], port.kinds[NEITHER],
                 stray_captures[b]);
        unused_total += (lane_reads[b] - lane_reads_delivered[b]) + lane_writes_masked[b]
                      + (drain_reads[b] - drain_reads_captured[b]) + port.kinds[READ_WRITE] + port.kinds[NEITHER];
      end else begin
        $display("access-count: %s %8s %8s %8s %8s %8d %8d %8s", pad(port.name, 12), "-", "-", "-", "-",
                 port.kinds[READ_WRITE], port.kinds[NEITHER], "-");
        unused_total += port.kinds[READ_WRITE] + port.kinds[NEITHER];
      end
    end

    // Register groups
    $display("access-count: register groups, duty per domain cycle");
    $display("access-count: %s %s %5s %s %7s %7s %8s", pad("group", 40), pad("clk", 4), "bits", pad("enable", 34),
             "load", "change", "tgl/bit");
    foreach (groups[order]) begin
      automatic group_t group = groups[order];
      $display("access-count: %s %s %5d %s %7s %7s %8s", pad(group.name, 40), pad(group.domain, 4), group.bits, pad(group.enable, 34),
               (group.enable == "none") ? "every" : per_cycle(group.loads, group.cycles * group.parts),
               per_cycle(group.changes, group.cycles), per_cycle(group.toggles, group.cycles * group.bits));
    end

    if (read_write_total != 0) begin
      $error("access-count: %0d read-and-write cycles at the macro pins", read_write_total);
    end
    $display("access-count: %0d read-and-write cycles, %0d unused accesses in all", read_write_total, unused_total);
    $display("access-count: table done");
  end

endmodule

bind vmem vmem_access_count #(.LANES(LANES)) u_access_count (.core_clk, .dma_clk, .ring_clk);
