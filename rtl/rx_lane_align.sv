// Lane marker lock and alignment

module rx_lane_align #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] cfg_am_spacing,
  input  logic [39:0] rx_word,
  input  logic        rx_valid,
  output logic [39:0] al_word,
  output logic        al_valid,
  output logic        al_marker,
  output logic        al_locked
);

  localparam logic [39:0] PATTERN = pcs_pkg::AM_PATTERN[LANE];

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCKED
  } state_t;

  logic [39:0] in_word;
  logic [39:0] prev_word;
  logic [1:0]  word_count;
  logic        in_valid;

  logic [79:0] window;
  logic [39:0] match_d;
  logic [46:0] coarse_d;

  logic [39:0] match_q;
  logic [46:0] coarse_q;
  logic        cmp_valid;

  logic [13:0] spacing;
  logic [19:0] period_next;
  logic [19:0] period;
  logic        period_changed;
  logic        restart;

  state_t      state;
  state_t      state_next;
  logic [5:0]  offset;
  logic [5:0]  offset_next;
  logic [19:0] count;
  logic [19:0] count_next;
  logic [1:0]  misses;
  logic [1:0]  misses_next;

  logic [63:0] match_padded;
  logic        hit;
  logic        any_match;
  logic [5:0]  lowest_match;
  logic        at_marker;

  // Input register and previous word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      word_count <= '0;
    end else begin
      in_valid <= rx_valid;
      if (rx_valid && word_count != 2'd2) begin
        word_count <= word_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      in_word   <= rx_word;
      prev_word <= in_word;
    end
  end

  assign window = {in_word, prev_word};

  // Compare the pattern at every offset
  // Offset s takes window bits [s+40:s+1], so every candidate ends in the newest word.
  // Offset 39 lies in the newest word alone; the others reach into the previous word,
  // which holds no data until a second word has arrived after reset.
  always_comb begin
    for (int s = 0; s < 39; s++) begin
      match_d[s] = (word_count == 2'd2) && (window[s+1 +: 40] == PATTERN);
    end
    match_d[39] = (word_count != 2'd0) && (window[40 +: 40] == PATTERN);
  end

  // Rotate by whole bytes of the offset
  always_comb begin
    case (offset[5:3])
      3'd0:    coarse_d = window[1 +: 47];
      3'd1:    coarse_d = window[9 +: 47];
      3'd2:    coarse_d = window[17 +: 47];
      3'd3:    coarse_d = window[25 +: 47];
      default: coarse_d = window[33 +: 47];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else if (in_valid) begin
      match_q <= match_d;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      coarse_q <= coarse_d;
    end
  end

  // Derive the marker period in lane words
  assign spacing = (cfg_am_spacing < pcs_pkg::AM_SPACING_MIN) ? pcs_pkg::AM_SPACING_MIN : cfg_am_spacing;
  assign period_next = {1'b0, spacing, 5'd0} + {6'd0, spacing};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= '0;
      period_changed <= 1'b0;
    end else begin
      period <= period_next;
      period_changed <= (period_next != period);
    end
  end

  // Pick the lowest matching offset
  always_comb begin
    lowest_match = '0;
    for (int s = 39; s >= 0; s--) begin
      if (match_q[s]) begin
        lowest_match = 6'(s);
      end
    end
  end

  assign any_match    = |match_q;
  assign match_padded = {24'd0, match_q};
  assign hit          = match_padded[offset];
  assign at_marker    = (count == 20'd1);

  // Search, verify and track markers
  always_comb begin
    state_next  = state;
    offset_next = offset;
    count_next  = count;
    misses_next = misses;

    if (cmp_valid) begin
      count_next = count - 20'd1;

      case (state)
        SEARCH: begin
          if (any_match) begin
            state_next  = VERIFY;
            offset_next = lowest_match;
            count_next  = period;
          end
        end

        VERIFY: begin
          if (at_marker) begin
            count_next = period;
            if (hit) begin
              state_next  = LOCKED;
              misses_next = '0;
            end else if (any_match) begin
              offset_next = lowest_match;
            end else begin
              state_next = SEARCH;
            end
          end
        end

        default: begin
          if (at_marker) begin
            count_next = period;
            if (hit) begin
              misses_next = '0;
            end else if (misses == 2'd2) begin
              state_next = SEARCH;
            end else begin
              misses_next = misses + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Search again when the spacing changes before the compare
  // The compare distance is loaded at the first match. After a core reset the ports hold 4096
  // until the configuration is sent again, and a lane that matched in that time would otherwise
  // wait out 4096 x 33 words. The restart clears the registers like the reset, so that it
  // stays off the path from rx_valid, which has no cycle to spare at the top.
  assign restart = (state == VERIFY) && period_changed;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= SEARCH;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      count  <= '0;
      misses <= '0;
    end else begin
      offset <= offset_next;
      count  <= count_next;
      misses <= misses_next;
    end
  end

  // Finish the rotation and emit
  // The word that completes the lock is emitted as the first marker word.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      al_valid  <= 1'b0;
      al_marker <= 1'b0;
      al_locked <= 1'b0;
    end else begin
      al_valid  <= cmp_valid && (state_next == LOCKED);
      al_marker <= cmp_valid && (state_next == LOCKED) && at_marker;
      al_locked <= (state_next == LOCKED);
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      al_word <= coarse_q[{3'd0, offset[2:0]} +: 40];
    end
  end

endmodule
