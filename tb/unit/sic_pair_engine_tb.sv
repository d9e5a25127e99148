// -----------------------------------------------------------------------------
// sic_pair_engine_tb.sv  Pair subsystem bench against model vectors
// -----------------------------------------------------------------------------

module sic_pair_engine_tb;

  parameter int MULTIPLIERS = 3;

  localparam int PAIR_LATENCY = 3;
  localparam int PERIOD       = (MULTIPLIERS == 2) ? 5 : ((MULTIPLIERS == 3) ? 4 : 3);
  localparam int BINS_LIMIT   = (MULTIPLIERS == 2) ? 256 * PERIOD + 40 : 1100;
  localparam int SOLVE_LIMIT  = 4000;
  localparam int CLEAR_LIMIT  = 260;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear_start = 1'b0;
  logic        clear_done;
  logic        bins_start = 1'b0;
  logic [2:0]  forget_shift = '0;
  logic        bins_done;
  logic        pair_read;
  logic [7:0]  pair_read_slot;
  logic [63:0] pair_data_k;
  logic [63:0] pair_data_m;
  logic        pair_write;
  logic [7:0]  pair_write_slot;
  logic [31:0] pair_write_k;
  logic [31:0] pair_write_m;
  logic        solve_start = 1'b0;
  logic [19:0] solve_loading = '0;
  logic [2:0]  solve_floor_shift = '0;
  logic        solve_batch_half = 1'b0;
  logic        solve_busy;
  logic        solve_done;
  logic [7:0]  solve_pointer;
  logic [15:0] solve_batches;

  sic_pair_engine #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .scan_mode (1'b0),
    .*
  );

  always #1 clk = !clk;

  int passed = 0;
  int failed = 0;
  int slot_loads = 0;
  int floor_changes = 0;
  int reciprocal_changes = 0;
  int weight_address_changes = 0;

  task automatic check(input logic condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // ===========================================================================
  // Workspace model behind the pair port
  // ===========================================================================

  logic [63:0] spectrum [512];
  logic [8:0]  address_k [256];
  logic [8:0]  address_m [256];

  initial begin
    for (int slot = 0; slot < 256; slot++) begin
      int top;
      if (slot == 0) begin
        address_k[slot] = 9'd0;
        address_m[slot] = 9'd1;
      end else begin
        address_k[slot] = 9'(2 * slot);
        top = 0;
        for (int b = 0; b < 9; b++)
          if (address_k[slot][b])
            top = b;
        address_m[slot] = address_k[slot] ^ 9'((1 << top) - 1);
      end
    end
  end

  logic [PAIR_LATENCY-2:0] read_pipe = '0;
  logic [7:0]              slot_pipe [PAIR_LATENCY-1];
  logic                    bins_phase = 1'b0;
  int                      next_read_slot;
  int                      next_write_slot;

  // Data is valid PAIR_LATENCY cycles after the read cycle, garbage otherwise
  always @(posedge clk) begin
    read_pipe    <= {read_pipe[PAIR_LATENCY-3:0], pair_read};
    slot_pipe[0] <= pair_read_slot;
    for (int k = 1; k < PAIR_LATENCY - 1; k++)
      slot_pipe[k] <= slot_pipe[k-1];
    if (read_pipe[PAIR_LATENCY-2]) begin
      pair_data_k <= spectrum[address_k[slot_pipe[PAIR_LATENCY-2]]];
      pair_data_m <= spectrum[address_m[slot_pipe[PAIR_LATENCY-2]]];
    end else begin
      pair_data_k <= {$urandom, $urandom};
      pair_data_m <= {$urandom, $urandom};
    end
  end

  // ===========================================================================
  // Per-bin port checker
  // ===========================================================================

  logic [31:0] expected_k [256];
  logic [31:0] expected_m [256];

  always @(posedge clk) begin
    if (!rst && pair_read) begin
      check(bins_phase && pair_read_slot == 8'(next_read_slot),
            $sformatf("pair read of slot %0d, expected %0d", pair_read_slot, next_read_slot));
      next_read_slot++;
    end
    if (!rst && pair_write) begin
      check(bins_phase && pair_write_slot == 8'(next_write_slot),
            $sformatf("pair write of slot %0d, expected %0d", pair_write_slot, next_write_slot));
      check(pair_write_k === expected_k[pair_write_slot] && pair_write_m === expected_m[pair_write_slot],
            $sformatf("slot %0d cleaned %08x %08x, expected %08x %08x", pair_write_slot,
                      pair_write_k, pair_write_m, expected_k[pair_write_slot],
                      expected_m[pair_write_slot]));
      spectrum[address_k[pair_write_slot]][63:32] = pair_write_k;
      spectrum[address_m[pair_write_slot]][63:32] = pair_write_m;
      next_write_slot++;
    end
  end

  // ===========================================================================
  // Commands
  // ===========================================================================

  int fd;
  int cycles;
  int bins_cycles  = 0;
  int solve_cycles = 0;

  function automatic logic finished(input int which);
    case (which)
      0:       return clear_done === 1'b1;
      1:       return bins_done === 1'b1;
      default: return solve_done === 1'b1;
    endcase
  endfunction

  // Edges from the one that samples a start pulse to the one that samples
  // the matching done pulse
  int clock_count = 0;
  int started [3];
  int took [3];

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (clear_start)
      started[0] <= clock_count;
    if (bins_start)
      started[1] <= clock_count;
    if (solve_start)
      started[2] <= clock_count;
    if (clear_done)
      took[0] <= clock_count - started[0];
    if (bins_done)
      took[1] <= clock_count - started[1];
    if (solve_done)
      took[2] <= clock_count - started[2];
  end

  task automatic wait_for(input int which, input int limit, input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!finished(which) && waited < 20000);
    repeat (2) @(posedge clk);
    cycles = took[which];
    check(waited < 20000 && cycles <= limit,
          $sformatf("%s took %0d cycles, limit %0d", what, cycles, limit));
  endtask

  task automatic run_clear();
    @(posedge clk);
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    wait_for(0, CLEAR_LIMIT, "clear");
    check(cycles >= 256, $sformatf("clear took %0d cycles", cycles));
  endtask

  task automatic run_bins(input logic [2:0] forget);
    string word;
    int    slot;
    int    count;
    for (int n = 0; n < 256; n++) begin
      count = $fscanf(fd, " %s %h %h %h", word, slot, expected_k[n], expected_m[n]);
      if (count != 4 || word != "expect" || slot != n)
        $fatal(1, "bad expect line for slot %0d", n);
    end
    next_read_slot  = 0;
    next_write_slot = 0;
    bins_phase      = 1'b1;
    @(posedge clk);
    bins_start   <= 1'b1;
    forget_shift <= forget;
    @(posedge clk);
    bins_start   <= 1'b0;
    wait_for(1, BINS_LIMIT, "per-bin phase");
    if (cycles > bins_cycles)
      bins_cycles = cycles;
    @(posedge clk);
    bins_phase = 1'b0;
    check(next_read_slot == 256 && next_write_slot == 256,
          $sformatf("%0d pair reads and %0d pair writes", next_read_slot, next_write_slot));
    forget_shift <= 3'($urandom);
  endtask

  task automatic run_solve(input logic [19:0] loading, input logic [2:0] floor_shift, input logic half);
    @(posedge clk);
    solve_start       <= 1'b1;
    solve_loading     <= loading;
    solve_floor_shift <= floor_shift;
    solve_batch_half  <= half;
    @(posedge clk);
    solve_start       <= 1'b0;
    solve_loading     <= 20'($urandom);
    solve_floor_shift <= 3'($urandom);
    solve_batch_half  <= 1'($urandom);
    wait_for(2, SOLVE_LIMIT, "solver batch");
    if (cycles > solve_cycles)
      solve_cycles = cycles;
    @(posedge clk);
    check(solve_busy === 1'b0, "solver still busy after done");
  endtask

  task automatic compare_tables();
    string        word;
    int           slot;
    logic [255:0] covariance;
    logic [127:0] weights;
    logic [255:0] actual;
    int           count;
    for (int n = 0; n < 256; n++) begin
      count = $fscanf(fd, " %s %h %h %h", word, slot, covariance, weights);
      if (count != 4 || word != "table" || slot != n)
        $fatal(1, "bad table line for slot %0d", n);
      actual = {dut.u_covariance_high.u_macro.mem[n], dut.u_covariance_low.u_macro.mem[n]};
      check(actual === covariance,
            $sformatf("slot %0d covariance %064x, expected %064x", n, actual, covariance));
      check(dut.u_weights.u_macro.mem[n] === weights,
            $sformatf("slot %0d weights %032x, expected %032x", n, dut.u_weights.u_macro.mem[n],
                      weights));
    end
  endtask

  initial begin
    string        path;
    string        command;
    int           slot;
    int           address;
    logic [255:0] covariance;
    logic [127:0] weights;
    logic [63:0]  data;
    logic [19:0]  loading;
    int           value_a;
    int           value_b;
    int           value_c;
    int           commands;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file");
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);

    for (int n = 0; n < 512; n++)
      spectrum[n] = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    check((^{clear_done, bins_done, pair_read, pair_read_slot, pair_write, pair_write_slot,
             solve_busy, solve_done, solve_pointer, solve_batches}) !== 1'bx,
          $sformatf("control output unknown after reset: %b %b %b %h %b %h %b %b %h %h", clear_done,
                    bins_done, pair_read, pair_read_slot, pair_write, pair_write_slot, solve_busy,
                    solve_done, solve_pointer, solve_batches));
    check({clear_done, bins_done, pair_read, pair_write, solve_busy, solve_done} == '0,
          "control output asserted after reset");

    commands = 0;
    forever begin
      if ($fscanf(fd, " %s", command) != 1)
        $fatal(1, "unexpected end of %s", path);
      commands++;
      if (command == "end")
        break;
      else if (command == "clear")
        run_clear();
      else if (command == "preload") begin
        void'($fscanf(fd, " %h %h %h", slot, covariance, weights));
        dut.u_covariance_high.u_macro.mem[slot] = covariance[255:128];
        dut.u_covariance_low.u_macro.mem[slot]  = covariance[127:0];
        dut.u_weights.u_macro.mem[slot]         = weights;
      end else if (command == "spectrum") begin
        void'($fscanf(fd, " %h %h", address, data));
        spectrum[address] = data;
      end else if (command == "bins") begin
        void'($fscanf(fd, " %h", value_a));
        run_bins(3'(value_a));
      end else if (command == "solve") begin
        void'($fscanf(fd, " %h %h %h", loading, value_b, value_c));
        run_solve(loading, 3'(value_b), 1'(value_c));
      end else if (command == "solver") begin
        void'($fscanf(fd, " %h %h", value_a, value_b));
        check(solve_pointer == 8'(value_a) && solve_batches == 16'(value_b),
              $sformatf("solver pointer %0d batches %0d, expected %0d %0d", solve_pointer,
                        solve_batches, value_a, value_b));
      end else if (command == "tables")
        compare_tables();
      else
        $fatal(1, "unknown command %s", command);
    end

    $display("longest per-bin phase %0d cycles, longest batch %0d cycles", bins_cycles, solve_cycles);
    $display("load rules: %0d slot loads, %0d floor, %0d reciprocal and %0d weight address changes",
             slot_loads, floor_changes, reciprocal_changes, weight_address_changes);
    $display("sic_pair_engine: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ===========================================================================
  // Port rules
  // ===========================================================================

  logic [2:0] done_previous = '0;

  always @(posedge clk) begin
    done_previous <= {clear_done, bins_done, solve_done};
    if (!rst) begin
      if ({clear_done, bins_done, solve_done} & done_previous)
        check(1'b0, "done held for more than one cycle");
      if (bins_done && !bins_phase)
        check(1'b0, "bins_done outside the per-bin phase");
      if (pair_read && !bins_phase)
        check(1'b0, "pair read outside the per-bin phase");
      if (pair_write && !bins_phase)
        check(1'b0, "pair write outside the per-bin phase");
      if (solve_done && !solve_busy)
        check(1'b0, "solve_done without solve_busy");
    end
  end

  // ===========================================================================
  // Load rules
  // ===========================================================================

  // A change between two edges is legal only if the load condition held in
  // the earlier cycle, since an extra load opens the group clock gate.
  localparam int FLOOR_CYCLE      = 7;
  localparam int RECIPROCAL_CYCLE = 20;

  logic         pair_data_valid = 1'b0;
  logic [255:0] slot_before;
  logic         slot_load_before = 1'b0;
  logic         floor_before;
  logic         floor_load_before = 1'b0;
  logic [16:0]  reciprocal_before;
  logic         reciprocal_load_before = 1'b0;
  logic [7:0]   weight_address_before;

  always @(posedge clk) begin
    pair_data_valid <= read_pipe[PAIR_LATENCY-2];
  end

  always @(posedge clk) begin
    logic [255:0] slot_now;
    logic         solver_stage_a;
    logic [4:0]   solver_cycle;
    slot_now = {dut.u_bins.yk_i, dut.u_bins.yk_q, dut.u_bins.xk_i, dut.u_bins.xk_q,
                dut.u_bins.ym_i, dut.u_bins.ym_q, dut.u_bins.xm_i, dut.u_bins.xm_q,
                dut.u_bins.weights};
    solver_stage_a = dut.u_solver.stage_a;
    solver_cycle   = dut.u_solver.cycle;

    if (!rst) begin
      if (slot_now !== slot_before) begin
        if (slot_load_before)
          slot_loads++;
        else
          check(1'b0, "slot data register loaded without pair data");
      end
      if (dut.u_solver.floor_flag !== floor_before) begin
        if (floor_load_before)
          floor_changes++;
        else
          check(1'b0, "floor_flag changed outside the floor cycle");
      end
      if (dut.u_solver.reciprocal !== reciprocal_before) begin
        if (reciprocal_load_before)
          reciprocal_changes++;
        else
          check(1'b0, "reciprocal changed outside the reciprocal cycle");
      end
      // The weight address is registered with its write strobe
      if (dut.u_solver.weight_address !== weight_address_before) begin
        if (dut.u_solver.weight_write === 1'b1)
          weight_address_changes++;
        else
          check(1'b0, "solver weight_address changed without a weight write");
      end
    end

    slot_before            <= slot_now;
    slot_load_before       <= pair_data_valid;
    floor_before           <= dut.u_solver.floor_flag;
    floor_load_before      <= solver_stage_a && solver_cycle == 5'(FLOOR_CYCLE);
    reciprocal_before      <= dut.u_solver.reciprocal;
    reciprocal_load_before <= solver_stage_a && solver_cycle == 5'(RECIPROCAL_CYCLE);
    weight_address_before  <= dut.u_solver.weight_address;
  end

  initial begin
    #100000000;
    $display("sic_pair_engine: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
