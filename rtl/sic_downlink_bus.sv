// -----------------------------------------------------------------------------
// sic_downlink_bus.sv  Two register stages on the downlink bus
// -----------------------------------------------------------------------------

module sic_downlink_bus (
  input  logic         clk,
  input  logic [159:0] dl_in,
  output logic [159:0] dl_out
);

  logic [159:0] first_stage;
  logic [159:0] second_stage;

  // Always loaded and never reset: the bus runs through either reset
  always_ff @(posedge clk) begin
    first_stage  <= dl_in;
    second_stage <= first_stage;
  end

  assign dl_out = second_stage;

endmodule
