--- a/tb/memtable_model.sv
+++ b/tb/memtable_model.sv
@@ -52,6 +52,7 @@
     int bank;
     int size;
     longint handover;
+    bit frozen;
   } generation_t;
 
   class memtable_model;
@@ -65,6 +66,10 @@
     version_t versions[bit [127:0]][$];
     bit [31:0] entries[bit [191:0]];
 
+    // The put or delete that may still sit in the input register, -1 for none
+    int input_generation;
+    bit [47:0] input_sequence;
+
     // Stream side
     int flush_generation;
     bit run_open;
@@ -94,9 +99,12 @@
       first.bank = 0;
       first.size = 0;
       first.handover = -1;
+      first.frozen = 0;
       generations.push_back(first);
       active_generation = 0;
       waiting_generation = -1;
+      input_generation = -1;
+      input_sequence = '0;
       flush_generation = 0;
       run_open = 0;
       run_beats = 0;
@@ -218,6 +226,7 @@
       opcode = data[193:192];
       key = data[127:0];
       allowed.delete();
+      input_left();
       if (puts_waiting())
         return $sformatf("command accepted while the put or delete of sequence %0d waits for an empty bank",
                          next_sequence - 1);
@@ -245,6 +254,7 @@
         next.bank = (generations[active_generation].bank + 1) % BANKS;
         next.size = 0;
         next.handover = -1;
+        next.frozen = 0;
         generations.push_back(next);
         active_generation = generations.size() - 1;
         if (bank_occupied(next.bank, active_generation))
@@ -258,6 +268,8 @@
       versions[key].push_back(version);
       entries[{generation[15:0], key, next_sequence}] = {opcode, locator};
       generations[generation].size++;
+      input_generation = generation;
+      input_sequence = next_sequence;
       last_given = next_sequence;
       next_sequence++;
       height_seed = advance_height(height_seed);
@@ -330,6 +342,73 @@
       return "";
     endfunction
 
+    // FILL. The input register holds one command, so a put or delete has left it once the next command is
+    // accepted or once it is answered. A node given in one filling shows that the filling before it has frozen.
+    function void input_left();
+      if (input_generation > 0)
+        generations[input_generation - 1].frozen = 1;
+      input_generation = -1;
+    endfunction
+
+    function void written(bit [47:0] sequence_number);
+      if (input_generation >= 0 && sequence_number == input_sequence)
+        input_left();
+    endfunction
+
+    // A run's first beat is offered only once its bank has frozen
+    function void beat_offered();
+      if (flush_generation < generations.size() && generations[flush_generation].size == NODES_PER_BANK)
+        generations[flush_generation].frozen = 1;
+    endfunction
+
+    // A STATUS read that began once these fillings were full and shows their banks frozen or flushing
+    function void status_seen(bit [31:0] value, int full_before);
+      for (int g = 0; g < full_before && g < generations.size(); g++)
+        if (value[4 * generations[g].bank +: 3] inside {BANK_FROZEN, BANK_FLUSHING})
+          generations[g].frozen = 1;
+    endfunction
+
+    function int full_fillings();
+      int count;
+      count = 0;
+      while (count < generations.size() && generations[count].size == NODES_PER_BANK)
+        count++;
+      return count;
+    endfunction
+
+    function bit has_frozen(int generation);
+      return generations[generation].frozen || generations[generation].handover >= 0;
+    endfunction
+
+    // FILL once a filling has given out this many nodes. Until a filling gives out its first node, FILL still
+    // shows the filling before it, which reads 511 until it freezes and 0 from then on.
+    function bit [NODES_PER_BANK:0] fill_after(int generation, int given);
+      bit [NODES_PER_BANK:0] values;
+      values = '0;
+      if (given == 0 && generation > 0)
+        return fill_after(generation - 1, NODES_PER_BANK);
+      if (given == NODES_PER_BANK) begin
+        values[0] = 1;
+        values[NODES_PER_BANK] = !has_frozen(generation);
+      end else
+        values[given] = 1;
+      return values;
+    endfunction
+
+    // Every value that FILL can show in this cycle. A put or delete still in the input register has no node
+    // yet, and one that waits for an empty bank cannot have left it.
+    function bit [NODES_PER_BANK:0] fill_values();
+      bit [NODES_PER_BANK:0] values;
+      int size;
+      size = generations[active_generation].size;
+      values = '0;
+      if (input_generation != active_generation || !puts_waiting())
+        values |= fill_after(active_generation, size);
+      if (input_generation == active_generation)
+        values |= fill_after(active_generation, size - 1);
+      return values;
+    endfunction
+
     // Full banks whose runs have not been handed over
     function int frozen_banks();
       int count;
