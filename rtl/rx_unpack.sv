// Corrected-word unpacker

module rx_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [109:0] cw_data,
  input  logic         cw_valid,
  input  logic         cw_first,
  input  logic         cw_last,
  input  logic         cw_marker,
  input  logic         cw_bad,
  output logic [131:0] db_data,
  output logic [1:0]   db_valid
);

  import pcs_pkg::*;

  localparam int FINE_BITS = WORD_BITS + 31;
  localparam int SPAN_BITS = XBLOCK_BITS + WORD_BITS - 1;
  localparam int MARKER_XBLOCKS = AM_GROUP_BITS / XBLOCK_BITS;
  localparam logic [8:0] WORD_STEP = 9'(WORD_BITS);
  localparam logic [8:0] COMPLETE_OFFSET = 9'(XBLOCK_BITS - WORD_BITS);

  // Word position
  logic [8:0]           next_offset;
  logic [4:0]           next_block;
  logic [8:0]           word_offset;
  logic [4:0]           word_block;
  logic                 word_completes;

  // Fine shift stage
  logic                 fine_valid;
  logic [FINE_BITS-1:0] fine_word;
  logic [3:0]           fine_coarse;
  logic                 fine_completes;
  logic                 fine_last;
  logic                 fine_keep;
  logic                 fine_bad;

  // Coarse shift and merge stage
  logic [SPAN_BITS-1:0] placed;
  logic [SPAN_BITS-1:0] span;
  logic [255:0]         residual;
  logic [256:0]         xblock;
  logic                 xblock_new;
  logic                 xblock_second;
  logic                 xblock_bad;

  // Decode stage
  logic                 decode_valid;
  logic [132:0]         window;
  logic [3:0]           data_flags;
  logic [3:0]           before_control;
  logic [3:0]           first_control;
  logic [3:0]           control_nibble;
  logic                 invalid;
  logic [65:0]          decoded [2];

  // Place each word relative to the 257-bit block it fills
  assign word_offset = cw_first ? 9'd0 : next_offset;
  assign word_block = cw_first ? 5'd0 : next_block;
  assign word_completes = word_offset >= COMPLETE_OFFSET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_offset <= '0;
      next_block <= '0;
    end else if (cw_valid) begin
      if (word_completes) begin
        next_offset <= word_offset - COMPLETE_OFFSET;
        next_block <= word_block + 5'd1;
      end else begin
        next_offset <= word_offset + WORD_STEP;
        next_block <= word_block;
      end
    end
  end

  // Shift by the low five offset bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
      fine_coarse <= '0;
      fine_completes <= 1'b0;
      fine_last <= 1'b0;
      fine_keep <= 1'b0;
      fine_bad <= 1'b0;
    end else begin
      fine_valid <= cw_valid;
      fine_coarse <= word_offset[8:5];
      fine_completes <= word_completes;
      fine_last <= cw_last;
      fine_keep <= !(cw_marker && word_block < 5'(MARKER_XBLOCKS));
      fine_bad <= cw_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (cw_valid) begin
      fine_word <= FINE_BITS'(cw_data) << word_offset[4:0];
    end
  end

  // Shift by multiples of 32 and merge with the bits already held
  assign placed = SPAN_BITS'(fine_word) << {fine_coarse, 5'b0};
  assign span = placed | SPAN_BITS'(residual);

  // Keep the bits past a completed block, and drop the parity after the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (fine_valid) begin
      if (!fine_completes) begin
        residual <= span[255:0];
      end else if (fine_last) begin
        residual <= '0;
      end else begin
        residual <= 256'(span[SPAN_BITS-1:XBLOCK_BITS]);
      end
    end
  end

  // Capture completed blocks, dropping the marker group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xblock_new <= 1'b0;
      xblock_second <= 1'b0;
      xblock_bad <= 1'b0;
    end else begin
      xblock_new <= fine_valid && fine_completes && fine_keep;
      xblock_second <= xblock_new;
      if (fine_valid && fine_completes) begin
        xblock_bad <= fine_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fine_valid && fine_completes) begin
      xblock <= span[XBLOCK_BITS-1:0];
    end
  end

  // Locate the first control block
  assign data_flags = xblock[4:1];

  assign before_control[0] = data_flags[0];
  assign before_control[1] = &data_flags[1:0];
  assign before_control[2] = &data_flags[2:0];
  assign before_control[3] = &data_flags[3:0];
  assign first_control = {before_control[2:0], 1'b1} & ~data_flags;

  always_comb begin
    control_nibble = '0;
    for (int i = 0; i < 4; i++) begin
      if (first_control[i]) begin
        control_nibble = xblock[5 + 64*i +: 4];
      end
    end
  end

  // Mark a block with no control block or a zero type nibble as invalid
  assign invalid = !xblock[0] && (before_control[3] || control_nibble == 4'h0);

  // Decode blocks 0 and 1, then blocks 2 and 3
  assign decode_valid = xblock_new || xblock_second;
  assign window = xblock_second ? 133'(xblock[256:128]) : xblock[132:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0] i;
      logic [63:0] after_payload;
      logic [63:0] before_payload;
      i = {xblock_second, k[0]};
      after_payload = window[1 + 64*k +: 64];
      before_payload = window[5 + 64*k +: 64];
      if (xblock_bad || invalid) begin
        decoded[k] = BLOCK_ERROR;
      end else if (xblock[0]) begin
        decoded[k] = {after_payload, SYNC_DATA};
      end else if (before_control[i]) begin
        decoded[k] = {before_payload, SYNC_DATA};
      end else if (first_control[i]) begin
        decoded[k] = {before_payload[59:4], block_type_from_nibble(before_payload[3:0]), SYNC_CTRL};
      end else begin
        decoded[k] = {after_payload, data_flags[i] ? SYNC_DATA : SYNC_CTRL};
      end
    end
  end

  // Output pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid <= 2'b00;
    end else begin
      db_valid <= {2{decode_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      db_data <= {decoded[1], decoded[0]};
    end
  end

endmodule
