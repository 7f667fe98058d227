// Transmit transcoder

module tx_transcode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [131:0] pair_data,
  input  logic         load_first,
  output logic [256:0] xblock
);

  import pcs_pkg::*;

  logic         pair_clk;
  logic [131:0] first_pair;
  logic [65:0]  blocks [4];
  logic [3:0]   is_data;
  logic [63:0]  payload [4];
  logic [4:0]   leading_data;
  logic         all_data;
  logic [256:1] plain_layout;
  logic [256:1] flagged_layout;

  // Hold the first pair
  clk_gate u_pair_gate (
    .clk     (clk),
    .enable  (load_first || !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      first_pair <= '0;
    end else begin
      first_pair <= pair_data;
    end
  end

  assign blocks[0] = first_pair[65:0];
  assign blocks[1] = first_pair[131:66];
  assign blocks[2] = pair_data[65:0];
  assign blocks[3] = pair_data[131:66];

  // Classify blocks, error on a bad header
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_data[i] = blocks[i][1:0] == SYNC_DATA;
      if (blocks[i][1:0] == SYNC_DATA || blocks[i][1:0] == SYNC_CTRL) begin
        payload[i] = blocks[i][65:2];
      end else begin
        payload[i] = BLOCK_ERROR[65:2];
      end
    end
  end

  // Mark blocks that only data blocks precede
  assign leading_data[0] = 1'b1;

  for (genvar i = 0; i < 4; i++) begin : g_leading
    assign leading_data[i+1] = leading_data[i] & is_data[i];
  end

  assign all_data = leading_data[4];

  // Build both layouts
  assign plain_layout = {payload[3], payload[2], payload[1], payload[0]};
  assign flagged_layout = {payload[3][59:0], payload[2], payload[1], payload[0], is_data};

  // Pick the flagged layout up to the first control block
  // The first control block keeps the plain positions of its payload bits
  // [63:4], so only its bits [3:0] give way to the flagged layout.
  always_comb begin
    xblock[0] = all_data;
    for (int i = 0; i < 4; i++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (!all_data && (bit_index < 4 ? leading_data[i] : leading_data[i+1])) begin
          xblock[1 + 64*i + bit_index] = flagged_layout[1 + 64*i + bit_index];
        end else begin
          xblock[1 + 64*i + bit_index] = plain_layout[1 + 64*i + bit_index];
        end
      end
    end
  end

endmodule
