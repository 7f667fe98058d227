// Meionite-PCS constants

package pcs_pkg;

  // RS(528,514) over GF(2^10)
  localparam int SYM_BITS = 10;
  localparam int CW_SYMBOLS = 528;
  localparam int MSG_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = 14;
  localparam int T_CORRECT = 7;
  localparam int WORD_SYMBOLS = 11;
  localparam int WORD_BITS = 110;
  localparam int CW_WORDS = 48;
  localparam int LANES = 4;
  localparam int LANE_BITS = 40;
  localparam int LANE_WORDS_PER_CW = 33;

  // Primitive polynomial x^10 + x^3 + 1, without the x^10 term
  localparam logic [9:0] GF_POLY = 10'h009;

  // Transcoded blocks
  localparam int XBLOCK_BITS = 257;
  localparam int XBLOCKS_PER_CW = 20;
  localparam int XBLOCKS_PER_MARKER_CW = 15;
  localparam int AM_GROUP_BITS = 1285;
  localparam int AM_LANE_SYMBOLS = 32;

  // Lane marker patterns, byte 0 in bits [7:0]
  localparam logic [39:0] AM_PATTERN [LANES] = '{
    40'h97_3E_21_68_C1,
    40'h8E_62_8E_71_9D,
    40'hB4_A6_E8_4B_59,
    40'h6A_B2_7B_95_4D
  };
  localparam logic [9:0] AM_FILL_SYMBOL = 10'h2AA;
  localparam logic [13:0] AM_SPACING_RESET = 14'd4096;
  localparam logic [13:0] AM_SPACING_MIN = 14'd4;

  // 66-bit blocks: sync header in [1:0], payload in [65:2]
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CTRL = 2'b01;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;
  localparam logic [65:0] BLOCK_IDLE = {56'h0, TYPE_IDLE, SYNC_CTRL};
  localparam logic [65:0] BLOCK_ERROR = {{8{7'h1E}}, TYPE_IDLE, SYNC_CTRL};
  // Local fault ordered set: D1 0x00, D2 0x00, D3 0x01, O0 0x0
  localparam logic [65:0] BLOCK_LOCAL_FAULT = {28'h0, 4'h0, 8'h01, 8'h00, 8'h00, TYPE_ORDERED_SET, SYNC_CTRL};

  // Rate-matching FIFO levels, in entries of two blocks
  localparam int RM_ENTRIES = 32;
  localparam int RM_START_LEVEL = 16;
  localparam int RM_OFF_START_LEVEL = 14;
  localparam int RM_HIGH_LEVEL = 17;
  localparam int RM_MARKER_ENTRIES = 10;
  localparam int RM_TX_GAP_CYCLES = 16;
  // Rules of a steady stream, on the blocks held: low water in entries,
  // the rest in blocks and cycles, and the long spacing in codewords
  localparam int RM_LOW_LEVEL = 6;
  localparam int RM_OFF_LOW_LEVEL = 9;
  localparam int RM_SPARE_BLOCKS = 4;
  localparam int RM_HIGH_BLOCKS = 60;
  localparam int RM_SUM_BLOCKS = 68;
  localparam int RM_LONG_SPACING = 78;
  localparam int RM_WILD_BLOCKS = 96;
  localparam int RM_DRIFT_BLOCKS = 8;
  localparam int RM_FIRST_CYCLES = 96;
  localparam int RM_RIPPLE_BLOCKS = 4;
  localparam int RM_BEHIND_LIMIT = 256;
  localparam int RM_DROP_LEVEL = 32;

  // Field multiply
  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = shifted[9] ? ({shifted[8:0], 1'b0} ^ GF_POLY) : {shifted[8:0], 1'b0};
    end
    return product;
  endfunction

  // Power of the primitive element
  function automatic logic [9:0] gf_alpha_pow(input int exponent);
    logic [9:0] value;
    int e;
    e = exponent % 1023;
    if (e < 0) e = e + 1023;
    value = 10'h001;
    for (int i = 0; i < e; i++) value = gf_mul(value, 10'h002);
    return value;
  endfunction

  // Upper type nibble to full block type
  function automatic logic [7:0] block_type_from_nibble(input logic [3:0] nibble);
    case (nibble)
      4'h1: return 8'h1E;
      4'h2: return 8'h2D;
      4'h3: return 8'h33;
      4'h4: return 8'h4B;
      4'h5: return 8'h55;
      4'h6: return 8'h66;
      4'h7: return 8'h78;
      4'h8: return 8'h87;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'hB: return 8'hB4;
      4'hC: return 8'hCC;
      4'hD: return 8'hD2;
      4'hE: return 8'hE1;
      4'hF: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

endpackage