--- a/tb/memtable_engine_tb.sv
+++ b/tb/memtable_engine_tb.sv
@@ -22,6 +22,8 @@
   localparam bit [11:0] ADDRESS_PUT_COUNT = 12'h018;
   localparam bit [11:0] ADDRESS_GET_COUNT = 12'h01C;
   localparam bit [11:0] ADDRESS_RUN_COUNT = 12'h020;
+  localparam bit [11:0] ADDRESS_FILL = 12'h024;
+  localparam int FILL_WATCH_GAP = 20;
 
   // Clocks and resets
   logic clk;
@@ -217,6 +219,15 @@
   int first_beats_bounded;
   int control_writes;
 
+  // FILL reads: the values of every clk cycle from the start of the access to apb_pready, and the background reader
+  bit fill_window_open;
+  bit [NODES_PER_BANK:0] fill_window;
+  bit fill_watch;
+  bit fill_watch_busy;
+  int fill_reads;
+  int fill_full_reads;
+  int fill_freeze_reads;
+
   // Throughput window
   bit measure_active;
   longint measure_first;
@@ -305,6 +316,8 @@
       fail("a run started while FLUSH_PAUSE was set");
 
     // Stream, responses, commands, in that order
+    if (judge_core && rst_n && flush_tvalid)
+      model.beat_offered();
     if (beat_taken)
       take_beat();
     if (response_taken)
@@ -313,6 +326,8 @@
       check_bound();
     if (command_taken)
       take_command();
+    if (fill_window_open)
+      fill_window |= model.fill_values();
     if (expected_outcomes.num() > CONTEXTS)
       fail($sformatf("%0d commands in flight, more than %0d", expected_outcomes.num(), CONTEXTS));
     if (expected_outcomes.num() > max_outstanding)
@@ -444,6 +459,7 @@
     end
     if (pending_command[tag][193:192] inside {OPCODE_PUT, OPCODE_DELETE}) begin
       bit [127:0] key;
+      model.written(actual.sequence_number);
       key = pending_command[tag][127:0];
       inflight_writes[key]--;
       if (inflight_writes[key] == 0)
@@ -799,6 +815,10 @@
       control_writes++;
     if (!apb_psel)
       @(posedge apb_clk);
