// -----------------------------------------------------------------------------
// hakodate_sic_gate_cycles_tb.sv  Unit gate enables of the macro top, every cycle
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hakodate_sic_gate_cycles_tb;

  localparam int REPORT_LIMIT = 20;
  localparam int READY_LIMIT  = 2000;
  localparam int LATENCY      = 383 * 17 + 5440;
  localparam int SETTLE       = 200;
  localparam int IDLE_WINDOW  = 5000;
  localparam int RESET_CYCLES = 12;
  localparam int RESET_AFTER  = 2700;
  localparam int RUN_LIMIT_NS = 200000;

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
    #3.109;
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

  always @(posedge clk)
    dl_in <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};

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
  // Gate enables
  // ===========================================================================

  // Each unit gate passes a clock edge exactly when its unit's enable or the
  // synchronized reset was high before the edge. The enables come from
  // registers, so their value at the falling edge is the one that the gate
  // latches.
  typedef enum int {SEQUENCER, SPECTRAL, PAIRS, OUTPUT, LOG, GATES} gate_t;

  logic [GATES-1:0] enabled;
  string            gate_names [GATES] = '{"sequencer", "spectral", "pairs", "output", "cadence log"};
  logic [GATES-1:0] gated;
  int               gate_edges [GATES];
  bit               checking;
  int               cycles_checked;
  int               reset_cycles_checked;

  always @(negedge clk) begin
    enabled[SEQUENCER] = dut.sequencer_enable | dut.rst;
    enabled[SPECTRAL]  = dut.spectral_enable | dut.rst;
    enabled[PAIRS]     = dut.pairs_enable | dut.rst;
    enabled[OUTPUT]    = dut.output_busy | dut.drain_start | dut.burst_count != 3'd0 | dut.rst;
    enabled[LOG]       = dut.u_input.write_valid | dut.rst;
  end

  always @(posedge clk) begin
    #0.25;
    gated = {dut.u_input.log_clk, dut.output_clk, dut.pairs_clk, dut.spectral_clk, dut.sequencer_clk};
    for (int g = 0; g < GATES; g++)
      if (gated[g] === 1'b1)
        gate_edges[g]++;
    if (checking) begin
      cycles_checked++;
      if (dut.rst === 1'b1)
        reset_cycles_checked++;
      for (int g = 0; g < GATES; g++)
        if (gated[g] !== enabled[g])
          fail($sformatf("%s gate edge %b with its enable %b", gate_names[g], gated[g], enabled[g]));
    end
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  int outputs_seen;

  always @(posedge clk)
    if (out_valid === 1'b1)
      outputs_seen <= outputs_seen + 1;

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

  // In idle every unit enable is low and no gated clock runs
  task automatic idle_window(input string when);
    int edges_before [GATES];
    edges_before = gate_edges;
    for (int c = 0; c < IDLE_WINDOW; c++) begin
      @(negedge clk);
      #0.1;
      if (enabled !== '0) begin
        fail($sformatf("%s: unit enables %b in idle", when, enabled));
        break;
      end
    end
    for (int g = 0; g < GATES; g++)
      if (gate_edges[g] != edges_before[g])
        fail($sformatf("%s: %s clock ran %0d edges in %0d idle cycles", when, gate_names[g],
                       gate_edges[g] - edges_before[g], IDLE_WINDOW));
    $display("idle %s: %0d cycles, every unit gate closed", when, IDLE_WINDOW);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    int last_sample;
    int expected_outputs;

    errors               = 0;
    outputs_seen         = 0;
    cycles_checked       = 0;
    reset_cycles_checked = 0;
    checking             = 1'b0;
    gate_edges           = '{default: 0};
    rst_n                = 1'b0;
    presetn              = 1'b0;
    in_valid             = 1'b0;
    {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = 64'h0;

    // the check starts once the synchronized reset is high
    repeat (8) @(posedge pclk);
    @(negedge clk);
    checking = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after the first reset");

    // a full block and a padded block of 16, then idle
    repeat (100) @(negedge clk);
    burst(400, last_sample);
    while (edge_index < last_sample + LATENCY + SETTLE)
      @(negedge clk);
    expected_outputs = 400;
    if (outputs_seen != expected_outputs)
      fail($sformatf("%0d outputs, expected %0d", outputs_seen, expected_outputs));
    idle_window("after the first burst");

    // a core reset in the per-bin phase of a block, then a short burst
    burst(384, last_sample);
    while (edge_index < last_sample + RESET_AFTER)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after the core reset");
    repeat (700) @(negedge clk);
    burst(10, last_sample);
    while (edge_index < last_sample + LATENCY + SETTLE)
      @(negedge clk);
    idle_window("after the core reset");

    $display("gates: %0d cycles checked, %0d of them in reset; edges sequencer %0d, spectral %0d, pairs %0d, output %0d, log %0d",
             cycles_checked, reset_cycles_checked, gate_edges[SEQUENCER], gate_edges[SPECTRAL],
             gate_edges[PAIRS], gate_edges[OUTPUT], gate_edges[LOG]);
    if (reset_cycles_checked == 0)
      fail("no cycle in reset was checked");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
