// -----------------------------------------------------------------------------
// sic_butterfly.sv  Radix-2 butterfly lane for both transforms
// -----------------------------------------------------------------------------

module sic_butterfly (
  input  logic        clk,
  input  logic        inverse,
  input  logic [6:0]  stage_valid,
  input  logic        halve,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [15:0] twiddle_i,
  input  logic [15:0] twiddle_q,
  output logic [31:0] result_a,
  output logic [31:0] result_b
);

  // Addition with a carry input, kept as one two-operand adder
  function automatic logic [18:0] add_carry(input logic [18:0] x, input logic [18:0] y, input logic carry);
    logic [19:0] total;
    total = {x, 1'b1} + {y, carry};
    return total[19:1];
  endfunction

  // Radix-4 Booth digits as {negative, two, one}
  function automatic logic [23:0] recode(input logic [15:0] weight);
    logic [16:0] padded;
    logic [2:0]  triplet;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    padded = {weight, 1'b0};
    for (int j = 0; j < 8; j++) begin
      triplet     = padded[2 * j +: 3];
      one[j]      = triplet[1] ^ triplet[0];
      two[j]      = (triplet == 3'b100) | (triplet == 3'b011);
      negative[j] = triplet[2];
    end
    return {negative, two, one};
  endfunction

  // ===========================================================================
  // Operands
  // ===========================================================================

  logic [15:0] a [2];
  logic [15:0] b [2];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      a[1] <= operand_a[31:16];
      a[0] <= operand_a[15:0];
      b[1] <= operand_b[31:16];
      b[0] <= operand_b[15:0];
    end
  end

  // ===========================================================================
  // Sum and difference, twiddle digits
  // ===========================================================================

  // Index 1 is the I part and index 0 the Q part. The forward butterfly
  // scales a + b and multiplies a - b. The inverse one multiplies b and adds
  // a * 2**15 after the product.
  logic [16:0] base [2];
  logic [16:0] factor [2];
  logic [23:0] digits_i;
  logic [23:0] digits_q;

  // The mode is static during a transform, so it selects after the adders
  // and stays off their carry paths
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int n = 0; n < 2; n++) begin
        base[n]   <= inverse ? {a[n][15], a[n]} : {a[n][15], a[n]} + {b[n][15], b[n]};
        factor[n] <= inverse ? {b[n][15], b[n]} : {a[n][15], a[n]} - {b[n][15], b[n]};
      end
      digits_i <= recode(twiddle_i);
      digits_q <= recode(twiddle_q);
    end
  end

  // ===========================================================================
  // Product rows
  // ===========================================================================

  // Forward: factor * W. Inverse: factor * conj(W).
  logic [2:0][33:0] real_rows;
  logic [2:0][33:0] imag_rows;

  sic_product_sum u_real (
    .first         (factor[1]),
    .first_digits  (digits_i),
    .second        (factor[0]),
    .second_digits (digits_q),
    .subtract      (~inverse),
    .partial       (real_rows)
  );

  sic_product_sum u_imag (
    .first         (factor[0]),
    .first_digits  (digits_i),
    .second        (factor[1]),
    .second_digits (digits_q),
    .subtract      (inverse),
    .partial       (imag_rows)
  );

  // Bits that the carry-save tree can never set get no flop: row 1 can set
  // bits 1-33 and row 2 bits 8-32 (worked out by scripts/carry_save_spans.py;
  // the assertion below holds every cleared bit at zero in simulation).
  logic [2:0][33:0] partial [2];
  logic [33:0]      partial_0 [2];
  logic [33:1]      partial_1 [2];
  logic [32:8]      partial_2 [2];
  logic [16:0]      partial_base [2];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      partial_0[1]    <= real_rows[0];
      partial_1[1]    <= real_rows[1][33:1];
      partial_2[1]    <= real_rows[2][32:8];
      partial_0[0]    <= imag_rows[0];
      partial_1[0]    <= imag_rows[1][33:1];
      partial_2[0]    <= imag_rows[2][32:8];
      partial_base[1] <= base[1];
      partial_base[0] <= base[0];
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++)
      partial[n] = {1'b0, partial_2[n], 8'd0, partial_1[n], 1'b0, partial_0[n]};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2])
      assert (real_rows[1][0] == 1'b0 && real_rows[2][7:0] == '0 && real_rows[2][33] == 1'b0 &&
              imag_rows[1][0] == 1'b0 && imag_rows[2][7:0] == '0 && imag_rows[2][33] == 1'b0);
  end

  // ===========================================================================
  // Low product bits
  // ===========================================================================

  // The product is split at bit 15, where a * 2**15 starts, so that no carry
  // chain in the lane is longer than 19 bits
  logic [33:0] compressed_sum [2];
  logic [33:0] compressed_carry [2];
  logic [15:0] low_total [2];
  logic [14:0] low_bits [2];
  logic [1:0]  low_carry;
  logic [18:0] high_sum [2];
  logic [18:0] high_carry [2];
  logic [16:0] low_base [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      compressed_sum[n]   = partial[n][0] ^ partial[n][1] ^ partial[n][2];
      compressed_carry[n] = ((partial[n][0] & partial[n][1]) | (partial[n][0] & partial[n][2]) | (partial[n][1] & partial[n][2])) << 1;
      low_total[n]        = {1'b0, compressed_sum[n][14:0]} + {1'b0, compressed_carry[n][14:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int n = 0; n < 2; n++) begin
        low_bits[n]   <= low_total[n][14:0];
        low_carry[n]  <= low_total[n][15];
        high_sum[n]   <= compressed_sum[n][33:15];
        high_carry[n] <= compressed_carry[n][33:15];
      end
      low_base[1] <= partial_base[1];
      low_base[0] <= partial_base[0];
    end
  end

  // ===========================================================================
  // High product bits
  // ===========================================================================

  logic [18:0] product_high [2];
  logic [1:0]  product_half;
  logic [1:0]  product_sticky;
  logic [16:0] product_base [2];

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int n = 0; n < 2; n++) begin
        product_high[n]   <= add_carry(high_sum[n], high_carry[n], low_carry[n]);
        product_half[n]   <= low_bits[n][14];
        product_sticky[n] <= |low_bits[n][13:0];
      end
      product_base[1] <= low_base[1];
      product_base[0] <= low_base[0];
    end
  end

  // ===========================================================================
  // Butterfly sums
  // ===========================================================================

  // Values in the order a_i, a_q, b_i, b_q, each as bits 33..15 of the full
  // sum plus bit 14 and a sticky bit for bits 13..0. With m the product:
  //   forward  a = base * 2**15      b = m
  //   inverse  a = base * 2**15 + m  b = base * 2**15 - m
  // The high part of -m is ~high(m) + 1 when the low 15 bits of m are zero,
  // else ~high(m).
  logic [18:0] value_high [4];
  logic [3:0]  value_half;
  logic [3:0]  value_sticky;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [18:0] shifted;
      logic        nonzero;
      shifted = 19'(signed'(product_base[n]));
      nonzero = product_half[n] | product_sticky[n];
      value_high[2 + n]   = inverse ? shifted + product_high[n] : shifted;
      value_half[2 + n]   = inverse & product_half[n];
      value_sticky[2 + n] = inverse & product_sticky[n];
      value_high[n]       = inverse ? add_carry(shifted, ~product_high[n], ~nonzero) : product_high[n];
      value_half[n]       = inverse ? product_half[n] ^ product_sticky[n] : product_half[n];
      value_sticky[n]     = product_sticky[n];
    end
  end

  logic [18:0] total_high [4];
  logic [3:0]  total_half;
  logic [3:0]  total_sticky;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int n = 0; n < 4; n++) begin
        total_high[n] <= value_high[n];
      end
      total_half   <= value_half;
      total_sticky <= value_sticky;
    end
  end

  // ===========================================================================
  // Rounding and saturation
  // ===========================================================================

  // Round half to even by 15 or 16 bits, then clamp to 16 bits
  function automatic logic [15:0] round_saturate(input logic [18:0] high, input logic half_bit, input logic sticky, input logic shift_extra);
    logic [18:0] quotient;
    logic        half;
    logic        rest;
    logic [19:0] rounded;
    if (shift_extra) begin
      quotient = {high[18], high[18:1]};
      half     = high[0];
      rest     = half_bit | sticky;
    end else begin
      quotient = high;
      half     = half_bit;
      rest     = sticky;
    end
    rounded = {quotient[18], quotient} + {19'd0, half & (rest | quotient[0])};
    if (!rounded[19] && rounded[18:15] != 4'b0000) begin
      return 16'h7FFF;
    end else if (rounded[19] && rounded[18:15] != 4'b1111) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      result_a <= {round_saturate(total_high[3], total_half[3], total_sticky[3], halve), round_saturate(total_high[2], total_half[2], total_sticky[2], halve)};
      result_b <= {round_saturate(total_high[1], total_half[1], total_sticky[1], halve), round_saturate(total_high[0], total_half[0], total_sticky[0], halve)};
    end
  end

endmodule
