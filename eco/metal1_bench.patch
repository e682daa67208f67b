--- a/tests/tb/pollux_thp_tb.sv
+++ b/tests/tb/pollux_thp_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [15:0] ADDRESS_REVISION = 16'h001C;
 
   // Metal revision of this release
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0000;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   // Status and counter timelines
   localparam int LINE_STATE0 = 0;
@@ -39,6 +39,7 @@
   localparam int LINES = 8;
   localparam int EVENT_SET = 0;
   localparam int EVENT_COUNT = 1;
+  localparam int ERROR_COUNT_FULL = 255;
 
   // Crossing figures
   // The next block is decided at edge Eo - DECISION_LEAD. A CTRL change REQUEST_COUNTED or more core cycles
@@ -76,6 +77,7 @@
   real reg_period;
   real reg_phase;
   bit workload_run;
+  real watchdog_ns;
   bit verbose;
 
   // Ports
@@ -252,6 +254,15 @@
     line_amount[line].push_back(amount);
   endfunction
 
+  // DROPPED and REPLACED hold at full count until a core reset, the other counts wrap
+  function automatic int timeline_step(int line, int current, int kind, int amount);
+    int next;
+    if (kind == EVENT_SET) return amount;
+    next = current + amount;
+    if ((line == LINE_DROPPED || line == LINE_REPLACED) && next > ERROR_COUNT_FULL) next = ERROR_COUNT_FULL;
+    return next;
+  endfunction
+
   function automatic void timeline_sort(int line);
     int count;
     count = line_time[line].size();
@@ -290,7 +301,7 @@
     current = 0;
     foreach (line_time[line][i]) begin
       if (line_time[line][i] >= at) break;
-      current = (line_kind[line][i] == EVENT_SET) ? line_amount[line][i] : current + line_amount[line][i];
+      current = timeline_step(line, current, line_kind[line][i], line_amount[line][i]);
     end
     return current % modulus;
   endfunction
@@ -322,7 +333,7 @@
     held.push_back(0);
     foreach (line_time[line][i]) begin
       if (line_time[line][i] > to) break;
-      current = (line_kind[line][i] == EVENT_SET) ? line_amount[line][i] : current + line_amount[line][i];
+      current = timeline_step(line, current, line_kind[line][i], line_amount[line][i]);
       begin_time.push_back(line_time[line][i]);
       held.push_back(current % modulus);
     end
@@ -1884,7 +1895,7 @@
     read_counters();
   endtask
 
-  // Short, long and exact sets, back to back for both lanes
+  // Short, long and exact sets, back to back for both lanes, then error counts past full
   task automatic test_taplink();
     source_random(0, 30, 100, 600);
     source_random(1, 30, 100, 600);
@@ -1940,6 +1951,141 @@
     read_counters();
     drain_lanes(6);
     read_counters();
