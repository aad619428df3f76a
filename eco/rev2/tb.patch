Revision 2 of the testbench, applied with patch -p1 to a copy of tb/ after
the model's patch. The ring run checks the new ID and takes the flagged
count past 0xFFFF.

--- a/tb/svb_tb.sv
+++ b/tb/svb_tb.sv
@@ -37,7 +37,8 @@
   } seen_view_t;
 
   localparam logic [3:0] RING_NODE = 4'd2;
-  localparam int unsigned ID_VALUE = 32'h5356_4201;
+  localparam int STATUS_SETTLE = 100;
+  localparam int FLAGGED_HELD = 300;
 
   // DUT PORTS
 
@@ -1595,6 +1596,7 @@
 
     // reset values
     ring_expect(0, ID_VALUE, "ID");
+    ring_expect(0, 32'h5356_4202, "ID of revision 2");
     ring_expect(1, 32'h1, "CTRL");
     ring_expect(2, 32'h400, "MAX_LENGTH");
     ring_expect(3, 32'h0, "INDEX_BASE");
@@ -1667,7 +1669,7 @@
     if (value[15:0] !== 16'(model.columns_completed) || value[31:16] !== 16'(model.strings_rejected))
       bench_fail($sformatf("STATUS %h, expected %0d columns and %0d rejected", value, model.columns_completed, model.strings_rejected));
     ring_read(5, value);
-    if (value[31:16] !== 16'(model.gather_flagged) ||
+    if (value[31:16] !== 16'(model.gather_status_word() >> 16) ||
         (value[15:0] !== 16'(model.gather_views) && value[15:0] !== 16'(model.gather_views - model.gather_flagged)))
       bench_fail($sformatf("GATHER_STATUS %h, expected %0d views of which %0d flagged", value, model.gather_views, model.gather_flagged));
 
@@ -1678,6 +1680,59 @@
     end
     repeat (12) @(posedge clk_ring);
     $display("ring: %0d packets checked", ring_packets_checked);
+
+    test_flagged_count();
+  endtask
+
+  // FLAGGED COUNT
+
+  // Views longer than the column's limit are flagged at the look-up and take
+  // one cycle each, which is the quickest way past 65,535 flagged views.
+  task automatic send_flagged_views(int count, string what);
+    logic [127:0] views[$];
+    longint flagged_before;
+
+    flagged_before = model.gather_flagged;
+    repeat (count) views.push_back(make_view(1025, 0, 0, 0));
+    queue_gather(views);
+    wait_idle(count + 1000, what);
+    if (model.gather_flagged - flagged_before != count)
+      bench_fail($sformatf("cycle %0d: %s: %0d of %0d views over the limit flagged", cycle, what,
+                           model.gather_flagged - flagged_before, count));
+  endtask
+
+  // The counts reach the register through the fetch handshake, so a read
+  // waits for two fetches after the last view has left.
+  task automatic read_gather_status(output logic [31:0] value);
+    cycles(STATUS_SETTLE);
+    ring_read(5, value);
+  endtask
+
+  task automatic expect_gather_status(logic [31:0] value, string what);
+    if (value[31:16] !== FLAGGED_MAX)
+      bench_fail($sformatf("cycle %0d: flagged count %s: GATHER_STATUS[31:16] reads %h, expected %h",
+                           cycle, what, value[31:16], FLAGGED_MAX));
+    if (value[15:0] !== 16'(model.gather_views))
+      bench_fail($sformatf("cycle %0d: gathered count after %0d views: GATHER_STATUS[15:0] reads %h, expected %h",
+                           cycle, model.gather_views, value[15:0], 16'(model.gather_views)));
+  endtask
+
+  task automatic test_flagged_count();
+    logic [31:0] value;
+
+    send_flagged_views(FLAGGED_MAX + 1 - int'(model.gather_flagged), "views up to 65,536 flagged");
+    read_gather_status(value);
+    expect_gather_status(value, "after 65,536 flagged views");
+
+    send_flagged_views(FLAGGED_HELD, "views past 65,536 flagged");
+    read_gather_status(value);
+    expect_gather_status(value, $sformatf("held over %0d more flagged views", FLAGGED_HELD));
+    $display("flagged count: %0d views gathered, %0d flagged, GATHER_STATUS %h", model.gather_views, model.gather_flagged, value);
+
+    core_reset_pulse(3, '{});
+    read_gather_status(value);
+    if (value !== 32'h0)
+      bench_fail($sformatf("cycle %0d: flagged count after a core reset: GATHER_STATUS reads %h, expected 0", cycle, value));
   endtask
 
   // TEST: MEMORY BIST
@@ -1912,7 +1967,7 @@
       "resets": cycle_limit = 14000;
       "rollover": cycle_limit = 24000;
       "pacing": cycle_limit = 16000;
-      "ring": cycle_limit = 12000;
+      "ring": cycle_limit = 80000;
       "mbist": cycle_limit = 40000;
       "random": cycle_limit = 16000;
       "partial_word": cycle_limit = 12000;
