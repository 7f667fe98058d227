--- a/tb/pcs_port_tb.sv
+++ b/tb/pcs_port_tb.sv
@@ -361,6 +361,11 @@
   int          frames_left = -1;
   int          frame_end_pending = 0;
 
+  // Probe frames, each after a frame whose length puts the single idle block
+  // before the probe's start block in a chosen place of a FIFO entry
+  bit          probe_frames = 1'b0;
+  int          probe_place = 0;
+
   // One frame armed to start at codeword frame_codeword, with the receive rate
   // switched to frame_rate from that codeword
   bit          frame_armed = 1'b0;
@@ -382,6 +387,10 @@
       for (int i = 0; i < 8; i++) push_pending(BLOCK_IDLE, 0);
       return;
     end
+    if (probe_frames) begin
+      queue_probe();
+      return;
+    end
     gap = random_range(gap_min, gap_max);
     for (int i = 0; i < gap; i++) push_pending(BLOCK_IDLE, 0);
     if (random_range(0, 999) < ordered_set_permille) begin
@@ -466,6 +475,50 @@
     return index % effective_spacing() == 0;
   endfunction
 
+  // Place of a block in its FIFO entry: 0 first, 1 second, 2 second and last
+  // of its codeword
+  // Every codeword carries an even number of blocks, so the entries follow the
+  // codewords as long as no block is dropped before the FIFO.
+  function automatic int block_place(input int index);
+    int first;
+    int size;
+    int codeword;
+    first = 0;
+    codeword = 0;
+    size = is_marker_codeword(0) ? 60 : 80;
+    while (index >= first + size) begin
+      first += size;
+      codeword++;
+      size = is_marker_codeword(codeword) ? 60 : 80;
+    end
+    if (index - first == size - 1) return 2;
+    return (index - first) % 2;
+  endfunction
+
+  // Queue a gap of deletable idle blocks and a frame, with the gap sized so
+  // that the frame ends where the probe idle block must go, then that idle
+  // block and the probe frame
+  task automatic queue_probe();
+    int gap;
+    int blocks;
+    int index;
+    int length;
+    blocks = random_range(10, 24);
+    index = expected_count + blocks + 10;
+    while (block_place(index) != probe_place) index++;
+    gap = index - expected_count - blocks;
+    for (int i = 0; i < gap; i++) push_pending(BLOCK_IDLE, 0);
+    frames_made++;
+    length = 8 * (blocks - 2) + random_range(0, 7);
+    for (int i = 0; i < blocks; i++) push_pending(frame_block(frames_made, length, i), (i == 0) ? frames_made : 0);
+    push_pending(BLOCK_IDLE, 0);
+    frames_made++;
+    length = random_range(64, 200);
+    for (int i = 0; i <= length / 8 + 1; i++) push_pending(frame_block(frames_made, length, i), (i == 0) ? frames_made : 0);
+    frame_end_pending = pending_write;
+    probe_place = (probe_place + 1) % 3;
+  endtask
+
   // Add one symbol error unless the position is taken
   function automatic bit add_error(input int position, input logic [9:0] value);
     for (int i = 0; i < error_total; i++) begin
@@ -765,6 +818,8 @@
   logic [65:0] held_start;
   longint      held_start_time;
   bit          start_held = 1'b0;
+  logic [65:0] sent_last = '0;
+  logic [65:0] sent_before_start = '0;
   int     expected_pointer = 0;
   bit     expected_inside = 1'b0;
   bit     output_inside = 1'b0;
@@ -784,6 +839,7 @@
   int     expected_gap_idles = 0;
   int     gap_differences = 0;
   int     idles_added = 0;
+  int     idles_removed = 0;
   int     latency_first = MAX_CODEWORDS;
   int     latency_last = -1;
   longint latency_max = 0;
@@ -791,6 +847,11 @@
   longint latency_max_sent = -1;
   int     latency_samples = 0;
 
+  // Idle blocks received right before a start block, by place in the FIFO entry
+  bit     idle_start_check = 1'b0;
+  int     idle_start_seen [3] = '{0, 0, 0};
+  int     idle_start_lost [3] = '{0, 0, 0};
+
   // Link state as the transmit stream shows it
   // The link is down from reset and from each fall of sts_aligned until the
   // first received block is sent while sts_aligned is 1. Fill blocks are local
@@ -915,6 +976,7 @@
     end
     tx_codewords = 0;
     tx_waiting = '0;