+    taplink_full_counts();
+  endtask
+
+  // One set taken in every block of the lane, with a replaced and a dropped set beside it
+  task automatic feed_sets(input int lane, input int target);
+    int blocks;
+    blocks = 0;
+    while (sets_applied[lane] < target && blocks < target + 16) begin
+      wait_blocks(lane, 1);
+      queue_tap_set(lane, random_taps(60), 0);
+      queue_short_set(lane, $urandom_range(4, 1));
+      queue_tap_set(lane, random_taps(60), 0);
+      blocks++;
+    end
+    if (sets_applied[lane] < target) fail($sformatf("%s applied %0d sets in %0d blocks", lane_name(lane), sets_applied[lane], blocks));
+  endtask
+
+  // Replacements so far in this core reset's epoch, exact while no lane can take a set
+  function automatic int replaced_sets();
+    int count;
+    count = 0;
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int i = 1; i < set_edge[lane].size(); i++) begin
+        if (!set_taken[lane][i - 1]) count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic void check_error_counts(logic [31:0] value, int dropped, int replaced, string when);
+    int expected;
+    expected = (dropped > ERROR_COUNT_FULL) ? ERROR_COUNT_FULL : dropped;
+    if (value[7:0] != expected) fail($sformatf("DROPPED reads %0d %s, after %0d dropped sets, expected %0d", value[7:0], when, dropped, expected));
+    expected = (replaced > ERROR_COUNT_FULL) ? ERROR_COUNT_FULL : replaced;
+    if (value[15:8] != expected) fail($sformatf("REPLACED reads %0d %s, after %0d replaced sets, expected %0d", value[15:8], when, replaced, expected));
+  endfunction
+
+  // DROPPED and REPLACED held at 255 while APPLIED0 and APPLIED1 wrap, then cleared by a core reset
+  // The run has had no core reset before this, so sets_dropped and sets_applied count from the start-up reset.
+  task automatic taplink_full_counts();
+    logic [31:0] value;
+    int target;
+    int dropped_before;
+    int feeding;
+    int applied_read [2];
+    bit applied_wrapped [2];
+    bit hold_reported [2];
+    string field_names [2] = '{"DROPPED", "REPLACED"};
+
+    note("300 dropped sets and 150 sets for each sleeping lane, which replace each other");
+    tap_percent = 100;
+    for (int i = 0; i < 300; i++) begin
+      queue_short_set(i % 2, 1 + i % 4);
+      queue_tap_set(i % 2, random_taps(60), 0);
+    end
+    while (tap_queue_data.size() > 0) reg_read(ADDRESS_TAP_EVENTS, value);
+    wait_taps_sent(100);
+
+    // Settled counts
+    wait_cycles(64);
+    reg_read(ADDRESS_TAP_EVENTS, value);
+    check_error_counts(value, sets_dropped, replaced_sets(), "with both lanes asleep");
+
+    note("both lanes take a set in every block until APPLIED0 and APPLIED1 pass 255, while more sets are dropped and replaced");
+    target = ERROR_COUNT_FULL + 2;
+    applied_read = '{0, 0};
+    applied_wrapped = '{0, 0};
+    hold_reported = '{0, 0};
+    write_ctrl(ACTIVE, ACTIVE);
+    wait_running(0, 400);
+    wait_running(1, 400);
+
+    // Feed both lanes and read the counts a few times a block
+    feeding = 2;
+    fork
+      begin
+        feed_sets(0, target);
+        feeding--;
+      end
+      begin
+        feed_sets(1, target);
+        feeding--;
+      end
+      while (feeding > 0) begin
+        reg_read(ADDRESS_TAP_EVENTS, value);
+        for (int field = 0; field < 2; field++) begin
+          if (value[8 * field +: 8] != 8'(ERROR_COUNT_FULL) && !hold_reported[field]) begin
+            fail($sformatf("%s reads %0d after more than %0d events, expected it to hold at %0d",
+                           field_names[field], value[8 * field +: 8], ERROR_COUNT_FULL, ERROR_COUNT_FULL));
+            hold_reported[field] = 1;
+          end
+        end
+        for (int lane = 0; lane < 2; lane++) begin
+          if (value[16 + 8 * lane +: 8] < applied_read[lane]) applied_wrapped[lane] = 1;
+          applied_read[lane] = value[16 + 8 * lane +: 8];
+        end
+        wait_cycles($urandom_range(1600, 800));
+      end
+    join
+
+    // Settled counts with both lanes asleep
+    drain_lanes(6);
+    wait_cycles(64);
+    reg_read(ADDRESS_TAP_EVENTS, value);
+    check_error_counts(value, sets_dropped, replaced_sets(), "after the blocks");
+    for (int lane = 0; lane < 2; lane++) begin
+      if (value[16 + 8 * lane +: 8] != 8'(sets_applied[lane])) begin
+        fail($sformatf("APPLIED%0d reads %0d after %0d applied sets, expected %0d", lane, value[16 + 8 * lane +: 8], sets_applied[lane],
+                       sets_applied[lane] % 256));
+      end
+      if (!applied_wrapped[lane]) fail($sformatf("APPLIED%0d was never read wrapping past 255", lane));
+      note($sformatf("%s applied %0d sets, APPLIED%0d reads %0d", lane_name(lane), sets_applied[lane], lane, value[16 + 8 * lane +: 8]));
+    end
+    reg_read(ADDRESS_REVISION, value);
+
+    note("a core reset clears the held counts, which then count again");
+    @(negedge core_clk);
+    #(core_period * 0.37);
+    core_rst_n = 0;
+    #(core_period * 8);
+    core_rst_n = 1;
+    wait_cycles(64);
+    reg_read(ADDRESS_TAP_EVENTS, value);
+    if (value != 0) fail($sformatf("TAP_EVENTS reads %08h after the core reset, expected 0", value));
+
+    // Count again from zero
+    dropped_before = sets_dropped;
+    for (int i = 0; i < 3; i++) queue_short_set(0, 1 + i);
+    for (int i = 0; i < 5; i++) queue_tap_set(1, random_taps(60), 0);
+    while (tap_queue_data.size() > 0) reg_read(ADDRESS_TAP_EVENTS, value);
+    wait_taps_sent(100);
+    wait_cycles(64);
+    reg_read(ADDRESS_TAP_EVENTS, value);
+    check_error_counts(value, sets_dropped - dropped_before, replaced_sets(), "after the core reset");
+    if (value[31:16] != 0) fail($sformatf("APPLIED0 and APPLIED1 read %0d and %0d with both lanes asleep since the core reset", value[23:16], value[31:24]));
   endtask
 
   // Lane 0 requests timed against its decision points
@@ -2588,6 +2734,7 @@
     reg_phase = 3.217;
     void'($urandom(seed));
     workload_run = (test_name == "workload");
+    watchdog_ns = (test_name == "taplink") ? 3.0e6 : 2.0e6;
     verbose = $test$plusargs("verbose");
     build_tables();
     read_cases();
@@ -2600,8 +2747,8 @@
         forever #(reg_period / 2.0) reg_clk = ~reg_clk;
       end
       begin
-        #(2.0e6);
-        $display("BENCH FAIL: watchdog at 2 ms");
+        #(watchdog_ns);
+        $display("BENCH FAIL: watchdog at %0.1f ms", watchdog_ns * 1.0e-6);
         $finish;
       end
       begin
