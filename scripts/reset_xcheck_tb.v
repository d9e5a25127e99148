// -----------------------------------------------------------------------------
// reset_xcheck_tb.v  Four-state reset bench for the X check
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef DUT
`define DUT hakodate_sic
`endif

module reset_xcheck_tb;

  localparam integer RESET_CYCLES  = 8;
  localparam integer SETTLE_CYCLES = 600;
  localparam integer WINDOW_CYCLES = 100;

  reg          clk         = 1'b0;
  reg          pclk        = 1'b0;
  reg          rst_n       = 1'b0;
  reg          presetn     = 1'b0;
  reg          apply_reset = 1'b1;
  reg          released    = 1'b0;
  integer      unknown     = 0;
  integer      cycle;
  integer      core_reset_cycles;

  wire         out_valid;
  wire [15:0]  out_i;
  wire [15:0]  out_q;
  wire [159:0] dl_out;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  // Inputs idle, test mode off
  `DUT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Without +skip_reset both resets are asserted from time zero
  initial begin
    if ($test$plusargs("skip_reset")) begin
      apply_reset = 1'b0;
      rst_n       = 1'b1;
      presetn     = 1'b1;
      #0.1;
      released    = 1'b1;
    end
  end

  // +core_reset_cycles=N holds rst_n longer, past the APB reset
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = RESET_CYCLES;
    repeat (core_reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Flops are sampled as their reset ends, so that a flop known in reset
  // and unknown later is caught.
`ifdef PROBES
  `include "probes.vh"

  initial begin
    @(posedge rst_n);
    sample_core_probes;
  end

  initial begin
    @(posedge presetn);
    sample_apb_probes;
  end
`endif

  task report_unknown(input [8*160-1:0] name, input value);
    if (value === 1'bx || value === 1'bz) begin
      $display("UNKNOWN %0s at cycle %0d", name, cycle);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    @(posedge rst_n or posedge released);
    for (cycle = 0; cycle < SETTLE_CYCLES; cycle = cycle + 1)
      @(posedge clk);

    // Outputs are sampled between edges in every cycle of the window
    for (cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + WINDOW_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      report_unknown("out_valid", ^out_valid);
      report_unknown("apb_pready", ^apb_pready);
      report_unknown("apb_pslverr", ^apb_pslverr);
      report_unknown("scan_out", ^scan_out);
    end

`ifdef PROBES
    check_probes;
`endif

    $display("RESET %0s, %0d unknown values after %0d cycles",
             apply_reset ? "applied" : "skipped", unknown, SETTLE_CYCLES);
    $display("DONE");
    $finish;
  end

endmodule
