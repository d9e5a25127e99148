// -----------------------------------------------------------------------------
// sic_product_sum.sv  Sum of two Booth products as three rows
// -----------------------------------------------------------------------------

module sic_product_sum (
  input  logic [16:0]      first,
  input  logic [23:0]      first_digits,
  input  logic [16:0]      second,
  input  logic [23:0]      second_digits,
  input  logic             subtract,
  output logic [2:0][33:0] partial
);

  // Sign extension of all 16 Booth rows is folded into this constant (the
  // sum of -2**(17 + 2j) over the rows), so that each row is 18 bits wide.
  // Its lowest set bit is 18, above the negation bits.
  localparam logic [33:0] SIGN_CONSTANT = -(34'h5555 << 18);

  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] sum;
    logic [33:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // ===========================================================================
  // Booth rows
  // ===========================================================================

  // Digits come recoded as {negative, two, one}, eight bits each. Rows 0-7
  // and 8-15 belong to the two products. Rows 16 and 17 hold the +1 of every
  // negated digit, and the sign constant.
  logic [17:0][33:0] rows;
  logic [33:0]       negation [2];

  always_comb begin
    logic [16:0] multiplicand;
    logic [23:0] digits;
    logic        negate;
    logic        negative;
    logic [17:0] magnitude;
    logic [17:0] digit_row;
    for (int p = 0; p < 2; p++) begin
      multiplicand = (p == 0) ? first : second;
      digits       = (p == 0) ? first_digits : second_digits;
      negate       = (p == 0) ? 1'b0 : subtract;
      negation[p]  = 34'd0;
      for (int j = 0; j < 8; j++) begin
        negative  = digits[16 + j] ^ negate;
        magnitude = digits[8 + j] ? {multiplicand, 1'b0} : (digits[j] ? {multiplicand[16], multiplicand} : 18'd0);
        digit_row = negative ? ~magnitude : magnitude;
        rows[8 * p + j] = 34'({~digit_row[17], digit_row[16:0]}) << (2 * j);
        negation[p][2 * j] = negative;
      end
    end
    rows[16] = negation[0];
    rows[17] = negation[1] | SIGN_CONSTANT;
  end

  // ===========================================================================
  // Carry-save tree, 18 rows to 3 in five levels
  // ===========================================================================

  logic [11:0][33:0] level1;
  logic [7:0][33:0]  level2;
  logic [5:0][33:0]  level3;
  logic [3:0][33:0]  level4;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      {level1[2 * i], level1[2 * i + 1]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 4; i++) begin
      {level2[2 * i], level2[2 * i + 1]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2 * i], level3[2 * i + 1]} = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2 * i], level4[2 * i + 1]} = compress(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    {partial[0], partial[1]} = compress(level4[0], level4[1], level4[2]);
    partial[2] = level4[3];
  end

endmodule
