--- a/tb/vmem_tb.sv
+++ b/tb/vmem_tb.sv
@@ -660,12 +660,12 @@
 
   // Program a job and start it; the bench opens its side before GO
   task automatic dma_start(bit fill, int start, int stride, int count, int steal_age = 0,
-                           bit read_status_at_once = 1'b0);
+                           bit read_status_at_once = 1'b0, bit write_steal_age = 1'b1);
     bit [31:0] status;
     ring_write(REG_DMA_START, start);
     ring_write(REG_DMA_STRIDE, stride);
     ring_write(REG_DMA_COUNT, count);
-    ring_write(REG_STEAL_AGE, steal_age);
+    if (write_steal_age) ring_write(REG_STEAL_AGE, steal_age);
     model.job_begin(fill, start, stride, count);
     dma_job_open = 1'b1;
     dma_job_fill = fill;
@@ -1209,6 +1209,18 @@
     sweep_memory(2048, 2447);
   endtask
 
+  // ID and the STEAL_AGE that a ring reset leaves
+  localparam bit [31:0] ID_VALUE = {16'h564D, 8'h02, 8'(LANES)};
+  localparam int STEAL_AGE_RESET = 16;
+
+  task automatic expect_steal_age_reset(string after);
+    bit [31:0] value;
+    ring_read(REG_STEAL_AGE, value);
+    if (value != STEAL_AGE_RESET) begin
+      fail($sformatf("STEAL_AGE %0d after %s, expected %0d", value, after, STEAL_AGE_RESET));
+    end
+  endtask
+
   // Register ring: map, hop counts, done frames, gaps and reset inside a frame
   task automatic test_ring();
     bit [31:0] value;
@@ -1217,6 +1229,9 @@
     bit [7:0] writable [5] = '{REG_DMA_START, REG_DMA_STRIDE, REG_DMA_COUNT, REG_DMA_CTRL, REG_STEAL_AGE};
 
     note("reset values");
+    ring_read(REG_ID, value);
+    if (value != ID_VALUE) fail($sformatf("ID %h, expected %h", value, ID_VALUE));
+    expect_steal_age_reset("power-up");
     ring_read(REG_DMA_STATUS, value);
     if (value != 0) fail($sformatf("DMA_STATUS %h after reset", value));
     ring_read(REG_BIST_STATUS, value);
@@ -1331,6 +1346,7 @@
     ring_write(REG_DMA_COUNT, 32'h0000_0321);
     ring_read(REG_DMA_COUNT, value);
     ring_read(REG_ID, value);
+    expect_steal_age_reset("a ring reset");
 
     note("DMA_STATUS read at each edge after a ring reset during a fill");
     fill_mode = 2;
@@ -1449,6 +1465,7 @@
     ring_write(REG_DMA_CTRL, 32'h1);
     ring_read(REG_DMA_STATUS, status);
     if (!status[DMA_REFUSED]) fail("GO accepted while the job from before the ring reset runs");
+    expect_steal_age_reset("a ring reset during a fill");
     dma_wait(status);
     sweep_memory(1024, 2523);
 
@@ -2103,7 +2120,8 @@
 
   // Hold vec_req_valid high with a new request in every ready cycle until
   // stopped. Kind 0 loads at one address with strides that replay on its
-  // bank, kind 1 stores at bases 2304 to 2492, clear of the drain's words.
+  // bank, kind 1 stores at bases 2304 to 2492, clear of the drain's words,
+  // and kind 2 loads at one address with stride 9, every lane on its bank.
   bit traffic_stop;
   int trace_bubbles;
   int trace_replay_bubbles;
@@ -2131,6 +2149,11 @@
           base = address;
           stride = load_strides[$urandom_range(5)];
           wdata = '0;
+        end else if (kind == 2) begin
+          write = 1'b0;
+          base = address;
+          stride = 9;
+          wdata = '0;
         end else begin
           // Stores at banks 0 to 5 and 3 to 8 keep banks 3 to 5 busy, and
           // replays on one or three banks leave the others idle
@@ -2185,15 +2208,16 @@
   endtask
 
   // Run a DMA job beside the traffic, and stop the traffic once it has ended
-  task automatic trace_job(int kind, int address, bit fill, int start, int stride, int count, int steal_age);
+  task automatic trace_job(int kind, int address, bit fill, int start, int stride, int count, int steal_age,
+                           bit write_steal_age = 1'b1, real timeout_ns = 200000.0);
     bit [31:0] status;
     traffic_stop = 1'b0;
     fork
       trace_traffic(kind, address);
       begin
         repeat (20) @(negedge core_clk);
-        dma_start(fill, start, stride, count, steal_age);
-        dma_wait(status, 200000.0);
+        dma_start(fill, start, stride, count, steal_age, 1'b0, write_steal_age);
+        dma_wait(status, timeout_ns);
         traffic_stop = 1'b1;
       end
     join
@@ -2456,6 +2480,44 @@
     vec_drain();
   endtask
 
+  // A fill of stride 9 into the bank that the loads keep busy, started with
+  // STEAL_AGE as the last reset left it
+  task automatic steal_default_job(string job, int kind, int address, int start);
+    localparam int COUNT = 36;
+    localparam real TRAFFIC_NS = 40000.0;
+    int steal_age = model.registers[REG_STEAL_AGE];
+    int bank = start % BANKS;
+    int longest;
+    bit [31:0] status;
+    note($sformatf("%s: fill of %0d words at stride 9 into bank %0d under loads at %0d, STEAL_AGE not written",
+                   job, COUNT, bank, address));
+    fill_mode = 1;
+    trace_watch_start(1'b1, bank);
+    trace_job(kind, address, 1'b1, start, 9, COUNT, steal_age, 1'b0, TRAFFIC_NS);
+
+    // Let a job that outlived the traffic end, so that its late words are timed too
+    if (dma_job_open) dma_wait(status);
+    trace_watch_stop();
+
+    longest = check_window(job, 1'b1, start, 9, COUNT, steal_age);
+    note($sformatf("%0d steals, %0d right after a replay, longest wait %0d of %0d",
+                   trace_bubbles, trace_replay_bubbles, longest, steal_age + STEAL_SLACK));
+    for (int index = 0; index < COUNT; index += LANES) vec_load(start + 9 * index, 9);
+    vec_drain();
+  endtask
+
+  task automatic test_steal_default();
+    note("storing known data");
+    fill_memory();
+    steal_default_job("fill after power-up", 2, 1005, 2004);
+
+    note("STEAL_AGE written to 0, then a ring reset");
+    ring_write(REG_STEAL_AGE, 32'h0);
+    pulse_ring_reset(2);
+    steal_default_job("fill after a ring reset", 0, 3000, 3504);
+    sweep_memory();
+  endtask
+
   task automatic test_traces();
     note("storing known data");
     fill_memory();
@@ -2486,6 +2548,18 @@
     $finish;
   endtask
 
+  // Release the ring reset for two ring clock edges at power-up, and assert
+  // it again before the main sequence releases it. The ring's setup
+  // registers run on a gated clock that has no edge during reset, so they
+  // take their reset values only when the synchronized reset falls, and a
+  // two-state simulator gives a reset held from time 0 no falling edge.
+  initial begin
+    ring_rst_n = 1'b1;
+    repeat (2) @(posedge ring_clk);
+    #1;
+    ring_rst_n = 1'b0;
+  end
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2528,6 +2602,7 @@
       "bist_fifo": test_bist_fifo();
       "random": test_random();
       "traces": test_traces();
+      "steal_default": test_steal_default();
       default: fail({"no test named ", test_name});
     endcase
     finish_run();
