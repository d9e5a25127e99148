// -----------------------------------------------------------------------------
// sic_solver_multiplier.sv  Pipelined 24x24 signed multiplier
// -----------------------------------------------------------------------------

module sic_solver_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               negate,
  input  logic signed [23:0] left,
  input  logic signed [23:0] right,
  output logic signed [45:0] product
);

  // Every product of the solver fits 46 bits, so the rows are kept modulo 2**46
  localparam int WIDTH = 46;

  // Sign-extension constant of 12 Booth rows, see booth_rows
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(64'(5592405) << 25));

  typedef logic [WIDTH-1:0] row_t;

  // ===========================================================================
  // Radix-4 Booth rows, negated when invert is set
  // ===========================================================================

  // Row j holds the 26-bit partial product at weight 4**j with its sign bit
  // inverted, which replaces sign extension by the constant -2**25 a row. The
  // +1 of a negative row is carried in the next row two bits below its base,
  // and the last one in bit 22 of the constant row.
  function automatic logic [13*WIDTH-1:0] booth_rows(input logic signed [23:0] x,
                                                     input logic signed [23:0] y,
                                                     input logic               invert);
    logic [13*WIDTH-1:0] rows;
    logic [11:0]         negative;
    logic [24:0]         selected;
    logic [25:0]         partial;
    logic                high;
    logic                middle;
    logic                low;
    logic                one;
    logic                two;
    for (int j = 0; j < 12; j++) begin
      high        = y[2*j+1];
      middle      = y[2*j];
      low         = (j == 0) ? 1'b0 : y[2*j-1];
      one         = middle ^ low;
      two         = (high & !middle & !low) | (!high & middle & low);
      negative[j] = high ^ invert;
      selected    = one ? {x[23], x} : (two ? {x, 1'b0} : 25'd0);
      partial     = {selected[24], selected} ^ {26{negative[j]}};
      rows[j*WIDTH +: WIDTH] = row_t'({!partial[25], partial[24:0]}) << (2 * j);
      if (j > 0)
        rows[j*WIDTH + 2*j - 2] = negative[j-1];
    end
    rows[12*WIDTH +: WIDTH] = SIGN_CONSTANT | (row_t'(negative[11]) << 22);
    return rows;
  endfunction

  function automatic row_t carry_save_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  logic signed [23:0] left_operand;
  logic signed [23:0] right_operand;
  logic               invert;
  logic               operand_valid;
  logic               reduce_valid;
  logic               sum_valid;

  always_ff @(posedge clk) begin
    if (valid) begin
      left_operand  <= left;
      right_operand <= right;
      invert        <= negate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      reduce_valid  <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= valid;
      reduce_valid  <= operand_valid;
      sum_valid     <= reduce_valid;
    end
  end

  // ===========================================================================
  // Booth rows and first three compression levels
  // ===========================================================================

  row_t rows [13];
  row_t level1 [9];
  row_t level2 [6];
  row_t level3 [4];
  row_t partial [4];

  always_comb begin
    logic [13*WIDTH-1:0] booth;
    booth = booth_rows(left_operand, right_operand, invert);
    for (int j = 0; j < 13; j++)
      rows[j] = booth[j*WIDTH +: WIDTH];

    for (int g = 0; g < 4; g++) begin
      level1[2*g]   = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g]   = carry_save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = carry_save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = carry_save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = carry_save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
  end

  // Bits that the carry-save tree can never set get no flop: the rows keep
  // only the span between their lowest and highest bit that can be set.
  // Rows 0 to 3 can set bits 0-41, 3-36, 11-45 and 17-45 (carry rows
  // shift their bits up by one, and a Booth row starts at bit 2j - 2). The
  // spans are worked out by scripts/carry_save_spans.py, and the assertion
  // below holds every cleared bit at zero in simulation.
  logic [41:0]  partial_0;
  logic [36:3]  partial_1;
  logic [45:11] partial_2;
  logic [45:17] partial_3;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_0 <= level3[0][41:0];
      partial_1 <= level3[1][36:3];
      partial_2 <= level3[2][45:11];
      partial_3 <= level3[3][45:17];
    end
  end

  always_comb begin
    partial[0] = row_t'(partial_0);
    partial[1] = row_t'({partial_1, 3'd0});
    partial[2] = {partial_2, 11'd0};
    partial[3] = {partial_3, 17'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst && operand_valid)
      assert (level3[0][45:42] == '0 && level3[1][45:37] == '0 && level3[1][2:0] == '0 &&
              level3[2][10:0] == '0 && level3[3][16:0] == '0);
  end

  // ===========================================================================
  // Last two compression levels
  // ===========================================================================

  row_t level4 [3];
  row_t level5 [2];
  row_t        reduced_0;
  logic [45:5] reduced_1;

  always_comb begin
    level4[0] = carry_save_sum(partial[0], partial[1], partial[2]);
    level4[1] = carry_save_carry(partial[0], partial[1], partial[2]);
    level4[2] = partial[3];
    level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
    level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
  end

  // The carry row can set bits 5-45 only
  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      reduced_0 <= level5[0];
      reduced_1 <= level5[1][45:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reduce_valid)
      assert (level5[1][4:0] == '0);
  end

  // ===========================================================================
  // Carry-propagate add
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (sum_valid)
      product <= reduced_0 + {reduced_1, 5'd0};
  end

endmodule
