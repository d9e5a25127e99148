// -----------------------------------------------------------------------------
// hakodate_sic_gates_tb.sv  Unit gates and core reset of the macro top
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hakodate_sic_gates_tb;

  localparam int REPORT_LIMIT  = 20;
  localparam int READY_LIMIT   = 2000;
  localparam int SAMPLES       = 400;
  localparam int LATENCY       = 11951;
  localparam int SETTLE        = 2000;
  localparam int IDLE_WINDOW   = 10000;
  localparam int RESET_CYCLES  = 20;
  localparam int RUN_LIMIT_NS  = 200000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic [15:0]  in_rx_i;
  logic [15:0]  in_rx_q;
  logic [15:0]  in_ref_i;
  logic [15:0]  in_ref_q;
  logic         out_valid;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic [159:0] dl_in;
  logic [159:0] dl_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  hakodate_sic dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_rx_i     (in_rx_i),
    .in_rx_q     (in_rx_q),
    .in_ref_i    (in_ref_i),
    .in_ref_q    (in_ref_q),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .dl_in       (dl_in),
    .dl_out      (dl_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #2.713;
    forever #5.0 pclk = ~pclk;
  end

  int edge_index;

  initial begin
    edge_index = -1;
    forever begin
      @(posedge clk);
      edge_index++;
    end
  end

  // ===========================================================================
  // Error reporting and watchdog
  // ===========================================================================

  int errors;

  task automatic fail(input string message);
    if (errors < REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_index, message);
    errors++;
  endtask

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail("watchdog: run did not finish");
    $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // ===========================================================================
  // Gated clock edges
  // ===========================================================================

  typedef enum int {SEQUENCER, SPECTRAL, PAIRS, OUTPUT, LOG, GATES} gate_t;

  int gate_edges [GATES];

  always @(posedge dut.sequencer_clk)   gate_edges[SEQUENCER]++;
  always @(posedge dut.spectral_clk)    gate_edges[SPECTRAL]++;
  always @(posedge dut.pairs_clk)       gate_edges[PAIRS]++;
  always @(posedge dut.output_clk)      gate_edges[OUTPUT]++;
  always @(posedge dut.u_input.log_clk) gate_edges[LOG]++;

  int outputs_seen;

  always @(posedge clk) begin
    if (out_valid === 1'b1)
      outputs_seen <= outputs_seen + 1;
    dl_in <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic wait_ready(input string when);
    int waited;
    waited = 0;
    while (dut.core_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (dut.core_ready !== 1'b1)
      fail($sformatf("core not ready %0d cycles %s", READY_LIMIT, when));
  endtask

  // full-rate cadence, gaps of 16 and 17 cycles
  task automatic burst(input int samples, output int last_edge);
    int start;
    int next;
    start = edge_index + 1;
    for (int k = 0; k < samples; k++) begin
      next = start + k * 100000 / 6144;
      while (edge_index + 1 < next)
        @(negedge clk);
      in_valid = 1'b1;
      {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = {$urandom(), $urandom()};
      @(negedge clk);
      in_valid = 1'b0;
    end
    last_edge = edge_index;
  endtask

  // Every unit gate stays closed in idle
  task automatic idle_window(input string when);
    int          edges_before [GATES];
    gate_t       gate;
    logic [15:0] time_before;
    edges_before = gate_edges;
    time_before = dut.time_now;
    repeat (IDLE_WINDOW) @(negedge clk);
    for (int g = 0; g < GATES; g++) begin
      gate = gate_t'(g);
      if (gate_edges[g] != edges_before[g])
        fail($sformatf("%s: %s clock ran %0d edges in %0d idle cycles", when,
                       gate.name(), gate_edges[g] - edges_before[g], IDLE_WINDOW));
    end
    if (dut.time_now !== time_before)
      fail($sformatf("%s: time base moved from %0d to %0d in idle", when, time_before, dut.time_now));
    $display("idle %s: %0d cycles checked, every unit gate closed", when, IDLE_WINDOW);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    int last_sample;
    int reset_edge;

    errors       = 0;
    outputs_seen = 0;
    gate_edges   = '{default: 0};
    rst_n        = 1'b0;
    presetn      = 1'b0;
    in_valid     = 1'b0;
    {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = 64'h0;

    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after the first reset");

    // one full block and a padded block, then idle
    repeat (100) @(negedge clk);
    burst(SAMPLES, last_sample);
    while (edge_index < last_sample + LATENCY + SETTLE)
      @(negedge clk);
    if (outputs_seen != SAMPLES)
      fail($sformatf("%0d outputs, expected %0d", outputs_seen, SAMPLES));
    idle_window("after the burst");

    // A core reset in idle must reach the sequencer, whose gate is closed
    reset_edge = edge_index;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    if (dut.core_ready !== 1'b0)
      fail("core_ready still high in a core reset taken in idle");
    if (dut.block_total !== 16'd0)
      fail($sformatf("block count %0d not cleared by a core reset taken in idle", dut.block_total));
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (dut.core_ready !== 1'b0)
      fail("core_ready high just after a core reset taken in idle");
    wait_ready("after a core reset in idle");
    $display("reset in idle: core ready again %0d cycles after rst_n fell", edge_index - reset_edge);
    repeat (SETTLE) @(negedge clk);
    idle_window("after the core reset");

    $display("checked %0d outputs, gate edges: sequencer %0d, spectral %0d, pairs %0d, output %0d, log %0d",
             outputs_seen, gate_edges[SEQUENCER], gate_edges[SPECTRAL], gate_edges[PAIRS],
             gate_edges[OUTPUT], gate_edges[LOG]);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
