--- a/model/vmem_model.sv
+++ b/model/vmem_model.sv
@@ -324,7 +324,8 @@
       for (int address = 0; address < 256; address++) begin
         registers[address] = 32'h0;
       end
-      registers[REG_ID] = {16'h564D, 8'h01, 8'(lanes)};
+      registers[REG_ID] = {16'h564D, 8'h02, 8'(lanes)};
+      registers[REG_STEAL_AGE] = 32'd16;
     endfunction
 
     function void register_write(bit [7:0] address, bit [31:0] value);
