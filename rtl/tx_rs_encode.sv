// RS(528,514) encoder

module tx_rs_encode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [5:0]   slot,
  input  logic         started,
  input  logic [109:0] msg_word,
  output logic [109:0] code_word,
  output logic         code_valid
);

  import pcs_pkg::*;

  localparam int STEP = WORD_SYMBOLS;
  localparam logic [5:0] HOLD_SLOT = 6'd46;
  localparam logic [5:0] PARITY_SLOT = 6'd47;
  localparam logic [5:0] LAST_SLOT = 6'd48;

  // Expand the generator, coefficients below x^14
  function automatic logic [10*PARITY_SYMBOLS-1:0] generator();
    logic [10*(PARITY_SYMBOLS+1)-1:0] poly;
    logic [10*(PARITY_SYMBOLS+1)-1:0] product;
    logic [9:0] root;
    poly = '0;
    poly[9:0] = 10'h001;
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      root = gf_alpha_pow(j);
      product = '0;
      for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
        if (i > 0) begin
          product[10*i +: 10] = poly[10*(i-1) +: 10];
        end
        product[10*i +: 10] = product[10*i +: 10] ^ gf_mul(poly[10*i +: 10], root);
      end
      poly = product;
    end
    return poly[10*PARITY_SYMBOLS-1:0];
  endfunction

  // Reduce x^14 to x^24 modulo the generator
  function automatic logic [10*PARITY_SYMBOLS*STEP-1:0] reduction_table();
    logic [10*PARITY_SYMBOLS-1:0] low;
    logic [10*PARITY_SYMBOLS-1:0] power;
    logic [10*PARITY_SYMBOLS-1:0] shifted;
    logic [10*PARITY_SYMBOLS*STEP-1:0] table_bits;
    logic [9:0] top;
    low = generator();
    power = low;
    for (int e = 0; e < STEP; e++) begin
      table_bits[10*PARITY_SYMBOLS*e +: 10*PARITY_SYMBOLS] = power;
      top = power[10*PARITY_SYMBOLS-1 -: 10];
      shifted = {power[10*PARITY_SYMBOLS-11:0], 10'd0};
      for (int d = 0; d < PARITY_SYMBOLS; d++) begin
        shifted[10*d +: 10] = shifted[10*d +: 10] ^ gf_mul(top, low[10*d +: 10]);
      end
      power = shifted;
    end
    return table_bits;
  endfunction

  localparam logic [10*PARITY_SYMBOLS*STEP-1:0] REDUCTION = reduction_table();

  logic                         parity_clk;
  logic [10*PARITY_SYMBOLS-1:0] remainder;
  logic [10*PARITY_SYMBOLS-1:0] remainder_next;
  logic [29:0]                  carry;
  logic [10*STEP-1:0]           chunk;
  logic [9:0]                   feedback [STEP];

  // Run the chunks three symbols behind the words. Three leading zero symbols
  // leave the remainder unchanged and let 47 chunks of 11 cover the message.
  assign chunk = {msg_word[79:0], carry};

  // Form the feedback at x^14 to x^24, chunk symbol 0 at x^24
  always_comb begin
    for (int e = 0; e < STEP; e++) begin
      feedback[e] = remainder[10*(e+PARITY_SYMBOLS-STEP) +: 10] ^ chunk[10*(STEP-1-e) +: 10];
    end
  end

  // Advance the remainder by 11 symbols
  always_comb begin
    remainder_next = '0;
    for (int d = STEP; d < PARITY_SYMBOLS; d++) begin
      remainder_next[10*d +: 10] = remainder[10*(d-STEP) +: 10];
    end
    for (int e = 0; e < STEP; e++) begin
      for (int d = 0; d < PARITY_SYMBOLS; d++) begin
        remainder_next[10*d +: 10] = remainder_next[10*d +: 10]
                                     ^ gf_mul(feedback[e], REDUCTION[10*PARITY_SYMBOLS*e + 10*d +: 10]);
      end
    end
  end

  // Update in message slots, clear after parity
  clk_gate u_parity_gate (
    .clk     (clk),
    .enable  ((run && slot != PARITY_SLOT) || !rst_n),
    .test_en (scan_en),
    .gclk    (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    if (!rst_n || slot == LAST_SLOT) begin
      remainder <= '0;
      carry <= '0;
    end else begin
      remainder <= remainder_next;
      carry <= msg_word[109:80];
    end
  end

  // Insert the parity, highest degree first
  always_comb begin
    code_word = msg_word;
    if (slot == PARITY_SLOT) begin
      for (int i = 0; i < 3; i++) begin
        code_word[10*(8+i) +: 10] = remainder[10*(PARITY_SYMBOLS-1-i) +: 10];
      end
    end else if (slot == LAST_SLOT) begin
      for (int i = 0; i < STEP; i++) begin
        code_word[10*i +: 10] = remainder[10*(STEP-1-i) +: 10];
      end
    end
  end

  // Send nothing while word 46 is held
  assign code_valid = started && slot != HOLD_SLOT;

endmodule
