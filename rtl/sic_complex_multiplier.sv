// -----------------------------------------------------------------------------
// sic_complex_multiplier.sv  Pipelined 16x16 complex multiplier
// -----------------------------------------------------------------------------

module sic_complex_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               conjugate,
  input  logic               power,
  input  logic               negate,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  localparam int WIDTH = 33;

  // Sign-extension constant of 16 Booth rows, see booth_rows
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(64'(21845) << 18));

  typedef logic [WIDTH-1:0] row_t;

  // ===========================================================================
  // Radix-4 Booth rows of x * y, negated when invert is set
  // ===========================================================================

  // Row j holds the 18-bit partial product at weight 4**j with its sign bit
  // inverted, which replaces sign extension by the constant -2**17 a row. The
  // +1 of a negative row is carried in the next row two bits below its base,
  // and the last one in bit 14 of row 8.
  function automatic logic [9*WIDTH-1:0] booth_rows(input logic signed [15:0] x,
                                                    input logic signed [15:0] y,
                                                    input logic               invert);
    logic [9*WIDTH-1:0] rows;
    logic [7:0]         negative;
    logic [16:0]        selected;
    logic [17:0]        partial;
    logic               high;
    logic               middle;
    logic               low;
    logic               one;
    logic               two;
    for (int j = 0; j < 8; j++) begin
      high        = y[2*j+1];
      middle      = y[2*j];
      low         = (j == 0) ? 1'b0 : y[2*j-1];
      one         = middle ^ low;
      two         = (high & !middle & !low) | (!high & middle & low);
      negative[j] = high ^ invert;
      selected    = one ? {x[15], x} : (two ? {x, 1'b0} : 17'd0);
      partial     = {selected[16], selected} ^ {18{negative[j]}};
      rows[j*WIDTH +: WIDTH] = row_t'({!partial[17], partial[16:0]}) << (2 * j);
      if (j > 0)
        rows[j*WIDTH + 2*j - 2] = negative[j-1];
    end
    rows[8*WIDTH +: WIDTH] = row_t'(negative[7]) << 14;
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

  // In power mode the four multipliers square a_i, a_q, b_i and b_q
  logic signed [15:0] left [4];
  logic signed [15:0] right [4];
  logic               invert [4];
  logic               operand_valid;
  logic               reduce_valid;
  logic               sum_valid;

  always_ff @(posedge clk) begin
    if (valid) begin
      left[0]   <= a_i;
      right[0]  <= power ? a_i : b_i;
      invert[0] <= negate;
      left[1]   <= a_q;
      right[1]  <= power ? a_q : b_q;
      invert[1] <= negate ^ (!conjugate && !power);
      left[2]   <= power ? b_i : a_i;
      right[2]  <= power ? b_i : b_q;
      invert[2] <= negate;
      left[3]   <= power ? b_q : a_q;
      right[3]  <= power ? b_q : b_i;
      invert[3] <= negate ^ (conjugate && !power);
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
  // Booth rows and first four compression levels
  // ===========================================================================

  row_t rows [2][18];
  row_t level1 [2][12];
  row_t level2 [2][8];
  row_t level3 [2][6];
  row_t level4 [2][4];
  row_t partial [2][4];

  always_comb begin
    logic [9*WIDTH-1:0] first_rows;
    logic [9*WIDTH-1:0] second_rows;
    for (int part = 0; part < 2; part++) begin
      first_rows  = booth_rows(left[2*part], right[2*part], invert[2*part]);
      second_rows = booth_rows(left[2*part+1], right[2*part+1], invert[2*part+1]);
      for (int j = 0; j < 8; j++) begin
        rows[part][j]     = first_rows[j*WIDTH +: WIDTH];
        rows[part][8 + j] = second_rows[j*WIDTH +: WIDTH];
      end
      rows[part][16] = SIGN_CONSTANT | first_rows[8*WIDTH +: WIDTH];
      rows[part][17] = second_rows[8*WIDTH +: WIDTH];

      for (int g = 0; g < 6; g++) begin
        level1[part][2*g]   = carry_save_sum(rows[part][3*g], rows[part][3*g+1], rows[part][3*g+2]);
        level1[part][2*g+1] = carry_save_carry(rows[part][3*g], rows[part][3*g+1], rows[part][3*g+2]);
      end

      for (int g = 0; g < 4; g++) begin
        level2[part][2*g]   = carry_save_sum(level1[part][3*g], level1[part][3*g+1], level1[part][3*g+2]);
        level2[part][2*g+1] = carry_save_carry(level1[part][3*g], level1[part][3*g+1], level1[part][3*g+2]);
      end

      for (int g = 0; g < 2; g++) begin
        level3[part][2*g]   = carry_save_sum(level2[part][3*g], level2[part][3*g+1], level2[part][3*g+2]);
        level3[part][2*g+1] = carry_save_carry(level2[part][3*g], level2[part][3*g+1], level2[part][3*g+2]);
      end
      level3[part][4] = level2[part][6];
      level3[part][5] = level2[part][7];

      for (int g = 0; g < 2; g++) begin
        level4[part][2*g]   = carry_save_sum(level3[part][3*g], level3[part][3*g+1], level3[part][3*g+2]);
        level4[part][2*g+1] = carry_save_carry(level3[part][3*g], level3[part][3*g+1], level3[part][3*g+2]);
      end
    end
  end

  // Bits that the carry-save tree can never set get no flop: the rows keep
  // only the span between their lowest and highest bit that can be set.
  // Rows 0 to 3 can set bits 0-31, 1-32, 5-32 and 10-32 (carry rows shift
  // their bits up by one, and a Booth row starts at bit 2j - 2). The spans
  // are worked out by scripts/carry_save_spans.py, and the assertion below
  // holds every cleared bit at zero in simulation.
  logic [31:0]  partial_0 [2];
  logic [32:1]  partial_1 [2];
  logic [32:5]  partial_2 [2];
  logic [32:10] partial_3 [2];

  always_ff @(posedge clk) begin
    if (operand_valid)
      for (int part = 0; part < 2; part++) begin
        partial_0[part] <= level4[part][0][31:0];
        partial_1[part] <= level4[part][1][32:1];
        partial_2[part] <= level4[part][2][32:5];
        partial_3[part] <= level4[part][3][32:10];
      end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      partial[part][0] = row_t'(partial_0[part]);
      partial[part][1] = {partial_1[part], 1'd0};
      partial[part][2] = {partial_2[part], 5'd0};
      partial[part][3] = {partial_3[part], 10'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && operand_valid)
      for (int part = 0; part < 2; part++)
        assert (level4[part][0][32] == 1'b0 && level4[part][1][0] == 1'b0 &&
                level4[part][2][4:0] == '0 && level4[part][3][9:0] == '0);
  end

  // ===========================================================================
  // Last two compression levels
  // ===========================================================================

  row_t level5 [2][3];
  row_t level6 [2][2];
  row_t         reduced_0 [2];
  logic [32:3]  reduced_1 [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      level5[part][0] = carry_save_sum(partial[part][0], partial[part][1], partial[part][2]);
      level5[part][1] = carry_save_carry(partial[part][0], partial[part][1], partial[part][2]);
      level5[part][2] = partial[part][3];
      level6[part][0] = carry_save_sum(level5[part][0], level5[part][1], level5[part][2]);
      level6[part][1] = carry_save_carry(level5[part][0], level5[part][1], level5[part][2]);
    end
  end

  // The carry rows can set bits 3-32 only
  always_ff @(posedge clk) begin
    if (reduce_valid)
      for (int part = 0; part < 2; part++) begin
        reduced_0[part] <= level6[part][0];
        reduced_1[part] <= level6[part][1][32:3];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst && reduce_valid)
      for (int part = 0; part < 2; part++)
        assert (level6[part][1][2:0] == '0);
  end

  // ===========================================================================
  // Carry-propagate add
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      product_i <= reduced_0[0] + {reduced_1[0], 3'd0};
      product_q <= reduced_0[1] + {reduced_1[1], 3'd0};
    end
  end

endmodule
