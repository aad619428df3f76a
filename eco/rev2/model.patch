Revision 2 of the reference model, applied with patch -p1 to a copy of tb/.
The ID register reads 0x5356_4202, and the views-flagged count of
GATHER_STATUS holds at 0xFFFF until a core reset.

--- a/tb/svb_model.sv
+++ b/tb/svb_model.sv
@@ -9,6 +9,10 @@
   localparam int unsigned INDEX_LIMIT = 1 << 18;
   localparam int unsigned EMPTY_LIST_MAX = 8;
 
+  // REGISTERS
+  localparam logic [31:0] ID_VALUE = 32'h5356_4202;
+  localparam logic [15:0] FLAGGED_MAX = 16'hffff;
+
   // Lag allowed between the host stream and the index count of the allocator
   localparam int unsigned ALLOCATOR_LAG = 16;
 
@@ -207,6 +211,14 @@
       config_now = new();
     endfunction
 
+    // The flagged count is an error count and holds at FLAGGED_MAX until a
+    // core reset. The gathered count takes flagged views too and wraps.
+    function logic [31:0] gather_status_word();
+      logic [15:0] flagged;
+      flagged = gather_flagged >= FLAGGED_MAX ? FLAGGED_MAX : 16'(gather_flagged);
+      return {flagged, 16'(gather_views)};
+    endfunction
+
     function void ring_written(int unsigned address, int unsigned value);
       case (address)
         1: config_now.enable = value[0];
