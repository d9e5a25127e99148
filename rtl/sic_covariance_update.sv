// -----------------------------------------------------------------------------
// sic_covariance_update.sv  Forgetting update of one covariance entry part
// -----------------------------------------------------------------------------

module sic_covariance_update (
  input  logic               clk,
  input  logic               instant_load,
  input  logic               instant_power,
  input  logic               instant_zero,
  input  logic signed [32:0] product,
  input  logic               select_load,
  input  logic signed [22:0] stored,
  input  logic               difference_load,
  input  logic               shift_load,
  input  logic [2:0]         forget_shift,
  output logic signed [22:0] updated
);

  // ===========================================================================
  // Instantaneous value
  // ===========================================================================

  // The product is at most 2**31, so the rounded value reaches 2**20 at most
  // and only that one value needs clamping for the 21-bit cross terms.
  logic signed [21:0] rounded;
  logic               round_up;
  logic signed [21:0] instant;

  assign round_up = product[10] && (product[11] || (product[9:0] != '0));
  assign rounded  = product[32:11] + 22'(round_up);

  always_ff @(posedge clk) begin
    if (instant_load) begin
      if (instant_zero)
        instant <= '0;
      else if (!instant_power && !rounded[21] && rounded[20])
        instant <= 22'h0fffff;
      else
        instant <= rounded;
    end
  end

  // ===========================================================================
  // Stored value and difference
  // ===========================================================================

  logic signed [21:0] instant_select;
  logic signed [22:0] stored_select;
  logic signed [22:0] difference;
  logic signed [22:0] stored_difference;

  always_ff @(posedge clk) begin
    if (select_load) begin
      instant_select <= instant;
      stored_select  <= stored;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_load) begin
      difference        <= 23'(instant_select) - stored_select;
      stored_difference <= stored_select;
    end
  end

  // ===========================================================================
  // Forgetting shift, rounded half to even
  // ===========================================================================

  logic signed [22:0] shifted;
  logic               shift_up;
  logic signed [22:0] stored_shift;
  logic [7:0]         sticky_mask;
  logic [7:0]         low_bits;
  logic               half;
  logic               sticky;

  assign low_bits    = difference[7:0];
  assign sticky_mask = ((8'd1 << forget_shift) >> 1) - 8'd1;
  assign half        = low_bits[forget_shift - 3'd1];
  assign sticky      = (low_bits & sticky_mask) != '0;

  always_ff @(posedge clk) begin
    if (shift_load) begin
      shifted        <= difference >>> forget_shift;
      shift_up       <= (forget_shift != '0) && half && (low_bits[forget_shift] || sticky);
      stored_shift   <= stored_difference;
    end
  end

  // v + rnd(i - v, f) lies between v and i, so it never leaves the entry range
  assign updated = stored_shift + shifted + 23'(shift_up);

endmodule
