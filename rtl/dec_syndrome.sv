// Syndrome calculator

module dec_syndrome (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [109:0]     in_data,
  input  logic             in_valid,
  input  logic             in_first,
  output logic             in_last,

  output logic             syn_valid,
  output logic [13:0][9:0] syndrome
);

  localparam int IDLE_WORD = 48;

  logic [5:0]       word_count;
  logic [5:0]       word_index;
  logic             word_counted;

  logic [13:0][9:0] word_term [11];
  logic [13:0][9:0] word_sum;
  logic [13:0][9:0] scaled;

  logic [13:0][9:0] partial;
  logic             partial_valid;
  logic             partial_first;
  logic             partial_last;

  logic             partial_clk;
  logic             syndrome_clk;

  // Count words from word 0, ignoring any before the first word 0
  assign word_index = in_first ? 6'd0 : word_count;
  assign word_counted = in_valid && (word_index != 6'(IDLE_WORD));
  assign in_last = word_counted && (word_index == 6'd47);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 6'(IDLE_WORD);
    end else if (word_counted) begin
      word_count <= word_index + 6'd1;
    end
  end

  // Weight symbol i of the word by alpha^(j(10-i))
  for (genvar j = 0; j < 14; j++) begin : g_syndrome
    for (genvar i = 0; i < 11; i++) begin : g_symbol
      gf_const_mul #(
        .EXPONENT (j * (10 - i))
      ) u_weight (
        .value   (in_data[10*i +: 10]),
        .product (word_term[i][j])
      );
    end

    gf_const_mul #(
      .EXPONENT (11 * j)
    ) u_horner (
      .value   (syndrome[j]),
      .product (scaled[j])
    );
  end

  // Sum the weighted symbols of the word
  always_comb begin
    word_sum = '0;
    for (int i = 0; i < 11; i++) begin
      word_sum = word_sum ^ word_term[i];
    end
  end

  // Register the word sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= word_counted;
      partial_first <= word_counted && (word_index == 6'd0);
      partial_last <= in_last;
    end
  end

  clk_gate u_partial_gate (
    .clk     (clk),
    .enable  (word_counted),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= word_sum;
  end

  // Accumulate by Horner's rule, restarting at word 0
  clk_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .test_en (scan_en),
    .gclk    (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome <= (partial_first ? '0 : scaled) ^ partial;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= partial_valid && partial_last;
    end
  end

endmodule
