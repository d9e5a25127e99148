// -----------------------------------------------------------------------------
// sic_spectral_tb.sv  Unit testbench of the spectral engine
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_spectral_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int TIMEOUT    = 20000;

  // ===========================================================================
  // Stimulus and result files
  // ===========================================================================

  // Block control word
  //   [63:56]  staging busy percent in the first pass
  //   [55:48]  idle percent on the per-bin and drain ports
  //   [40:32]  forward mask
  //   [8:0]    inverse mask
  logic [63:0] control_memory  [MAX_BLOCKS];
  logic [63:0] staging_memory  [MAX_BLOCKS * 512];
  logic [63:0] spectrum_memory [MAX_BLOCKS * 256];

  int    blocks;
  int    seed;
  int    result_file;
  string stimulus_path;
  string result_path;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        forward_start = 1'b0;
  logic [8:0]  forward_mask = 9'd0;
  logic        forward_done;
  logic        inverse_start = 1'b0;
  logic [8:0]  inverse_mask = 9'd0;
  logic        inverse_done;
  logic [1:0]  workspace_owner = 2'd0;
  logic        staging_read;
  logic [7:0]  staging_position;
  logic        staging_busy = 1'b0;
  logic [63:0] staging_data_low = 64'd0;
  logic [63:0] staging_data_high = 64'd0;
  logic        pair_read = 1'b0;
  logic [7:0]  pair_read_slot = 8'd0;
  logic [63:0] pair_data_k;
  logic [63:0] pair_data_m;
  logic        pair_write = 1'b0;
  logic [7:0]  pair_write_slot = 8'd0;
  logic [31:0] pair_write_k = 32'd0;
  logic [31:0] pair_write_m = 32'd0;
  logic        drain_read = 1'b0;
  logic [7:0]  drain_read_pair = 8'd0;
  logic [63:0] drain_data;

  always #0.5 clk = ~clk;

  sic_spectral u_dut (
    .clk               (clk),
    .rst               (rst),
    .scan_mode         (1'b0),
    .forward_start     (forward_start),
    .forward_mask      (forward_mask),
    .forward_done      (forward_done),
    .inverse_start     (inverse_start),
    .inverse_mask      (inverse_mask),
    .inverse_done      (inverse_done),
    .workspace_owner   (workspace_owner),
    .staging_read      (staging_read),
    .staging_position  (staging_position),
    .staging_busy      (staging_busy),
    .staging_data_low  (staging_data_low),
    .staging_data_high (staging_data_high),
    .pair_read         (pair_read),
    .pair_read_slot    (pair_read_slot),
    .pair_data_k       (pair_data_k),
    .pair_data_m       (pair_data_m),
    .pair_write        (pair_write),
    .pair_write_slot   (pair_write_slot),
    .pair_write_k      (pair_write_k),
    .pair_write_m      (pair_write_m),
    .drain_read        (drain_read),
    .drain_read_pair   (drain_read_pair),
    .drain_data        (drain_data)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // ===========================================================================
  // Staging port model
  // ===========================================================================

  int           block;
  int           busy_percent;
  logic         staging_request [2];
  logic [7:0]   staging_request_position [2];
  int           staging_reads;
  int           errors;
  logic [255:0] staging_seen;

  // staging_busy is a register, and data comes two cycles after the read
  always @(posedge clk) begin
    staging_busy <= chance(busy_percent);
    staging_request[0] <= staging_read;
    staging_request_position[0] <= staging_position;
    staging_request[1] <= staging_request[0];
    staging_request_position[1] <= staging_request_position[0];
    if (staging_request[0]) begin
      staging_data_low  <= staging_memory[block * 512 + int'(staging_request_position[0])];
      staging_data_high <= staging_memory[block * 512 + 256 + int'(staging_request_position[0])];
    end else begin
      staging_data_low  <= {next_random(), next_random()};
      staging_data_high <= {next_random(), next_random()};
    end
    if (!rst && staging_read) begin
      staging_reads <= staging_reads + 1;
      if (staging_busy) begin
        $fdisplay(result_file, "error %0d staging read while busy", block);
        errors++;
      end
      if (staging_seen[staging_position]) begin
        $fdisplay(result_file, "error %0d staging position %0d read twice", block, staging_position);
        errors++;
      end
      staging_seen[staging_position] <= 1'b1;
    end
    if (forward_start) begin
      staging_seen  <= '0;
      staging_reads <= 0;
    end
  end

  // ===========================================================================
  // Per-bin and drain port capture, exactly three cycles after the request
  // ===========================================================================

  logic       pair_request [3];
  logic [7:0] pair_request_slot [3];
  logic       drain_request [3];
  logic [7:0] drain_request_pair [3];
  int         pair_captures;
  logic       readback = 1'b0;
  int         drain_captures;

  always @(posedge clk) begin
    pair_request[0] <= pair_read;
    pair_request_slot[0] <= pair_read_slot;
    drain_request[0] <= drain_read;
    drain_request_pair[0] <= drain_read_pair;
    for (int i = 1; i < 3; i++) begin
      pair_request[i] <= pair_request[i - 1];
      pair_request_slot[i] <= pair_request_slot[i - 1];
      drain_request[i] <= drain_request[i - 1];
      drain_request_pair[i] <= drain_request_pair[i - 1];
    end
    if (pair_request[2]) begin
      $fdisplay(result_file, "%s %0d %0d %016h %016h", readback ? "readback" : "pair", block, pair_request_slot[2], pair_data_k, pair_data_m);
      pair_captures <= pair_captures + 1;
    end
    if (drain_request[2]) begin
      $fdisplay(result_file, "drain %0d %0d %016h", block, drain_request_pair[2], drain_data);
      drain_captures <= drain_captures + 1;
    end
  end

  // ===========================================================================
  // Phases
  // ===========================================================================

  int   forward_pulses;
  int   inverse_pulses;
  logic first_pass = 1'b0;
  int   cycle;
  int   start_cycle;
  int   done_cycle;
  int   first_read_cycle;
  int   last_read_cycle;
  int   busy_before;
  int   busy_between;

  // Pass 0 lasts from the start pulse to the last staging read
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (forward_done) begin
      forward_pulses <= forward_pulses + 1;
    end
    if (inverse_done) begin
      inverse_pulses <= inverse_pulses + 1;
    end
    if (forward_start || inverse_start) begin
      start_cycle <= cycle;
    end
    if (forward_done || inverse_done) begin
      done_cycle <= cycle;
    end
    if (forward_start) begin
      first_pass <= 1'b1;
    end else if (rst || (staging_read && staging_reads == 255)) begin
      first_pass <= 1'b0;
    end
    if (staging_read && staging_reads == 0) begin
      first_read_cycle <= cycle;
    end
    if (staging_read) begin
      last_read_cycle <= cycle;
    end
    if (first_pass && staging_busy && staging_reads == 0) begin
      busy_before <= busy_before + 1;
    end
    if (first_pass && staging_busy && staging_reads > 0) begin
      busy_between <= busy_between + 1;
    end
    if (forward_start) begin
      busy_before  <= 0;
      busy_between <= 0;
    end
    if (!rst && staging_read && !first_pass) begin
      $fdisplay(result_file, "error %0d staging read outside the first pass", block);
      errors++;
    end
  end

  task automatic wait_done(input logic inverse);
    int waited;
    waited = 0;
    while (inverse ? !inverse_done : !forward_done) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fdisplay(result_file, "error %0d timeout", block);
        $fclose(result_file);
        $finish;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic run_forward();
    workspace_owner <= 2'd0;
    forward_mask <= control_memory[block][40:32];
    forward_start <= 1'b1;
    @(posedge clk);
    forward_start <= 1'b0;
    wait_done(1'b0);
    forward_mask <= 9'h0AA;
    $fdisplay(result_file, "forward %0d %0d %0d %0d %0d %0d %0d", block, staging_reads, first_read_cycle - start_cycle, last_read_cycle - start_cycle, done_cycle - start_cycle, busy_before, busy_between);
  endtask

  // Reads every slot in order and writes each slot a few cycles after its
  // read, like the per-bin engine does
  task automatic run_pairs(input int gap_percent);
    int read_slot;
    int write_slot;
    int read_time [256];
    int now;
    workspace_owner <= 2'd1;
    @(posedge clk);
    read_slot = 0;
    write_slot = 0;
    now = 0;
    while (write_slot < 256) begin
      pair_read  <= 1'b0;
      pair_write <= 1'b0;
      pair_read_slot  <= 8'(next_random());
      pair_write_slot <= 8'(next_random());
      pair_write_k    <= next_random();
      pair_write_m    <= next_random();
      if (read_slot < 256 && !chance(gap_percent)) begin
        pair_read      <= 1'b1;
        pair_read_slot <= 8'(read_slot);
        read_time[read_slot] = now;
        read_slot++;
      end
      if (write_slot < read_slot && now - read_time[write_slot] >= 4 && !chance(gap_percent)) begin
        pair_write      <= 1'b1;
        pair_write_slot <= 8'(write_slot);
        pair_write_k    <= spectrum_memory[block * 256 + write_slot][63:32];
        pair_write_m    <= spectrum_memory[block * 256 + write_slot][31:0];
        write_slot++;
      end
      @(posedge clk);
      now++;
    end
    pair_read  <= 1'b0;
    pair_write <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Reads every slot again after the writes, where Y must hold the written
  // words and X the forward result
  task automatic run_readback();
    readback <= 1'b1;
    for (int slot = 0; slot < 256; slot++) begin
      pair_read      <= 1'b1;
      pair_read_slot <= 8'(slot);
      @(posedge clk);
    end
    pair_read <= 1'b0;
    repeat (4) @(posedge clk);
    readback <= 1'b0;
  endtask

  task automatic run_inverse();
    workspace_owner <= 2'd0;
    inverse_mask <= control_memory[block][8:0];
    inverse_start <= 1'b1;
    @(posedge clk);
    inverse_start <= 1'b0;
    wait_done(1'b1);
    inverse_mask <= 9'h155;
    $fdisplay(result_file, "inverse %0d %0d", block, done_cycle - start_cycle);
  endtask

  task automatic run_drain(input int gap_percent);
    int next_pair;
    workspace_owner <= 2'd2;
    @(posedge clk);
    next_pair = 0;
    while (next_pair < 256) begin
      drain_read      <= 1'b0;
      drain_read_pair <= 8'(next_random());
      if (!chance(gap_percent)) begin
        drain_read      <= 1'b1;
        drain_read_pair <= 8'(next_pair);
        next_pair++;
      end
      @(posedge clk);
    end
    drain_read <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Starts a transform and resets the engine in the middle of it
  task automatic run_aborted(input logic inverse, input int cycles);
    workspace_owner <= 2'd0;
    forward_mask  <= 9'h000;
    inverse_mask  <= 9'h000;
    forward_start <= ~inverse;
    inverse_start <= inverse;
    @(posedge clk);
    forward_start <= 1'b0;
    inverse_start <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "missing +stimulus=");
    end
    if (!$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "missing +result=");
    end
    if (!$value$plusargs("blocks=%d", blocks) || blocks < 1 || blocks > MAX_BLOCKS) begin
      $fatal(1, "missing or bad +blocks=");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) | 32'd1;
    end
    $readmemh({stimulus_path, "/control.hex"}, control_memory);
    $readmemh({stimulus_path, "/staging.hex"}, staging_memory);
    $readmemh({stimulus_path, "/spectrum.hex"}, spectrum_memory);
    result_file = $fopen(result_path, "w");
    errors = 0;
    cycle = 0;
    forward_pulses = 0;
    inverse_pulses = 0;
    pair_captures = 0;
    drain_captures = 0;
    block = 0;
    busy_percent = 0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    for (int n = 0; n < blocks; n++) begin
      block = n;
      busy_percent = int'(control_memory[n][63:56]);
      if (n % 5 == 3) begin
        run_aborted(1'(n / 5), 50 + int'(next_random() % 1000));
      end
      run_forward();
      busy_percent = 0;
      run_pairs(int'(control_memory[n][55:48]));
      run_readback();
      run_inverse();
      run_drain(int'(control_memory[n][55:48]));
    end

    repeat (20) @(posedge clk);
    $fdisplay(result_file, "summary %0d %0d %0d %0d %0d %0d", blocks, forward_pulses, inverse_pulses, pair_captures, drain_captures, errors);
    $fclose(result_file);
    $finish;
  end

endmodule
