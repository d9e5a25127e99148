// -----------------------------------------------------------------------------
// sic_registers_access_tb.sv  Back-to-back APB transfers and kept settings
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_registers_access_tb;

  localparam int          REPORT_LIMIT = 20;
  localparam int          CLEAR_CYCLES = 256;
  localparam int          APPLY_LIMIT  = 100;
  localparam int          KEEP_CYCLES  = 400;
  localparam int          HOLD_EDGES   = 4;
  localparam int          RUN_LIMIT_NS = 100000;
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CONFIG       = 12'h004;
  localparam logic [11:0] SCALE        = 12'h008;
  localparam logic [11:0] LOADING      = 12'h00C;
  localparam logic [11:0] APPLY        = 12'h010;
  localparam logic [31:0] IDENTIFIER   = 32'h5349_4301;
  localparam logic [31:0] SCALE_RESET  = 32'h000F_001F;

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
  logic [45:0] settings;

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
    .setting_rate_half    (settings[45]),
    .setting_forget_shift (settings[44:42]),
    .setting_floor_shift  (settings[41:39]),
    .setting_batch_half   (settings[38]),
    .setting_forward_mask (settings[37:29]),
    .setting_inverse_mask (settings[28:20]),
    .setting_loading      (settings[19:0])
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

  // ===========================================================================
  // Error reporting and watchdog
  // ===========================================================================

  int errors;
  int checks;

  task automatic fail(input string message);
    if (errors < REPORT_LIMIT)
      $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s: %h, expected %h", what, seen, expected));
  endtask

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail("watchdog: run did not finish");
    $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  // A transfer completes at the edge that samples apb_pready high in its
  // access phase, and apb_prdata and apb_pslverr are taken at that edge.
  // They are read at the rising edge itself, before the slave's registers
  // take their new values. With back_to_back set, apb_psel stays high and
  // the next setup phase follows the completion edge directly.
  int first_edges;

  task automatic apb_run(input transfer_t transfers [$], input bit back_to_back, input string what);
    int          edges;
    logic        ready;
    logic [31:0] rdata;
    logic        slverr;

    foreach (transfers[i]) begin
      if (i == 0 || !back_to_back) begin
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        @(negedge pclk);
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = transfers[i].write;
      apb_paddr   = transfers[i].address;
      apb_pwdata  = transfers[i].write ? transfers[i].data : $urandom();
      @(negedge pclk);
      apb_penable = 1'b1;
      edges       = 0;
      do begin
        @(posedge pclk);
        edges++;
        ready  = apb_pready;
        rdata  = apb_prdata;
        slverr = apb_pslverr;
      end while (ready !== 1'b1 && edges <= 40);

      // Every transfer takes as many edges from its setup phase as the first
      // isolated one. The count itself is left to sic_registers_wait_tb.
      checks++;
      if (ready !== 1'b1)
        fail($sformatf("%s, transfer %0d: no apb_pready", what, i));
      else if (first_edges == 0)
        first_edges = edges;
      else if (edges != first_edges)
        fail($sformatf("%s, transfer %0d to 0x%03h: completed %0d edges after its setup phase, the first transfer %0d",
                       what, i, transfers[i].address, edges, first_edges));
      expect_equal($sformatf("%s, transfer %0d: apb_pslverr", what, i), 64'(slverr), 64'(0));
      if (!transfers[i].write)
        expect_equal($sformatf("%s, read %0d of 0x%03h", what, i, transfers[i].address), 64'(rdata),
                     64'(transfers[i].data));
      @(negedge pclk);
      if (!back_to_back || i == transfers.size() - 1) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
      end
    end
  endtask

  // The access phase is held for HOLD_EDGES edges past the completion edge,
  // which APB masters never do. The slave must not answer it a second time.
  task automatic apb_hold(input transfer_t transfer, input string what);
    int   edges;
    logic ready;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = transfer.write;
    apb_paddr   = transfer.address;
    apb_pwdata  = transfer.data;
    @(negedge pclk);
    apb_penable = 1'b1;
    edges       = 0;
    do begin
      @(posedge pclk);
      edges++;
      ready = apb_pready;
    end while (ready !== 1'b1 && edges <= 40);
    checks++;
    if (ready !== 1'b1)
      fail($sformatf("%s: no apb_pready", what));

    for (int e = 1; e <= HOLD_EDGES; e++) begin
      @(posedge pclk);
      checks++;
      if (apb_pready !== 1'b0)
        fail($sformatf("%s: apb_pready %b at edge %0d of the access phase held past its completion",
                       what, apb_pready, e));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  function automatic transfer_t write_of(input logic [11:0] address, input logic [31:0] data);
    return '{1'b1, address, data};
  endfunction

  function automatic transfer_t read_of(input logic [11:0] address, input logic [31:0] data);
    return '{1'b0, address, data};
  endfunction

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    transfer_t   transfers [$];
    int          waited;
    logic [45:0] kept;

    errors      = 0;
    checks      = 0;
    first_edges = 0;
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
    while (core_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (core_ready !== 1'b1)
      fail("core not ready after the resets");
    repeat (20) @(posedge pclk);

    // isolated and back-to-back transfers with their own data
    transfers = '{write_of(CONFIG, 32'h0000_0531), read_of(CONFIG, 32'h0000_0531),
                  write_of(SCALE, 32'h0007_003F), read_of(SCALE, 32'h0007_003F),
                  read_of(ID, IDENTIFIER), write_of(LOADING, 32'h0000_0123),
                  read_of(LOADING, 32'h0000_0123), read_of(CONFIG, 32'h0000_0531)};
    apb_run(transfers, 1'b0, "isolated");
    transfers = '{write_of(CONFIG, 32'h0000_1640), read_of(CONFIG, 32'h0000_1640),
                  write_of(SCALE, 32'h0003_007F), read_of(SCALE, 32'h0003_007F),
                  read_of(ID, IDENTIFIER), write_of(LOADING, 32'h0000_4567),
                  read_of(LOADING, 32'h0000_4567), read_of(SCALE, 32'h0003_007F)};
    apb_run(transfers, 1'b1, "back to back");
    $display("access: isolated and back-to-back transfers, each completed at edge %0d after its setup phase", first_edges);

    // a read leaves the register file unchanged
    transfers = '{write_of(SCALE, 32'h0007_003F), write_of(CONFIG, 32'h0000_0540),
                  read_of(SCALE, 32'h0007_003F), read_of(SCALE, 32'h0007_003F),
                  write_of(LOADING, 32'h0000_0010), read_of(SCALE, 32'h0007_003F),
                  read_of(SCALE, 32'h0007_003F)};
    apb_run(transfers, 1'b0, "reads of SCALE");

    // an access phase held past its completion is answered once
    apb_hold(write_of(LOADING, 32'h0000_0321), "held write");
    apb_hold(read_of(LOADING, 32'h0000_0321), "held read");
    transfers = '{read_of(LOADING, 32'h0000_0321), write_of(LOADING, 32'h0000_0010)};
    apb_run(transfers, 1'b0, "after the held access phases");
    $display("access: phases held for %0d edges past their completion, answered once", HOLD_EDGES);

    // applied settings reach the core and survive an APB reset
    transfers = '{write_of(APPLY, 32'h0000_0001)};
    apb_run(transfers, 1'b0, "apply");
    waited = 0;
    while (settings[37:29] !== 9'h03F && waited < APPLY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    expect_equal("forward mask in use after the apply", 64'(settings[37:29]), 64'(9'h03F));
    repeat (20) @(posedge pclk);
    kept = settings;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    for (int c = 0; c < KEEP_CYCLES; c++) begin
      @(posedge clk);
      if (settings !== kept) begin
        fail($sformatf("settings in use changed by the APB reset: %h, kept %h", settings, kept));
        break;
      end
    end
    checks++;
    repeat (10) @(posedge pclk);
    transfers = '{read_of(SCALE, SCALE_RESET)};
    apb_run(transfers, 1'b0, "after the APB reset");
    $display("settings: kept over an APB reset for %0d cycles, register file back to its defaults", KEEP_CYCLES);

    $display("checked %0d items", checks);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
