// Multiply by a power of the primitive element

module gf_const_mul #(
  parameter int EXPONENT = 0
) (
  input  logic [9:0] value,
  output logic [9:0] product
);

  import pcs_pkg::GF_POLY;

  // Power of alpha, exponent taken modulo 1023
  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] power;
    int steps;
    steps = exponent % 1023;
    if (steps < 0) steps = steps + 1023;
    power = 10'h001;
    for (int n = 0; n < steps; n++) begin
      power = power[9] ? ({power[8:0], 1'b0} ^ GF_POLY) : {power[8:0], 1'b0};
    end
    return power;
  endfunction

  // Row o holds the input bits that feed product bit o
  function automatic logic [9:0][9:0] product_rows(input logic [9:0] factor);
    logic [9:0][9:0] rows;
    logic [9:0] column;
    rows = '0;
    column = factor;
    for (int b = 0; b < 10; b++) begin
      for (int o = 0; o < 10; o++) begin
        rows[o][b] = column[o];
      end
      column = column[9] ? ({column[8:0], 1'b0} ^ GF_POLY) : {column[8:0], 1'b0};
    end
    return rows;
  endfunction

  localparam logic [9:0][9:0] ROWS = product_rows(alpha_power(EXPONENT));

  always_comb begin
    for (int o = 0; o < 10; o++) begin
      product[o] = ^(value & ROWS[o]);
    end
  end

endmodule
