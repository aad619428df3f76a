Revision 2 of the block's RTL, applied with patch -p1 to a copy of rtl/.
The ID register reads 0x5356_4202, and the views-flagged count of
GATHER_STATUS saturates at 0xFFFF until a core reset.

--- a/rtl/svb_config_fetch.sv
+++ b/rtl/svb_config_fetch.sv
@@ -46,6 +46,8 @@
   );
 
   // STATUS COUNTERS
+  // The flagged count is an error count: it stops at its largest value and
+  // holds there until a core reset. The others count modulo 2^16.
   logic [15:0] columns_completed;
   logic [15:0] strings_rejected;
   logic [15:0] views_gathered;
@@ -61,7 +63,8 @@
       columns_completed <= columns_completed + 16'(column_completed);
       strings_rejected <= strings_rejected + 16'(rejected_views);
       views_gathered <= views_gathered + 16'(view_gathered);
-      views_flagged <= views_flagged + 16'(view_flagged);
+      if (views_flagged != 16'hffff)
+        views_flagged <= views_flagged + 16'(view_flagged);
     end
   end
 
--- a/rtl/svb_ring_node.sv
+++ b/rtl/svb_ring_node.sv
@@ -31,7 +31,7 @@
 );
 
   localparam logic [3:0]  NODE_ID = 4'd2;
-  localparam logic [31:0] ID_VALUE = 32'h5356_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5356_4202;
   localparam logic [5:0]  ADDRESS_ID = 6'h00;
   localparam logic [5:0]  ADDRESS_CTRL = 6'h01;
   localparam logic [5:0]  ADDRESS_MAX_LENGTH = 6'h02;
