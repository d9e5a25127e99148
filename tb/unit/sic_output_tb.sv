// -----------------------------------------------------------------------------
// sic_output_tb.sv  Unit testbench of the cadence replay and drain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The input unit is included because it writes the cadence log and the burst
// queue that the streamer replays. A stand-in for the block engine takes each
// descriptor, waits a fixed block time and drains the block with the input
// samples' rx values, so that every output must equal its input's rx value
// exactly L cycles later.
module sic_output_tb;

  localparam int GAP_MIN      = 6250;
  localparam int READY_EDGE   = 300;
  localparam int REPORT_LIMIT = 20;
  localparam int BUDGET       = 5400;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic [15:0] in_rx_i;
  logic [15:0] in_rx_q;
  logic [15:0] in_ref_i;
  logic [15:0] in_ref_q;
  logic        core_ready;
  logic        setting_rate_half;
  logic        staging_clear_start;
  logic        staging_clear_done;
  logic        block_trigger;
  logic        descriptor_valid;
  logic        descriptor_take;
  logic [8:0]  descriptor_base;
  logic        descriptor_history;
  logic [8:0]  descriptor_count;
  logic        descriptor_rate_half;
  logic        staging_busy;
  logic        event_gap_short;
  logic        event_burst_early;
  logic [15:0] time_now;
  logic [2:0]  burst_count;
  logic [15:0] burst_head_time;
  logic        burst_head_rate_half;
  logic [9:0]  burst_next_index;
  logic        burst_pop;
  logic [9:0]  log_write_index;
  logic [9:0]  log_read_index;
  logic        log_read_gap;
  logic        drain_start;
  logic [7:0]  drain_base;
  logic [8:0]  drain_count;
  logic        drain_done;
  logic        drain_read;
  logic [7:0]  drain_read_pair;
  logic [63:0] drain_data;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        output_busy;

  sic_input u_input (
    .clk                     (clk),
    .rst                     (rst),
    .scan_mode               (1'b0),
    .in_valid                (in_valid),
    .in_rx_i                 (in_rx_i),
    .in_rx_q                 (in_rx_q),
    .in_ref_i                (in_ref_i),
    .in_ref_q                (in_ref_q),
    .core_ready              (core_ready),
    .setting_rate_half       (setting_rate_half),
    .setting_forward_mask    (9'h1FF),
    .setting_inverse_mask    (9'h000),
    .setting_forget_shift    (3'd4),
    .setting_loading         (20'd16),
    .setting_floor_shift     (3'd5),
    .setting_batch_half      (1'b0),
    .staging_clear_start     (staging_clear_start),
    .staging_clear_done      (staging_clear_done),
    .block_trigger           (block_trigger),
    .descriptor_valid        (descriptor_valid),
    .descriptor_take         (descriptor_take),
    .descriptor_base         (descriptor_base),
    .descriptor_history      (descriptor_history),
    .descriptor_count        (descriptor_count),
    .descriptor_rate_half    (descriptor_rate_half),
    .descriptor_forward_mask (),
    .descriptor_inverse_mask (),
    .descriptor_forget_shift (),
    .descriptor_loading      (),
    .descriptor_floor_shift  (),
    .descriptor_batch_half   (),
    .active_base             (9'd0),
    .active_history          (1'b0),
    .active_count            (9'd0),
    .staging_read            (1'b0),
    .staging_position        (8'd0),
    .staging_busy            (staging_busy),
    .staging_data_low        (),
    .staging_data_high       (),
    .event_gap_short         (event_gap_short),
    .event_burst_early       (event_burst_early),
    .time_now                (time_now),
    .burst_count             (burst_count),
    .burst_head_time         (burst_head_time),
    .burst_head_rate_half    (burst_head_rate_half),
    .burst_next_index        (burst_next_index),
    .burst_pop               (burst_pop),
    .log_write_index         (log_write_index),
    .log_read_index          (log_read_index),
    .log_read_gap            (log_read_gap)
  );

  sic_output u_output (
    .clk                  (clk),
    .rst                  (rst),
    .time_now             (time_now),
    .burst_count          (burst_count),
    .burst_head_time      (burst_head_time),
    .burst_head_rate_half (burst_head_rate_half),
    .burst_next_index     (burst_next_index),
    .burst_pop            (burst_pop),
    .log_write_index      (log_write_index),
    .log_read_index       (log_read_index),
    .log_read_gap         (log_read_gap),
    .drain_start          (drain_start),
    .drain_base           (drain_base),
    .drain_count          (drain_count),
    .drain_done           (drain_done),
    .drain_read           (drain_read),
    .drain_read_pair      (drain_read_pair),
    .drain_data           (drain_data),
    .out_valid            (out_valid),
    .out_i                (out_i),
    .out_q                (out_q),
    .busy                 (output_busy)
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
  // Random cadence and reference model
  // ===========================================================================

  typedef struct {
    int          at;
    logic [63:0] data;
  } arrival_t;

  typedef struct {
    int first;
    int count;
  } block_t;

  typedef struct {
    int          at;
    logic [31:0] value;
  } output_t;

  arrival_t    arrivals [$];
  block_t      blocks   [$];
  output_t     outputs  [$];
  logic [63:0] accepted [$];
  int          burst_samples [$];
  int          rate_change_at [$];
  bit          rate_change_to [$];

  bit  has_last;
  int  last_at;
  int  period;
  int  latency;
  bit  burst_rate_half;
  int  block_first;
  int  block_count;
  int  discarded;
  int  bursts;

  function automatic bit rate_at(input int at);
    bit value;
    value = 1'b0;
    foreach (rate_change_at[i])
      if (rate_change_at[i] <= at)
        value = rate_change_to[i];
    return value;
  endfunction

  task automatic close_block();
    if (block_count != 0)
      blocks.push_back('{block_first, block_count});
    block_count = 0;
  endtask

  task automatic put(input int at);
    logic [63:0] data;
    int          gap;
    data = {$urandom(), $urandom()};
    arrivals.push_back('{at, data});
    gap = has_last ? at - last_at : GAP_MIN;
    if (at < READY_EDGE)
      return;
    if (has_last && gap > period + 1)
      close_block();
    if (!has_last || gap >= GAP_MIN) begin
      burst_rate_half = rate_at(at);
      period          = burst_rate_half ? 32 : 16;
      latency         = 383 * (period + 1) + 5440;
      bursts++;
      burst_samples.push_back(0);
    end else if (gap < period || gap > period + 1) begin
      discarded++;
      return;
    end
    if (block_count == 0)
      block_first = accepted.size();
    block_count++;
    accepted.push_back(data);
    burst_samples[$]++;
    has_last = 1'b1;
    last_at  = at;
    outputs.push_back('{at + latency - 1, data[63:32]});
    if (block_count == 384)
      close_block();
  endtask

  // spacing: 0 random N or N + 1, 1 always N, 2 always N + 1
  task automatic put_burst(input int length, input bit half, input int start_gap, input bit noisy,
                           input int spacing = 0);
    int at;
    rate_change_at.push_back(last_at + 100);
    rate_change_to.push_back(half);
    at = last_at + start_gap;
    put(at);
    for (int i = 1; i < length; i++) begin
      // a sample too early is discarded and leaves the cadence alone
      if (noisy && $urandom_range(0, 40) == 0)
        put(last_at + int'($urandom_range(1, period - 1)));
      case (spacing)
        1:       put(last_at + period);
        2:       put(last_at + period + 1);
        default: put(last_at + period + int'($urandom_range(0, 1)));
      endcase
    end
    if (noisy)
      put(last_at + period + 2 + int'($urandom_range(0, 500)));
  endtask

  task automatic build_scenario(input int seed_bursts);
    int lengths [$];
    has_last    = 1'b0;
    last_at     = READY_EDGE + 200 - GAP_MIN;
    period      = 16;
    block_count = 0;
    discarded   = 0;
    bursts      = 0;

    // fixed cases: single samples, block edges, a half-rate to full-rate step
    // at exactly G_min, an odd padded block, a long burst
    put_burst(1, 1'b0, GAP_MIN, 1'b0);
    put_burst(385, 1'b0, GAP_MIN, 1'b0);
    put_burst(384, 1'b1, GAP_MIN, 1'b0);
    put_burst(383, 1'b0, GAP_MIN, 1'b0);
    put_burst(2, 1'b1, GAP_MIN + 1, 1'b0);
    put_burst(1, 1'b1, GAP_MIN, 1'b0);
    put_burst(1, 1'b0, GAP_MIN, 1'b0);
    put_burst(1100, 1'b1, GAP_MIN, 1'b1);
    put_burst(767, 1'b0, GAP_MIN, 1'b1);
    put_burst(1200, 1'b0, GAP_MIN + 17, 1'b1);

    // every gap long, which leaves the least time for the block
    put_burst(1152, 1'b0, GAP_MIN, 1'b0, 2);
    put_burst(800, 1'b1, GAP_MIN, 1'b0, 2);
    put_burst(900, 1'b0, GAP_MIN, 1'b0, 1);

    // A first sample whose acceptance meets the issue of the last sample of
    // the burst before, at full rate and after a half-rate burst
    put_burst(300, 1'b0, latency - 10, 1'b0);
    put_burst(200, 1'b1, GAP_MIN, 1'b0);
    put_burst(100, 1'b0, latency - 10, 1'b0);

    for (int b = 0; b < seed_bursts; b++)
      put_burst(int'($urandom_range(1, 900)), 1'($urandom_range(0, 1)),
                GAP_MIN + int'($urandom_range(0, 1)) * int'($urandom_range(0, 9000)), 1'b1);
    close_block();
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int arrival_index;

  task automatic drive(input int at);
    setting_rate_half = rate_at(at);
    core_ready        = at >= READY_EDGE;
    if (arrival_index < arrivals.size() && arrivals[arrival_index].at == at) begin
      in_valid = 1'b1;
      {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = arrivals[arrival_index].data;
      arrival_index++;
    end else begin
      in_valid = 1'b0;
      {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = {$urandom(), $urandom()};
    end
  endtask

  // ===========================================================================
  // Block engine stand-in
  // ===========================================================================

  int     drain_at;
  block_t draining;
  int     block_longest;
  int     blocks_done;
  int     drain_stalls_max;

  initial begin : engine
    block_t block;
    int     forward_start;
    int     stalls;

    descriptor_take  = 1'b0;
    drain_start      = 1'b0;
    drain_base       = 8'd0;
    drain_count      = 9'd0;
    block_longest    = 0;
    blocks_done      = 0;
    drain_stalls_max = 0;

    forever begin
      @(negedge clk);
      if (descriptor_valid === 1'b1) begin
        if (blocks.size() == 0) begin
          fail("descriptor with no block expected");
        end else begin
          block = blocks.pop_front();
          if (descriptor_count !== 9'(block.count))
            fail($sformatf("descriptor count %0d, expected %0d", descriptor_count, block.count));
        end
        draining        = block;
        drain_base      = descriptor_base[8:1];
        drain_count     = descriptor_count;
        descriptor_take = 1'b1;
        @(negedge clk);
        descriptor_take = 1'b0;
        forward_start   = edge_index;
        while (edge_index < forward_start + drain_at - 1)
          @(negedge clk);
        drain_start = 1'b1;
        @(negedge clk);
        drain_start = 1'b0;
        stalls = 0;
        while (drain_done !== 1'b1) begin
          if (u_output.drain_active && u_output.reserve && u_output.drain_issued != u_output.drain_words)
            stalls++;
          @(negedge clk);
        end
        // the last word was written in the cycle before drain_done
        if (edge_index - 1 - forward_start > block_longest)
          block_longest = edge_index - 1 - forward_start;
        if (stalls > drain_stalls_max)
          drain_stalls_max = stalls;
        blocks_done++;
      end
    end
  end

  // drain port of the workspace: time positions 2p and 2p + 1, three cycles on
  logic [63:0] drain_pipe [3];
  bit          drain_pipe_valid [3];

  function automatic logic [31:0] position_value(input int first, input int count, input int position);
    int index;
    index = position - 128;
    if (index < 0 || index >= count)
      return $urandom();
    return accepted[first + index][63:32];
  endfunction

  initial begin : workspace
    drain_data = 64'd0;
    forever begin
      @(negedge clk);
      drain_data = drain_pipe_valid[2] ? drain_pipe[2] : {$urandom(), $urandom()};
      drain_pipe[2]       = drain_pipe[1];
      drain_pipe_valid[2] = drain_pipe_valid[1];
      drain_pipe[1]       = drain_pipe[0];
      drain_pipe_valid[1] = drain_pipe_valid[0];
      drain_pipe_valid[0] = drain_read === 1'b1;
      if (drain_read === 1'b1)
        drain_pipe[0] = {position_value(draining.first, draining.count, 2 * int'(drain_read_pair)),
                         position_value(draining.first, draining.count, 2 * int'(drain_read_pair) + 1)};
    end
  end

  // ===========================================================================
  // Output RAM accesses
  // ===========================================================================

  // The output RAM is enabled only to write a drained word or to read the
  // word of an even sample, so it is counted against the scenario.
  int ram_writes;
  int ram_reads;

  always @(posedge clk) begin
    if (!rst && u_output.u_output_ram.enable === 1'b1) begin
      if (u_output.u_output_ram.write === 1'b1)
        ram_writes <= ram_writes + 1;
      else
        ram_reads <= ram_reads + 1;
    end
  end

  function automatic int words_of(input int samples);
    return (samples + 1) / 2;
  endfunction

  // ===========================================================================
  // Output check
  // ===========================================================================

  int output_index;
  int outputs_seen;

  task automatic check_output(input int at);
    while (output_index < outputs.size() && outputs[output_index].at < at) begin
      fail($sformatf("output due at %0d never came", outputs[output_index].at));
      output_index++;
    end
    if (out_valid === 1'b1) begin
      if (output_index < outputs.size() && outputs[output_index].at == at) begin
        if ({out_i, out_q} !== outputs[output_index].value)
          fail($sformatf("output %h, expected %h", {out_i, out_q}, outputs[output_index].value));
        output_index++;
        outputs_seen++;
      end else begin
        fail("out_valid with no output due");
      end
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    int random_bursts;
    int end_at;
    int words_written;
    int words_read;

    errors        = 0;
    ram_writes    = 0;
    ram_reads     = 0;
    arrival_index = 0;
    output_index  = 0;
    outputs_seen  = 0;
    if (!$value$plusargs("drain_at=%d", drain_at))
      drain_at = BUDGET - 200;
    if (!$value$plusargs("bursts=%d", random_bursts))
      random_bursts = 12;
    build_scenario(random_bursts);
    end_at = outputs[outputs.size() - 1].at + 100;
    words_written = 0;
    words_read    = 0;
    foreach (blocks[i])
      words_written += words_of(blocks[i].count);
    foreach (burst_samples[i])
      words_read += words_of(burst_samples[i]);
    $display("scenario: %0d arrivals, %0d accepted, %0d discarded, %0d bursts, %0d blocks, drain at %0d",
             arrivals.size(), accepted.size(), discarded, bursts, blocks.size(), drain_at);

    rst                 = 1'b1;
    in_valid            = 1'b0;
    staging_clear_start = 1'b0;
    drive(-1);
    repeat (5) @(negedge clk);
    rst = 1'b0;

    edge_index = -1;
    while (edge_index < end_at) begin
      drive(edge_index + 1);
      @(negedge clk);
      check_output(edge_index);
    end
    check_output(end_at + 1);

    if (outputs_seen != outputs.size())
      fail($sformatf("%0d of %0d outputs seen", outputs_seen, outputs.size()));
    if (output_busy !== 1'b0 || burst_count !== 3'd0)
      fail("streamer not idle at the end");
    if (ram_writes != words_written || ram_reads != words_read)
      fail($sformatf("output RAM enabled for %0d writes and %0d reads, expected %0d and %0d",
                     ram_writes, ram_reads, words_written, words_read));
    $display("checked %0d outputs, %0d blocks, longest block %0d cycles, drain stalls up to %0d",
             outputs_seen, blocks_done, block_longest, drain_stalls_max);
    $display("checked %0d output RAM writes and %0d reads", ram_writes, ram_reads);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
