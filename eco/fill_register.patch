diff -ruN a/rtl/bank_manager.sv b/rtl/bank_manager.sv
--- a/rtl/bank_manager.sv
+++ b/rtl/bank_manager.sv
@@ -19,6 +19,7 @@
   output logic active_valid,
   output logic put_slot,
   output logic [NODE_BITS-1:0] put_node,
+  output logic [NODE_BITS-1:0] nodes_given,
   output logic [BANKS-1:0] searchable,
   output logic [BANKS-1:0] bank_live,
   output logic banks_unused,
@@ -59,6 +60,7 @@
   assign any_flushing = |flushing_banks;
   assign put_slot = active_valid && allocated != LAST_NODE;
   assign put_node = allocated + NODE_BITS'(1);
+  assign nodes_given = allocated;
   assign next_bank = active_bank + 2'd1;
 
   // Rotation and flush decisions
diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -18,6 +18,7 @@
   // engine state
   input  logic [2:0] bank_state [BANKS],
   input  logic [1:0] active_bank,
+  input  logic [NODE_BITS-1:0] nodes_given,
   input  logic [NUM_CONTEXTS-1:0] context_busy,
   input  logic put_waiting,
   input  logic banks_unused,
@@ -46,6 +47,7 @@
   localparam logic [9:0] ADDRESS_PUT_COUNT = 10'h006;
   localparam logic [9:0] ADDRESS_GET_COUNT = 10'h007;
   localparam logic [9:0] ADDRESS_RUN_COUNT = 10'h008;
+  localparam logic [9:0] ADDRESS_FILL = 10'h009;
 
   localparam logic [31:0] ENGINE_ID = 32'h4C53_4D01;
 
@@ -117,6 +119,10 @@
         access_read_data = run_count;
         access_error = access_write;
       end
+      ADDRESS_FILL: begin
+        access_read_data = {{(32 - NODE_BITS){1'b0}}, nodes_given};
+        access_error = access_write;
+      end
       default: begin
         access_error = 1'b1;
       end
diff -ruN a/rtl/memtable_engine.sv b/rtl/memtable_engine.sv
--- a/rtl/memtable_engine.sv
+++ b/rtl/memtable_engine.sv
@@ -218,6 +218,7 @@
   logic active_valid;
   logic put_slot;
   logic [NODE_BITS-1:0] put_node;
+  logic [NODE_BITS-1:0] nodes_given;
   logic [BANKS-1:0] searchable;
   logic [BANKS-1:0] bank_live;
   logic banks_unused;
@@ -368,6 +369,7 @@
     .active_valid(active_valid),
     .put_slot(put_slot),
     .put_node(put_node),
+    .nodes_given(nodes_given),
     .searchable(searchable),
     .bank_live(bank_live),
     .banks_unused(banks_unused),
@@ -482,6 +484,7 @@
     .access_error(access_error),
     .bank_state(bank_state),
     .active_bank(active_bank),
+    .nodes_given(nodes_given),
     .context_busy(context_busy),
     .put_waiting(put_waiting),
     .banks_unused(banks_unused),
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -317,6 +317,12 @@
      - read
      - 0
      - runs whose last beat was taken, modulo 2^32
+   * - 0x024
+     - ``FILL``
+     - read
+     - 0
+     - bits [8:0]: nodes given out in the active bank, 0 to 511. Bits [31:9]
+       read 0.
 
 The held low word is 1 after a core reset, the low word of the counter's reset
 value. A read of ``SEQUENCE_LOW`` returns the counter's low word, not the held
@@ -347,6 +353,20 @@
 After a core reset bank 0 is active and banks 1 to 3 are empty, so ``STATUS``
 reads 0x00000001.
 
+``FILL`` counts the nodes that the active bank has given out. A put or delete
+is given its node when it leaves the engine's input register for the bank, one
+or more cycles after it is accepted, so ``FILL`` can lag the accepted puts by
+the commands still in that register. The count rises by one for each such put
+or delete and never falls while the bank stays active. It reaches 511 when the
+last node is given out, and reads 511 until every put of the bank is linked. In
+the cycle in which the bank freezes it returns to 0, and it stays 0 while puts
+wait for an empty bank (``STATUS`` bit 31) and after the next bank becomes
+active, until that bank gives out its first node. A core reset clears it. A
+``SEQUENCE_HIGH`` load is taken only while the active bank has given out no
+node, so ``FILL`` reads 0 before and after it. Like ``STATUS``, ``FILL`` is
+sampled once in ``clk`` while the access crosses, so a read returns the count
+of a cycle between the start of the access and ``apb_pready``.
+
 Scan ports
 ----------
 
