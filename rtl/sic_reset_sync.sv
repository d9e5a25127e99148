// -----------------------------------------------------------------------------
// sic_reset_sync.sv  Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module sic_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [2:0] stages;

  // Plain flops: the kit's scan flops have no asynchronous reset, so the
  // reset is sampled like any other input and held for at least three cycles.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], reset_n};
  end

  // Scan shift drives the reset straight from the port
  assign reset = scan_mode ? ~reset_n : ~stages[2];

endmodule
