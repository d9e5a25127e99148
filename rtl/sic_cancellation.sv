// -----------------------------------------------------------------------------
// sic_cancellation.sv  Cancelled bin value from two negated products
// -----------------------------------------------------------------------------

module sic_cancellation (
  input  logic               clk,
  input  logic               first_load,
  input  logic               second_load,
  input  logic signed [15:0] received_i,
  input  logic signed [15:0] received_q,
  input  logic signed [32:0] product_i,
  input  logic signed [32:0] product_q,
  output logic signed [15:0] cleaned_i,
  output logic signed [15:0] cleaned_q
);

  // Both products arrive negated, so z = Y * 2**12 - (W1 X + W2 conj(X')) is
  // built by additions alone. Y - rnd(s, 12) equals floor(z / 2**12) plus a
  // round-up bit whose tie rule uses the parity of Y, kept from the first load.

  // ===========================================================================
  // Accumulation
  // ===========================================================================

  logic signed [33:0] first_i;
  logic signed [33:0] first_q;
  logic               parity_first_i;
  logic               parity_first_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic               parity_i;
  logic               parity_q;

  always_ff @(posedge clk) begin
    if (first_load) begin
      first_i        <= (34'(received_i) <<< 12) + 34'(product_i);
      first_q        <= (34'(received_q) <<< 12) + 34'(product_q);
      parity_first_i <= received_i[0];
      parity_first_q <= received_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      sum_i    <= first_i + 34'(product_i);
      sum_q    <= first_q + 34'(product_q);
      parity_i <= parity_first_i;
      parity_q <= parity_first_q;
    end
  end

  // ===========================================================================
  // Rounding and saturation
  // ===========================================================================

  function automatic logic signed [15:0] finish(input logic signed [33:0] sum, input logic parity);
    logic signed [21:0] quotient;
    logic               up;
    quotient = sum[33:12];
    up       = sum[11] && ((sum[10:0] != '0) || (parity ^ sum[12]));
    if (quotient > 22'sd32766)
      return 16'sh7fff;
    else if (quotient < -22'sd32768)
      return 16'sh8000;
    else
      return 16'(quotient + 22'(up));
  endfunction

  assign cleaned_i = finish(sum_i, parity_i);
  assign cleaned_q = finish(sum_q, parity_q);

endmodule
