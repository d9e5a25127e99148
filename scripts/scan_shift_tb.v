// -----------------------------------------------------------------------------
// scan_shift_tb.v  Scan shift bench of the stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer MAX_CYCLES = 4096;

  reg          clk      = 1'b0;
  reg          pclk     = 1'b0;
  reg  [15:0]  scan_in  = 16'd0;
  reg  [15:0]  pattern [0:MAX_CYCLES - 1];
  integer      cycles;
  integer      cycle;

  wire         out_valid;
  wire [15:0]  out_i;
  wire [15:0]  out_q;
  wire [159:0] dl_out;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  // Shift mode, resets released, functional inputs held
  hakodate_sic dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .in_valid    (1'b0),
    .in_rx_i     (16'd0),
    .in_rx_q     (16'd0),
    .in_ref_i    (16'd0),
    .in_ref_q    (16'd0),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .dl_in       (160'd0),
    .dl_out      (dl_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both at 100 MHz and in phase, so one shift cycle serves every chain
  always #5.0 clk  = ~clk;
  always #5.0 pclk = ~pclk;

  // ===========================================================================
  // Shift
  // ===========================================================================

  `include "flops.vh"

  // scan_out is sampled and the next bit applied on each falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("ERROR no valid +cycles");
      $finish;
    end
    $readmemh("pattern.hex", pattern);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $display("OUT %0d %b", cycles, scan_out);
    report_flops;
    $display("DONE");
    $finish;
  end

endmodule
