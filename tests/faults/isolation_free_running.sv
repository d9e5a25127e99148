// -----------------------------------------------------------------------------
// isolation_free_running.sv  Multiplier fed from a free-running register
// -----------------------------------------------------------------------------

module isolation_free_running (
  input  logic               clk,
  input  logic               valid,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] held_product,
  output logic signed [31:0] gated_product,
  output logic signed [31:0] free_product
);

  logic signed [15:0] a_held;
  logic signed [15:0] b_held;
  logic signed [15:0] a_free;
  logic signed [15:0] b_free;
  logic               product_valid;

  always_ff @(posedge clk) begin
    if (valid) begin
      a_held <= a;
      b_held <= b;
    end
  end

  // Loaded in every cycle, so its product toggles while unused
  always_ff @(posedge clk) begin
    a_free        <= a;
    b_free        <= b;
    product_valid <= valid;
  end

  assign held_product  = a_held * b_held;
  assign gated_product = (a_free & {16{product_valid}}) * (b_free & {16{product_valid}});
  assign free_product  = (a_free + 16'sd1) * b_held;

endmodule
