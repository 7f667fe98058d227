// Rate matcher

module rm_matcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_rm_enable,
  input  logic [13:0]  cfg_am_spacing,
  input  logic         rx_aligned,
  input  logic         rx_marker,
  input  logic         tx_marker,
  input  logic         tx_marker_due,
  input  logic         tx_held,
  input  logic         tx_taken,
  input  logic [131:0] db_data,
  input  logic [1:0]   db_valid,
  output logic [131:0] rm_data,
  output logic         rm_valid,
  input  logic         rm_ready,
  output logic         frame_dropped
);

  import pcs_pkg::*;

  localparam logic [131:0] PAIR_IDLE = {BLOCK_IDLE, BLOCK_IDLE};

  // FIFO level
  logic [5:0]   level;
  logic         commit;
  logic         room;
  logic         drop_start;
  logic         low_level;
  logic         delete_enable;
  logic         entry_available;

  // Marker-aware levels
  logic [7:0]   since_transmit;
  logic [7:0]   previous_since;
  logic         lower_levels;
  logic         levels_lowered;
  logic [4:0]   since_transfer;
  logic [8:0]   ahead;
  logic [9:0]   ahead_sum;
  logic         transmit_running;
  logic [7:0]   since_receive;
  logic         close_gaps;
  logic         lower_pending;
  logic [5:0]   level_drop;
  logic [5:0]   start_level;
  logic [5:0]   high_level;

  // RAM ports
  logic         wr_en;
  logic [4:0]   wr_addr;
  logic [137:0] wr_data;
  logic         rd_en;
  logic [4:0]   rd_addr;
  logic [137:0] rd_data;

  // Head of the FIFO
  logic [131:0] head_data;
  logic [3:0]   head_flags;
  logic [2:0]   head_count;
  logic [1:0]   pop_count;

  // Output side
  logic         started;
  logic         out_frame;
  logic         transfer;
  logic         insert;
  logic         middle_frame;
  logic [131:0] next_pair;
  logic         next_out_frame;
  logic         run_empty;
  logic         hunting;
  logic         next_hunting;
  logic         link_fault;
  logic         forward;
  logic [1:0]   fragment;
  logic [65:0]  fill_block;

  // Write side
  rm_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .db_data       (db_data),
    .db_valid      (db_valid),
    .room          (room),
    .drop_start    (drop_start),
    .commit        (commit),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .frame_dropped (frame_dropped)
  );

  // FIFO storage, two blocks and six flags an entry
  for (genvar m = 0; m < 3; m++) begin : g_ram
    ram_2p_32x46 u_ram (
      .clk     (clk),
      .rst_n   (rst_n),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[46*m +: 46]),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[46*m +: 46])
    );
  end

  // Count RAM entries between commit and read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + 6'(commit) - 6'(rd_en);
    end
  end

  // An entry is readable once its write cycle has passed
  assign entry_available = level > 6'(wr_en);

  // Time the transmit markers against the received ones
  // The levels drop from 18 cycles after a received marker, once its gap
  // has passed the FIFO's write side, or at once while the framer flags its
  // next codeword as the one before a marker, until the next transmit marker,
  // but only when that transmit marker is due at least 8 cycles before the
  // next received one. That time is predicted as 2s - p from the last two
  // received markers, which allows for the drift between the two marker
  // periods, and the 8 cycles cover the timing noise of the three markers.
  // Without a figure from the marker before, s must reach the largest
  // drift, 1/64 of the spacing, plus the same 8 cycles, or saturate at 255,
  // which is above the drift of the largest spacing.
  assign lower_levels = !transmit_running ? 1'b0
                        : since_transmit == 8'hFF ? 1'b1
                        : previous_since == 8'hFF ? {1'b0, since_transmit} >= {1'b0, cfg_am_spacing[13:6]} + 9'd8
                        : {1'b0, since_transmit, 1'b0} >= {2'b00, previous_since} + 10'd8;

  // Count lane words sent ahead of the line rate
  // The line takes 10 words a lane in 16 cycles, and the transmit path is
  // faster, so at the line rate a full lane queue holds the path every few
  // cycles. Since the last full queue, each word sent adds 16 and each cycle
  // takes 10 away, down to 0. A count of 256, 16 words ahead, means a
  // transmit side faster than the line, as while a SerDes catches up after a
  // stall, and it stands until a lane queue is full again.
  assign ahead_sum = {1'b0, ahead} + (tx_taken ? 10'd16 : 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (tx_held) begin
      ahead <= '0;
    end else if (ahead != 9'd256) begin
      ahead <= ahead_sum < 10'd10 ? 9'd0 : ahead_sum >= 10'd266 ? 9'd256 : 9'(ahead_sum - 10'd10);
    end
  end

  // Watch for a stalled or fast transmit side
  // Without a transfer for 24 cycles, more than a marker group and a full
  // lane queue take, the transmit markers no longer keep their period, and a
  // fast transmit side lets the received gaps drain the lowered levels
  // inside a frame. The levels stay normal from either event until the next
  // transmit marker after both have ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_transfer <= '0;
      transmit_running <= 1'b0;
    end else begin
      if (transfer) begin
        since_transfer <= '0;
      end else if (since_transfer != 5'd24) begin
        since_transfer <= since_transfer + 5'd1;
      end
      if (since_transfer == 5'd24 || ahead == 9'd256) begin
        transmit_running <= 1'b0;
      end else if (tx_marker) begin
        transmit_running <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_transmit <= '0;
      previous_since <= 8'hFF;
      levels_lowered <= 1'b0;
      lower_pending <= 1'b0;
    end else begin
      if (tx_marker) begin
        since_transmit <= '0;
      end else if (since_transmit != 8'hFF) begin
        since_transmit <= since_transmit + 8'd1;
      end
      if (!rx_aligned || !transmit_running) begin
        previous_since <= 8'hFF;
      end else if (rx_marker) begin
        previous_since <= since_transmit;
      end
      if (!rx_aligned || !transmit_running) begin
        levels_lowered <= 1'b0;
        lower_pending <= 1'b0;
      end else if (rx_marker) begin
        levels_lowered <= 1'b0;
        lower_pending <= lower_levels;
      end else if (tx_marker) begin
        levels_lowered <= 1'b0;
        lower_pending <= 1'b0;
      end else if (lower_pending && (since_receive == 8'(RM_GAP_CYCLES) || tx_marker_due)) begin
        levels_lowered <= 1'b1;
        lower_pending <= 1'b0;
      end
    end
  end

  // Count cycles since the last received marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_receive <= 8'hFF;
      close_gaps <= 1'b0;
    end else begin
      if (rx_marker) begin
        since_receive <= '0;
      end else if (since_receive != 8'hFF) begin
        since_receive <= since_receive + 8'd1;
      end
      close_gaps <= tx_marker_due && transmit_running && since_receive < 8'(RM_CLOSE_CYCLES);
    end
  end

  // Size the drop by the distance between the gaps
  // The framer flags the codeword before its marker codeword. When that
  // flag comes within 64 cycles of a received marker, the level that the
  // transmit gap leaves stands for most of a marker period, so the levels
  // drop by the whole 10-entry gap. Later in the period the next received
  // gap can follow inside the same frame, before a frame gap lets the FIFO
  // refill, so the drop is then only 2 entries.
  assign level_drop = close_gaps ? 6'(RM_MARKER_ENTRIES) : 6'(RM_LEVEL_DROP);

  // Lower the levels only while rate matching is on
  // With insertion off nothing refills a received gap, and a start from the
  // lowered level has too little left for the readout ripple.
  assign start_level = (levels_lowered && cfg_rm_enable) ? 6'(RM_START_LEVEL) - level_drop : 6'(RM_START_LEVEL);
  assign high_level = (levels_lowered && cfg_rm_enable) ? 6'(RM_HIGH_LEVEL) - level_drop : 6'(RM_HIGH_LEVEL);

  // Compare the level with the rate-matching thresholds
  // Blocks already prefetched towards the output are not counted, which keeps
  // about four entries of margin over a received marker gap.
  assign room = level < 6'(RM_ENTRIES);
  assign drop_start = level >= 6'(RM_DROP_LEVEL);
  assign low_level = level < start_level;
  assign delete_enable = cfg_rm_enable && level > high_level;

  // Read side
  rm_compactor u_compactor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .delete_enable   (delete_enable),
    .entry_available (entry_available),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .pop_count       (pop_count),
    .head_data       (head_data),
    .head_flags      (head_flags),
    .head_count      (head_count)
  );

  // Choose the pair that follows the one on the output
  assign transfer = rm_valid && rm_ready;
  assign insert = cfg_rm_enable && low_level && !out_frame;
  assign middle_frame = head_flags[0] || (out_frame && !head_flags[1]);

  // Blocks that belong inside a frame: data, terminate or error
  assign fragment[0] = head_data[1:0] == SYNC_DATA || head_flags[1];
  assign fragment[1] = head_data[67:66] == SYNC_DATA || head_flags[3];

  // Pairs made up here carry local fault ordered sets while the receive side
  // has lost alignment, and until the first received block is sent again
  assign fill_block = link_fault ? BLOCK_LOCAL_FAULT : BLOCK_IDLE;

  always_comb begin
    next_pair = {fill_block, fill_block};
    next_out_frame = 1'b0;
    next_hunting = hunting;
    forward = 1'b0;
    pop_count = 2'd0;
    run_empty = 1'b0;
    if (!started || insert) begin
      next_pair = {fill_block, fill_block};
    end else if (hunting && head_count != 3'd0 && fragment[0]) begin
      // After an underrun, discard the rest of a frame whose start was not sent
      next_pair = {fill_block, fill_block};
      pop_count = !transfer ? 2'd0 : (head_count >= 3'd2 && fragment[1]) ? 2'd2 : 2'd1;
    end else if (head_count >= 3'd2) begin
      next_pair = head_data;
      next_out_frame = head_flags[2] || (middle_frame && !head_flags[3]);
      next_hunting = 1'b0;
      forward = 1'b1;
      pop_count = transfer ? 2'd2 : 2'd0;
    end else if (head_count == 3'd1) begin
      // Close an open packet behind the last block
      next_pair = {middle_frame ? BLOCK_ERROR : fill_block, head_data[65:0]};
      next_hunting = 1'b1;
      forward = 1'b1;
      pop_count = transfer ? 2'd1 : 2'd0;
      run_empty = 1'b1;
    end else begin
      // Close an open packet on underrun
      next_pair = {fill_block, out_frame ? BLOCK_ERROR : fill_block};
      next_hunting = 1'b1;
      run_empty = 1'b1;
    end
  end

  // Output pair and packet state after its last block
  // Idles may follow a terminate or error block at once, so that the FIFO can
  // refill before the next start block even when only one idle separates them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rm_valid <= 1'b0;
      rm_data <= {BLOCK_LOCAL_FAULT, BLOCK_LOCAL_FAULT};
      out_frame <= 1'b0;
      started <= 1'b0;
      hunting <= 1'b1;
      link_fault <= 1'b1;
    end else begin
      rm_valid <= 1'b1;
      if (transfer) begin
        rm_data <= next_pair;
        out_frame <= next_out_frame;
        hunting <= next_hunting;
      end
      if (transfer && run_empty) begin
        started <= 1'b0;
      end else if (!low_level && head_count >= 3'd2) begin
        started <= 1'b1;
      end
      if (!rx_aligned) begin
        link_fault <= 1'b1;
      end else if (transfer && forward) begin
        link_fault <= 1'b0;
      end
    end
  end

endmodule
