--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -1794,6 +1794,20 @@
     reg_write(ADDR_PORT_RESET, 32'h0);
   endtask
 
+  // Hold ports in reset for 16 fabric cycles and release them
+  task automatic pulse_port_reset(input logic [3:0] mask);
+    hold_ports(mask);
+    reg_write(ADDR_PORT_RESET, 32'(mask));
+    wait_fabric(16);
+    for (int p = 0; p < 4; p++) begin
+      if (mask[p]) begin
+        port_held[p] = 1'b0;
+        synced[p] = 1'b0;
+      end
+    end
+    reg_write(ADDR_PORT_RESET, 32'h0);
+  endtask
+
   // Reset both domains, program the fabric, then release the core
   task automatic bring_up(input int spacing, input bit rate_match);
     for (int p = 0; p < 4; p++) begin
@@ -2103,8 +2117,10 @@
     reg_expect(ADDR_RM_CTRL, 32'h0, "RM_CTRL cleared");
     reg_write(ADDR_RM_CTRL, 32'hFFFF_FFFF);
     reg_expect(ADDR_RM_CTRL, 32'h1, "RM_CTRL width");
+    reg_write(ADDR_INT_ENABLE, 32'h0000_000F);
+    reg_expect(ADDR_INT_ENABLE, 32'h0000_000F, "INT_ENABLE alignment-lost enables");
     reg_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
-    reg_expect(ADDR_INT_ENABLE, 32'h0000_0FF0, "INT_ENABLE width");
+    reg_expect(ADDR_INT_ENABLE, 32'h0000_0FFF, "INT_ENABLE width");
     if (irq !== 1'b0) begin
       fail("irq set with INT_STATUS clear");
     end
@@ -2518,6 +2534,15 @@
     reg_write(ADDR_INT_STATUS, flag);
   endtask
 
+  // Damage three markers in a row on one lane of a port, which costs the port its
+  // alignment, and wait until PORT_STATUS shows the loss
+  task automatic lose_alignment(input int port, input int lane);
+    check_mode[port] = CHECK_LENIENT;
+    expect_alignment_loss(4'b0001 << port);
+    marker_damage[4 * port + lane] = 3;
+    wait_alignment_lost(4'b0001 << port, 1200, $sformatf("damaged markers on port %0d", port));
+  endtask
+
   // INT_STATUS, INT_ENABLE and irq, and events against W1C writes
   task automatic run_interrupts();
     logic [31:0] value;
@@ -2527,6 +2552,7 @@
     longint unsigned dropped;
     int kept;
     int cleared;
+    int lost_before;
 
     bring_up(8, 1'b1);
     for (int p = 0; p < 4; p++) begin
@@ -2634,6 +2660,45 @@
       held_drop_trial(p);
     end
     reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the held drops");
+
+    // Alignment lost on each port in turn, its interrupt disabled
+    // Frames cut by the losses are no drops, so port 1 keeps the count of frames
+    // it lost before them.
+    $display("alignment lost on each port with the enables clear");
+    lost_before = lost_frames[1];
+    irq_seen = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      lose_alignment(p, 3 - p);
+      wait_fabric(3);
+      reg_expect(ADDR_INT_STATUS, (32'h2 << p) - 32'h1, $sformatf("INT_STATUS after port %0d lost alignment", p));
+    end
+    if (irq_seen) fail("irq rose with the alignment-lost flags set and their enables clear");
+
+    // Each flag raises irq once enabled, and a write of one clears that flag alone
+    for (int p = 0; p < 4; p++) begin
+      reg_write(ADDR_INT_ENABLE, 32'h1 << p);
+      wait_fabric(2);
+      if (irq !== 1'b1) fail($sformatf("irq low with the alignment-lost flag of port %0d enabled", p));
+      reg_write(ADDR_INT_STATUS, 32'h1 << p);
+      reg_expect(ADDR_INT_STATUS, (32'hE << p) & 32'hF, $sformatf("INT_STATUS after clearing the flag of port %0d", p));
+      wait_fabric(1);
+      if (irq !== 1'b0) fail($sformatf("irq high after clearing the alignment-lost flag of port %0d", p));
+    end
+
+    // Realignment sets no flag
+    reg_write(ADDR_INT_ENABLE, 32'h0000_000F);
+    irq_seen = 1'b0;
+    wait_aligned(4'hF, 8000);
+    wait_core(600);
+    for (int p = 0; p < 4; p++) begin
+      check_mode[p] = CHECK_STRICT;
+    end
+    wait_core(600);
+    expect_local_faults(4'hF, "damaged markers");
+    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the ports aligned again");
+    if (irq_seen) fail("irq rose as the ports aligned again");
+    reg_write(ADDR_INT_ENABLE, 32'h0);
+    lost_frames[1] = lost_before;
     drain_all(1'b0, 300, "interrupts");
 
     // Every frame that lost blocks in the stall counts once
@@ -2659,7 +2724,12 @@
     wait_core(500);
     counter_expect(16 * 3 + CNT_UNCORRECTABLE, 2, "port 3 uncorrectable before the reset");
     reg_write(ADDR_SCRATCH, 32'h5EED_1234);
-    reg_write(ADDR_INT_ENABLE, 32'h0000_0080);
+
+    // Set the alignment-lost flag of port 0. The core reset then takes the
+    // other ports down while they are aligned, and port 0 while it aligns again.
+    pulse_port_reset(4'h1);
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0081, "INT_STATUS after a port 0 reset");
+    reg_write(ADDR_INT_ENABLE, 32'h0000_0081);
     wait_fabric(2);
     if (irq !== 1'b1) fail("irq low before the core reset");
 
@@ -2686,7 +2756,8 @@
     reg_expect(ADDR_SCRATCH, 32'h5EED_1234, "SCRATCH in core reset");
     reg_expect(ADDR_AM_SPACING, 32'd8, "AM_SPACING in core reset");
     reg_expect(ADDR_PORT_STATUS, 32'h2020_2020, "PORT_STATUS in core reset");
-    reg_expect(ADDR_INT_STATUS, 32'h0000_0080, "INT_STATUS in core reset");
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0081, "INT_STATUS in core reset");
+    reg_expect(ADDR_INT_ENABLE, 32'h0000_0081, "INT_ENABLE in core reset");
     if (irq !== 1'b1) fail("irq low during the core reset");
 
     // A spacing written now must reach the ports after the reset
@@ -2703,6 +2774,8 @@
     transfers.delete();
     transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 * 3 + CNT_UNCORRECTABLE)), 32'h0));
     transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
+    transfers.push_back(make_transfer(1'b0, ADDR_INT_STATUS, 32'h0));
+    transfers.push_back(make_transfer(1'b0, ADDR_INT_ENABLE, 32'h0));
     @(negedge clk_fabric);
     rst_core_n = 1'b1;
     for (int p = 0; p < 4; p++) begin
@@ -2714,12 +2787,16 @@
     if (transfers[1].error || transfers[1].rdata !== 32'h5EED_1234) begin
       fail($sformatf("SCRATCH after the core reset reads %h", transfers[1].rdata));
     end
+    if (transfers[2].error || transfers[2].rdata !== 32'h0000_0081 || transfers[3].rdata !== 32'h0000_0081) begin
+      fail($sformatf("INT_STATUS and INT_ENABLE after the core reset read %h and %h", transfers[2].rdata,
+                     transfers[3].rdata));
+    end
 
     // Counters start clear and ports relock with the programmed spacing
     wait_core_ready(200);
     counter_expect(16 * 3 + CNT_UNCORRECTABLE, 0, "port 3 uncorrectable after the core reset");
     wait_aligned(4'hF, 4000);
-    reg_expect(ADDR_INT_STATUS, 32'h0000_0080, "INT_STATUS after the core reset");
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0081, "INT_STATUS after the core reset");
     wait_core(1200);
     drain_all(1'b0, 300, "core reset");
     for (int p = 0; p < 4; p++) begin
@@ -2727,6 +2804,20 @@
         fail($sformatf("port %0d sent %0d markers after the core reset", p, out_markers[p]));
       end
     end
+
+    // One-cycle core resets with every port aligned, at four phases of the
+    // fabric clock, set no alignment-lost flag
+    $display("one-cycle core resets with the ports aligned");
+    for (int i = 0; i < 4; i++) begin
+      @(negedge clk_fabric);
+      wait_core(i);
+      @(negedge clk_core);
+      pulse_core_reset(1);
+      wait_core_ready(200);
+      reg_expect(ADDR_INT_STATUS, 32'h0000_0081, $sformatf("INT_STATUS after one-cycle core reset %0d", i));
+      wait_aligned(4'hF, 4000);
+    end
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0081, "INT_STATUS after the one-cycle core resets");
     report_ports();
 
     // Short pulses against the fabric clock
@@ -2749,7 +2840,12 @@
     wait_core(500);
     counter_expect(16 + CNT_UNCORRECTABLE, 3, "port 1 uncorrectable");
     reg_write(ADDR_SCRATCH, 32'hCAFE_0001);
-    reg_write(ADDR_INT_ENABLE, 32'h0000_0020);
+
+    // Set the alignment-lost flag of port 3 and let it align again
+    pulse_port_reset(4'h8);
+    wait_aligned(4'hF, 4000);
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0028, "INT_STATUS before the fabric reset");
+    reg_write(ADDR_INT_ENABLE, 32'h0000_0028);
     wait_fabric(2);
     if (irq !== 1'b1) fail("irq low before the fabric reset");
 
@@ -2772,6 +2868,8 @@
     transfers.delete();
     transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 + CNT_UNCORRECTABLE)), 32'h0));
     transfers.push_back(make_transfer(1'b0, ADDR_COUNTER + 12'(8 * (16 + CNT_UNCORRECTABLE) + 4), 32'h0));
+    transfers.push_back(make_transfer(1'b0, ADDR_INT_STATUS, 32'h0));
+    transfers.push_back(make_transfer(1'b0, ADDR_INT_ENABLE, 32'h0));
     @(negedge clk_fabric);
     rst_fabric_n = 1'b1;
     for (int p = 0; p < 4; p++) begin
@@ -2784,13 +2882,22 @@
                      transfers[1].rdata, transfers[0].rdata, response_name(transfers[0].error),
                      transfers[0].waits));
     end
+    if (transfers[2].error || transfers[2].rdata !== 32'h0 || transfers[3].error || transfers[3].rdata !== 32'h0) begin
+      fail($sformatf("INT_STATUS and INT_ENABLE after the fabric reset read %h and %h", transfers[2].rdata,
+                     transfers[3].rdata));
+    end
     reg_write(ADDR_AM_SPACING, 32'd8);
+
+    // Every port stayed aligned through the fabric reset, so no flag is set
+    // until PORT_RESET takes each port down, which sets every flag
+    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the fabric reset");
     restart_ports();
     reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after the fabric reset");
     reg_expect(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE after the fabric reset");
-    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the fabric reset");
+    reg_expect(ADDR_INT_STATUS, 32'h0000_000F, "INT_STATUS after PORT_RESET");
     reg_expect(ADDR_RM_CTRL, 32'h1, "RM_CTRL after the fabric reset");
     if (irq !== 1'b0) fail("irq high after the fabric reset");
+    reg_write(ADDR_INT_STATUS, 32'h0000_000F);
 
     // Ports run on; check strictly again once realigned
     wait_core(2500);
@@ -2802,6 +2909,7 @@
     end
     wait_core(1500);
     drain_all(1'b0, 300, "fabric reset");
+    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the ports aligned again");
     report_ports();
   endtask
 
@@ -2832,18 +2940,21 @@
       transfers.push_back(make_transfer(1'b1, ADDR_SCRATCH, pattern));
       transfers.push_back(make_transfer(1'b0, ADDR_SCRATCH, 32'h0));
       transfers.push_back(make_transfer(1'b0, ADDR_INT_ENABLE, 32'h0));
+      transfers.push_back(make_transfer(1'b0, ADDR_INT_STATUS, 32'h0));
       @(negedge clk_fabric);
       rst_fabric_n = 1'b1;
       run_queue(1'b1);
-      for (int t = 0; t < 5; t++) begin
+      for (int t = 0; t < 6; t++) begin
         if (transfers[t].error) fail($sformatf("release %0d: transfer %0d answered ERROR", i, t));
       end
-      if (transfers[1].rdata !== 32'd8 || transfers[3].rdata !== pattern || transfers[4].rdata !== 32'h0) begin
-        fail($sformatf("release %0d: read back %h %h %h", i, transfers[1].rdata, transfers[3].rdata,
-                       transfers[4].rdata));
+      if (transfers[1].rdata !== 32'd8 || transfers[3].rdata !== pattern || transfers[4].rdata !== 32'h0 ||
+          transfers[5].rdata !== 32'h0) begin
+        fail($sformatf("release %0d: read back %h %h %h %h", i, transfers[1].rdata, transfers[3].rdata,
+                       transfers[4].rdata, transfers[5].rdata));
       end
       wait_fabric(30 + 7 * i);
     end
+    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the releases");
 
     // The spacing written at release must be the one the ports keep
     $display("ports after the releases");
@@ -2865,9 +2976,123 @@
     report_ports();
   endtask
 
+  // Outcomes of a write of one against the fall of alignment
+  int  race_kept = 0;
+  int  race_early = 0;
+  int  race_cleared = 0;
+
+  // Hold every port with PORT_RESET, read PORT_STATUS in each of the next cycles
+  // up to the slot, write one to the alignment-lost flags in the cycle after it,
+  // then read INT_STATUS in each cycle
+  // The fall of port p is seen in cycle t, the first that reads its aligned bit
+  // at 0. A write in cycle t+1 or earlier leaves the flag set, and a write in
+  // cycle t+2 or later clears it.
+  task automatic alignment_race(input int slot);
+    longint     period_ps;
+    longint     offset_ps;
+    int         fall;
+    int         write_cycle;
+    int         first_set;
+    int         last;
+    bit         expect_set;
+    logic [31:0] value;
+    string      label;
+    string      outcome;
+
+    hold_ports(4'hF);
+    transfers.delete();
+    transfers.push_back(make_transfer(1'b1, ADDR_PORT_RESET, 32'hF));
+    for (int i = 0; i < slot; i++) begin
+      transfers.push_back(make_transfer(1'b0, ADDR_PORT_STATUS, 32'h0));
+    end
+    transfers.push_back(make_transfer(1'b1, ADDR_INT_STATUS, 32'hF));
+    for (int i = 0; i < 6; i++) begin
+      transfers.push_back(make_transfer(1'b0, ADDR_INT_STATUS, 32'h0));
+    end
+    last = transfers.size();
+    transfers.push_back(make_transfer(1'b0, ADDR_INT_STATUS, 32'h0));
+    transfers[last].idle_before = 8;
+    run_queue(1'b0);
+    value = transfers[last].rdata;
+
+    // Data phases must follow one another in consecutive cycles
+    period_ps = longint'(fabric_period_ns * 1000.0);
+    for (int i = 0; i < last; i++) begin
+      offset_ps = transfers[i].ended_ps - transfers[0].ended_ps;
+      if (transfers[i].error || transfers[i].waits != 0 || offset_ps != longint'(i) * period_ps) begin
+        fail($sformatf("slot %0d: transfer %0d not in data-phase cycle %0d", slot, i, i));
+      end
+    end
+    write_cycle = slot + 1;
+    outcome = "";
+
+    for (int p = 0; p < 4; p++) begin
+      label = $sformatf("slot %0d, port %0d", slot, p);
+      if (transfers[1].rdata[8 * p + 4] !== 1'b1) begin
+        fail($sformatf("%s: not aligned before PORT_RESET acted", label));
+        continue;
+      end
+      fall = -1;
+      for (int i = 2; i <= slot && fall < 0; i++) begin
+        if (transfers[i].rdata[8 * p + 4] === 1'b0) fall = i;
+      end
+      first_set = -1;
+      for (int i = write_cycle + 1; i < last && first_set < 0; i++) begin
+        if (transfers[i].rdata[p] === 1'b1) first_set = i;
+      end
+
+      // Fall seen before the write: kept only for a write in cycle t+1
+      if (fall >= 0) begin
+        expect_set = (write_cycle == fall + 1);
+        if (expect_set) race_kept++;
+        else race_cleared++;
+        for (int i = write_cycle + 1; i < last; i++) begin
+          if (transfers[i].rdata[p] !== expect_set) begin
+            fail($sformatf("%s: fall in cycle %0d, write of one in cycle %0d, flag reads %0d in cycle %0d",
+                           label, fall, write_cycle, transfers[i].rdata[p], i));
+            break;
+          end
+        end
+      end else begin
+        // Fall after the write: the flag reads 0 up to cycle t+1 and 1 from t+2
+        expect_set = 1'b1;
+        race_early++;
+        if (first_set >= 0 && first_set < write_cycle + 2) begin
+          fail($sformatf("%s: still aligned in cycle %0d, flag already set in cycle %0d", label, slot, first_set));
+        end
+        for (int i = first_set + 1; first_set >= 0 && i < last; i++) begin
+          if (transfers[i].rdata[p] !== 1'b1) begin
+            fail($sformatf("%s: flag set in cycle %0d reads 0 in cycle %0d", label, first_set, i));
+            break;
+          end
+        end
+      end
+      if (value[p] !== expect_set) begin
+        fail($sformatf("%s: fall %0s, write of one in cycle %0d, INT_STATUS %h afterwards", label,
+                       (fall >= 0) ? $sformatf("in cycle %0d", fall) : "after the write", write_cycle, value));
+      end
+      outcome = {outcome, $sformatf(", port %0d fall %0s flag %0d", p, (fall >= 0) ? $sformatf("in cycle %0d", fall) : "later",
+                                    value[p])};
+    end
+    $display("write of one in cycle %0d%s", write_cycle, outcome);
+
+    // Release the ports, clear the flags and wait for alignment
+    for (int p = 0; p < 4; p++) begin
+      port_held[p] = 1'b0;
+      synced[p] = 1'b0;
+    end
+    transfers.delete();
+    transfers.push_back(make_transfer(1'b1, ADDR_PORT_RESET, 32'h0));
+    transfers.push_back(make_transfer(1'b1, ADDR_INT_STATUS, 32'hF));
+    run_queue(1'b0);
+    wait_aligned(4'hF, 4000);
+    reg_expect(ADDR_INT_STATUS, 32'h0, $sformatf("slot %0d: INT_STATUS after the ports aligned again", slot));
+  endtask
+
   // PORT_RESET in mid-traffic, then a new spacing taken on leaving reset
   task automatic run_port_reset();
     logic [31:0] status;
+    realtime     entered;
 
     bring_up(8, 1'b1);
     for (int p = 0; p < 4; p++) begin
@@ -2877,6 +3102,14 @@
     wait_aligned(4'hF, 4000);
     wait_core(600);
 
+    // Set another flag with its enable clear, and enable the alignment-lost
+    // flags of ports 0, 1 and 3
+    send_uncorrectable(1, entered);
+    wait_core(400);
+    reg_write(ADDR_INT_ENABLE, 32'h0000_000B);
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0020, "INT_STATUS before the port reset");
+    irq_seen = 1'b0;
+
     // Hold port 2 alone
     $display("port 2 held in reset");
     hold_ports(4'b0100);
@@ -2886,17 +3119,46 @@
     if (status[23:16] !== 8'h20 || status[4] !== 1'b1 || status[12] !== 1'b1 || status[28] !== 1'b1) begin
       fail($sformatf("PORT_STATUS %h with port 2 held", status));
     end
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0024, "INT_STATUS with port 2 held");
+    reg_expect(ADDR_INT_ENABLE, 32'h0000_000B, "INT_ENABLE with port 2 held");
     wait_core(600);
+
+    // Release it and clear its flag in the first cycle after
     port_held[2] = 1'b0;
-    reg_write(ADDR_PORT_RESET, 32'h0);
+    transfers.delete();
+    transfers.push_back(make_transfer(1'b1, ADDR_PORT_RESET, 32'h0));
+    transfers.push_back(make_transfer(1'b1, ADDR_INT_STATUS, 32'h4));
+    transfers.push_back(make_transfer(1'b0, ADDR_INT_STATUS, 32'h0));
+    run_queue(1'b0);
+    if (transfers[1].error || transfers[2].error || transfers[2].rdata !== 32'h0000_0020) begin
+      fail($sformatf("INT_STATUS %h right after port 2 left reset and its flag was cleared", transfers[2].rdata));
+    end
     wait_aligned(4'hF, 4000);
     wait_core(800);
+    reg_expect(ADDR_INT_STATUS, 32'h0000_0020, "INT_STATUS after port 2 aligned again");
+    if (irq_seen) fail("irq rose for the disabled flag of port 2");
+    reg_write(ADDR_INT_STATUS, 32'h0000_0020);
+
+    // A write of one against the fall that sets the flag, at seven slots
+    $display("alignment-lost flags against writes of one");
+    reg_write(ADDR_INT_ENABLE, 32'h0);
+    for (int slot = 1; slot <= 7; slot++) begin
+      alignment_race(slot);
+    end
+    $display("writes of one against the fall: flag kept %0d times in the cycle after the fall, set after an earlier write %0d times, cleared %0d times",
+             race_kept, race_early, race_cleared);
+    if (race_kept == 0 || race_early == 0 || race_cleared == 0) begin
+      fail("writes of one did not meet the fall in every case");
+    end
 
     // Change the spacing while every port is held
     $display("new spacing during port reset");
+    reg_write(ADDR_INT_ENABLE, 32'h0000_000B);
     hold_ports(4'hF);
     reg_write(ADDR_PORT_RESET, 32'hF);
     wait_fabric(30);
+    reg_expect(ADDR_INT_STATUS, 32'h0000_000F, "INT_STATUS with every port held");
+    if (irq !== 1'b1) fail("irq low with every port held and three flags enabled");
     reg_write(ADDR_AM_SPACING, 32'd12);
     for (int p = 0; p < 4; p++) begin
       gen_spacing[p] = 12;
@@ -2909,9 +3171,12 @@
       port_held[p] = 1'b0;
     end
     reg_write(ADDR_PORT_RESET, 32'h0);
+    reg_write(ADDR_INT_STATUS, 32'h0000_000F);
+    reg_write(ADDR_INT_ENABLE, 32'h0);
     wait_aligned(4'hF, 6000);
     wait_core(1500);
     drain_all(1'b0, 300, "port reset");
+    reg_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after the new spacing");
     for (int p = 0; p < 4; p++) begin
       counter_expect(16 * p + CNT_SKEW, 0, "skew errors");
     end
@@ -3949,6 +4214,9 @@
     status_high_min = 1000;
     trials_done = 0;
     relock_worst = 0;
+    race_kept = 0;
+    race_early = 0;
+    race_cleared = 0;
     pulse_started = 0.0;
     pulse_core_phase = 0.0;
     $display("run %s, seed %0d", test_name, seed);
