// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Clock gate cell model for standalone unit benches
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
