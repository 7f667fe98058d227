diff -ruN a/rtl/rm_compactor.sv b/rtl/rm_compactor.sv
--- a/rtl/rm_compactor.sv
+++ b/rtl/rm_compactor.sv
@@ -60,9 +60,10 @@
   // Delete idle blocks whose successor is in view
   // The tail waits for the next entry so that its successor is known, and a
   // deletion is taken only while at least four blocks stay queued or on their
-  // way, because the RAM needs two cycles to refill the head.
-  assign delete_tail = landing && delete_enable && tail_idle && kept != '0 && spare != '0;
-  assign delete_first = landing && delete_enable && arriving_idle[0] && spare > {3'b000, delete_tail};
+  // way, because the RAM needs two cycles to refill the head. An idle block
+  // followed by a start block is not deleted.
+  assign delete_tail = landing && delete_enable && tail_idle && !arriving[0].frame[0] && kept != '0 && spare != '0;
+  assign delete_first = landing && delete_enable && arriving_idle[0] && !arriving[1].frame[0] && spare > {3'b000, delete_tail};
 
   // Append the arriving entry behind the surviving blocks
   assign base = kept - {3'b000, delete_tail};
diff -ruN a/model/port.py b/model/port.py
--- a/model/port.py
+++ b/model/port.py
@@ -132,10 +132,12 @@
                 return self._send(self.fill())
             self.filling = False
 
-        # Delete idle blocks at the head while the FIFO is high
+        # Delete idle blocks at the head while the FIFO is high, keeping one
+        # that a start block follows
         deleted = 0
         while (self.enable and deleted < 2 and self.level() > HIGH_LEVEL
-               and len(self.fifo) > 1 and blocks.is_idle(self.fifo[0])):
+               and len(self.fifo) > 1 and blocks.is_idle(self.fifo[0])
+               and not blocks.is_start(self.fifo[1])):
             self.fifo.popleft()
             deleted += 1
 
