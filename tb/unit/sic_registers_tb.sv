// -----------------------------------------------------------------------------
// sic_registers_tb.sv  Unit testbench of the APB registers and crossings
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_registers_tb;

  localparam int          REPORT_LIMIT   = 30;
  localparam int          CLEAR_CYCLES   = 256;
  localparam int          APPLY_LIMIT    = 100;
  localparam int          STATUS_LIMIT   = 140;
  localparam logic [45:0] DEFAULTS       = {1'b0, 3'd4, 3'd5, 1'b0, 9'h01F, 9'h00F, 20'd16};
  localparam logic [45:0] POWER_UP       = 46'h2A5A_5C3C_96E1;
  localparam logic [52:0] STALE_STATUS   = 53'h0F_0F0F_0F0F_0F0F;

  // apply against the fall of presetn: completion edge, fall before edge 1 in
  // ns, presetn low in pclk cycles, APPLY refused as busy
  localparam int          FALL_PASSES                    = 14;
  localparam int          FALL_COMPLETIONS [FALL_PASSES] = '{1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 2, 3, 4};
  localparam real         FALL_LEADS [FALL_PASSES]       = '{5.0, 9.9, 3.0, 5.0, 8.0, 3.0, 5.5, 8.0,
                                                             3.0, 6.7, 8.0, 4.4, 6.0, 3.0};
  localparam int          FALL_LENGTHS [FALL_PASSES]     = '{8, 8, 5, 6, 8, 7, 5, 8, 5, 6, 8, 7, 6, 5};
  localparam bit          FALL_REFUSED [FALL_PASSES]     = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};

  // status snapshot across the fall of presetn: fall after the request enters
  // the pclk synchronizer in ns
  localparam int          SNAPSHOT_PASSES                   = 4;
  localparam real         SNAPSHOT_DELAYS [SNAPSHOT_PASSES] = '{0.4, 1.7, 2.9, 4.3};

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
  logic        event_gap_short;
  logic        event_burst_early;
  logic [15:0] block_total;
  logic [12:0] block_longest;
  logic [7:0]  solve_pointer;
  logic [15:0] solve_batches;
  logic        settings_loaded;
  logic [45:0] settings;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.217;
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
    .event_gap_short      (event_gap_short),
    .event_burst_early    (event_burst_early),
    .block_total          (block_total),
    .block_longest        (block_longest),
    .solve_pointer        (solve_pointer),
    .solve_batches        (solve_batches),
    .settings_loaded      (settings_loaded),
    .setting_rate_half    (settings[45]),
    .setting_forget_shift (settings[44:42]),
    .setting_floor_shift  (settings[41:39]),
    .setting_batch_half   (settings[38]),
    .setting_forward_mask (settings[37:29]),
    .setting_inverse_mask (settings[28:20]),
    .setting_loading      (settings[19:0])
  );

  // ===========================================================================
  // Core-side stand-in: memory clear, readiness, settings watch
  // ===========================================================================

  int          clk_edges;
  int          clear_count;
  int          settings_changes;
  int          captures;
  logic [45:0] settings_seen;
  logic [45:0] settings_taken;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (rst) begin
      clear_count <= 0;
      core_ready  <= 1'b0;
    end else begin
      if (clear_count < CLEAR_CYCLES)
        clear_count <= clear_count + 1;
      core_ready <= clear_count == CLEAR_CYCLES && settings_loaded;
    end
  end

  always @(posedge clk) begin
    if (dut.config_capture && !rst) begin
      captures       <= captures + 1;
      settings_taken <= dut.applied;
    end
    settings_seen <= settings;
    if (settings_seen !== settings)
      settings_changes <= settings_changes + 1;
  end

  // ===========================================================================
  // Status snapshot hold
  // ===========================================================================

  // The APB side can capture the snapshot while the request or a stage of its
  // synchronizer is high, until its own reset acts, which is several pclk
  // edges after status_reset. The snapshot must not change at a clk edge that
  // follows such a state. The check is off while the bench forces the snapshot.
  logic [54:0] snapshot_seen;
  logic        capture_open;
  bit          snapshot_forced;
  int          snapshot_holds;

  always @(posedge clk) begin
    if (capture_open && !snapshot_forced && {dut.status_snapshot, dut.events_snapshot} !== snapshot_seen)
      $error("status snapshot changed from %h to %h while the APB side could capture it",
             snapshot_seen, {dut.status_snapshot, dut.events_snapshot});
    if (capture_open && status_reset
        && {block_total, block_longest, solve_pointer, solve_batches} !== dut.status_snapshot)
      snapshot_holds <= snapshot_holds + 1;
    snapshot_seen <= {dut.status_snapshot, dut.events_snapshot};
    capture_open  <= (dut.status_request | dut.u_status_request_sync.first_stage
                      | dut.u_status_request_sync.second_stage) & ~preset;
  end

  // ===========================================================================
  // Error reporting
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

  // ===========================================================================
  // APB master
  // ===========================================================================

  int   waits_max;
  int   access_clk_edge;
  int   access_done_edge;
  int   pclk_edges;

  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic slverr, output int waits);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom();
    @(posedge pclk);
    access_clk_edge = clk_edges;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 40) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("no apb_pready on 0x%03h", address));
    // pready seen at a falling edge: the access completes at the next rising one
    access_done_edge = pclk_edges + 1;
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (waits > waits_max && presetn === 1'b1)
      waits_max = waits;
  endtask

  // Called at a falling pclk edge. Returns at the falling edge after the
  // completion with apb_psel still high, so the next write follows back to back.
  task automatic apb_write_back_to_back(input logic [11:0] address, input logic [31:0] data,
                                        output logic slverr);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1)
      fail($sformatf("no apb_pready on back-to-back write 0x%03h", address));
    access_done_edge = pclk_edges + 1;
    slverr = apb_pslverr;
    @(negedge pclk);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    apb_access(1'b1, address, data, rdata, slverr, waits);
    expect_equal($sformatf("pslverr of write 0x%03h", address), slverr, error);
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected,
                          input logic [31:0] mask, input bit error);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    apb_access(1'b0, address, 32'd0, rdata, slverr, waits);
    expect_equal($sformatf("pslverr of read 0x%03h", address), slverr, error);
    expect_equal($sformatf("read 0x%03h", address), rdata & mask, expected & mask);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    int   waits;
    apb_access(1'b0, address, 32'd0, rdata, slverr, waits);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // BLOCKS or SOLVER as read from a status word
  function automatic logic [31:0] status_read(input logic [11:0] address, input logic [52:0] status);
    if (address == 12'h018)
      return {16'd0, status[52:37]};
    return {8'd0, status[15:0], status[23:16]};
  endfunction

  function automatic logic [45:0] pack(input logic [31:0] config_word, input logic [31:0] scale_word,
                                       input logic [31:0] loading_word);
    return {config_word[0], config_word[6:4], config_word[10:8], config_word[12],
            scale_word[8:0], scale_word[24:16], loading_word[19:0]};
  endfunction

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin : main
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    int          start_edge;
    int          seen_edge;
    int          captures_before;
    logic [45:0] applied_settings;
    int          release_edge;
    bit          stale;

    errors            = 0;
    checks            = 0;
    waits_max         = 0;
    clk_edges         = 0;
    pclk_edges        = 0;
    captures          = 0;
    settings_changes  = 0;
    capture_open      = 1'b0;
    snapshot_forced   = 1'b0;
    snapshot_holds    = 0;
    rst_n             = 1'b0;
    presetn           = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = 12'd0;
    apb_pwdata        = 32'd0;
    event_gap_short   = 1'b0;
    event_burst_early = 1'b0;
    block_total       = 16'd0;
    block_longest     = 13'd0;
    solve_pointer     = 8'd0;
    solve_batches     = 16'd0;

    // ---- initial reset: pready stays low -------------------------------------
    repeat (6) @(posedge pclk);
    expect_equal("pready in reset", apb_pready, 1'b0);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;

    // ---- reload after the core reset -----------------------------------------
    wait_clk(600);
    expect_equal("settings loaded", settings_loaded, 1'b1);
    expect_equal("settings after reload", settings, DEFAULTS);
    expect_equal("core ready", core_ready, 1'b1);

    // ---- register map ---------------------------------------------------------
    apb_read(12'h000, 32'h5349_4301, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h004, 32'h0000_0540, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h008, 32'h000F_001F, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h00C, 32'h0000_0010, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h010, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h014, 32'h0000_0002, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h018, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h01C, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h020, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);

    // unlisted offsets: error, zero, no effect
    apb_read(12'h024, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h005, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'hFFC, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h006, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h804, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h004, 32'h0000_0540, 32'hFFFF_FFFF, 1'b0);

    // read-only registers ignore writes without an error
    apb_write(12'h000, 32'h1234_5678, 1'b0);
    apb_write(12'h018, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h020, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h000, 32'h5349_4301, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h018, 32'h0, 32'hFFFF_FFFF, 1'b0);

    // reserved bits read as zero
    apb_write(12'h004, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h008, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h00C, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h004, 32'h0000_1771, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h008, 32'h01FF_01FF, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h00C, 32'h000F_FFFF, 32'hFFFF_FFFF, 1'b0);
    wait_clk(200);
    expect_equal("settings unchanged by register writes", settings, DEFAULTS);

    // ---- apply -----------------------------------------------------------------
    apb_write(12'h004, 32'h0000_1361, 1'b0);
    apb_write(12'h008, 32'h0155_00AA, 1'b0);
    apb_write(12'h00C, 32'h0001_2345, 1'b0);
    applied_settings = pack(32'h0000_1361, 32'h0155_00AA, 32'h0001_2345);

    // a write of 0 to APPLY does nothing
    apb_write(12'h010, 32'h0000_0000, 1'b0);
    wait_clk(200);
    expect_equal("settings after APPLY 0", settings, DEFAULTS);

    fork
      apb_write(12'h010, 32'h0000_0001, 1'b0);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        start_edge = clk_edges;
        seen_edge  = -1;
        while (clk_edges < start_edge + 400 && seen_edge < 0) begin
          @(posedge clk);
          if (settings === applied_settings)
            seen_edge = clk_edges;
        end
      end
    join
    // a second apply while the first is in flight is refused
    apb_write(12'h010, 32'h0000_0001, 1'b1);
    wait_clk(400);
    if (seen_edge < 0 || seen_edge - start_edge > APPLY_LIMIT)
      fail($sformatf("applied settings took %0d clk cycles", seen_edge - start_edge));
    else
      $display("apply reached the core %0d clk cycles after the access started", seen_edge - start_edge);
    expect_equal("settings applied", settings, applied_settings);
    apb_read(12'h014, 32'h0000_0002, 32'hFFFF_FFFF, 1'b0);

    // apply_busy reads 1 while the transfer runs
    apb_write(12'h010, 32'h0000_0001, 1'b0);
    apb_read(12'h014, 32'h0000_0001, 32'h0000_0001, 1'b0);
    wait_clk(400);
    apb_read(12'h014, 32'h0000_0000, 32'h0000_0001, 1'b0);

    // ---- status transfer ------------------------------------------------------
    @(negedge clk);
    block_total   = 16'hBEEF;
    block_longest = 13'h1ABC;
    solve_pointer = 8'h5A;
    solve_batches = 16'h1234;
    start_edge = clk_edges;
    seen_edge  = -1;
    while (clk_edges < start_edge + 1000 && seen_edge < 0) begin
      @(posedge clk);
      if (dut.status_blocks === 16'hBEEF && dut.status_block_max === 13'h1ABC
          && dut.status_pointer === 8'h5A && dut.status_batches === 16'h1234)
        seen_edge = clk_edges;
    end
    if (seen_edge < 0 || seen_edge - start_edge > STATUS_LIMIT)
      fail($sformatf("status took %0d clk cycles", seen_edge - start_edge));
    else
      $display("status reached the APB side %0d clk cycles after the change", seen_edge - start_edge);
    apb_read(12'h018, 32'h0000_BEEF, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h01C, 32'h0000_1ABC, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h020, 32'h0012_345A, 32'hFFFF_FFFF, 1'b0);

    // sticky events, W1C
    @(negedge clk);
    event_gap_short = 1'b1;
    @(negedge clk);
    event_gap_short = 1'b0;
    wait_clk(STATUS_LIMIT);
    apb_read(12'h014, 32'h0000_0100, 32'h0000_0300, 1'b0);
    apb_write(12'h014, 32'h0000_0200, 1'b0);
    apb_read(12'h014, 32'h0000_0100, 32'h0000_0300, 1'b0);
    apb_write(12'h014, 32'h0000_0100, 1'b0);
    apb_read(12'h014, 32'h0000_0000, 32'h0000_0300, 1'b0);
    @(negedge clk);
    event_burst_early = 1'b1;
    @(negedge clk);
    event_burst_early = 1'b0;
    wait_clk(STATUS_LIMIT);
    apb_read(12'h014, 32'h0000_0200, 32'h0000_0300, 1'b0);

    // W1C against a new event. A capture with an event is forced at the edge
    // that ends the write's setup phase, where the clear acts and set wins,
    // and one edge earlier, where the clear removes the event.
    for (int offset = -1; offset <= 0; offset++) begin
      apb_write(12'h014, 32'h0000_0200, 1'b0);
      apb_read(12'h014, 32'h0000_0000, 32'h0000_0300, 1'b0);
      fork
        begin
          @(negedge pclk);
          apb_write(12'h014, 32'h0000_0200, 1'b0);
        end
        begin
          repeat (2 + offset) @(negedge pclk);
          #1;
          snapshot_forced = 1'b1;
          force dut.status_capture = 1'b1;
          force dut.events_snapshot = 2'b10;
          @(posedge pclk);
          expect_equal("setup phase at the forced capture", apb_psel & ~apb_penable, offset == 0);
          #1;
          release dut.status_capture;
          // A released variable keeps its forced value until it is assigned
          // again, so the snapshot is held empty until a real status send.
          force dut.events_snapshot = 2'b00;
        end
      join
      read_value(12'h014, rdata);
      expect_equal($sformatf("STATUS after a W1C of burst_early with an event %s the write's setup edge",
                             offset == 0 ? string'("at") : string'("one edge before")),
                   rdata & 32'h0000_0300, offset == 0 ? 32'h0000_0200 : 32'h0000_0000);
      @(posedge clk iff dut.status_send);
      @(negedge clk);
      release dut.events_snapshot;
      snapshot_forced = 1'b0;
    end
    apb_write(12'h014, 32'h0000_0200, 1'b0);
    apb_read(12'h014, 32'h0000_0000, 32'h0000_0300, 1'b0);

    // ---- core reset alone -----------------------------------------------------
    // register file written but not applied: the reload must bring the applied copy
    apb_write(12'h004, 32'h0000_0000, 1'b0);
    apb_write(12'h00C, 32'h0000_0777, 1'b0);

    // an event shortly before the core reset still reaches the sticky bit
    @(negedge clk);
    event_gap_short = 1'b1;
    @(negedge clk);
    event_gap_short = 1'b0;
    wait_clk(10);
    rst_n = 1'b0;
    wait_clk(100);
    expect_equal("settings kept in core reset", settings_loaded, 1'b0);
    apb_read(12'h014, 32'h0000_0100, 32'h0000_0303, 1'b0);
    apb_write(12'h010, 32'h0000_0001, 1'b1);
    apb_read(12'h004, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h018, 32'h0000_BEEF, 32'hFFFF_FFFF, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    // an access right after the core reset ends
    apb_write(12'h010, 32'h0000_0001, 1'b1);
    wait_clk(600);
    expect_equal("core ready after reload", core_ready, 1'b1);
    expect_equal("reload brings the applied copy", settings, applied_settings);
    apb_read(12'h014, 32'h0000_0102, 32'h0000_0303, 1'b0);

    // ---- APB reset alone --------------------------------------------------------
    captures_before = captures;
    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        logic [31:0] ignored;
        logic        ignored_error;
        int          ignored_waits;
        apb_access(1'b0, 12'h000, 32'd0, ignored, ignored_error, ignored_waits);
      end
      begin
        // the synchronized reset takes effect on the fourth edge
        repeat (4) @(posedge pclk);
        repeat (6) begin
          @(posedge pclk);
          expect_equal("pready in APB reset", apb_pready, 1'b0);
        end
        // access in the first cycle after presetn rises
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, 12'h004, 32'd0, rdata, slverr, waits);
    expect_equal("CONFIG after APB reset", rdata, 32'h0000_0540);
    wait_clk(400);
    expect_equal("no transfer on APB reset", captures, captures_before);
    expect_equal("core settings kept on APB reset", settings, applied_settings);
    apb_read(12'h014, 32'h0000_0002, 32'h0000_0303, 1'b0);
    apb_read(12'h018, 32'h0000_BEEF, 32'hFFFF_FFFF, 1'b0);

    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, 12'h000, 32'd0, rdata, slverr, waits);
    expect_equal("ID in the first cycle after APB reset", rdata, 32'h5349_4301);
    if (waits > 3)
      fail($sformatf("access after APB reset waited %0d cycles", waits));
    else
      $display("access in the first cycle after the APB reset waited %0d pclk cycles", waits);

    // applied copy back to defaults: a new apply of the defaults reaches the core
    apb_write(12'h010, 32'h0000_0001, 1'b0);
    wait_clk(300);
    expect_equal("defaults applied after APB reset", settings, DEFAULTS);

    // ---- status after an APB reset ----------------------------------------------
    // A request left high across the reset, with a stale snapshot, must not be
    // taken. The copies must then follow the core within the bound.
    @(negedge pclk);
    presetn = 1'b0;
    @(posedge preset);
    snapshot_forced = 1'b1;
    force dut.status_request  = 1'b1;
    force dut.status_snapshot = STALE_STATUS;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    start_edge = clk_edges;
    @(negedge preset);
    release_edge = clk_edges + 80;
    seen_edge    = -1;
    stale        = 1'b0;
    while (clk_edges < start_edge + 1000 && seen_edge < 0) begin
      @(posedge clk);
      if (clk_edges == release_edge) begin
        release dut.status_request;
        release dut.status_snapshot;
        snapshot_forced = 1'b0;
      end
      if ({dut.status_blocks, dut.status_block_max, dut.status_pointer, dut.status_batches}
          === STALE_STATUS)
        stale = 1'b1;
      if (dut.status_blocks === 16'hBEEF && dut.status_block_max === 13'h1ABC
          && dut.status_pointer === 8'h5A && dut.status_batches === 16'h1234)
        seen_edge = clk_edges;
    end
    if (stale)
      fail("stale status taken after the APB reset");
    if (seen_edge < 0)
      fail("status did not follow the core after the APB reset");
    else
      $display("status after a stale request followed %0d clk cycles after presetn rose",
               seen_edge - start_edge);

    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    start_edge = clk_edges;
    seen_edge  = -1;
    wait (preset === 1'b0);
    while (clk_edges < start_edge + 1000 && seen_edge < 0) begin
      @(posedge clk);
      if (dut.status_blocks === 16'hBEEF && dut.status_block_max === 13'h1ABC
          && dut.status_pointer === 8'h5A && dut.status_batches === 16'h1234)
        seen_edge = clk_edges;
    end
    if (seen_edge < 0 || seen_edge - start_edge > STATUS_LIMIT)
      fail($sformatf("status after an APB reset took %0d clk cycles", seen_edge - start_edge));
    else
      $display("status after an APB reset followed %0d clk cycles after presetn rose",
               seen_edge - start_edge);

    // ---- apply against the fall of presetn --------------------------------------
    // APPLYs answered up to edge 4 after the fall, before the APB reset acts.
    // The core holds the defaults at the start of each pass and CONFIG sets
    // rate_half, so the settings show whether the APPLY was taken. An APPLY
    // with apb_pslverr low must reach the core and one with it high must not.
    // The refused passes write APPLY, CONFIG and APPLY back to back, so the
    // last one meets the first still busy.
    for (int pass = 0; pass < FALL_PASSES; pass++) begin : apply_at_fall
      int          completion;
      real         lead;
      bit          refused;
      int          fall_base;
      int          done;
      logic        first_error;
      logic        config_error;
      logic [19:0] loading;
      logic [45:0] kept;
      logic [45:0] taken;

      completion = FALL_COMPLETIONS[pass];
      lead       = FALL_LEADS[pass];
      refused    = FALL_REFUSED[pass];
      loading    = refused ? 20'h0_2000 + 20'(pass) : 20'h0_0010;
      kept       = refused ? pack(32'h0000_0540, 32'h000F_001F, {12'd0, loading}) : DEFAULTS;
      taken      = pack(32'h0000_0541, 32'h000F_001F, {12'd0, loading});

      // defaults in the core
      apb_write(12'h010, 32'h0000_0001, 1'b0);
      wait_clk(300);
      expect_equal("defaults in use before the fall of presetn", settings, DEFAULTS);
      if (refused)
        apb_write(12'h00C, {12'd0, loading}, 1'b0);
      else
        apb_write(12'h004, 32'h0000_0541, 1'b0);
      captures_before = captures;

      // edge 1 after the fall is the sixth rising edge from here
      @(negedge pclk);
      fork
        begin
          if (refused) begin
            repeat (completion - 1) @(negedge pclk);
            apb_write_back_to_back(12'h010, 32'h0000_0001, first_error);
            apb_write_back_to_back(12'h004, 32'h0000_0541, config_error);
            apb_write_back_to_back(12'h010, 32'h0000_0001, slverr);
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end
          else begin
            repeat (completion + 2) @(negedge pclk);
            apb_access(1'b1, 12'h010, 32'h0000_0001, rdata, slverr, waits);
          end
        end
        begin
          repeat (4) @(negedge pclk);
          #(15.0 - lead);
          presetn   = 1'b0;
          fall_base = pclk_edges;
          #(10.0 * FALL_LENGTHS[pass]);
          presetn = 1'b1;
        end
      join
      done = access_done_edge - fall_base;
      expect_equal($sformatf("completion edge after the fall of APPLY, pass %0d", pass), done, completion);
      expect_equal($sformatf("pslverr of APPLY completed at edge %0d after the fall, pass %0d",
                             completion, pass), slverr, refused);
      if (refused) begin
        expect_equal("pslverr of the APPLY before the refused one", first_error, 1'b0);
        expect_equal("pslverr of the CONFIG write before the refused APPLY", config_error, 1'b0);
      end
      expect_equal("applied copy after the APB reset", dut.applied, DEFAULTS);

      // core_ready is not reset with the APB side, so the access held by the
      // reset already reads it set
      apb_read(12'h014, 32'h0000_0002, 32'h0000_0003, 1'b0);
      wait_clk(400);
      expect_equal($sformatf("captures after APPLY at edge %0d after the fall, pslverr %0b, pass %0d",
                             completion, slverr, pass),
                   captures - captures_before, int'(refused) + int'(slverr === 1'b0));
      expect_equal($sformatf("settings after APPLY at edge %0d after the fall, pslverr %0b, pass %0d",
                             completion, slverr, pass),
                   settings, slverr === 1'b0 ? taken : kept);
      $display("apply completed at edge %0d, presetn fell %.1f ns before edge 1 for %0d pclk cycles: %s, %0d captures",
               done, lead, FALL_LENGTHS[pass], slverr === 1'b0 ? string'("accepted") : string'("refused"),
               captures - captures_before);
    end

    // ---- status snapshot across the fall of presetn -----------------------------
    // The core values change every few cycles, and presetn falls just after a
    // status request has entered the pclk synchronizer. The APB side still
    // captures the snapshot at edge 1 or 2, so the snapshot must hold, which
    // the snapshot check watches. A read at edge 3 returns the copy from
    // before the fall or the snapshot of that request.
    for (int pass = 0; pass < SNAPSHOT_PASSES; pass++) begin : snapshot_at_fall
      logic [11:0] address;
      logic [52:0] copy_before;
      logic [52:0] in_flight;
      int          holds_before;
      int          ticks;
      bit          counting;
      string       source;

      address      = pass % 2 == 0 ? 12'h018 : 12'h020;
      holds_before = snapshot_holds;
      ticks        = 0;
      counting     = 1'b1;
      fork
        while (counting) begin
          @(negedge clk);
          ticks++;
          if (ticks % 3 == 0)
            block_total = block_total + 16'd1;
          if (ticks % 4 == 0)
            solve_pointer = solve_pointer + 8'd1;
        end
        begin
          wait_clk(200);
          @(posedge pclk iff (dut.status_request === 1'b1 && dut.u_status_request_sync.first_stage === 1'b0));
          #(SNAPSHOT_DELAYS[pass]);
          copy_before = {dut.status_blocks, dut.status_block_max, dut.status_pointer, dut.status_batches};
          in_flight   = dut.status_snapshot;
          presetn     = 1'b0;
          repeat (2) @(negedge pclk);
          apb_access(1'b0, address, 32'd0, rdata, slverr, waits);
          repeat (2) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
          wait_clk(300);
          counting = 1'b0;
        end
      join
      checks++;
      if (rdata !== status_read(address, copy_before) && rdata !== status_read(address, in_flight))
        fail($sformatf("read 0x%03h at edge 3 after the fall: %h, not the copy %h or the snapshot %h",
                       address, rdata, status_read(address, copy_before), status_read(address, in_flight)));
      expect_equal($sformatf("pslverr of read 0x%03h at edge 3 after the fall", address), slverr, 1'b0);
      expect_equal($sformatf("snapshot held against a changing core in the status reset, pass %0d", pass),
                   snapshot_holds > holds_before, 1'b1);
      source = rdata === status_read(address, in_flight) ? "request's snapshot"
             : rdata === status_read(address, copy_before) ? "copy before the fall" : "other value";
      $display("status read 0x%03h at edge 3, presetn fell %.1f ns after a request entered: %s, %0d held cycles",
               address, SNAPSHOT_DELAYS[pass], source, snapshot_holds - holds_before);
    end

    // ---- apply after the fall of rst_n ------------------------------------------
    // Setup phase 35 ns after the fall, five clk plus three pclk cycles: the
    // APB side already reads the core as not ready, so the apply is refused
    // and the reload brings the applied copy, not the register file.
    apb_write(12'h00C, 32'h0000_0555, 1'b0);
    captures_before = captures;
    @(negedge pclk);
    rst_n = 1'b0;
    repeat (2) @(negedge pclk);
    apb_access(1'b1, 12'h010, 32'h0000_0001, rdata, slverr, waits);
    expect_equal("pslverr of APPLY 35 ns after rst_n fell", slverr, 1'b1);
    rst_n = 1'b1;
    wait_clk(600);
    expect_equal("reload after the refused apply", captures - captures_before, 1);
    expect_equal("applied copy in use after the refused apply", settings, DEFAULTS);

    // ---- apply racing a core reset ----------------------------------------------
    // An apply accepted just as the core reset starts is left in flight. The
    // core acknowledges it without taking it and then loads the applied copy.
    apb_write(12'h004, 32'h0000_0451, 1'b0);
    apb_write(12'h008, 32'h00F0_000F, 1'b0);
    apb_write(12'h00C, 32'h0000_0300, 1'b0);
    applied_settings = pack(32'h0000_0451, 32'h00F0_000F, 32'h0000_0300);
    captures_before  = captures;
    fork
      apb_access(1'b1, 12'h010, 32'h0000_0001, rdata, slverr, waits);
      begin
        @(posedge apb_psel);
        rst_n = 1'b0;
        wait_clk(8);
        rst_n = 1'b1;
      end
    join
    wait_clk(600);
    if (slverr === 1'b0) begin
      $display("apply racing a core reset: accepted");
      expect_equal("raced apply reaches the core", settings, applied_settings);
    end
    else begin
      $display("apply racing a core reset: refused");
      expect_equal("refused apply leaves the defaults", settings, DEFAULTS);
    end
    expect_equal("one capture after the raced apply", captures - captures_before, 1);
    expect_equal("core ready after the raced apply", core_ready, 1'b1);

    // ---- power-up order -----------------------------------------------------------
    // The core reset ends while the APB side is not yet reset and holds a
    // request with settings of its own. Nothing may be taken before the APB
    // reset, and the core must then load the defaults of the applied copy.
    captures_before = captures;
    @(negedge clk);
    rst_n = 1'b0;
    wait (rst === 1'b1);
    force dut.config_request = 1'b1;
    force dut.applied        = POWER_UP;
    wait_clk(8);
    rst_n = 1'b1;
    wait_clk(400);
    expect_equal("no capture before the APB reset", captures - captures_before, 0);
    expect_equal("nothing loaded before the APB reset", settings_loaded, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    @(posedge preset);
    release dut.config_request;
    release dut.applied;
    expect_equal("no capture before the APB reset acts", captures - captures_before, 0);
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    wait_clk(600);
    expect_equal("one capture after the APB reset", captures - captures_before, 1);
    expect_equal("defaults taken after the APB reset", settings_taken, DEFAULTS);
    expect_equal("defaults in use after the APB reset", settings, DEFAULTS);
    expect_equal("core ready after the APB reset", core_ready, 1'b1);

    // Both resets from the same moment, with the APB side's request at a
    // random level until its synchronized reset acts: low, then high.
    apb_write(12'h004, 32'h0000_1361, 1'b0);
    apb_write(12'h010, 32'h0000_0001, 1'b0);
    wait_clk(300);
    captures_before = captures;
    @(negedge pclk);
    force dut.config_request = 1'b0;
    force dut.applied        = ~POWER_UP;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        wait_clk(8);
        rst_n = 1'b1;
        wait (rst === 1'b0);
        wait_clk(4);
        force dut.config_request = 1'b1;
      end
      begin
        @(posedge preset);
        expect_equal("no capture before the synchronized APB reset", captures - captures_before, 0);
        release dut.config_request;
        release dut.applied;
        repeat (6) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_clk(600);
    expect_equal("one capture after both resets", captures - captures_before, 1);
    expect_equal("defaults taken after both resets", settings_taken, DEFAULTS);
    expect_equal("core ready after both resets", core_ready, 1'b1);

    $display("%0d checks, longest normal wait %0d pclk cycles", checks, waits_max);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
