--- a/rtl/vmem_ring.sv
+++ b/rtl/vmem_ring.sv
@@ -37,7 +37,7 @@
   input  logic                 bist_fail_valid
 );
 
-  localparam logic [31:0] ID = {16'h564D, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID = {16'h564D, 8'h02, 8'(LANES)};
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_DMA_START = 8'h01;
@@ -362,7 +362,7 @@
       stride <= '0;
       count <= '0;
       direction <= 1'b0;
-      steal_age <= '0;
+      steal_age <= 8'd16;
     end else begin
       if (frame_address == ADDRESS_DMA_START) begin
         start_address <= write_data[ADDR_BITS-1:0];
