// -----------------------------------------------------------------------------
// sic_registers_wait_tb.sv  APB completion edge of every mapped register
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_registers_wait_tb;

  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LIMIT  = 2000;
  localparam int WAIT_LIMIT   = 16;
  localparam int RUN_LIMIT_NS = 100000;

  typedef struct {
    string       name;
    logic [11:0] address;
    logic [31:0] data;
  } register_t;

  // A write leaves every register as it was: its reset value to the RW
  // registers, and zero to APPLY, to the W1C bits of STATUS and to the
  // read-only registers.
  register_t registers [9];

  initial
    registers = '{
      '{"ID",        12'h000, 32'h0000_0000},
      '{"CONFIG",    12'h004, 32'h0000_0540},
      '{"SCALE",     12'h008, 32'h000F_001F},
      '{"LOADING",   12'h00C, 32'h0000_0010},
      '{"APPLY",     12'h010, 32'h0000_0000},
      '{"STATUS",    12'h014, 32'h0000_0000},
      '{"BLOCKS",    12'h018, 32'h0000_0000},
      '{"BLOCK_MAX", 12'h01C, 32'h0000_0000},
      '{"SOLVER",    12'h020, 32'h0000_0000}
    };

  // ===========================================================================
  // Clocks, resets and design under test
  // ===========================================================================

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        rst;
  logic        preset;
  logic        status_reset;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_ready;
  logic        settings_loaded;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #2.841;
    forever #5.0 pclk = ~pclk;
  end

  sic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (1'b0),
    .reset     (rst)
  );

  sic_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (1'b0),
    .reset     (preset)
  );

  sic_reset_sync u_status_reset_sync (
    .clk       (clk),
    .reset_n   (presetn),
    .scan_mode (1'b0),
    .reset     (status_reset)
  );

  sic_registers dut (
    .pclk                 (pclk),
    .preset               (preset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .rst                  (rst),
    .status_reset         (status_reset),
    .core_ready           (core_ready),
    .event_gap_short      (1'b0),
    .event_burst_early    (1'b0),
    .block_total          (16'd0),
    .block_longest        (13'd0),
    .solve_pointer        (8'd0),
    .solve_batches        (16'd0),
    .settings_loaded      (settings_loaded),
    .setting_rate_half    (),
    .setting_forget_shift (),
    .setting_floor_shift  (),
    .setting_batch_half   (),
    .setting_forward_mask (),
    .setting_inverse_mask (),
    .setting_loading      ()
  );

  // core ready once the memory clear and the settings reload are done
  int clear_count;

  always @(posedge clk) begin
    if (rst) begin
      clear_count <= 0;
      core_ready  <= 1'b0;
    end else begin
      if (clear_count < CLEAR_CYCLES)
        clear_count <= clear_count + 1;
      core_ready <= clear_count == CLEAR_CYCLES && settings_loaded;
    end
  end

  // The first rising pclk edge is edge 1
  int pclk_edge;

  always @(posedge pclk)
    pclk_edge <= pclk_edge + 1;

  // ===========================================================================
  // Error reporting and watchdog
  // ===========================================================================

  int errors;

  task automatic fail(input int at, input string message);
    $display("ERROR edge %0d: %s", at, message);
    errors++;
  endtask

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail(pclk_edge, "watchdog: run did not finish");
    $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // ===========================================================================
  // APB access with its edges counted
  // ===========================================================================

  // The setup phase is the edge S that samples apb_psel high and apb_penable
  // low. Each later edge is an access-phase edge, and the access completes
  // at the first of them that samples apb_pready high. With no wait state
  // that is edge S + 1, so the access takes two pclk cycles (interface
  // section 4.1). apb_pready is read at the rising edge itself, before the
  // slave's registers take their new values, so that a slave with a
  // combinational apb_pready is counted alike.
  int accesses;
  int waits_seen [int];

  function automatic string states(input int count);
    if (count == 1)
      return "1 wait state";
    return $sformatf("%0d wait states", count);
  endfunction

  task automatic access(input bit write, input register_t register);
    string kind;
    string sampled;
    int    setup_edge;
    int    ready_edge;
    logic  ready;

    kind = write ? "write" : "read";
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = register.address;
    apb_pwdata  = write ? register.data : 32'h0;
    setup_edge  = pclk_edge + 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    sampled     = "";
    ready_edge  = setup_edge;
    do begin
      @(posedge pclk);
      ready_edge++;
      ready      = apb_pready;
      sampled    = {sampled, $sformatf(" %b", ready)};
    end while (ready !== 1'b1 && ready_edge - setup_edge <= WAIT_LIMIT);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;

    accesses++;
    if (ready_edge - setup_edge > WAIT_LIMIT) begin
      fail(ready_edge, $sformatf("%s of %s (0x%03h): no apb_pready within %0d edges of the setup phase at edge %0d",
                                 kind, register.name, register.address, WAIT_LIMIT, setup_edge));
      return;
    end
    waits_seen[ready_edge - setup_edge - 1]++;
    $display("wait: %-5s %-9s setup phase at edge %0d, apb_pready%s from edge %0d, %s",
             kind, register.name, setup_edge, sampled, setup_edge + 1, states(ready_edge - setup_edge - 1));
    if (ready_edge != setup_edge + 1)
      fail(ready_edge, $sformatf("%s of %s (0x%03h) completed at edge %0d with %s: apb_pready rose after edge %0d and was first sampled high at edge %0d (setup phase at edge %0d), where interface section 4.1 has no wait state and completion at edge %0d",
                                 kind, register.name, register.address, ready_edge, states(ready_edge - setup_edge - 1),
                                 ready_edge - 1, ready_edge, setup_edge, setup_edge + 1));
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    int waited;

    errors      = 0;
    accesses    = 0;
    pclk_edge   = 0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;
    apb_pwdata  = 32'h0;

    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;
    waited = 0;
    while (core_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (core_ready !== 1'b1)
      fail(pclk_edge, "core not ready after the resets");
    repeat (20) @(posedge pclk);

    // a read and a write of every mapped register, each on an idle bus
    foreach (registers[r]) begin
      access(1'b0, registers[r]);
      repeat (2) @(posedge pclk);
      access(1'b1, registers[r]);
      repeat (2) @(posedge pclk);
    end

    foreach (waits_seen[w])
      $display("wait: %0d of %0d accesses completed with %s", waits_seen[w], accesses, states(w));
    if (accesses != 2 * $size(registers))
      fail(pclk_edge, $sformatf("%0d accesses made, expected %0d", accesses, 2 * $size(registers)));
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
