// Pipelined field inverter

module gf_inv (
  input  logic       clk,
  input  logic [9:0] value,
  output logic [9:0] inverse
);

  import pcs_pkg::GF_POLY;
  import pcs_pkg::gf_mul;

  // Row o of the map x -> x^(2^shift) holds the input bits that feed bit o
  function automatic logic [9:0][9:0] frobenius_rows(input int shift);
    logic [9:0][9:0] rows;
    logic [9:0] column;
    int exponent;
    rows = '0;
    for (int b = 0; b < 10; b++) begin
      exponent = (b << shift) % 1023;
      column = 10'h001;
      for (int n = 0; n < exponent; n++) begin
        column = column[9] ? ({column[8:0], 1'b0} ^ GF_POLY) : {column[8:0], 1'b0};
      end
      for (int o = 0; o < 10; o++) begin
        rows[o][b] = column[o];
      end
    end
    return rows;
  endfunction

  function automatic logic [9:0] apply_rows(input logic [9:0][9:0] rows, input logic [9:0] x);
    logic [9:0] result;
    for (int o = 0; o < 10; o++) begin
      result[o] = ^(x & rows[o]);
    end
    return result;
  endfunction

  localparam logic [9:0][9:0] SQUARE = frobenius_rows(1);
  localparam logic [9:0][9:0] FOURTH = frobenius_rows(2);
  localparam logic [9:0][9:0] SIXTEENTH = frobenius_rows(4);

  logic [9:0] power3;
  logic [9:0] power15;
  logic [9:0] power255;
  logic [9:0] power511;
  logic [9:0] base1;
  logic [9:0] base2;
  logic [9:0] base3;

  // Raise to 2^9 - 1 in four multiplies, then square: a^1022 is 1/a
  always_ff @(posedge clk) begin
    power3 <= gf_mul(apply_rows(SQUARE, value), value);
    base1 <= value;
  end

  always_ff @(posedge clk) begin
    power15 <= gf_mul(apply_rows(FOURTH, power3), power3);
    base2 <= base1;
  end

  always_ff @(posedge clk) begin
    power255 <= gf_mul(apply_rows(SIXTEENTH, power15), power15);
    base3 <= base2;
  end

  always_ff @(posedge clk) begin
    power511 <= gf_mul(apply_rows(SQUARE, power255), base3);
  end

  assign inverse = apply_rows(SQUARE, power511);

endmodule
