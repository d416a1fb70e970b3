--- a/tests/supply/vmem_supply_tb.sv
+++ b/tests/supply/vmem_supply_tb.sv
@@ -142,7 +142,7 @@
 
     // Read the ID register through the ring
     ring.read(REG_ID, value);
-    if (value !== {16'h564D, 8'h01, 8'(LANES)}) fail($sformatf("ID register reads %h", value));
+    if (value !== {16'h564D, 8'h02, 8'(LANES)}) fail($sformatf("ID register reads %h", value));
     $display("%0.1f ns supply: ID %h", $realtime, value);
 
     // Store one vector and load it back through the macros
--- a/tests/xcheck/vmem_xcheck_tb.sv
+++ b/tests/xcheck/vmem_xcheck_tb.sv
@@ -268,7 +268,7 @@
 
     // Read the ID register
     ring.read(REG_ID, value);
-    if (value !== {16'h564D, 8'h01, 8'(LANES)}) fail($sformatf("ID register reads %h", value));
+    if (value !== {16'h564D, 8'h02, 8'(LANES)}) fail($sformatf("ID register reads %h", value));
     $display("%0.1f ns xcheck: ID %h", $realtime, value);
 
     // Store one vector and load it back