+    if (!write && (address & 12'hFFC) == ADDRESS_FILL) begin
+      fill_window = model.fill_values();
+      fill_window_open = 1;
+    end
     apb_psel <= 1'b1;
     apb_penable <= 1'b0;
     apb_pwrite <= write;
@@ -825,6 +845,7 @@
         end
       end
     end
+    fill_window_open = 0;
     if (!aborted) begin
       read_data = apb_prdata;
       error = apb_pslverr;
@@ -913,11 +934,78 @@
     endcase
   endfunction
 
+  // A STATUS read also shows which full banks have frozen
   task automatic expect_status(string what);
     bit [31:0] value;
     bit [31:0] mask;
+    bit [31:0] data;
+    bit error;
+    int full_before;
     model.status_expected(expected_outcomes.num(), value, mask);
-    expect_read(ADDRESS_STATUS, value, mask, 0, {what, ", STATUS"});
+    full_before = model.full_fillings();
+    apb_read(ADDRESS_STATUS, data, error);
+    if (error || (data & mask) != (value & mask))
+      fail($sformatf("%s, STATUS: read of %h gave %h error %0b, expected %h (mask %h) error 0", what, ADDRESS_STATUS,
+                     data, error, value, mask));
+    if (!error)
+      model.status_seen(data, full_before);
+  endtask
+
+  function automatic string fill_text(bit [NODES_PER_BANK:0] values);
+    string text;
+    int first;
+    text = "";
+    first = -1;
+    for (int value = 0; value <= NODES_PER_BANK + 1; value++) begin
+      if (value <= NODES_PER_BANK && values[value]) begin
+        if (first < 0)
+          first = value;
+      end else if (first >= 0) begin
+        text = {text, text == "" ? "" : ", ", first == value - 1 ? $sformatf("%0d", first)
+                                                                : $sformatf("%0d to %0d", first, value - 1)};
+        first = -1;
+      end
+    end
+    return text == "" ? "nothing" : text;
+  endfunction
+
+  // FILL must show the count of some clk cycle of the access
+  task automatic expect_fill(string what, bit [1:0] offset = 2'd0);
+    bit [31:0] data;
+    bit error;
+    apb_read(ADDRESS_FILL | 12'(offset), data, error);
+    fill_reads++;
+    if (error || data[31:9] != '0 || !fill_window[data[8:0]]) begin
+      fail($sformatf("%s: read of FILL gave %h error %0b, expected %s", what, data, error, fill_text(fill_window)));
+      return;
+    end
+    if (data == NODES_PER_BANK)
+      fill_full_reads++;
+    if (data == 0 && model.generations[0].size == NODES_PER_BANK)
+      fill_freeze_reads++;
+  endtask
+
+  // FILL read over and over while a phase runs, from a thread of its own
+  task automatic watch_fill(string what);
+    while (fill_watch) begin
+      expect_fill(what);
+      wait_cycles(FILL_WATCH_GAP);
+    end
+    fill_watch_busy = 0;
+  endtask
+
+  task automatic start_fill_watch(string what);
+    fill_watch = 1;
+    fill_watch_busy = 1;
+    fork
+      watch_fill(what);
+    join_none
+  endtask
+
+  task automatic stop_fill_watch();
+    fill_watch = 0;
+    while (fill_watch_busy)
+      @(posedge apb_clk);
   endtask
 
   task automatic expect_counters(string what);
@@ -1271,6 +1359,7 @@
       wait_quiet(phase);
       if (model.generations[model.active_generation].size != NODES_PER_BANK - 2)
         fail("testbench: bank not at 509 entries");
+      expect_fill(phase);
       slow_key = round == 1 ? largest : {prefix, 64'hFFFF_FFFF_FFFF_FFF0};
       fast_key = {prefix, 64'h0000_0000_0000_0001};
       if (round == 2)
@@ -1285,18 +1374,23 @@
       get(slow_key);
       get(fast_key);
       get(slow_key, model.next_sequence - 1);
+      start_fill_watch(phase);
       wait_quiet(phase);
+      stop_fill_watch();
       if (answered_at[slow_tag + 16'd1] < answered_at[slow_tag])
         fast_first++;
       wait_runs(round + 1, phase);
+      expect_fill(phase);
     end
     expect_reached("M2", fast_first > 0, "the put at node 511 was answered first in no round");
+    expect_reached("FILL at 511", fill_full_reads > 0, "no FILL read showed 511 while the last puts linked");
     $display("last_nodes: the put at node 511 was answered first in %0d of 3 rounds", fast_first);
     wait_quiet("last nodes end");
     case_tight_search({random32(), random32()});
     idle_sweep();
     wait_quiet("last nodes end");
     expect_counters("last nodes end");
+    expect_fill("last nodes end");
   endtask
 
   // Case L1: a get in bank 3 whose search reads each of the n nodes once and the last one twice, the most that
@@ -1353,6 +1447,7 @@
       end
       put(random_key());
       wait_quiet(phase);
+      expect_fill(phase);
     end
     expect_reached("idle sweep", bounded_commands - bounded_before == 7 * $size(fills),
                    $sformatf("%0d of %0d commands under the idle bound", bounded_commands - bounded_before,
@@ -1375,6 +1470,7 @@
     phase = "rotation";
     burst_run = -1;
     hold_last_beat = 1;
+    start_fill_watch("rotation");
     while (writes_issued - writes_start < 5 * NODES_PER_BANK) begin
       int target;
       target = model.flush_generation;
@@ -1428,22 +1524,26 @@
       tlast_release_count = accepted_count;
     wait_runs(5, "rotation runs");
     wait_quiet("rotation end");
+    stop_fill_watch();
     $display("rotation: %0d gets accepted within %0d cycles after a handover", window_gets, HANDOVER_WINDOW);
     if (window_gets < 10)
       fail($sformatf("only %0d gets accepted within %0d cycles after a handover", window_gets, HANDOVER_WINDOW));
     expect_reached("M3", next_cycle_gets > 0, "no get accepted in the cycle after a last beat was taken");
+    expect_reached("FILL at 511", fill_full_reads > 0, "no FILL read showed 511 in any filling");
     foreach (handover_tags[i])
       if (answered_status[handover_tags[i]] == STATUS_ABSENT && !dram_keys.exists(handover_keys[i]))
         fail("a get after a handover answered absent for a key that the DRAM writer does not hold");
     $display("rotation: %0d gets accepted in the cycle after a handover", next_cycle_gets);
     expect_counters("rotation end");
     expect_status("rotation end");
+    expect_fill("rotation end");
 
     // Sequence load with every bank empty again, across the 32-bit boundary
     phase = "sequence load after release";
     expect_write(ADDRESS_SEQUENCE_LOW, 32'hFFFF_FFFD, 0, "SEQUENCE_LOW");
     expect_write(ADDRESS_SEQUENCE_HIGH, 32'h0000_1234, 0, "SEQUENCE_HIGH after release");
     expect_counters("after the load");
+    expect_fill("after the load");
     for (int i = 0; i < 6; i++) begin
       bit [127:0] key;
       key = random_key();
@@ -1453,6 +1553,7 @@
     end
     wait_quiet("after the load");
     expect_counters("after the load");
+    expect_fill("puts after the load");
   endtask
 
   // Case M4: gets still search bank 0 when its last beat is taken, and a put of the last get's key already
@@ -1525,6 +1626,7 @@
     fill(NODES_PER_BANK - 1 - late_keys.size(), 5);
     wait_quiet("fill four banks");
     expect_status("four banks full");
+    expect_fill("four banks full");
 
     // Gets are still taken
     phase = "gets with every bank full";
@@ -1550,6 +1652,7 @@
     if (cmd_ready)
       fail("cmd_ready high while a put waits for an empty bank");
     expect_status("put waiting");
+    expect_fill("put waiting");
 
     // Release the stream
     phase = "release";
@@ -1560,14 +1663,18 @@
     wait_quiet("waiting put answered", 20000);
     stall_expected = 0;
     queue_limit = 4;
+    expect_fill("waiting put answered");
+    start_fill_watch("release");
     for (int i = 0; i < 30; i++) begin
       put(random_key());
       get(chance(50) ? key : known_key());
     end
     wait_runs(5, "four runs after release");
     wait_quiet("full end");
+    stop_fill_watch();
     expect_counters("full end");
     expect_status("full end");
+    expect_fill("full end");
   endtask
 
   // Back-pressure on both outputs, reserved opcodes, late valid
@@ -1592,6 +1699,7 @@
       if (cmd_ready)
         fail("cmd_ready high with every context in use");
       expect_status("every context in use");
+      expect_fill("every context in use");
       rsp_percent = 100;
       stall_expected = 0;
       wait_quiet(phase);
@@ -1606,6 +1714,7 @@
     sink_percent = 40;
     tlast_hold_min = 1;
     tlast_hold_max = 60;
+    start_fill_watch("random stalls");
     for (int i = 0; i < 1300; i++) begin
       int choice;
       bit late;
@@ -1627,6 +1736,7 @@
         issue(OPCODE_GET, known_key(), nearby_snapshot(), gap, late);
     end
     wait_quiet("random stalls");
+    stop_fill_watch();
     sink_percent = 100;
     rsp_percent = 100;
     wait_runs(1, "stalls run");
@@ -1639,7 +1749,7 @@
   task automatic test_apb();
     bit [31:0] data;
     bit error;
-    bit [11:0] unlisted [8] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    bit [11:0] unlisted [8] = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
 
     // Reset values
     phase = "reset values";
@@ -1648,8 +1758,10 @@
     expect_read(ADDRESS_STATUS, 32'h0000_0001, '1, 0, "STATUS");
     expect_read(ADDRESS_HEIGHT_SEED, {16'd0, HEIGHT_SEED_RESET}, '1, 0, "HEIGHT_SEED");
     expect_counters("reset values");
+    expect_fill("reset values");
     for (int low = 1; low < 4; low++)
       expect_read(ADDRESS_ID | 12'(low), ID_VALUE, '1, 0, "ID with paddr[1:0] set");
+    expect_fill("FILL with paddr[1:0] set", 2'd3);
 
     // Read-only registers and unlisted addresses
     phase = "errors";
@@ -1658,6 +1770,7 @@
     expect_write(ADDRESS_PUT_COUNT, 32'h0000_0010, 1, "write to PUT_COUNT");
     expect_write(ADDRESS_GET_COUNT, 32'h0000_0010, 1, "write to GET_COUNT");
     expect_write(ADDRESS_RUN_COUNT, 32'h0000_0010, 1, "write to RUN_COUNT");
+    expect_write(ADDRESS_FILL, 32'h0000_01FF, 1, "write to FILL");
     foreach (unlisted[i]) begin
       expect_read(unlisted[i], 32'd0, '1, 1, "unlisted address");
       expect_write(unlisted[i], 32'hFFFF_FFFF, 1, "unlisted address");
@@ -1665,6 +1778,7 @@
     expect_read(ADDRESS_ID, ID_VALUE, '1, 0, "ID after writes");
     expect_counters("after the error writes");
     expect_read(ADDRESS_STATUS, 32'h0000_0001, '1, 0, "STATUS after writes");
+    expect_fill("after writes");
 
     // Control and height seed
     phase = "control and seed";
@@ -1693,6 +1807,7 @@
     phase = "sequence load";
     expect_write(ADDRESS_SEQUENCE_HIGH, 32'h0000_0005, 0, "SEQUENCE_HIGH after reset");
     expect_counters("after loading the high word");
+    expect_fill("after loading the high word");
     expect_write(ADDRESS_SEQUENCE_LOW, 32'h0000_0100, 0, "SEQUENCE_LOW");
     expect_read(ADDRESS_SEQUENCE_LOW, 32'h0000_0001, '1, 0, "SEQUENCE_LOW reads the counter");
     expect_write(ADDRESS_SEQUENCE_HIGH, 32'hFFFF_0006, 0, "SEQUENCE_HIGH");
@@ -1711,16 +1826,21 @@
     wait_quiet(phase);
     expect_counters("after traffic");
     expect_status("after traffic");
+    expect_fill("after traffic");
+    expect_write(ADDRESS_FILL, 32'h0000_0000, 1, "write to FILL with entries");
+    expect_fill("after the write to FILL");
 
     // No load while a bank holds entries
     expect_write(ADDRESS_SEQUENCE_LOW, 32'h0000_0000, 0, "SEQUENCE_LOW");
     expect_write(ADDRESS_SEQUENCE_HIGH, 32'h0000_0009, 1, "SEQUENCE_HIGH with entries");
     expect_counters("after the refused load");
+    expect_fill("after the refused load");
 
     // Contexts in use in STATUS, and no load while one is in use
     phase = "contexts in use";
     core_reset(core_reset_minimum());
     wait_core_out_of_reset();
+    expect_fill("after the core reset");
     wait_cycles(4);
     rsp_percent = 0;
     stall_expected = 1;
@@ -1738,6 +1858,7 @@
     wait_quiet(phase);
     expect_write(ADDRESS_SEQUENCE_HIGH, 32'h0000_0001, 0, "SEQUENCE_HIGH with every bank empty");
     expect_counters("after the load");
+    expect_fill("after the load");
 
     // The load crosses the 32-bit boundary of the counter
     phase = "carry";
@@ -1754,6 +1875,7 @@
     end
     wait_quiet(phase);
     expect_counters("after the carry");
+    expect_fill("after the carry");
   endtask
 
   // Core reset alone: mid-traffic, and at the first, a middle and the last beat of a run
@@ -1777,14 +1899,18 @@
         trigger = random_range(60, 150);
         while (accepted_count < trigger)
           @(posedge clk);
+        expect_fill("before the mid-traffic reset");
         fork
           core_reset(250);
           begin
             repeat (4) @(posedge apb_clk);
             expect_read(ADDRESS_ID, 32'd0, '1, 1, "ID during the core reset");
             expect_write(ADDRESS_CONTROL, 32'd1, 1, "CONTROL during the core reset");
+            expect_read(ADDRESS_FILL, 32'd0, '1, 1, "FILL during the core reset");
           end
         join
+        wait_core_out_of_reset();
+        expect_fill("after the mid-traffic reset");
       end
     join
     wait_quiet("core reset mid-traffic");
@@ -1810,6 +1936,7 @@
     join
     wait_quiet(phase);
     expect_counters("after the command in the first cycle");
+    expect_fill("after the command in the first cycle");
 
     // APB writes around the end of a core reset. One that completes without an error must take effect, one
     // that completes with an error must change nothing. The release moves by one clk cycle against the APB
@@ -1833,6 +1960,7 @@
       if (!error)
         model.height_seed = value;
     end
+    expect_fill("after the resets around APB writes");
 
     // Cuts at three points of a run
     for (int point = 0; point < 3; point++) begin
@@ -1855,6 +1983,7 @@
       tlast_hold_max = 30;
       wait_core_out_of_reset();
       expect_counters($sformatf("after the reset at beat %0d", cut_beat));
+      expect_fill($sformatf("after the reset at beat %0d", cut_beat));
     end
 
     // A whole run after the cuts
@@ -1997,6 +2126,7 @@
       rsp_percent = 100;
       expect_counters(phase);
       expect_status(phase);
+      expect_fill(phase);
     end
     sink_percent = 100;
 
@@ -2117,6 +2247,7 @@
             1: begin
               low = model_counter(ADDRESS_PUT_COUNT);
               expect_read_between(ADDRESS_PUT_COUNT, low, "PUT_COUNT");
+              expect_fill("random");
             end
             2: begin
               low = model_counter(ADDRESS_GET_COUNT);
@@ -2224,6 +2355,13 @@
     measure_active = 0;
     measure_first = -1;
     measure_last = -1;
+    fill_window_open = 0;
+    fill_window = '0;
+    fill_watch = 0;
+    fill_watch_busy = 0;
+    fill_reads = 0;
+    fill_full_reads = 0;
+    fill_freeze_reads = 0;
     apb_keep_select = 0;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -2280,6 +2418,8 @@
              sink_beats, cycle);
     $display("%s: %0d commands answered within the idle bound, %0d runs started within the first-beat bound",
              test_name, bounded_commands, first_beats_bounded);
+    $display("%s: %0d FILL reads, %0d at 511, %0d at 0 after a bank filled", test_name, fill_reads, fill_full_reads,
+             fill_freeze_reads);
     if (failures == 0)
       $display("BENCH PASS");
     else
