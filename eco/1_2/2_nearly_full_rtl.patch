diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -61,8 +61,11 @@
   logic [31:0] status;
   logic write_access;
   logic sequence_idle;
+  logic nearly_full;
 
   assign write_access = access && access_write;
+  // FILL bit 31: the active bank has given out 448 nodes or more
+  assign nearly_full = &nodes_given[NODE_BITS-1:NODE_BITS-3];
   assign sequence_idle = banks_unused && context_busy == '0;
 
   // STATUS word
@@ -120,7 +123,7 @@
         access_error = access_write;
       end
       ADDRESS_FILL: begin
-        access_read_data = {{(32 - NODE_BITS){1'b0}}, nodes_given};
+        access_read_data = {nearly_full, {(31 - NODE_BITS){1'b0}}, nodes_given};
         access_error = access_write;
       end
       default: begin
