// Macro access watch

`timescale 1ns/1ps

package vmem_macro_watch_pkg;

  typedef struct {
    string           path;
    string           port;
    int              ports;
    longint unsigned accesses;
    longint unsigned changes;
  } watch_t;

  watch_t watches [$];

  function automatic int register_watch(string path, string port, int ports);
    watch_t entry;
    entry.path = path;
    entry.port = port;
    entry.ports = ports;
    entry.accesses = 0;
    entry.changes = 0;
    watches.push_back(entry);
    return watches.size() - 1;
  endfunction

endpackage

module vmem_macro_watch #(
  parameter string   PORT = "A",
  parameter int      PORTS = 1,
  parameter realtime PERIOD = 40.0
) (
  input logic clock,
  input logic bist_clock,
  input logic bist_en,
  input logic enable,
  input logic bist_enable
);

  import vmem_macro_watch_pkg::*;

  // Register before any process runs, so that an edge at time zero counts
  int index = register_watch($sformatf("%m"), PORT, PORTS);

  realtime last_edge = -1.0;
  realtime last_access = -1.0;
  realtime waiting [$];

  // Count an access and every waiting BIST_EN change near it
  task automatic take_access();
    last_access = $realtime;
    watches[index].accesses++;
    while (waiting.size() > 0) begin
      if ($realtime - waiting[0] <= PERIOD) watches[index].changes++;
      void'(waiting.pop_front());
    end
  endtask

  // Judge an edge of the clock that BIST_EN selects. An unknown BIST_EN
  // selects both clocks, which may be one net, so an edge counts once.
  task automatic take_edge(logic select, logic functional, logic bist);
    if ($realtime == last_edge) return;
    last_edge = $realtime;
    if (select === 1'b0 && functional === 1'b0) return;
    if (select === 1'b1 && bist === 1'b0) return;
    take_access();
  endtask

  // Sample the pins as they were before the edge. Registers on the same
  // clock change them within the edge's own time step in a zero-delay
  // netlist, and the macro sees the old values.
  always @(posedge clock) begin
    if ($sampled(bist_en) !== 1'b1) take_edge($sampled(bist_en), $sampled(enable), $sampled(bist_enable));
  end

  always @(posedge bist_clock) begin
    if ($sampled(bist_en) !== 1'b0) take_edge($sampled(bist_en), $sampled(enable), $sampled(bist_enable));
  end

  // Count a change once, now if an access lies within a period before it,
  // or else at the first access within a period after it. The window is
  // closed because a zero-delay change falls exactly on an edge.
  always @(bist_en) begin
    if (last_access >= 0.0 && $realtime - last_access <= PERIOD) begin
      watches[index].changes++;
    end else begin
      while (waiting.size() > 0 && $realtime - waiting[0] > PERIOD) void'(waiting.pop_front());
      waiting.push_back($realtime);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist vmem_macro_watch #(.PORT("A"), .PORTS(1), .PERIOD(40.0)) u_macro_watch_a (
  .clock       (A_CLK),
  .bist_clock  (A_BIST_CLK),
  .bist_en     (A_BIST_EN),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vmem_macro_watch #(.PORT("A"), .PORTS(2), .PERIOD(40.0)) u_macro_watch_a (
  .clock       (A_CLK),
  .bist_clock  (A_BIST_CLK),
  .bist_en     (A_BIST_EN),
  .enable      (A_MEN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vmem_macro_watch #(.PORT("B"), .PORTS(2), .PERIOD(40.0)) u_macro_watch_b (
  .clock       (B_CLK),
  .bist_clock  (B_BIST_CLK),
  .bist_en     (B_BIST_EN),
  .enable      (B_MEN),
  .bist_enable (B_BIST_MEN)
);
