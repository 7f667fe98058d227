diff -ruN a/rtl/top_ahb.sv b/rtl/top_ahb.sv
--- a/rtl/top_ahb.sv
+++ b/rtl/top_ahb.sv
@@ -52,8 +52,8 @@
   localparam logic [31:0] ID_VALUE = 32'h4D50_4353;
 
   // Interrupt bit positions
-  // Bits [3:0] stay free for a per-port alignment-lost flag and its enable.
-  localparam int INT_LOWEST = 4;
+  localparam int INT_LOWEST = 0;
+  localparam int INT_ALIGNMENT_LOST = 0;
   localparam int INT_UNCORRECTABLE = 4;
   localparam int INT_FRAME_DROPPED = 8;
 
@@ -93,6 +93,9 @@
   logic [11:INT_LOWEST] int_enable;
   logic [11:INT_LOWEST] int_events;
   logic [11:INT_LOWEST] int_clear;
+  logic [3:0]  aligned_delayed;
+  logic [3:0]  aligned_seen;
+  logic [3:0]  alignment_lost;
   logic [31:0] read_value;
 
   // Decode the address phase
@@ -229,8 +232,25 @@
     end
   end
 
+  // Delay the alignment one stage behind the core reset state
+  // A core reset clears the alignment and the running state at one core edge,
+  // and their synchronizers can resolve a cycle apart, so a fall is taken a
+  // cycle late, when the running state has fallen with it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      aligned_delayed <= '0;
+      aligned_seen <= '0;
+    end else begin
+      aligned_delayed <= status_aligned;
+      aligned_seen <= aligned_delayed;
+    end
+  end
+
+  assign alignment_lost = aligned_seen & ~aligned_delayed & {4{core_running}};
+
   // Set and clear interrupt flags
   // A new event wins over a write of one to the same flag.
+  assign int_events[INT_ALIGNMENT_LOST +: 4] = alignment_lost;
   assign int_events[INT_UNCORRECTABLE +: 4] = event_uncorrectable;
   assign int_events[INT_FRAME_DROPPED +: 4] = event_frame_dropped;
   assign int_clear = (write_strobe & (data_address == OFFSET_INT_STATUS[11:2])) ? hwdata[11:INT_LOWEST] : '0;
diff -ruN a/rtl/top_status_cdc.sv b/rtl/top_status_cdc.sv
--- a/rtl/top_status_cdc.sv
+++ b/rtl/top_status_cdc.sv
@@ -37,11 +37,14 @@
   logic [7:0]  toggle_edge;
 
   // Register lock and alignment before the crossing
+  // Hold alignment at 0 while a port is in reset. A core reset clears this
+  // register for one cycle only, and the port's own sts_aligned falls three
+  // cycles later, when the fabric can already see the core running again.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       port_status <= '0;
     end else begin
-      port_status <= {aligned, lane_locked};
+      port_status <= {aligned & port_rst_n, lane_locked};
     end
   end
 
