// Transmit framer and message gearbox

module tx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [13:0]  cfg_am_spacing,
  input  logic [256:0] xblock,
  output logic         first_due,
  output logic         pair_due,
  output logic [109:0] msg_word,
  output logic [5:0]   slot,
  output logic         marker_next,
  output logic         marker_due,
  output logic         started
);

  import pcs_pkg::*;

  // A codeword takes 49 slots. Word w is at the head in slot w, and word 46
  // stays there through slot 47 while the encoder finishes the parity.
  localparam logic [5:0] HOLD_SLOT = 6'd46;
  localparam logic [5:0] PARITY_SLOT = 6'd47;
  localparam logic [5:0] LAST_SLOT = 6'd48;
  localparam logic [4:0] LAST_BLOCK = 5'd19;
  localparam logic [4:0] MARKER_BLOCKS = 5'd5;
  localparam int ACC_BITS = 336;

  // Build the marker group as five 257-bit blocks
  function automatic logic [AM_GROUP_BITS-1:0] marker_group();
    logic [AM_GROUP_BITS-1:0] group;
    group = '0;
    for (int k = 0; k < 4 * AM_LANE_SYMBOLS; k++) begin
      if (k / 4 < 4) begin
        group[10*k +: 10] = AM_PATTERN[k % 4][10*(k/4) +: 10];
      end else begin
        group[10*k +: 10] = AM_FILL_SYMBOL ^ 10'(k % 4);
      end
    end
    return group;
  endfunction

  localparam logic [AM_GROUP_BITS-1:0] MARKER_GROUP = marker_group();

  logic [4:0]          block;
  logic [1:0]          block_mod3;
  logic [2:0]          block_div3;
  logic [2:0]          countdown;
  logic                marker_codeword;
  logic [13:0]         period_count;
  logic [13:0]         spacing;
  logic                acc_clk;
  logic [ACC_BITS-1:0] acc;

  logic [5:0]          slot_next;
  logic [4:0]          block_next;
  logic [1:0]          block_mod3_next;
  logic [2:0]          block_div3_next;
  logic [2:0]          countdown_next;
  logic                marker_codeword_next;
  logic                insert;
  logic                first_due_next;
  logic                second_due_next;
  logic [256:0]        source;
  logic [330:0]        coarse;
  logic [ACC_BITS-1:0] placed;

  assign insert = countdown == 3'd0;

  // Step the block schedule
  // Block b starts at bit 37*(b mod 3) + b/3 of word 257*b/110, so the next
  // block starts 3 words on after b mod 3 = 2 and 2 words on otherwise.
  always_comb begin
    slot_next = (slot == LAST_SLOT) ? 6'd0 : slot + 6'd1;
    block_next = block;
    block_mod3_next = block_mod3;
    block_div3_next = block_div3;
    countdown_next = countdown - 3'd1;
    marker_codeword_next = marker_codeword;
    if (insert) begin
      if (block == LAST_BLOCK) begin
        block_next = 5'd0;
        block_mod3_next = 2'd0;
        block_div3_next = 3'd0;
        countdown_next = 3'd4;
        marker_codeword_next = marker_due;
      end else begin
        block_next = block + 5'd1;
        if (block_mod3 == 2'd2) begin
          block_mod3_next = 2'd0;
          block_div3_next = block_div3 + 3'd1;
          countdown_next = 3'd2;
        end else begin
          block_mod3_next = block_mod3 + 2'd1;
          countdown_next = 3'd1;
        end
      end
    end
  end

  // Look ahead to the pair transfers
  // The first pair of a block is taken one slot before its insertion and the
  // second pair in the insertion slot itself. Marker blocks take no pairs.
  always_comb begin
    first_due_next = countdown_next == 3'd1 && !(marker_codeword_next && block_next < MARKER_BLOCKS);
    second_due_next = countdown_next == 3'd0 && !(marker_codeword_next && block_next < MARKER_BLOCKS);
  end

  // Advance the schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= LAST_SLOT;
      block <= 5'd0;
      block_mod3 <= 2'd0;
      block_div3 <= 3'd0;
      countdown <= 3'd0;
      marker_codeword <= 1'b1;
      first_due <= 1'b0;
      pair_due <= 1'b0;
      started <= 1'b0;
    end else if (run) begin
      slot <= slot_next;
      block <= block_next;
      block_mod3 <= block_mod3_next;
      block_div3 <= block_div3_next;
      countdown <= countdown_next;
      marker_codeword <= marker_codeword_next;
      first_due <= first_due_next;
      pair_due <= first_due_next | second_due_next;
      if (slot == LAST_SLOT) begin
        started <= 1'b1;
      end
    end
  end

  // Count codewords since the last marker codeword
  assign spacing = (cfg_am_spacing < AM_SPACING_MIN) ? AM_SPACING_MIN : cfg_am_spacing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= '0;
      marker_due <= 1'b0;
      marker_next <= 1'b0;
    end else begin
      marker_next <= run && insert && block == LAST_BLOCK && marker_due;
      marker_due <= {1'b0, period_count} + 15'd1 >= {1'b0, spacing};
      if (run && insert && block == LAST_BLOCK) begin
        period_count <= marker_due ? 14'd0 : period_count + 14'd1;
      end
    end
  end

  // Select the block to insert
  always_comb begin
    source = xblock;
    for (int i = 0; i < MARKER_BLOCKS; i++) begin
      if (marker_codeword && block == 5'(i)) begin
        source = MARKER_GROUP[XBLOCK_BITS*i +: XBLOCK_BITS];
      end
    end
  end

  // Shift by 37 bits per step of block mod 3
  always_comb begin
    case (block_mod3)
      2'd1: coarse = {37'd0, source, 37'd0};
      2'd2: coarse = {source, 74'd0};
      default: coarse = {74'd0, source};
    endcase
  end

  // Shift by block div 3
  assign placed = ACC_BITS'(coarse) << block_div3;

  // Shift out one word and merge the new block
  clk_gate u_acc_gate (
    .clk     (clk),
    .enable  ((run && slot != HOLD_SLOT && slot != PARITY_SLOT) || !rst_n),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= (acc >> WORD_BITS) | (insert ? placed : '0);
    end
  end

  assign msg_word = acc[WORD_BITS-1:0];

endmodule
