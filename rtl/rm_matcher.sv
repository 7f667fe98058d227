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
  input  logic         tx_held,
  input  logic         tx_taken,
  input  logic         tx_loaded,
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

  // Level corrected for the marker gaps and the transmit pacing
  logic         transmit_running;
  logic [4:0]   since_transfer;
  logic [8:0]   ahead;
  logic [9:0]   ahead_sum;
  logic         held_before;
  logic [8:0]   behind;
  logic [9:0]   behind_sum;
  logic [7:0]   behind_entries;
  logic         gap_open;
  logic         received_late;
  logic [4:0]   since_received;
  logic [4:0]   transmit_gap;
  logic [7:0]   corrected;
  logic [5:0]   window;
  logic [13:0]  level_sum;
  logic         average_low;
  logic         average_high;
  logic         stays_low;
  logic         below_start;
  logic         below_off_start;
  logic         above_high;
  logic [7:0]   corrected_base_n;
  logic         gap_open_n;
  logic         read_late;
  logic         below_start_kept;
  logic         below_start_read;
  logic         below_off_kept;
  logic         below_off_read;
  logic         above_high_kept;
  logic         above_high_read;
  logic         stays_high;
  logic         start_ahead;

  // Blocks held ahead, from the swings of the last marker periods
  logic [7:0]   drained;
  logic [1:0]   in_flight;
  logic [6:0]   held_blocks;
  logic         receiving;
  logic         rm_enable_seen;
  logic         restart;
  logic [11:0]  swing;
  logic [11:0]  swing_next;
  logic         swing_wild;
  logic [11:0]  swing_low;
  logic         long_spacing;
  logic         gap_edge;
  logic [11:0]  gap_blocks;
  logic [11:0]  top_gap_blocks;
  logic [11:0]  swing_top;
  logic [11:0]  low_shift;
  logic [11:0]  window_low;
  logic [11:0]  window_high;
  logic [11:0]  window_cycles;
  logic         window_gap;
  logic         window_end;
  logic         first_window;
  logic [11:0]  last_low;
  logic [11:0]  last_high;
  logic         last_clean;
  logic         window_clean;
  logic         hold_seen;
  logic         learning;
  logic [11:0]  window_shift;
  logic [11:0]  window_drift;
  logic         recovering;
  logic         window_broken;
  logic         breaks;
  logic [11:0]  swing_n;
  logic [11:0]  window_low_n;
  logic [11:0]  window_high_n;
  logic [11:0]  last_low_n;
  logic [11:0]  last_high_n;
  logic [11:0]  window_cycles_n;
  logic         first_window_n;
  logic [11:0]  lowest_n;
  logic [11:0]  highest_n;
  logic [11:0]  low_excess_n;
  logic [11:0]  high_excess_n;
  logic [12:0]  floor_offset;
  logic [12:0]  floor_offset_n;
  logic [12:0]  water_off;
  logic [12:0]  water_low;
  logic [12:0]  water_empty;
  logic [12:0]  top_offset;
  logic [12:0]  reach_offset;
  logic         steady;
  logic [12:0]  floor_blocks;
  logic [12:0]  top_blocks;
  logic         floor_low;
  logic [13:0]  sum_offset;
  logic [13:0]  sum_blocks;
  logic         sum_low;
  logic         sum_over;
  logic         floor_short;
  logic         steady_late;
  logic         floor_spare;
  logic         top_high;
  logic         swing_low_level;
  logic         spare_level;
  logic         high_level;
  logic         level_low;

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
  logic [3:0]   head_count;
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
    .rx_aligned    (rx_aligned),
    .learning      (learning),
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
  // fast transmit side drains the FIFO faster than the received gaps allow
  // for. The marker correction stays off from either event until the next
  // transmit marker after both have ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_transfer <= '0;
      transmit_running <= 1'b0;
    end else begin
      if (transfer) begin
        since_transfer <= '0;
      end else if (since_transfer != 5'd24 && (!tx_held || behind == 9'(RM_BEHIND_LIMIT))) begin
        since_transfer <= since_transfer + 5'd1;
      end
      if (since_transfer == 5'd24 || ahead == 9'd256) begin
        transmit_running <= 1'b0;
      end else if (tx_marker) begin
        transmit_running <= 1'b1;
      end
    end
  end

  // Count lane words the SerDes has drained since its buffer was last full
  // A lane queue fills when tx_ready falls, that is when the SerDes buffer is
  // at its top. From then on each cycle adds 10 sixteenths of a word and each
  // code word dealt to the lane queues takes 11 away, so the count follows
  // the words missing from that buffer and the lane queues, which the FIFO
  // holds in their place until the transmit side catches up.
  assign behind_sum = {1'b0, behind} + 10'd10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_before <= 1'b0;
      behind <= '0;
    end else begin
      held_before <= tx_held;
      if (tx_held && !held_before) begin
        behind <= '0;
      end else if (tx_loaded) begin
        behind <= behind_sum < 10'd11 ? 9'd0 : 9'(behind_sum - 10'd11);
      end else begin
        behind <= behind_sum >= 10'(RM_BEHIND_LIMIT) ? 9'(RM_BEHIND_LIMIT) : 9'(behind_sum);
      end
    end
  end

  // A lane word carries 80/33 blocks, 1.21 entries, so 155/2048 entry a count
  // Registered, so the count reaches the rules one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_entries <= '0;
    end else begin
      behind_entries <= 8'((18'(behind) * 18'd155) >> 11);
    end
  end

  // Pair each received marker gap with the next transmit marker gap
  // The gap is open from the received marker until the transmit marker
  // group has passed the FIFO's read side, 16 transfer cycles after the
  // transmit marker. A second received marker before a transmit one leaves
  // the gap open, and a second transmit marker finds it closed. A held
  // transmit side can delay the close past the next received marker, so a
  // received marker since the transmit marker cancels the close. Before the
  // start the transmit marker group reads nothing and closes the gap at once.
  always_comb begin
    gap_open_n = gap_open;
    if (!rx_aligned || !transmit_running || !cfg_rm_enable) begin
      gap_open_n = 1'b0;
    end else if (rx_marker) begin
      gap_open_n = 1'b1;
    end else if (tx_marker && !started) begin
      gap_open_n = 1'b0;
    end else if (transmit_gap == 5'd1 && !tx_held && !received_late) begin
      gap_open_n = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      received_late <= 1'b0;
      transmit_gap <= '0;
      since_received <= '1;
    end else begin
      if (rx_marker) begin
        since_received <= '0;
      end else if (since_received != '1) begin
        since_received <= since_received + 5'd1;
      end
      if (tx_marker) begin
        transmit_gap <= 5'(RM_TX_GAP_CYCLES);
      end else if (transmit_gap != '0 && !tx_held) begin
        transmit_gap <= transmit_gap - 5'd1;
      end
      if (tx_marker) begin
        received_late <= 1'b0;
      end else if (rx_marker) begin
        received_late <= 1'b1;
      end
      gap_open <= gap_open_n;
    end
  end

  // Correct the level for an open gap and the SerDes buffer's drain
  // The sum is offset by 64 to keep it positive.
  assign corrected = 8'd64 + 8'(level) + (gap_open ? 8'(RM_MARKER_ENTRIES) : 8'd0)
                     - (cfg_rm_enable ? behind_entries : 8'd0);

  // Average the corrected level over windows of 64 cycles
  // Insertion and deletion follow the average of the last whole window, which
  // keeps the decoder's readout ripple, the SerDes bursts and the edges of the
  // gaps from moving the FIFO. The sum carries the offset of 64 as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      level_sum <= '0;
      average_low <= 1'b0;
      average_high <= 1'b0;
    end else begin
      window <= window + 6'd1;
      if (window == '1) begin
        level_sum <= '0;
        average_low <= level_sum + 14'(corrected) < 14'(64 * (64 + RM_START_LEVEL));
        average_high <= level_sum + 14'(corrected) > 14'(64 * (64 + RM_HIGH_LEVEL));
      end else begin
        level_sum <= level_sum + 14'(corrected);
      end
    end
  end

  // Compare the corrected level from registers
  // The next corrected level is taken without this cycle's read and
  // compared twice, as it stands and one entry lower, so that the read
  // registered beside it picks the compare of the corrected level itself,
  // but in the cycle after cfg_rm_enable changes.
  assign corrected_base_n = 8'd64 + 8'(level) + 8'(commit) + (gap_open_n ? 8'(RM_MARKER_ENTRIES) : 8'd0)
                            - (cfg_rm_enable ? 8'((18'(behind) * 18'd155) >> 11) : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_late <= 1'b0;
      below_start_kept <= 1'b1;
      below_start_read <= 1'b1;
      below_off_kept <= 1'b1;
      below_off_read <= 1'b1;
      above_high_kept <= 1'b0;
      above_high_read <= 1'b0;
    end else begin
      read_late <= rd_en;
      below_start_kept <= corrected_base_n < 8'(64 + RM_START_LEVEL);
      below_start_read <= corrected_base_n < 8'(64 + RM_START_LEVEL + 1);
      below_off_kept <= corrected_base_n < 8'(64 + RM_OFF_START_LEVEL);
      below_off_read <= corrected_base_n < 8'(64 + RM_OFF_START_LEVEL + 1);
      above_high_kept <= corrected_base_n > 8'(64 + RM_HIGH_LEVEL);
      above_high_read <= corrected_base_n > 8'(64 + RM_HIGH_LEVEL + 1);
    end
  end

  assign below_start = read_late ? below_start_read : below_start_kept;
  assign below_off_start = read_late ? below_off_read : below_off_kept;
  assign above_high = read_late ? above_high_read : above_high_kept;

  assign stays_low = average_low && below_start;
  assign stays_high = average_high && above_high;

  // Count blocks held: FIFO, reads in flight and head queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[0], rd_en};
    end
  end

  assign held_blocks = {level, 1'b0} + 7'(head_count) + {5'd0, in_flight[1], 1'b0} + {5'd0, in_flight[0], 1'b0};
  assign drained = cfg_rm_enable ? behind_entries : 8'd0;

  // Note the first marker or block after alignment
  // Decoding starts at a marker codeword, so its gap opens the first window.
  always_ff @(posedge clk) begin
    if (!rst_n || !rx_aligned) begin
      receiving <= 1'b0;
    end else if (rx_marker || db_valid != '0) begin
      receiving <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rm_enable_seen <= 1'b0;
    end else begin
      rm_enable_seen <= cfg_rm_enable;
    end
  end

  // Follow the swing that the stream itself makes
  // The swing adds each block the decoder delivers and takes two for each
  // pair the transmit side takes, so fill, deletion, drops and the hunt leave
  // it alone. A window runs from one received marker codeword to the next,
  // or 4,095 cycles without one. The lowest swing leaves out the words the
  // SerDes has drained, which the FIFO holds only for a while.
  assign swing_next = swing + 12'(db_valid[0]) + 12'(db_valid[1]) - (transfer ? 12'd2 : 12'd0);
  assign swing_wild = $signed(swing) > $signed(12'(RM_WILD_BLOCKS)) || $signed(swing) < -$signed(12'(RM_WILD_BLOCKS));
  assign swing_low = swing + low_shift;

  // Take the received gap out of the swing at long marker spacings
  // Beyond 77 codewords a marker period outlasts a window, so the windows
  // close on time and a received gap may stay open through several of them.
  // The swing then counts the gap's blocks as held, and the floor allows for
  // the next gap instead. The highs leave the gap's edges out, where the
  // FIFO is still falling or already refilling.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_spacing <= 1'b0;
    end else begin
      long_spacing <= cfg_rm_enable && cfg_am_spacing >= 14'(RM_LONG_SPACING);
    end
  end

  assign gap_blocks = (long_spacing && gap_open) ? 12'(2 * RM_MARKER_ENTRIES) : 12'd0;
  assign gap_edge = since_received != '1 || transmit_gap != '0;
  assign top_gap_blocks = gap_edge ? 12'd0 : gap_blocks;
  assign swing_top = swing + top_gap_blocks;
  assign low_shift = gap_blocks - {3'd0, drained, 1'b0};

  // Start the windows again after alignment, a stalled or fast transmit
  // side, a swing far beyond any marker gap and SerDes buffer, or a change
  // of RM_CTRL. Only the windows after alignment start with a received gap.
  assign restart = !receiving || since_transfer == 5'd24 || ahead == 9'd256 || swing_wild
                   || (cfg_rm_enable != rm_enable_seen);

  // End a window at a received marker codeword or after 4,095 cycles
  // At long spacings the windows run on time alone.
  assign window_end = (rx_marker && !long_spacing) || window_cycles == '1;

  // Next state of the swing and its windows
  always_comb begin
    swing_n = swing_next;
    window_low_n = ($signed(window_low) < $signed(swing_low)) ? window_low : swing_low;
    window_high_n = ($signed(window_high) > $signed(swing_top)) ? window_high : swing_top;
    last_low_n = last_low;
    last_high_n = last_high;
    window_cycles_n = window_cycles + 12'd1;
    first_window_n = first_window;
    if (!rst_n || restart) begin
      swing_n = '0;
      window_low_n = low_shift;
      window_high_n = top_gap_blocks;
      last_low_n = '0;
      last_high_n = '0;
      window_cycles_n = '0;
      first_window_n = !receiving;
    end else if (window_end) begin
      swing_n = '0;
      window_low_n = low_shift;
      window_high_n = top_gap_blocks;
      last_low_n = ($signed(window_low) < $signed(swing_low) ? window_low : swing_low) - swing;
      last_high_n = ($signed(window_high) > $signed(swing_top) ? window_high : swing_top) - swing;
      window_cycles_n = '0;
      first_window_n = 1'b0;
    end
  end

  // Note a transmit hold that has ended since the window started, so that
  // the first window after alignment has seen the top that a SerDes hold
  // brings before a frame starts in it
  always_ff @(posedge clk) begin
    if (!rst_n || restart || window_end) begin
      hold_seen <= 1'b0;
    end else if (held_before && !tx_held) begin
      hold_seen <= 1'b1;
    end
  end

  // Store nothing from alignment until the first window is steady, so that
  // the first frame starts from an empty FIFO under the rules of a steady
  // stream
  assign learning = rx_aligned && first_window && !steady;

  // Drift of the low swing over the window, so that a SerDes hold at either
  // end moves it no more than the drain count's error
  always_ff @(posedge clk) begin
    if (!rst_n || restart || window_end) begin
      window_shift <= low_shift;
    end
  end

  assign window_drift = swing_low - window_shift;

  always_ff @(posedge clk) begin
    swing <= swing_n;
    window_low <= window_low_n;
    window_high <= window_high_n;
    last_low <= last_low_n;
    last_high <= last_high_n;
    window_cycles <= window_cycles_n;
    first_window <= first_window_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      last_clean <= 1'b0;
      recovering <= receiving;
      window_broken <= 1'b0;
      window_gap <= rst_n && rx_aligned && rx_marker;
    end else if (window_end) begin
      last_clean <= window_clean;
      if (window_clean && last_clean) begin
        recovering <= 1'b0;
      end
      window_broken <= 1'b0;
      window_gap <= rx_marker;
    end else begin
      window_broken <= window_broken || breaks;
    end
  end

  // A window is clean when it runs from one received marker codeword to the
  // next, stays in the last window's range and its low swing drifts little
  assign window_clean = !window_broken && !breaks
                        && (long_spacing || (window_gap && rx_marker
                                             && $signed(window_drift) <= $signed(12'(RM_DRIFT_BLOCKS))
                                             && $signed(window_drift) >= -$signed(12'(RM_DRIFT_BLOCKS))));

  // A swing that leaves the last window's range by more than the drift a
  // window may have breaks the prediction from the next cycle until a whole
  // window has passed
  assign breaks = !first_window && last_clean
                  && ($signed(swing_low) < $signed(last_low - 12'(RM_DRIFT_BLOCKS))
                      || $signed(swing_top) > $signed(last_high + 12'(RM_DRIFT_BLOCKS)));

  // Lowest and highest blocks held ahead
  // Seen from the present swing, the extremes of the current and the last
  // window give the blocks held that the same stream brings at the present
  // level, whatever the marker phase and the SerDes pacing. They hold after
  // a clean window while the swing stays in that window's range, after two
  // clean windows when the windows started again for a stall, a fast
  // transmit side, a wild swing or a change of RM_CTRL,
  // and in the window that alignment starts once its received gap has
  // passed and a transmit hold has ended. Until that window has seen the
  // decoder's readout ripple, the lowest is taken lower by the ripple's
  // depth. The floor-and-reach rule holds in every steady window.
  assign steady = first_window ? (window_gap && since_received == '1 && hold_seen)
                               : (last_clean && !recovering && !window_broken);
  // Extremes of the last and the present window, from the present window's
  // start. The last window's extremes keep the swing at which they were
  // seen, so the drift of a window, which is mostly where its marker falls
  // in the decoder's bursts, moves none of them. A window that goes beyond
  // the last one's extremes may be the start of a trend, so the excess
  // counts twice. The floor and the top less the blocks held are taken from
  // the next state of the windows into registers, so that only the blocks
  // held are added in the cycle of the comparison.
  assign lowest_n = first_window_n ? window_low_n
                  : ($signed(last_low_n) < $signed(window_low_n)) ? last_low_n : window_low_n;
  assign highest_n = first_window_n ? window_high_n
                   : ($signed(last_high_n) > $signed(window_high_n)) ? last_high_n : window_high_n;
  assign low_excess_n = (!first_window_n && $signed(window_low_n) < $signed(last_low_n)) ? last_low_n - window_low_n : 12'd0;
  assign high_excess_n = (!first_window_n && $signed(window_high_n) > $signed(last_high_n)) ? window_high_n - last_high_n : 12'd0;

  assign floor_offset_n = {lowest_n[11], lowest_n} - {swing_n[11], swing_n} - {1'b0, low_excess_n}
                          - ((first_window_n && window_cycles_n < 12'(RM_FIRST_CYCLES)) ? 13'(RM_RIPPLE_BLOCKS) : 13'd0)
                          - (long_spacing ? 13'(2 * RM_MARKER_ENTRIES) : 13'd0);

  // Low waters as blocks held
  // Each low water less the floor's next state is registered, so that the
  // insertion compares the blocks held alone.
  always_ff @(posedge clk) begin
    floor_offset <= floor_offset_n;
    water_off <= 13'(2 * RM_OFF_LOW_LEVEL) - floor_offset_n;
    water_low <= 13'(2 * RM_LOW_LEVEL) - floor_offset_n;
    water_empty <= -floor_offset_n;
  end

  always_ff @(posedge clk) begin
    top_offset <= {highest_n[11], highest_n} - {swing_n[11], swing_n} + {1'b0, high_excess_n};
    reach_offset <= {highest_n[11], highest_n} - {swing_n[11], swing_n};
  end

  assign floor_blocks = 13'(held_blocks) + floor_offset;
  assign top_blocks = 13'(held_blocks) + top_offset;
  assign floor_spare = $signed(floor_blocks) > $signed(13'(2 * RM_LOW_LEVEL + RM_SPARE_BLOCKS));
  assign top_high = $signed(top_blocks) > $signed(13'(RM_HIGH_BLOCKS));

  // Floor and reach together
  // When the swing spans more than the FIFO leaves for both margins, the
  // rules keep the floor as far above empty as the reach is below the
  // FIFO's room. The reach is the top without the counted trend.
  always_ff @(posedge clk) begin
    sum_offset <= {floor_offset[12], floor_offset} + {reach_offset[12], reach_offset};
  end

  assign sum_blocks = {6'd0, held_blocks, 1'b0} + sum_offset;

  // Take the comparisons for deletion and the low water one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_level <= 1'b0;
      high_level <= 1'b0;
      sum_low <= 1'b1;
      sum_over <= 1'b0;
      floor_short <= 1'b1;
      steady_late <= 1'b0;
    end else begin
      spare_level <= floor_spare;
      high_level <= top_high;
      sum_low <= $signed(sum_blocks) < $signed(14'(RM_SUM_BLOCKS));
      sum_over <= $signed(sum_blocks) > $signed(14'(RM_SUM_BLOCKS + 2));
      floor_short <= floor_low;
      steady_late <= steady;
    end
  end

  // Low water of the floor
  // With the floor and the reach summing above the FIFO's room, insertion
  // waits for a floor below empty.
  assign floor_low = $signed({6'd0, held_blocks}) < $signed(!cfg_rm_enable ? water_off
                                                          : sum_low ? water_low
                                                          : water_empty);
  assign swing_low_level = floor_low;

  // Compare the level with the rate-matching thresholds
  // A steady stream follows its lowest and highest blocks held. Otherwise a
  // start block waits for the corrected level itself, so a frame opens only
  // with the start level stored behind it, and nothing starts in the first
  // window before its received gap has passed.
  assign room = level < 6'(RM_ENTRIES);
  assign drop_start = level >= 6'(RM_DROP_LEVEL);
  assign level_low = cfg_rm_enable ? below_start : below_off_start;
  assign low_level = steady ? swing_low_level : (first_window || level_low);
  // Hold deletion while a received gap empties the FIFO
  // The writes pause for about 20 cycles after a received marker, and the
  // level falls by 10 entries and the readout ripple. A deletion then takes
  // the margin that keeps the head queue from running dry.
  assign delete_enable = cfg_rm_enable && since_received == '1
                         && (steady_late ? (!floor_short && ((high_level && sum_over) || spare_level)) : stays_high);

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
  assign start_ahead = head_flags[0] || head_flags[2];
  // Insert nothing while alignment is lost, so that no block of the old
  // stream follows a local fault ordered set.
  assign insert = cfg_rm_enable && rx_aligned && !out_frame
                  && (steady ? swing_low_level : (stays_low || (level_low && start_ahead)));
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
    end else if (hunting && head_count != 4'd0 && fragment[0]) begin
      // After an underrun, discard the rest of a frame whose start was not sent
      next_pair = {fill_block, fill_block};
      pop_count = !transfer ? 2'd0 : (head_count >= 4'd2 && fragment[1]) ? 2'd2 : 2'd1;
    end else if (head_count >= 4'd2) begin
      next_pair = head_data;
      next_out_frame = head_flags[2] || (middle_frame && !head_flags[3]);
      next_hunting = 1'b0;
      forward = 1'b1;
      pop_count = transfer ? 2'd2 : 2'd0;
    end else if (head_count == 4'd1) begin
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
      end else if (!low_level && head_count >= 4'd2) begin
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
