// -----------------------------------------------------------------------------
// sic_input_tb.sv  Unit testbench of the input unit
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_input_tb;

  localparam int GAP_MIN      = 6250;
  localparam int READY_EDGE   = 400;
  localparam int RUN_LIMIT    = 200000;
  localparam int REPORT_LIMIT = 20;
  localparam int LATE_BLOCK   = 2;
  localparam int LATE_DELAY   = 3000;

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
  logic [8:0]  setting_forward_mask;
  logic [8:0]  setting_inverse_mask;
  logic [2:0]  setting_forget_shift;
  logic [19:0] setting_loading;
  logic [2:0]  setting_floor_shift;
  logic        setting_batch_half;
  logic        staging_clear_start;
  logic        staging_clear_done;
  logic        block_trigger;
  logic        descriptor_valid;
  logic        descriptor_take;
  logic [8:0]  descriptor_base;
  logic        descriptor_history;
  logic [8:0]  descriptor_count;
  logic        descriptor_rate_half;
  logic [8:0]  descriptor_forward_mask;
  logic [8:0]  descriptor_inverse_mask;
  logic [2:0]  descriptor_forget_shift;
  logic [19:0] descriptor_loading;
  logic [2:0]  descriptor_floor_shift;
  logic        descriptor_batch_half;
  logic [8:0]  active_base;
  logic        active_history;
  logic [8:0]  active_count;
  logic        staging_read;
  logic [7:0]  staging_position;
  logic        staging_busy;
  logic [63:0] staging_data_low;
  logic [63:0] staging_data_high;
  logic        event_gap_short;
  logic        event_burst_early;
  logic [15:0] time_now;
  logic [2:0]  burst_count;
  logic [15:0] burst_head_time;
  logic        burst_head_rate_half;
  logic [9:0]  burst_next_index;
  logic [9:0]  log_write_index;
  logic        burst_pop;
  logic        log_read_gap;

  sic_input dut (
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
    .setting_forward_mask    (setting_forward_mask),
    .setting_inverse_mask    (setting_inverse_mask),
    .setting_forget_shift    (setting_forget_shift),
    .setting_loading         (setting_loading),
    .setting_floor_shift     (setting_floor_shift),
    .setting_batch_half      (setting_batch_half),
    .staging_clear_start     (staging_clear_start),
    .staging_clear_done      (staging_clear_done),
    .block_trigger           (block_trigger),
    .descriptor_valid        (descriptor_valid),
    .descriptor_take         (descriptor_take),
    .descriptor_base         (descriptor_base),
    .descriptor_history      (descriptor_history),
    .descriptor_count        (descriptor_count),
    .descriptor_rate_half    (descriptor_rate_half),
    .descriptor_forward_mask (descriptor_forward_mask),
    .descriptor_inverse_mask (descriptor_inverse_mask),
    .descriptor_forget_shift (descriptor_forget_shift),
    .descriptor_loading      (descriptor_loading),
    .descriptor_floor_shift  (descriptor_floor_shift),
    .descriptor_batch_half   (descriptor_batch_half),
    .active_base             (active_base),
    .active_history          (active_history),
    .active_count            (active_count),
    .staging_read            (staging_read),
    .staging_position        (staging_position),
    .staging_busy            (staging_busy),
    .staging_data_low        (staging_data_low),
    .staging_data_high       (staging_data_high),
    .event_gap_short         (event_gap_short),
    .event_burst_early       (event_burst_early),
    .time_now                (time_now),
    .burst_count             (burst_count),
    .burst_head_time         (burst_head_time),
    .burst_head_rate_half    (burst_head_rate_half),
    .burst_next_index        (burst_next_index),
    .burst_pop               (burst_pop),
    .log_write_index         (log_write_index),
    .log_read_index          (10'd0),
    .log_read_gap            (log_read_gap)
  );

  // no streamer here, so the queue is kept from filling
  assign burst_pop = burst_count >= 3'd3;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // edge counter: 'edge_index' is the last rising edge seen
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
  // Scenario and reference model
  // ===========================================================================

  typedef enum int {IGNORED, ACCEPT_NEW, ACCEPT, SHORT, EARLY} outcome_t;

  typedef struct {
    int          at;
    logic [63:0] data;
  } arrival_t;

  typedef struct {
    int  at;
    int  first;
    int  count;
    bit  history;
    bit  rate_half;
  } trigger_t;

  typedef struct {
    int  at;
    bit  short_gap;
  } event_t;

  arrival_t    arrivals [$];
  trigger_t    triggers [$];
  event_t      events   [$];
  logic [63:0] accepted [$];
  int          rate_change_at [$];
  bit          rate_change_to [$];

  // model state
  bit  has_last;
  int  last_at;
  int  period;
  bit  rate_half;
  bit  burst_rate_half;
  int  block_first;
  int  block_count;
  bit  block_history;
  int  cursor;

  function automatic bit rate_at(input int at);
    bit value;
    value = 1'b0;
    foreach (rate_change_at[i])
      if (rate_change_at[i] <= at)
        value = rate_change_to[i];
    return value;
  endfunction

  // Close an open block whose burst ended before 'at'
  task automatic model_burst_end(input int at);
    if (has_last && block_count != 0 && last_at + period + 2 < at) begin
      triggers.push_back('{last_at + period + 3, block_first, block_count, block_history, burst_rate_half});
      block_count = 0;
    end
  endtask

  task automatic model(input int at, output outcome_t outcome);
    int gap;
    model_burst_end(at);
    gap = has_last ? at - last_at : GAP_MIN;
    if (at < READY_EDGE)
      outcome = IGNORED;
    else if (!has_last || gap >= GAP_MIN)
      outcome = ACCEPT_NEW;
    else if (gap < period)
      outcome = SHORT;
    else if (gap <= period + 1)
      outcome = ACCEPT;
    else
      outcome = EARLY;

    case (outcome)
      SHORT: events.push_back('{at + 1, 1'b1});
      EARLY: events.push_back('{at + 1, 1'b0});
      default: ;
    endcase

    if (outcome == ACCEPT_NEW) begin
      burst_rate_half = rate_at(at);
      period          = burst_rate_half ? 32 : 16;
      block_first     = accepted.size();
      block_count     = 0;
      block_history   = 1'b0;
    end
    if (outcome == ACCEPT_NEW || outcome == ACCEPT) begin
      if (block_count == 0 && outcome == ACCEPT) begin
        block_first   = accepted.size();
        block_history = 1'b1;
      end
      has_last = 1'b1;
      last_at  = at;
      block_count++;
      accepted.push_back(arrivals[arrivals.size() - 1].data);
      if (block_count == 384) begin
        triggers.push_back('{at + 1, block_first, 384, block_history, burst_rate_half});
        block_count = 0;
      end
    end
  endtask

  task automatic put_at(input int at, output outcome_t outcome);
    arrivals.push_back('{at, {$urandom(), $urandom()}});
    cursor = at;
    model(at, outcome);
  endtask

  // next arrival a given gap after the last accepted sample
  task automatic put_gap(input int gap, input outcome_t expected);
    outcome_t outcome;
    put_at(last_at + gap, outcome);
    if (outcome != expected)
      $display("SCENARIO gap %0d at %0d gives %s, meant %s", gap, cursor, outcome.name(), expected.name());
  endtask

  task automatic put_run(input int samples);
    for (int i = 0; i < samples; i++)
      put_gap(period + int'($urandom_range(0, 1)), ACCEPT);
  endtask

  task automatic build_scenario();
    outcome_t outcome;
    has_last      = 1'b0;
    last_at       = 0;
    period        = 16;
    block_count   = 0;
    rate_change_at.push_back(0);
    rate_change_to.push_back(1'b0);

    // ignored before the core is ready
    put_at(READY_EDGE - 40, outcome);
    put_at(READY_EDGE - 1, outcome);

    // full rate: gaps N - 1, N, N + 1 and a full block, then N + 2
    put_at(READY_EDGE + 20, outcome);
    put_gap(15, SHORT);
    put_gap(16, ACCEPT);
    put_gap(17, ACCEPT);
    put_gap(1, SHORT);
    put_gap(17, ACCEPT);
    put_run(380);
    put_run(10);
    put_gap(18, EARLY);
    put_gap(GAP_MIN - 1, EARLY);
    put_gap(GAP_MIN, ACCEPT_NEW);

    // one-sample burst, read late as if queued behind a block
    put_gap(GAP_MIN + 3000, ACCEPT_NEW);

    // half rate: gaps N - 1, N, N + 1, N + 2, G_min - 1, G_min
    rate_change_at.push_back(last_at + 4000);
    rate_change_to.push_back(1'b1);
    put_gap(GAP_MIN, ACCEPT_NEW);
    put_gap(31, SHORT);
    put_gap(32, ACCEPT);
    put_gap(33, ACCEPT);
    put_run(385);
    put_gap(34, EARLY);

    // exactly one block at half rate: no padded block
    put_gap(GAP_MIN, ACCEPT_NEW);
    put_run(383);

    // long full-rate burst with history across three blocks and a ring wrap
    rate_change_at.push_back(last_at + 100);
    rate_change_to.push_back(1'b0);
    put_gap(GAP_MIN + 7, ACCEPT_NEW);
    put_run(1000);

    // odd ring start after an odd padded block
    put_gap(GAP_MIN, ACCEPT_NEW);
    put_run(4);
    model_burst_end(cursor + 100000);
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int arrival_index;
  int clear_seen;

  task automatic drive(input int at);
    setting_rate_half    = rate_at(at);
    setting_forward_mask = 9'(at);
    setting_inverse_mask = 9'(at >> 3);
    setting_forget_shift = 3'(at >> 5);
    setting_loading      = 20'(at * 7);
    setting_floor_shift  = 3'(at >> 7);
    setting_batch_half   = 1'(at >> 9);
    core_ready           = at >= READY_EDGE;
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
  // Checks of triggers and events
  // ===========================================================================

  int trigger_index;
  int event_index;
  int triggers_seen;
  int events_seen;
  trigger_t taken [$];

  task automatic check_cycle(input int at);
    bit expect_trigger;
    bit expect_short;
    bit expect_early;
    trigger_t expected;

    expect_trigger = trigger_index < triggers.size() && triggers[trigger_index].at == at;
    if (block_trigger !== expect_trigger)
      fail($sformatf("block_trigger %b, expected %b", block_trigger, expect_trigger));
    if (expect_trigger) begin
      expected = triggers[trigger_index];
      trigger_index++;
      triggers_seen++;
      if (descriptor_valid !== 1'b1)
        fail("descriptor not valid at trigger");
      if (descriptor_count !== 9'(expected.count))
        fail($sformatf("descriptor count %0d, expected %0d", descriptor_count, expected.count));
      if (descriptor_history !== expected.history)
        fail($sformatf("descriptor history %b, expected %b", descriptor_history, expected.history));
      if (descriptor_rate_half !== expected.rate_half)
        fail($sformatf("descriptor rate %b, expected %b", descriptor_rate_half, expected.rate_half));
      if (descriptor_forward_mask !== 9'(at) || descriptor_inverse_mask !== 9'(at >> 3)
          || descriptor_forget_shift !== 3'(at >> 5) || descriptor_loading !== 20'(at * 7)
          || descriptor_floor_shift !== 3'(at >> 7) || descriptor_batch_half !== 1'(at >> 9))
        fail("descriptor settings are not those of the trigger edge");
      taken.push_back(expected);
    end

    expect_short = 1'b0;
    expect_early = 1'b0;
    while (event_index < events.size() && events[event_index].at == at) begin
      if (events[event_index].short_gap)
        expect_short = 1'b1;
      else
        expect_early = 1'b1;
      event_index++;
      events_seen++;
    end
    if (event_gap_short !== expect_short)
      fail($sformatf("event_gap_short %b, expected %b", event_gap_short, expect_short));
    if (event_burst_early !== expect_early)
      fail($sformatf("event_burst_early %b, expected %b", event_burst_early, expect_early));
  endtask

  // ===========================================================================
  // Forward pass 0 stand-in: staging reads with zero-forcing checks
  // ===========================================================================

  int blocks_read;
  int words_checked;

  function automatic logic [63:0] position_value(input trigger_t block, input int position);
    int index;
    if (position < 128) begin
      if (!block.history)
        return 64'd0;
      return accepted[block.first - 128 + position];
    end
    index = position - 128;
    if (index >= block.count)
      return 64'd0;
    return accepted[block.first + index];
  endfunction

  initial begin : reader
    trigger_t block;
    int       position;
    int       pending_position [$];
    int       pending_due [$];
    int       delay;

    descriptor_take  = 1'b0;
    staging_read     = 1'b0;
    staging_position = 8'd0;
    active_base      = 9'd0;
    active_history   = 1'b0;
    active_count     = 9'd0;
    blocks_read      = 0;
    words_checked    = 0;

    forever begin
      @(negedge clk);
      if (descriptor_valid === 1'b1 && taken.size() != 0) begin
        block = taken.pop_front();
        delay = blocks_read == LATE_BLOCK ? LATE_DELAY : 0;
        repeat (delay) @(negedge clk);
        active_base    = descriptor_base;
        active_history = descriptor_history;
        active_count   = descriptor_count;
        descriptor_take = 1'b1;
        @(negedge clk);
        descriptor_take = 1'b0;

        position = 0;
        while (position < 256 || pending_position.size() != 0) begin
          // check data two cycles after the read
          if (pending_position.size() != 0 && pending_due[0] == edge_index) begin
            if (staging_data_low !== position_value(block, pending_position[0]))
              fail($sformatf("staging position %0d: %h, expected %h", pending_position[0],
                             staging_data_low, position_value(block, pending_position[0])));
            if (staging_data_high !== position_value(block, pending_position[0] + 256))
              fail($sformatf("staging position %0d: %h, expected %h", pending_position[0] + 256,
                             staging_data_high, position_value(block, pending_position[0] + 256)));
            void'(pending_position.pop_front());
            void'(pending_due.pop_front());
            words_checked++;
          end

          // a write cycle holds the read back
          if (position < 256 && staging_busy !== 1'b1) begin
            staging_read     = 1'b1;
            staging_position = 8'(position);
            pending_position.push_back(position);
            pending_due.push_back(edge_index + 2);
            position++;
          end else begin
            staging_read = 1'b0;
          end
          @(negedge clk);
        end
        staging_read = 1'b0;
        blocks_read++;
      end
    end
  end

  // ===========================================================================
  // Staging clear and read registers
  // ===========================================================================

  // Every row of both staging banks must be written with zero between the
  // clear start and the done pulse.
  bit low_cleared  [256];
  bit high_cleared [256];

  always @(posedge clk) begin
    if (!rst && clear_seen == 0) begin
      if (dut.u_staging_low.enable && dut.u_staging_low.write && dut.u_staging_low.write_data == 64'd0)
        low_cleared[dut.u_staging_low.address] <= 1'b1;
      if (dut.u_staging_high.enable && dut.u_staging_high.write && dut.u_staging_high.write_data == 64'd0)
        high_cleared[dut.u_staging_high.address] <= 1'b1;
    end
  end

  function automatic int rows_cleared();
    int rows;
    rows = 0;
    for (int r = 0; r < 256; r++)
      rows += int'(low_cleared[r] && high_cleared[r]);
    return rows;
  endfunction

  // The staging data registers load only in the cycle after a staging read.
  logic [1:0]   read_edges;
  logic [127:0] data_last;
  bit           data_known;

  always @(posedge clk) begin
    if (rst)
      read_edges <= 2'b00;
    else
      read_edges <= {read_edges[0], staging_read};
  end

  always @(negedge clk) begin
    if (rst) begin
      data_known = 1'b0;
    end else begin
      if (data_known && !read_edges[1] && {staging_data_low, staging_data_high} !== data_last)
        fail("staging data registers loaded with no staging read");
      data_last  = {staging_data_low, staging_data_high};
      data_known = 1'b1;
    end
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    errors        = 0;
    clear_seen    = 0;
    arrival_index = 0;
    trigger_index = 0;
    event_index   = 0;
    triggers_seen = 0;
    events_seen   = 0;
    build_scenario();
    $display("scenario: %0d arrivals, %0d accepted, %0d blocks, %0d events",
             arrivals.size(), accepted.size(), triggers.size(), events.size());

    rst                 = 1'b1;
    in_valid            = 1'b0;
    staging_clear_start = 1'b0;
    drive(-1);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    staging_clear_start = 1'b1;
    @(negedge clk);
    staging_clear_start = 1'b0;

    // the edge index is realigned so that edge 0 follows this point
    edge_index = -1;
    while (edge_index < RUN_LIMIT && (trigger_index < triggers.size() || edge_index < cursor + 200)) begin
      drive(edge_index + 1);
      @(negedge clk);
      check_cycle(edge_index);
      if (staging_clear_done === 1'b1) begin
        if (clear_seen == 0 && rows_cleared() != 256)
          fail($sformatf("staging clear done with %0d of 256 rows cleared", rows_cleared()));
        clear_seen++;
      end
    end
    repeat (600) @(negedge clk);

    if (clear_seen != 1)
      fail($sformatf("staging clear done seen %0d times", clear_seen));
    if (trigger_index != triggers.size())
      fail($sformatf("%0d of %0d triggers seen", trigger_index, triggers.size()));
    if (blocks_read != triggers.size())
      fail($sformatf("%0d of %0d blocks read", blocks_read, triggers.size()));
    $display("checked %0d triggers, %0d events, %0d staging words", triggers_seen, events_seen,
             words_checked);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
