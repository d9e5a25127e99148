// -----------------------------------------------------------------------------
// sic_sequencer_tb.sv  Unit testbench of the block phase sequencer
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_sequencer_tb;

  localparam int BLOCKS    = 400;
  localparam int CLEAR     = 257;
  localparam int WATCHDOG  = 2000000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        settings_loaded = 1'b0;
  logic        core_ready;
  logic        staging_clear_start;
  logic        staging_clear_done = 1'b0;
  logic        clear_start;
  logic        clear_done = 1'b0;
  logic        block_trigger = 1'b0;
  logic        descriptor_valid = 1'b0;
  logic        descriptor_take;
  logic [8:0]  descriptor_base = '0;
  logic        descriptor_history = 1'b0;
  logic [8:0]  descriptor_count = '0;
  logic        descriptor_rate_half = 1'b0;
  logic [8:0]  descriptor_forward_mask = '0;
  logic [8:0]  descriptor_inverse_mask = '0;
  logic [2:0]  descriptor_forget_shift = '0;
  logic [19:0] descriptor_loading = '0;
  logic [2:0]  descriptor_floor_shift = '0;
  logic        descriptor_batch_half = 1'b0;
  logic [8:0]  active_base;
  logic        active_history;
  logic [8:0]  active_count;
  logic        forward_start;
  logic [8:0]  forward_mask;
  logic        forward_done = 1'b0;
  logic        inverse_start;
  logic [8:0]  inverse_mask;
  logic        inverse_done = 1'b0;
  logic [1:0]  workspace_owner;
  logic        bins_start;
  logic [2:0]  forget_shift;
  logic        bins_done = 1'b0;
  logic        solve_start;
  logic [19:0] solve_loading;
  logic [2:0]  solve_floor_shift;
  logic        solve_batch_half;
  logic        solve_busy = 1'b0;
  logic        solve_done = 1'b0;
  logic        drain_start;
  logic [7:0]  drain_base;
  logic [8:0]  drain_count;
  logic        drain_done = 1'b0;
  logic [15:0] block_total;
  logic [12:0] block_longest;
  logic        sequencer_enable;
  logic        spectral_enable;
  logic        pairs_enable;

  sic_sequencer dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // ===========================================================================
  // Units around the sequencer
  // ===========================================================================

  // Each unit answers its start pulse with a done pulse after a random time
  int staging_timer = 0;
  int clear_timer = 0;
  int forward_timer = 0;
  int bins_timer = 0;
  int inverse_timer = 0;
  int drain_timer = 0;
  int solve_timer = 0;
  int solve_long = 0;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    staging_clear_done <= 1'b0;
    clear_done         <= 1'b0;
    forward_done       <= 1'b0;
    bins_done          <= 1'b0;
    inverse_done       <= 1'b0;
    drain_done         <= 1'b0;
    solve_done         <= 1'b0;

    if (rst) begin
      staging_timer <= 0;
      clear_timer   <= 0;
      forward_timer <= 0;
      bins_timer    <= 0;
      inverse_timer <= 0;
      drain_timer   <= 0;
      solve_timer   <= 0;
      solve_busy    <= 1'b0;
    end else begin
      if (staging_clear_start)
        staging_timer <= CLEAR - pick(0, 20);
      else if (staging_timer > 0) begin
        staging_timer      <= staging_timer - 1;
        staging_clear_done <= staging_timer == 1;
      end

      if (clear_start)
        clear_timer <= CLEAR;
      else if (clear_timer > 0) begin
        clear_timer <= clear_timer - 1;
        clear_done  <= clear_timer == 1;
      end

      if (forward_start)
        forward_timer <= pick(20, 120);
      else if (forward_timer > 0) begin
        forward_timer <= forward_timer - 1;
        forward_done  <= forward_timer == 1;
      end

      if (bins_start)
        bins_timer <= pick(20, 80);
      else if (bins_timer > 0) begin
        bins_timer <= bins_timer - 1;
        bins_done  <= bins_timer == 1;
      end

      if (inverse_start)
        inverse_timer <= pick(20, 80);
      else if (inverse_timer > 0) begin
        inverse_timer <= inverse_timer - 1;
        inverse_done  <= inverse_timer == 1;
      end

      if (drain_start)
        drain_timer <= pick(10, 60);
      else if (drain_timer > 0) begin
        drain_timer <= drain_timer - 1;
        drain_done  <= drain_timer == 1;
      end

      // The solver is busy from the cycle after its start and pulses done in
      // its last busy cycle
      if (solve_start) begin
        solve_busy  <= 1'b1;
        solve_timer <= (solve_long > 0) ? pick(300, 700) : pick(20, 200);
      end else if (solve_timer > 1) begin
        solve_timer <= solve_timer - 1;
        solve_done  <= solve_timer == 2;
      end else begin
        solve_timer <= 0;
        solve_busy  <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Block descriptors
  // ===========================================================================

  // The input unit holds one waiting descriptor until the sequencer takes it
  always @(posedge clk) begin
    if (rst)
      descriptor_valid <= 1'b0;
    else
      descriptor_valid <= block_trigger | (descriptor_valid & ~descriptor_take);
  end

  task automatic trigger_block(input logic rate_half);
    while (descriptor_valid)
      @(posedge clk);
    block_trigger           <= 1'b1;
    descriptor_base         <= 9'($urandom);
    descriptor_history      <= 1'($urandom);
    descriptor_count        <= 9'(pick(1, 384));
    descriptor_rate_half    <= rate_half;
    descriptor_forward_mask <= 9'($urandom);
    descriptor_inverse_mask <= 9'($urandom);
    descriptor_forget_shift <= 3'($urandom);
    descriptor_loading      <= 20'($urandom);
    descriptor_floor_shift  <= 3'($urandom);
    descriptor_batch_half   <= 1'($urandom);
    @(posedge clk);
    block_trigger <= 1'b0;
  endtask

  // ===========================================================================
  // Phase order
  // ===========================================================================

  typedef struct packed {
    logic [8:0]  base;
    logic        history;
    logic [8:0]  count;
    logic [8:0]  forward_mask;
    logic [8:0]  inverse_mask;
    logic [2:0]  forget_shift;
    logic [19:0] loading;
    logic [2:0]  floor_shift;
    logic        batch_half;
  } descriptor_t;

  descriptor_t taken;
  logic        block_open = 1'b0;
  logic        take_seen = 1'b0;
  logic        forward_seen = 1'b0;
  logic        clear_due = 1'b0;
  logic        table_clearing = 1'b0;
  logic        clear_seen = 1'b0;
  logic        bins_seen = 1'b0;
  logic        bins_finished = 1'b0;
  logic        inverse_seen = 1'b0;
  logic        inverse_finished = 1'b0;
  logic        solver_window = 1'b0;
  logic        rate_known = 1'b0;
  logic        last_rate = 1'b0;
  logic        memories_ready = 1'b0;
  logic        staging_ready = 1'b0;
  logic        tables_ready = 1'b0;
  int          blocks_done = 0;
  int          triggers = 0;
  int          table_clears = 0;
  int          idle_cycles = 0;

  always @(posedge clk) begin
    descriptor_t current;
    current = {active_base, active_history, active_count, forward_mask, inverse_mask,
               forget_shift, solve_loading, solve_floor_shift, solve_batch_half};

    if (rst) begin
      block_open       <= 1'b0;
      take_seen        <= 1'b0;
      forward_seen     <= 1'b0;
      clear_due        <= 1'b0;
      table_clearing   <= 1'b0;
      clear_seen       <= 1'b0;
      bins_seen        <= 1'b0;
      bins_finished    <= 1'b0;
      inverse_seen     <= 1'b0;
      inverse_finished <= 1'b0;
      solver_window    <= 1'b0;
      rate_known       <= 1'b0;
      staging_ready    <= 1'b0;
      tables_ready     <= 1'b0;
      memories_ready   <= 1'b0;
    end else begin
      // readiness after reset
      if (staging_clear_done)
        staging_ready <= 1'b1;
      if (clear_done && !memories_ready)
        tables_ready <= 1'b1;
      if (staging_ready && tables_ready)
        memories_ready <= 1'b1;
      if (core_ready && !(memories_ready && settings_loaded))
        fail("core_ready before the memory clears and the settings");

      // one pulse a phase, each answering the done pulse of the phase before
      if (descriptor_take) begin
        if (block_open)
          fail("descriptor taken while a block runs");
        if (!core_ready)
          fail("descriptor taken before core_ready");
        block_open   <= 1'b1;
        take_seen    <= 1'b1;
        clear_due    <= rate_known && descriptor_rate_half != last_rate;
        rate_known   <= 1'b1;
        last_rate    <= descriptor_rate_half;
        forward_seen <= 1'b0;
        clear_seen   <= 1'b0;
        bins_seen    <= 1'b0;
        inverse_seen <= 1'b0;
        taken <= {descriptor_base, descriptor_history, descriptor_count, descriptor_forward_mask,
                  descriptor_inverse_mask, descriptor_forget_shift, descriptor_loading,
                  descriptor_floor_shift, descriptor_batch_half};
      end else
        take_seen <= 1'b0;

      if (forward_start) begin
        if (!take_seen)
          fail("forward_start without a descriptor take in the cycle before");
        forward_seen <= 1'b1;
      end

      if (clear_start && memories_ready) begin
        if (!(block_open && forward_seen && clear_due && !clear_seen))
          fail("table clear that no rate change calls for");
        if (solve_busy || solver_window)
          fail("table clear during a solver batch");
        table_clears++;
        clear_seen     <= 1'b1;
        table_clearing <= 1'b1;
      end
      if (clear_done)
        table_clearing <= 1'b0;

      if (bins_start) begin
        if (!(block_open && forward_seen) || bins_seen)
          fail("bins_start out of order");
        if (clear_due && !(clear_seen && !table_clearing))
          fail("bins_start before the table clear ended");
        if (solve_busy || solver_window)
          fail("bins_start during a solver batch");
        bins_seen <= 1'b1;
      end

      bins_finished <= bins_done;
      if (bins_done)
        solver_window <= 1'b1;
      else if (solve_done)
        solver_window <= 1'b0;
      if ((solve_start || inverse_start) && !(bins_finished && solve_start && inverse_start))
        fail("solve_start and inverse_start not together after bins_done");
      if (inverse_start)
        inverse_seen <= 1'b1;

      inverse_finished <= inverse_done;
      if (drain_start && !(inverse_finished && inverse_seen))
        fail("drain_start without inverse_done in the cycle before");
      if (drain_done && block_open) begin
        block_open <= 1'b0;
        blocks_done++;
      end

      // the block keeps the settings of its own descriptor
      if (block_open && !take_seen && current !== taken)
        fail($sformatf("active descriptor %h changed from %h during the block", current, taken));
      if (block_open && {drain_base, drain_count} !== {taken.base[8:1], taken.count})
        fail("drain base or count differs from the descriptor");

      // unit clock enables
      if (pairs_enable && !(table_clearing || clear_start || clear_done || !memories_ready
                            || bins_start || (bins_seen && !bins_finished && !inverse_seen)
                            || solver_window || solve_busy))
        fail("pairs_enable high with no table clear, per-bin phase or batch");
      if (!pairs_enable && ((bins_seen && !bins_finished && !inverse_seen) || solver_window
                            || solve_busy))
        fail("pairs_enable low during the per-bin phase or a batch");
      if (spectral_enable && !(block_open && (forward_start || forward_seen)))
        fail("spectral_enable high outside a block");
      if (block_open && !core_ready)
        fail("block open while not ready");
      if (!block_open && !descriptor_valid && !solve_busy && !solver_window && memories_ready
          && core_ready) begin
        idle_cycles++;
        if (sequencer_enable)
          fail("sequencer_enable high in idle");
      end
    end
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  task automatic reset_core(input int cycles);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!core_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!core_ready)
      fail("core_ready never rose");
  endtask

  task automatic wait_idle();
    while (block_open || descriptor_valid)
      @(posedge clk);
  endtask

  initial begin
    logic rate;
    rate = 1'b0;
    reset_core(5);
    repeat (30) @(posedge clk);
    settings_loaded <= 1'b1;
    wait_ready();

    for (int n = 0; n < BLOCKS; n++) begin
      // a burst at a new rate now and then, which clears the tables
      if (n % 23 == 7)
        rate = ~rate;
      solve_long = (n % 5 == 2) ? 1 : 0;
      trigger_block(rate);
      triggers++;
      case (n % 4)
        // the next block waits while this one runs, like a padded block
        0: repeat (pick(5, 150)) @(posedge clk);
        1: repeat (pick(200, 400)) @(posedge clk);
        default: begin
          wait_idle();
          repeat (pick(1, 60)) @(posedge clk);
        end
      endcase

      // a core reset in mid-block, then the clears and the reload again
      if (n == BLOCKS / 2) begin
        repeat (pick(10, 100)) @(posedge clk);
        settings_loaded <= 1'b0;
        reset_core(4);
        triggers = 0;
        repeat (20) @(posedge clk);
        settings_loaded <= 1'b1;
        wait_ready();
        rate = 1'b0;
      end
    end
    wait_idle();
    while (solve_busy || solver_window)
      @(posedge clk);
    repeat (50) @(posedge clk);

    if (block_total !== 16'(triggers))
      fail($sformatf("block_total %0d, %0d triggers since the reset", block_total, triggers));
    if (table_clears == 0 || idle_cycles == 0)
      fail("no table clear or no idle cycle was checked");
    $display("checked %0d blocks, %0d table clears, %0d idle cycles", blocks_done, table_clears,
             idle_cycles);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("ERROR watchdog after %0d cycles", cycle);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