+    sent_last = '0;
 
     // The link is down from reset
     link_up_out = 1'b0;
@@ -987,6 +1049,7 @@
     if (count_gaps && output_gap_idles != expected_gap_idles) begin
       gap_differences++;
       idles_added += output_gap_idles - expected_gap_idles;
+      if (output_gap_idles < expected_gap_idles) idles_removed += expected_gap_idles - output_gap_idles;
       if ($test$plusargs("debug")) $display("[%0d] gap before block %0d: %0d idles sent for %0d", cycle, expected_pointer, output_gap_idles, expected_gap_idles);
     end
     output_gap_idles = 0;
@@ -1085,6 +1148,31 @@
     return block[1:0] == 2'b10 || ends_packet(block);
   endfunction
 
+  // An idle block received right before a start block leaves right before it,
+  // or a fill block does
+  function automatic void check_idle_before_start(input logic [65:0] previous, input longint sent);
+    int index;
+    int place;
+    index = expected_pointer - 1;
+    if (index < 0 || expected_block[index] != BLOCK_IDLE) return;
+    place = block_place(index);
+    idle_start_seen[place]++;
+    if (previous != BLOCK_IDLE && previous != BLOCK_LOCAL_FAULT) begin
+      idle_start_lost[place]++;
+      fail($sformatf("frame %0d: idle block %0d deleted (%s), the start block sent at %0d right after %017h",
+                     int'(expected_block[expected_pointer + 1][33:2]), index, place_name(place), sent, previous));
+    end
+  endfunction
+
+  // Name a place in the FIFO entry
+  function automatic string place_name(input int place);
+    case (place)
+      0: return "idle block first in an entry, start block second";
+      1: return "idle block second in an entry, start block in the next";
+      default: return "idle block last in a codeword, start block first in the next";
+    endcase
+  endfunction
+
   function automatic void link_fail(input string message);
     link_failures++;
     if (link_failures <= 6) fail(message);
@@ -1203,9 +1291,12 @@
 
   // Compare one block from the transmit lanes
   function automatic void compare_block(input logic [65:0] block, input longint sent);
-    int target;
+    int          target;
+    logic [65:0] previous;
 
     if ($test$plusargs("trace") && block != BLOCK_IDLE) $display("[%0d] out %017h sent %0d", cycle, block, sent);
+    previous = sent_last;
+    sent_last = block;
 
     // Fill blocks of a link that is down are free between packets
     check_link(block, sent);
@@ -1245,6 +1336,7 @@
     if (is_start(block) && !output_inside) begin
       held_start = block;
       held_start_time = sent;
+      sent_before_start = previous;
       start_held = 1'b1;
       output_inside = 1'b1;
       return;
@@ -1272,6 +1364,7 @@
         output_inside = 1'b1;
         return;
       end
+      if (idle_start_check) check_idle_before_start(sent_before_start, held_start_time);
       matched(held_start, held_start_time);
     end
 
@@ -1786,6 +1879,10 @@
     $display("[%0d] %0d frames dropped whole, %0d cut, %0d continued after an error block, %0d blocks between packets lost, %0d drop pulses",
              cycle, whole_drops, cut_frames, continued, blocks_lost, drop_pulses);
     $display("[%0d] %0d local fault ordered sets sent, link up %0d times on the transmit side", cycle, fault_blocks, link_ups);
+    if (idle_start_check) begin
+      for (int place = 0; place < 3; place++)
+        $display("[%0d] %s: %0d seen, %0d deleted", cycle, place_name(place), idle_start_seen[place], idle_start_lost[place]);
+    end
     if (errors == 0 && next_runs.size() > 0) begin
       $display("[%0d] run %s passed", cycle, test_name);
       return;
@@ -2040,27 +2137,32 @@
 
   // Minimum frames at full load, partner fast and local slow
   task automatic run_small_frames();
+    int lost_before;
+    int idles_before;
     spacing = 16;
     cfg_am_spacing = 14'd16;
     error_mode = 1;
     background_percent = 20;
-    set_frames(64, 64, 0, 0);
+    set_frames(64, 64, 1, 1);
     watchdog_cycles = 40000;
 
     // Emulate +100 ppm and -100 ppm by +1 and -1 percent
-    // Send the frames with no idle block between them, so that deletion has
-    // nothing to remove. The surplus of about 0.03 blocks a cycle then fills
-    // the 32 entries within about 40 codewords, whatever the levels.
+    // Send one idle block before each start block. Deletion may not remove it,
+    // so the surplus of about 0.03 blocks a cycle fills the 32 entries, and
+    // frames are dropped whole or cut by the drop and overflow rules.
     rx_rate = 32'hA199_999A;
     tx_rate = 32'h9E66_6666;
     start_segment(3);
     wait_aligned(4000);
     wait_codewords(150);
     drain(4000);
-    check_drop_pulses(1'b1);
-    if (drop_pulses == 0) fail("no frame dropped with the partner two percent fast");
-    $display("[%0d] %0d frames matched, %0d dropped whole, %0d cut, %0d drop pulses",
-             cycle, frames_matched, whole_drops, cut_frames, drop_pulses);
+    $display("[%0d] %0d frames matched, %0d dropped whole, %0d cut, %0d drop pulses, %0d idle blocks deleted",
+             cycle, frames_matched, whole_drops, cut_frames, drop_pulses, idles_removed);
+    if (whole_drops == 0) fail("no frame dropped whole with the partner two percent fast and one idle block in each gap");
+    if (idles_removed != 0) fail($sformatf("%0d idle blocks deleted where each was followed by a start block", idles_removed));
+    if (blocks_lost != 0) fail($sformatf("%0d blocks between packets lost", blocks_lost));
+    if (continued != 0) fail($sformatf("%0d frames continued after an error block", continued));
+    expect_exact_pulses("one idle block in each gap");
 
     // Back-to-back frames with the partner ten percent fast
     // Frames of 10 and 11 blocks with no gap put a terminate block and the next
@@ -2077,6 +2179,35 @@
     if (continued != 0) fail($sformatf("%0d frames continued after an error block with the partner fast", continued));
     if (drop_pulses < 40) fail($sformatf("only %0d drop pulses with back-to-back frames", drop_pulses));
     expect_exact_pulses("back-to-back frames");
+
+    // Probe frames after single idle blocks, partner five percent fast
+    // Gaps of 10 idle blocks or more between the probes give deletion its work,
+    // so the FIFO stays at high water, and no idle block right before a start
+    // block may be deleted in any place of a FIFO entry.
+    spacing = 8;
+    cfg_am_spacing = 14'd8;
+    background_percent = 30;
+    set_frames(64, 200, 1, 1);
+    probe_frames = 1'b1;
+    idle_start_check = 1'b1;
+    rx_rate = 32'hA800_0000;
+    tx_rate = RATE_LINE;
+    clear_counts();
+    lost_before = blocks_lost;
+    idles_before = idles_added;
+    $display("[%0d] probe frames after single idle blocks, partner five percent fast", cycle);
+    start_segment(3);
+    wait_aligned(3000);
+    wait_codewords(150);
+    drain(4000);
+    rx_rate = RATE_LINE;
+    expect_intact_frames("idle blocks before start blocks", lost_before, 0);
+    for (int place = 0; place < 3; place++) begin
+      if (idle_start_seen[place] < 20) fail($sformatf("%s: only %0d seen", place_name(place), idle_start_seen[place]));
+    end
+    $display("[%0d] %0d idle blocks deleted around the probe frames", cycle, idles_before - idles_added);
+    if (idles_before - idles_added < 100)
+      fail($sformatf("only %0d idle blocks deleted with the partner five percent fast", idles_before - idles_added));
   endtask
 
   // Bursts of 14 symbols across codeword boundaries at the 48-cycle pitch
@@ -3053,6 +3184,8 @@
     frame_armed = 1'b0;
     frame_codeword = -1;
     frame_rate = '0;
+    probe_frames = 1'b0;
+    probe_place = 0;
 
     // Receive stream and expected results
     spacing = 8;
@@ -3133,6 +3266,8 @@
     held_start = '0;
     held_start_time = 0;
     start_held = 1'b0;
+    sent_last = '0;
+    sent_before_start = '0;
     expected_pointer = 0;
     expected_inside = 1'b0;
     output_inside = 1'b0;
@@ -3152,6 +3287,7 @@
     expected_gap_idles = 0;
     gap_differences = 0;
     idles_added = 0;
+    idles_removed = 0;
     latency_first = MAX_CODEWORDS;
     latency_last = -1;
     latency_max = 0;
@@ -3160,6 +3296,9 @@
     latency_samples = 0;
     fill_inserted = 0;
     idles_deleted = 0;
+    idle_start_check = 1'b0;
+    idle_start_seen = '{default: 0};
+    idle_start_lost = '{default: 0};
 
     // Link state
     link_up_out = 1'b0;
