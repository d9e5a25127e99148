// -----------------------------------------------------------------------------
// sic_pair_engine_loads_tb.sv  Unit testbench of the pair engine load enables
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Runs table clears, per-bin phases and solver batches in the sequencer's
// order with two multipliers, as in the macro. A stand-in for the workspace
// answers each pair read three cycles later with random spectra. The first
// per-bin phase after a clear works with zero weights, so its cleaned bins
// must equal the received ones.
module sic_pair_engine_loads_tb;

  localparam int MULTIPLIERS  = 2;
  localparam int REPORT_LIMIT = 20;
  localparam int BLOCKS       = 6;
  localparam int PHASE_LIMIT  = 10000;
  localparam int RUN_LIMIT_NS = 200000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst;
  logic        clear_start;
  logic        clear_done;
  logic        bins_start;
  logic [2:0]  forget_shift;
  logic        bins_done;
  logic        pair_read;
  logic [7:0]  pair_read_slot;
  logic [63:0] pair_data_k;
  logic [63:0] pair_data_m;
  logic        pair_write;
  logic [7:0]  pair_write_slot;
  logic [31:0] pair_write_k;
  logic [31:0] pair_write_m;
  logic        solve_start;
  logic [19:0] solve_loading;
  logic [2:0]  solve_floor_shift;
  logic        solve_batch_half;
  logic        solve_busy;
  logic        solve_done;
  logic [7:0]  solve_pointer;
  logic [15:0] solve_batches;

  sic_pair_engine #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_mode         (1'b0),
    .clear_start       (clear_start),
    .clear_done        (clear_done),
    .bins_start        (bins_start),
    .forget_shift      (forget_shift),
    .bins_done         (bins_done),
    .pair_read         (pair_read),
    .pair_read_slot    (pair_read_slot),
    .pair_data_k       (pair_data_k),
    .pair_data_m       (pair_data_m),
    .pair_write        (pair_write),
    .pair_write_slot   (pair_write_slot),
    .pair_write_k      (pair_write_k),
    .pair_write_m      (pair_write_m),
    .solve_start       (solve_start),
    .solve_loading     (solve_loading),
    .solve_floor_shift (solve_floor_shift),
    .solve_batch_half  (solve_batch_half),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_pointer     (solve_pointer),
    .solve_batches     (solve_batches)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int edge_index;

  initial begin
    edge_index = -1;
    forever begin
      @(posedge clk);
      edge_index++;
    end
  end

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    $display("ERROR watchdog: run limit of %0d ns reached", RUN_LIMIT_NS);
    $display("TEST FAIL");
    $finish;
  end

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors;

  task automatic fail(input string message);
    if (errors < REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_index, message);
    errors++;
  endtask

  // ===========================================================================
  // Workspace stand-in
  // ===========================================================================

  logic [63:0] spectrum_k [256];
  logic [63:0] spectrum_m [256];
  logic [7:0]  read_slot_pipe [3];
  bit          read_pipe [3];

  task automatic new_spectra();
    foreach (spectrum_k[s]) begin
      spectrum_k[s] = {$urandom(), $urandom()};
      spectrum_m[s] = {$urandom(), $urandom()};
    end
  endtask

  always @(posedge clk) begin
    read_pipe[0]      <= pair_read;
    read_slot_pipe[0] <= pair_read_slot;
    for (int k = 1; k < 3; k++) begin
      read_pipe[k]      <= read_pipe[k - 1];
      read_slot_pipe[k] <= read_slot_pipe[k - 1];
    end
  end

  assign pair_data_k = read_pipe[2] ? spectrum_k[read_slot_pipe[2]] : 64'hdead_beef_dead_beef;
  assign pair_data_m = read_pipe[2] ? spectrum_m[read_slot_pipe[2]] : 64'hdead_beef_dead_beef;

  // ===========================================================================
  // Pair writes
  // ===========================================================================

  int pair_writes;
  bit weights_zero;
  int cleaned_checked;

  always @(negedge clk) begin
    if (!rst && pair_write === 1'b1) begin
      if (pair_write_slot !== 8'(pair_writes))
        fail($sformatf("pair write %0d to slot %0d", pair_writes, pair_write_slot));
      if (weights_zero) begin
        if (pair_write_k !== spectrum_k[pair_write_slot][63:32]
            || pair_write_m !== spectrum_m[pair_write_slot][63:32])
          fail($sformatf("slot %0d cleaned %h %h with zero weights, expected %h %h",
                         pair_write_slot, pair_write_k, pair_write_m,
                         spectrum_k[pair_write_slot][63:32], spectrum_m[pair_write_slot][63:32]));
        cleaned_checked++;
      end
      pair_writes++;
    end
  end

  // ===========================================================================
  // Load enables
  // ===========================================================================

  // The shared covariance word loads only from a read of the tables, one
  // cycle after the read (specification 9.3 and 10.2). A write cycle of the
  // single-port macros also returns a word, which must not be taken.
  logic [255:0] word_seen;
  bit           read_one_back;
  bit           read_two_back;
  int           word_loads;

  // The parity of the received bin is kept from the first of the two
  // cancellation loads and from no other cycle.
  logic [1:0]   parity_seen [MULTIPLIERS];
  bit           first_load_seen [MULTIPLIERS];
  int           parity_checks;

  always @(negedge clk) begin
    logic [1:0] parity [MULTIPLIERS];
    bit         first_load [MULTIPLIERS];
    parity[0]     = {dut.u_bins.g_cancel[0].g_unit.u_cancellation.parity_first_i,
                     dut.u_bins.g_cancel[0].g_unit.u_cancellation.parity_first_q};
    parity[1]     = {dut.u_bins.g_cancel[1].g_unit.u_cancellation.parity_first_i,
                     dut.u_bins.g_cancel[1].g_unit.u_cancellation.parity_first_q};
    first_load[0] = dut.u_bins.g_cancel[0].g_unit.u_cancellation.first_load;
    first_load[1] = dut.u_bins.g_cancel[1].g_unit.u_cancellation.first_load;

    if (!rst) begin
      if (dut.covariance_word !== word_seen) begin
        word_loads++;
        if (!read_two_back)
          fail("covariance word loaded with no table read two cycles before");
      end
      for (int unit = 0; unit < MULTIPLIERS; unit++) begin
        parity_checks++;
        if (parity[unit] !== parity_seen[unit] && !first_load_seen[unit])
          fail($sformatf("cancellation unit %0d took a parity outside its first load", unit));
      end
    end
    word_seen     = dut.covariance_word;
    read_two_back = read_one_back;
    read_one_back = dut.covariance_enable && !dut.covariance_write;
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      parity_seen[unit]     = parity[unit];
      first_load_seen[unit] = first_load[unit];
    end
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  task automatic wait_for(ref logic signal, input string what);
    int cycles;
    cycles = 0;
    while (signal !== 1'b1 && cycles < PHASE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (signal !== 1'b1)
      fail($sformatf("no %s", what));
  endtask

  task automatic table_clear();
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait_for(clear_done, "clear_done");
    weights_zero = 1'b1;
    if (solve_pointer !== 8'd0 || solve_batches !== 16'd0)
      fail("clear left the solver pointer or the batch count");
  endtask

  task automatic block(input int number);
    int pointer;
    int size;
    new_spectra();
    forget_shift = 3'($urandom_range(0, 7));
    pair_writes  = 0;
    @(negedge clk);
    bins_start = 1'b1;
    @(negedge clk);
    bins_start = 1'b0;
    wait_for(bins_done, "bins_done");

    // the sequencer starts the batch with the inverse transform
    solve_loading     = 20'($urandom_range(0, 4000));
    solve_floor_shift = 3'($urandom_range(0, 7));
    solve_batch_half  = 1'($urandom_range(0, 1));
    pointer = int'(solve_pointer);
    size    = solve_batch_half ? 64 : 128;
    @(negedge clk);
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    if (pair_writes != 256)
      fail($sformatf("block %0d: %0d pair writes", number, pair_writes));
    weights_zero = 1'b0;
    wait_for(solve_done, "solve_done");
    @(negedge clk);
    if (int'(solve_pointer) != (pointer + size) % 256)
      fail($sformatf("block %0d: solver pointer %0d after a batch of %0d from %0d", number,
                     solve_pointer, size, pointer));
    $display("block %0d: forgetting shift %0d, batch of %0d from slot %0d, %0d pair writes",
             number, forget_shift, size, pointer, pair_writes);
    repeat ($urandom_range(1, 40)) @(negedge clk);
  endtask

  initial begin : main
    errors            = 0;
    word_loads        = 0;
    parity_checks     = 0;
    cleaned_checked   = 0;
    weights_zero      = 1'b0;
    rst               = 1'b1;
    clear_start       = 1'b0;
    bins_start        = 1'b0;
    solve_start       = 1'b0;
    forget_shift      = 3'd4;
    solve_loading     = 20'd16;
    solve_floor_shift = 3'd5;
    solve_batch_half  = 1'b0;
    new_spectra();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    table_clear();
    for (int number = 0; number < BLOCKS; number++) begin
      if (number == 4)
        table_clear();
      block(number);
    end

    $display("checked %0d cleaned slots with zero weights, %0d covariance word loads, %0d parity checks",
             cleaned_checked, word_loads, parity_checks);
    if (cleaned_checked != 512)
      fail($sformatf("%0d cleaned slots checked with zero weights, expected 512", cleaned_checked));
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
