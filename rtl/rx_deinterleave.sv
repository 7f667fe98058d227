// Lane to codeword de-interleaver

module rx_deinterleave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         aligned,
  input  logic [13:0]  cfg_am_spacing,
  input  logic [119:0] lane_head,
  input  logic [3:0]   lane_has_two,
  input  logic [3:0]   lane_has_three,
  output logic [3:0]   lane_pop,
  output logic [3:0]   lane_pop_three,
  output logic [109:0] dw_data,
  output logic         dw_valid,
  output logic         dw_first,
  output logic         dw_marker
);

  logic [5:0]   word_index;
  logic [1:0]   start_lane;
  logic [3:0]   wants_three;
  logic [3:0]   lane_ready;
  logic         fire;
  logic [109:0] word_data;

  logic [13:0]  spacing;
  logic [13:0]  last_codeword;
  logic [13:0]  codeword_index;

  // Lane of symbol 11w is 3w mod 4
  assign start_lane = 2'(3 * word_index[1:0]);

  // Lanes at distance 0 to 2 from the start lane give three symbols
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      wants_three[n] = (2'(n - start_lane) != 2'd3);
      lane_ready[n]  = wants_three[n] ? lane_has_three[n] : lane_has_two[n];
    end
  end

  // Keep the flush out of the pops, because it comes late and every queue clears on it anyway
  assign fire           = aligned && (&lane_ready);
  assign lane_pop       = {4{fire}};
  assign lane_pop_three = wants_three;

  // Route symbol i from lane (start + i) mod 4, queue slot i / 4
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      word_data[10*i +: 10] = '0;
      for (int s = 0; s < 4; s++) begin
        if (start_lane == 2'(s)) begin
          word_data[10*i +: 10] = lane_head[30*((s+i)%4) + 10*(i/4) +: 10];
        end
      end
    end
  end

  // Marker codeword spacing
  assign spacing = (cfg_am_spacing < pcs_pkg::AM_SPACING_MIN) ? pcs_pkg::AM_SPACING_MIN : cfg_am_spacing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_codeword <= '0;
    end else begin
      last_codeword <= spacing - 14'd1;
    end
  end

  // Count words and codewords
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index     <= '0;
      codeword_index <= '0;
    end else if (flush || !aligned) begin
      word_index     <= '0;
      codeword_index <= '0;
    end else if (fire) begin
      if (word_index == 6'd47) begin
        word_index     <= '0;
        codeword_index <= (codeword_index == last_codeword) ? '0 : codeword_index + 14'd1;
      end else begin
        word_index <= word_index + 6'd1;
      end
    end
  end

  // Register the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_valid  <= 1'b0;
      dw_first  <= 1'b0;
      dw_marker <= 1'b0;
    end else begin
      dw_valid  <= fire && !flush;
      dw_first  <= fire && !flush && (word_index == 6'd0);
      dw_marker <= fire && !flush && (codeword_index == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      dw_data <= word_data;
    end
  end

endmodule
