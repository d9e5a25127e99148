// -----------------------------------------------------------------------------
// sic_output_loads_tb.sv  Load enables, drain words and cadence replay
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The input and output units run together, with a stand-in for the block
// engine that takes each descriptor, waits a fixed block time and drains the
// block with random data. Only timing, events and load enables are checked.
module sic_output_loads_tb;

  localparam int GAP_MIN      = 6250;
  localparam int READY_EDGE   = 300;
  localparam int LATENCY_FULL = 383 * 17 + 5440;
  localparam int LATENCY_HALF = 383 * 33 + 5440;
  localparam int DRAIN_AT     = 4780;
  localparam int IDLE_WINDOW  = 3000;
  localparam int REPORT_LIMIT = 20;
  localparam int RUN_LIMIT_NS = 400000;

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
  logic [19:0] setting_loading;
  logic        staging_clear_done;
  logic        block_trigger;
  logic        descriptor_valid;
  logic        descriptor_take;
  logic [8:0]  descriptor_base;
  logic [8:0]  descriptor_count;
  logic [19:0] descriptor_loading;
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
    .setting_forward_mask    (9'h01F),
    .setting_inverse_mask    (9'h00F),
    .setting_forget_shift    (3'd4),
    .setting_loading         (setting_loading),
    .setting_floor_shift     (3'd5),
    .setting_batch_half      (1'b0),
    .staging_clear_start     (1'b0),
    .staging_clear_done      (staging_clear_done),
    .block_trigger           (block_trigger),
    .descriptor_valid        (descriptor_valid),
    .descriptor_take         (descriptor_take),
    .descriptor_base         (descriptor_base),
    .descriptor_history      (),
    .descriptor_count        (descriptor_count),
    .descriptor_rate_half    (),
    .descriptor_forward_mask (),
    .descriptor_inverse_mask (),
    .descriptor_forget_shift (),
    .descriptor_loading      (descriptor_loading),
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

  // ===========================================================================
  // Error reporting and watchdog
  // ===========================================================================

  int edge_index;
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
  // Scenario
  // ===========================================================================

  // A sample is driven at edge 'at'. Its kind gives the outcome that the
  // interface states for it: accepted, or discarded with one sticky event.
  typedef enum int {ACCEPTED, GAP_SHORT, BURST_EARLY} kind_t;

  typedef struct {
    int    at;
    bit    half;
    kind_t kind;
  } arrival_t;

  arrival_t arrivals [$];
  int       expected_outputs [$];
  int       last_at;

  task automatic put(input int at, input bit half, input kind_t kind);
    arrivals.push_back('{at, half, kind});
    if (kind == ACCEPTED) begin
      expected_outputs.push_back(at + (half ? LATENCY_HALF : LATENCY_FULL));
      last_at = at;
    end
  endtask

  // gaps of N and N + 1 at the exact average cadence
  task automatic put_burst(input int start, input int length, input bit half);
    for (int k = 0; k < length; k++)
      put(start + k * 100000 / (half ? 3072 : 6144), half, ACCEPTED);
  endtask

  task automatic build_scenario();
    last_at = READY_EDGE;

    // padded blocks of one and two samples
    put_burst(READY_EDGE + 200, 1, 1'b0);
    put_burst(last_at + GAP_MIN, 2, 1'b0);

    // a full block, a padded block of two and a sample at G = 20
    put_burst(last_at + GAP_MIN, 386, 1'b0);
    put(last_at + 20, 1'b0, BURST_EARLY);

    // half rate: eight samples and a sample at G = 20
    put_burst(last_at + GAP_MIN, 8, 1'b1);
    put(last_at + 20, 1'b1, GAP_SHORT);

    // the next burst only after every output of the last one has left
    put_burst(last_at + LATENCY_HALF + IDLE_WINDOW + 200, 8, 1'b0);
  endtask

  // ===========================================================================
  // Block engine stand-in
  // ===========================================================================

  int drains;
  int drain_ram_writes;
  int drain_reads;

  initial begin : engine
    int taken_at;
    int count;

    descriptor_take = 1'b0;
    drain_start     = 1'b0;
    drain_base      = 8'd0;
    drain_count     = 9'd0;
    drains          = 0;

    forever begin
      @(negedge clk);
      if (descriptor_valid === 1'b1 && !rst) begin
        drain_base      = descriptor_base[8:1];
        drain_count     = descriptor_count;
        count           = int'(descriptor_count);
        descriptor_take = 1'b1;
        @(negedge clk);
        descriptor_take = 1'b0;
        taken_at        = edge_index;
        while (edge_index < taken_at + DRAIN_AT)
          @(negedge clk);

        // output drain: one RAM write and one workspace read per word
        drain_ram_writes = 0;
        drain_reads      = 0;
        drain_start      = 1'b1;
        @(negedge clk);
        drain_start = 1'b0;
        while (drain_done !== 1'b1)
          @(negedge clk);
        if (drain_ram_writes != (count + 1) / 2 || drain_reads != (count + 1) / 2)
          fail($sformatf("drain of %0d samples: %0d output RAM writes and %0d workspace reads, expected %0d",
                         count, drain_ram_writes, drain_reads, (count + 1) / 2));
        drains++;
      end
    end
  end

  always @(posedge clk) begin
    drain_data <= {$urandom(), $urandom()};
    if (!rst && u_output.u_output_ram.enable === 1'b1 && u_output.u_output_ram.write === 1'b1)
      drain_ram_writes <= drain_ram_writes + 1;
    if (!rst && drain_read === 1'b1)
      drain_reads <= drain_reads + 1;
  end

  // ===========================================================================
  // Load enables
  // ===========================================================================

  // A burst queue entry loads only at the first sample of its burst, and the
  // descriptor takes the settings only at the trigger of its block.
  logic [15:0] queue_time  [4];
  logic        queue_rate  [4];
  logic [9:0]  queue_index [4];
  bit          queue_load  [4];
  logic [19:0] loading_held;
  logic [19:0] loading_at_edge;
  bit          checking;
  int          queue_loads;

  always @(negedge clk) begin
    if (checking) begin
      for (int e = 0; e < 4; e++) begin
        if (!queue_load[e] && (u_input.burst_time[e] !== queue_time[e] || u_input.burst_rate[e] !== queue_rate[e]
                               || u_input.burst_index[e] !== queue_index[e]))
          fail($sformatf("burst queue entry %0d loaded with no new burst", e));
        if (queue_load[e])
          queue_loads++;
      end
      if (descriptor_loading !== loading_held && block_trigger !== 1'b1)
        fail("descriptor loading changed with no block trigger");
      if (block_trigger === 1'b1 && descriptor_loading !== loading_at_edge)
        fail($sformatf("descriptor loading %h, expected %h from the trigger cycle",
                       descriptor_loading, loading_at_edge));
    end
    for (int e = 0; e < 4; e++) begin
      queue_time[e]  = u_input.burst_time[e];
      queue_rate[e]  = u_input.burst_rate[e];
      queue_index[e] = u_input.burst_index[e];
      queue_load[e]  = u_input.new_burst === 1'b1 && u_input.burst_write_pointer == 2'(e);
    end
    loading_held = descriptor_loading;
  end

  always @(posedge clk)
    loading_at_edge <= setting_loading;

  // ===========================================================================
  // Events and outputs
  // ===========================================================================

  int gap_short_events;
  int burst_early_events;
  int outputs_seen;
  int output_index;

  always @(posedge clk) begin
    if (!rst && event_gap_short === 1'b1)
      gap_short_events <= gap_short_events + 1;
    if (!rst && event_burst_early === 1'b1)
      burst_early_events <= burst_early_events + 1;
  end

  // A sample discarded at edge t raises its event after edge t + 1
  task automatic check_event(input int at);
    foreach (arrivals[i])
      if (arrivals[i].kind != ACCEPTED && arrivals[i].at + 1 == at
          && (event_gap_short !== (arrivals[i].kind == GAP_SHORT)
              || event_burst_early !== (arrivals[i].kind == BURST_EARLY)))
        fail($sformatf("sample at edge %0d: events gap_short %b and burst_early %b, expected %s",
                       arrivals[i].at, event_gap_short, event_burst_early, arrivals[i].kind.name()));
  endtask

  // out_valid seen before edge e is the value sampled at edge e
  task automatic check_output(input int at);
    while (output_index < expected_outputs.size() && expected_outputs[output_index] < at) begin
      fail($sformatf("output due at edge %0d never came", expected_outputs[output_index]));
      output_index++;
    end
    if (out_valid === 1'b1) begin
      if (output_index < expected_outputs.size() && expected_outputs[output_index] == at) begin
        output_index++;
        outputs_seen++;
      end else begin
        fail("out_valid high with no output due");
      end
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  endtask

  // After the last output has left and no drain is running, the output unit
  // must release its gate.
  int idle_checked;

  task automatic check_idle(input int at);
    if (output_index == 0 || output_index == expected_outputs.size() || arrival_index == arrivals.size())
      return;
    if (expected_outputs[output_index] < arrivals[arrival_index].at)
      return;
    if (at > expected_outputs[output_index - 1] + 20 && at < arrivals[arrival_index].at
        && drain_start !== 1'b1 && u_output.drain_active !== 1'b1 && burst_count == 3'd0) begin
      idle_checked++;
      if (output_busy !== 1'b0)
        fail("output unit busy in idle");
    end
  endtask

  // ===========================================================================
  // Stimulus and main sequence
  // ===========================================================================

  int arrival_index;
  int expected_gap_short;
  int expected_burst_early;

  task automatic drive(input int at);
    core_ready      = at >= READY_EDGE;
    setting_loading = 20'($urandom());
    if (arrival_index < arrivals.size()) begin
      setting_rate_half = arrivals[arrival_index].half;
      if (arrivals[arrival_index].at == at) begin
        in_valid = 1'b1;
        {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = {$urandom(), $urandom()};
        arrival_index++;
        return;
      end
    end
    in_valid = 1'b0;
    {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = {$urandom(), $urandom()};
  endtask

  initial begin : main
    int end_at;

    errors             = 0;
    edge_index         = -1;
    arrival_index      = 0;
    output_index       = 0;
    outputs_seen       = 0;
    idle_checked       = 0;
    queue_loads        = 0;
    gap_short_events   = 0;
    burst_early_events = 0;
    checking           = 1'b0;
    build_scenario();
    expected_gap_short   = 0;
    expected_burst_early = 0;
    foreach (arrivals[i]) begin
      expected_gap_short   += arrivals[i].kind == GAP_SHORT;
      expected_burst_early += arrivals[i].kind == BURST_EARLY;
    end
    end_at = expected_outputs[expected_outputs.size() - 1] + 100;
    $display("scenario: %0d arrivals, %0d outputs due, end at edge %0d",
             arrivals.size(), expected_outputs.size(), end_at);

    rst      = 1'b1;
    in_valid = 1'b0;
    drive(-1);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;

    while (edge_index < end_at) begin
      drive(edge_index + 1);
      check_output(edge_index + 1);
      check_idle(edge_index + 1);
      @(posedge clk);
      edge_index++;
      @(negedge clk);
      check_event(edge_index);
    end
    check_output(end_at + 1);

    if (gap_short_events != expected_gap_short || burst_early_events != expected_burst_early)
      fail($sformatf("%0d gap_short and %0d burst_early events, expected %0d and %0d",
                     gap_short_events, burst_early_events, expected_gap_short, expected_burst_early));
    if (outputs_seen != expected_outputs.size())
      fail($sformatf("%0d of %0d outputs seen", outputs_seen, expected_outputs.size()));
    if (idle_checked < IDLE_WINDOW)
      fail($sformatf("only %0d idle cycles checked", idle_checked));
    $display("checked %0d outputs, %0d drains, %0d burst queue loads, %0d idle cycles, events %0d and %0d",
             outputs_seen, drains, queue_loads, idle_checked, gap_short_events, burst_early_events);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
