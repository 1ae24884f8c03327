diff -ruN a/tb/memtable_engine_tb.sv b/tb/memtable_engine_tb.sv
--- a/tb/memtable_engine_tb.sv
+++ b/tb/memtable_engine_tb.sv
@@ -228,6 +228,11 @@
   int fill_full_reads;
   int fill_freeze_reads;
 
+  // FILL reads on both sides of the NEARLY_FULL step and of a freeze
+  int fill_below_step_reads;
+  int fill_above_step_reads;
+  int fill_after_freeze_reads;
+
   // Throughput window
   bit measure_active;
   longint measure_first;
@@ -969,19 +974,45 @@
     return text == "" ? "nothing" : text;
   endfunction
 
-  // FILL must show the count of some clk cycle of the access
+  function automatic string nearly_full_text(bit [1:0] values);
+    case (values)
+      2'b01: return "0";
+      2'b10: return "1";
+      2'b11: return "0 or 1";
+      default: return "nothing";
+    endcase
+  endfunction
+
+  // FILL must show the count of some clk cycle of the access, and NEARLY_FULL from that same count
   task automatic expect_fill(string what, bit [1:0] offset = 2'd0);
     bit [31:0] data;
     bit error;
+    bit [1:0] nearly_full_allowed;
+    bit full_before;
+    full_before = model.generations[model.active_generation].size == NODES_PER_BANK;
     apb_read(ADDRESS_FILL | 12'(offset), data, error);
     fill_reads++;
-    if (error || data[31:9] != '0 || !fill_window[data[8:0]]) begin
-      fail($sformatf("%s: read of FILL gave %h error %0b, expected %s", what, data, error, fill_text(fill_window)));
+    nearly_full_allowed = model.nearly_full_values(fill_window);
+    if (error || data[30:9] != '0 || !fill_window[data[8:0]] || !nearly_full_allowed[data[31]]) begin
+      fail($sformatf("%s: read of FILL gave %h error %0b, expected count %s with NEARLY_FULL %s", what, data, error,
+                     fill_text(fill_window), nearly_full_text(nearly_full_allowed)));
       return;
     end
-    if (data == NODES_PER_BANK)
+    if (data[31] != model.nearly_full(data[8:0])) begin
+      fail($sformatf("%s: read of FILL gave %h, count %0d with NEARLY_FULL %0b", what, data, data[8:0], data[31]));
+      return;
+    end
+
+    // Reads that show the edges of NEARLY_FULL
+    if (data[8:0] == NEARLY_FULL_COUNT - 1)
+      fill_below_step_reads++;
+    if (data[8:0] == NEARLY_FULL_COUNT)
+      fill_above_step_reads++;
+    if (data[8:0] == NODES_PER_BANK)
       fill_full_reads++;
-    if (data == 0 && model.generations[0].size == NODES_PER_BANK)
+    if (data[8:0] == 0 && full_before)
+      fill_after_freeze_reads++;
+    if (data[8:0] == 0 && model.generations[0].size == NODES_PER_BANK)
       fill_freeze_reads++;
   endtask
 
@@ -1351,6 +1382,16 @@
       largest = '0;
       for (int i = 0; i < NODES_PER_BANK - 2; i++) begin
         bit [127:0] key;
+
+        // NEARLY_FULL step, quiet at 447 and 448 nodes, with a write to FILL that must change nothing
+        if (i == NEARLY_FULL_COUNT - 1 || i == NEARLY_FULL_COUNT) begin
+          wait_quiet(phase);
+          expect_fill($sformatf("%s, %0d nodes", phase, i));
+          expect_write(ADDRESS_FILL, i == NEARLY_FULL_COUNT ? 32'h0000_0000 : 32'hFFFF_FFFF, 1,
+                       $sformatf("%s, write to FILL at %0d nodes", phase, i));
+          expect_fill($sformatf("%s, %0d nodes after the write", phase, i));
+        end
+
         key = {prefix, 32'h4000_0000 | random32() >> 2, random32()};
         if (key > largest)
           largest = key;
@@ -1384,6 +1425,10 @@
     end
     expect_reached("M2", fast_first > 0, "the put at node 511 was answered first in no round");
     expect_reached("FILL at 511", fill_full_reads > 0, "no FILL read showed 511 while the last puts linked");
+    expect_reached("NEARLY_FULL step", fill_below_step_reads > 0 && fill_above_step_reads > 0,
+                   $sformatf("%0d FILL reads at 447 and %0d at 448", fill_below_step_reads, fill_above_step_reads));
+    expect_reached("NEARLY_FULL freeze", fill_after_freeze_reads > 0,
+                   "no FILL read showed 0 once a full bank had frozen");
     $display("last_nodes: the put at node 511 was answered first in %0d of 3 rounds", fast_first);
     wait_quiet("last nodes end");
     case_tight_search({random32(), random32()});
@@ -1770,7 +1815,7 @@
     expect_write(ADDRESS_PUT_COUNT, 32'h0000_0010, 1, "write to PUT_COUNT");
     expect_write(ADDRESS_GET_COUNT, 32'h0000_0010, 1, "write to GET_COUNT");
     expect_write(ADDRESS_RUN_COUNT, 32'h0000_0010, 1, "write to RUN_COUNT");
-    expect_write(ADDRESS_FILL, 32'h0000_01FF, 1, "write to FILL");
+    expect_write(ADDRESS_FILL, 32'h8000_01FF, 1, "write to FILL");
     foreach (unlisted[i]) begin
       expect_read(unlisted[i], 32'd0, '1, 1, "unlisted address");
       expect_write(unlisted[i], 32'hFFFF_FFFF, 1, "unlisted address");
@@ -1962,6 +2007,15 @@
     end
     expect_fill("after the resets around APB writes");
 
+    // A core reset with NEARLY_FULL set
+    phase = "core reset at 448 nodes";
+    fill(NEARLY_FULL_COUNT);
+    wait_quiet(phase);
+    expect_fill("before the reset at 448 nodes");
+    core_reset(core_reset_minimum());
+    wait_core_out_of_reset();
+    expect_fill("after the reset at 448 nodes");
+
     // Cuts at three points of a run
     for (int point = 0; point < 3; point++) begin
       int cut_beat;
@@ -2362,6 +2416,9 @@
     fill_reads = 0;
     fill_full_reads = 0;
     fill_freeze_reads = 0;
+    fill_below_step_reads = 0;
+    fill_above_step_reads = 0;
+    fill_after_freeze_reads = 0;
     apb_keep_select = 0;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -2420,6 +2477,8 @@
              test_name, bounded_commands, first_beats_bounded);
     $display("%s: %0d FILL reads, %0d at 511, %0d at 0 after a bank filled", test_name, fill_reads, fill_full_reads,
              fill_freeze_reads);
+    $display("%s: NEARLY_FULL edges, %0d FILL reads at 447, %0d at 448, %0d at 0 once the active bank was full",
+             test_name, fill_below_step_reads, fill_above_step_reads, fill_after_freeze_reads);
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/memtable_model.sv b/tb/memtable_model.sv
--- a/tb/memtable_model.sv
+++ b/tb/memtable_model.sv
@@ -4,6 +4,7 @@
   localparam int NODES_PER_BANK = 511;
   localparam int BANKS = 4;
   localparam int HANDOVER_WINDOW = 16;
+  localparam int NEARLY_FULL_COUNT = 448;
 
   // Latency bounds on an idle engine, in clk cycles
   localparam int GET_LATENCY = 13;
@@ -409,6 +410,16 @@
       return values;
     endfunction
 
+    // NEARLY_FULL as FILL bit 31 shows it with this count
+    function bit nearly_full(int count);
+      return count >= NEARLY_FULL_COUNT;
+    endfunction
+
+    // The NEARLY_FULL values that a read can show with these counts, bit 0 set for 0 and bit 1 set for 1
+    function bit [1:0] nearly_full_values(bit [NODES_PER_BANK:0] counts);
+      return {|counts[NODES_PER_BANK:NEARLY_FULL_COUNT], |counts[NEARLY_FULL_COUNT - 1:0]};
+    endfunction
+
     // Full banks whose runs have not been handed over
     function int frozen_banks();
       int count;
