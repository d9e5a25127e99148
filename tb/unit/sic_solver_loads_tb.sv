// -----------------------------------------------------------------------------
// sic_solver_loads_tb.sv  Unit testbench of the weight solver load enables
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The covariance RAM is a behavioural table read with the pair engine's
// timing. While no batch runs, the shared word register changes in every
// cycle, as it does under the per-bin engine. The reference weight solve
// follows specification section 3.5.
module sic_solver_loads_tb;

  localparam int REPORT_LIMIT = 20;
  localparam int SEED_CYCLE   = 9;
  localparam int BATCHES      = 9;
  localparam int RUN_LIMIT_NS = 200000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst;
  logic         clear;
  logic         start;
  logic [19:0]  loading;
  logic [2:0]   floor_shift;
  logic         batch_half;
  logic         busy;
  logic         done;
  logic [7:0]   pointer;
  logic [15:0]  batches;
  logic         covariance_read;
  logic [7:0]   covariance_address;
  logic [255:0] covariance_word;
  logic         weight_write;
  logic [7:0]   weight_address;
  logic [127:0] weight_write_data;

  sic_solver dut (
    .clk                (clk),
    .rst                (rst),
    .clear              (clear),
    .start              (start),
    .loading            (loading),
    .floor_shift        (floor_shift),
    .batch_half         (batch_half),
    .busy               (busy),
    .done               (done),
    .pointer            (pointer),
    .batches            (batches),
    .covariance_read    (covariance_read),
    .covariance_address (covariance_address),
    .covariance_word    (covariance_word),
    .weight_write       (weight_write),
    .weight_address     (weight_address),
    .weight_write_data  (weight_write_data)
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
  // Covariance table and shared word register
  // ===========================================================================

  logic [255:0] table_words [256];
  logic [255:0] ram_out;
  logic         pending;

  function automatic logic [255:0] make_word(input int kind);
    logic [21:0] pk;
    logic [21:0] pm;
    logic [20:0] parts [10];
    int          limit;
    case (kind)
      0: begin
        pk = 22'($urandom_range(0, 300));
        pm = 22'($urandom_range(0, 300));
        limit = 200;
      end
      1: begin
        pk = 22'h3fffff;
        pm = 22'h3fffff;
        limit = 1048575;
      end
      default: begin
        pk = 22'($urandom_range(1 << 12, (1 << 22) - 1));
        pm = 22'($urandom_range(1 << 12, (1 << 22) - 1));
        limit = 1 << ($urandom_range(6, 20));
      end
    endcase
    foreach (parts[i])
      parts[i] = 21'($urandom_range(0, 2 * limit) - limit);
    return {pk, pm, parts[0], parts[1], parts[2], parts[3], parts[4], parts[5],
            parts[6], parts[7], parts[8], parts[9], 2'b00};
  endfunction

  // Read at cycle 21 of a window, RAM output in cycle 22, word register from 23
  always @(posedge clk) begin
    if (covariance_read)
      ram_out <= table_words[covariance_address];
    pending <= covariance_read;
    if (pending)
      covariance_word <= ram_out;
    else if (!busy)
      covariance_word <= {$urandom(), $urandom(), $urandom(), $urandom(),
                          $urandom(), $urandom(), $urandom(), $urandom()};
  end

  // ===========================================================================
  // Reference weight solve
  // ===========================================================================

  function automatic longint rnd(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      return quotient + 1;
    return quotient;
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic longint seed_of(input int index);
    longint denominator;
    longint quotient;
    longint remainder;
    denominator = 64'sd32768 + 256 * index + 128;
    quotient    = (64'sd1 <<< 31) / denominator;
    remainder   = (64'sd1 <<< 31) - quotient * denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint field(input logic [255:0] word, input int index);
    int top;
    top = 211 - 21 * index;
    return longint'($signed(word[top -: 21]));
  endfunction

  function automatic logic [127:0] weight_word(input logic [255:0] word, input longint delta, input int shift);
    longint a, b, c_i, c_q, d;
    longint s_i [4];
    longint s_q [4];
    longint n_i [4];
    longint n_q [4];
    longint mantissa, first, error, second;
    int     exponent;
    logic [127:0] result;
    a   = longint'(word[255:234]) + delta;
    b   = longint'(word[233:212]) + delta;
    c_i = field(word, 0);
    c_q = field(word, 1);
    for (int k = 0; k < 4; k++) begin
      s_i[k] = field(word, 2 + 2 * k);
      s_q[k] = field(word, 3 + 2 * k);
    end
    d = a * b - (c_i * c_i + c_q * c_q);
    if (d <= ((a + b) <<< (shift == 0 ? 1 : shift)))
      return '0;

    // N1 = B S1 - conj(C) S2, N2 = A S2 - C S1, N3 = A S3 - conj(C) S4, N4 = B S4 - C S3
    n_i[0] = b * s_i[0] - (c_i * s_i[1] + c_q * s_q[1]);
    n_q[0] = b * s_q[0] - (c_i * s_q[1] - c_q * s_i[1]);
    n_i[1] = a * s_i[1] - (c_i * s_i[0] - c_q * s_q[0]);
    n_q[1] = a * s_q[1] - (c_i * s_q[0] + c_q * s_i[0]);
    n_i[2] = a * s_i[2] - (c_i * s_i[3] + c_q * s_q[3]);
    n_q[2] = a * s_q[2] - (c_i * s_q[3] - c_q * s_i[3]);
    n_i[3] = b * s_i[3] - (c_i * s_i[2] - c_q * s_q[2]);
    n_q[3] = b * s_q[3] - (c_i * s_q[2] + c_q * s_i[2]);

    exponent = 63;
    while (!d[exponent])
      exponent--;
    mantissa = exponent >= 15 ? d >>> (exponent - 15) : d <<< (15 - exponent);
    first    = seed_of(int'((mantissa >>> 8) - 128));
    error    = (64'sd1 <<< 32) - mantissa * first;
    second   = rnd(first * error, 31);

    for (int k = 0; k < 4; k++)
      result[127 - 32 * k -: 32] = {sat16(rnd(n_i[k] * second, exponent + 4)),
                                     sat16(rnd(n_q[k] * second, exponent + 4))};
    return result;
  endfunction

  // ===========================================================================
  // Weight writes
  // ===========================================================================

  int          batch_first;
  int          batch_size;
  longint      batch_loading;
  int          batch_floor;
  int          writes;
  int          writes_total;
  int          weights_nonzero;
  int          weights_floored;

  always @(negedge clk) begin
    logic [127:0] expected;
    int           slot;
    if (!rst && weight_write === 1'b1) begin
      slot = (batch_first + writes) % 256;
      if (weight_address !== 8'(slot))
        fail($sformatf("weight write %0d of the batch to slot %0d, expected %0d", writes,
                       weight_address, slot));
      expected = weight_word(table_words[slot], batch_loading, batch_floor);
      if (weight_write_data !== expected)
        fail($sformatf("slot %0d weights %h, expected %h", slot, weight_write_data, expected));
      if (expected == '0)
        weights_floored++;
      else
        weights_nonzero++;
      writes++;
      writes_total++;
    end
  end

  // ===========================================================================
  // Load enables
  // ===========================================================================

  // Every register below belongs to a group with a load enable, which
  // synthesis maps to a clock gate (specification 10.2). A change seen at
  // the falling edge must come from the rising edge of a cycle that enabled
  // the load. The seed register differs from one without its enable only
  // until its first load, so the baselines are taken before the first edge.
  logic [7:0]         address_seen;
  logic [15:0]        seed_seen;
  logic [22:0]        sum_a_seen;
  logic [22:0]        sum_b_seen;
  logic signed [43:0] numerator_seen [8];
  int                 numerator_loads [8];
  bit                 window_end_seen;
  bit                 seed_cycle_seen;
  bit                 checking;
  int                 load_checks;

  initial begin
    checking = 1'b0;
    #0.25;
    address_seen    = weight_address;
    seed_seen       = dut.seed;
    sum_a_seen      = dut.sum_a;
    sum_b_seen      = dut.sum_b;
    for (int p = 0; p < 8; p++)
      numerator_seen[p] = dut.numerator[p];
    window_end_seen = 1'b0;
    seed_cycle_seen = 1'b0;
    checking        = 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      load_checks++;
      if (weight_address !== address_seen && weight_write !== 1'b1)
        fail($sformatf("weight_address moved to %0d with no weight write", weight_address));
      if (dut.seed !== seed_seen && !seed_cycle_seen)
        fail($sformatf("seed changed to %h outside the seed cycle of stage A", dut.seed));
      if ((dut.sum_a !== sum_a_seen || dut.sum_b !== sum_b_seen) && !window_end_seen)
        fail("sum_a or sum_b loaded outside the last cycle of a window");
      for (int p = 0; p < 8; p++)
        if (dut.numerator[p] !== numerator_seen[p])
          numerator_loads[p]++;
      if (dut.cycle == 5'd0 || !dut.busy) begin
        for (int p = 0; p < 8; p++) begin
          if (numerator_loads[p] > 1)
            fail($sformatf("numerator %0d loaded %0d times in one window", p, numerator_loads[p]));
          numerator_loads[p] = 0;
        end
      end

      address_seen    = weight_address;
      seed_seen       = dut.seed;
      sum_a_seen      = dut.sum_a;
      sum_b_seen      = dut.sum_b;
      for (int p = 0; p < 8; p++)
        numerator_seen[p] = dut.numerator[p];
      window_end_seen = dut.busy && dut.last_cycle;
      seed_cycle_seen = dut.stage_a && dut.cycle == 5'(SEED_CYCLE);
    end
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic run_batch(input int number);
    int expected_pointer;
    int expected_batches;
    int cycles;
    batch_first   = int'(pointer);
    batch_size    = batch_half ? 64 : 128;
    batch_loading = longint'(loading);
    batch_floor   = int'(floor_shift);
    writes        = 0;
    expected_pointer = (batch_first + batch_size) % 256;
    expected_batches = int'(batches) + 1;
    pulse(start);
    cycles = 0;
    while (done !== 1'b1 && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    if (done !== 1'b1)
      fail($sformatf("batch %0d: no done", number));
    @(negedge clk);
    if (writes != batch_size)
      fail($sformatf("batch %0d: %0d weight writes, expected %0d", number, writes, batch_size));
    if (int'(pointer) != expected_pointer || int'(batches) != expected_batches)
      fail($sformatf("batch %0d: pointer %0d batches %0d, expected %0d and %0d", number,
                     pointer, batches, expected_pointer, expected_batches));
    if (busy !== 1'b0)
      fail($sformatf("batch %0d: busy after done", number));
    $display("batch %0d: slots %0d to %0d, loading %0d, floor shift %0d, %0d cycles", number,
             batch_first, (batch_first + batch_size - 1) % 256, batch_loading, batch_floor, cycles);
  endtask

  initial begin : main
    errors          = 0;
    writes_total    = 0;
    weights_nonzero = 0;
    weights_floored = 0;
    load_checks     = 0;
    foreach (numerator_loads[p])
      numerator_loads[p] = 0;
    foreach (table_words[s])
      table_words[s] = make_word(s % 16 == 3 ? 0 : (s == 200 ? 1 : 2));

    rst         = 1'b1;
    clear       = 1'b0;
    start       = 1'b0;
    loading     = 20'd16;
    floor_shift = 3'd5;
    batch_half  = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    pulse(clear);
    repeat (30) @(negedge clk);

    for (int number = 0; number < BATCHES; number++) begin
      loading     = number == 0 ? 20'd16 : 20'($urandom_range(0, 1 << ($urandom_range(0, 19))));
      floor_shift = 3'($urandom_range(0, 7));
      batch_half  = 1'($urandom_range(0, 1));
      run_batch(number);
      repeat ($urandom_range(5, 300)) @(negedge clk);
      if (number == 5) begin
        pulse(clear);
        @(negedge clk);
        if (pointer !== 8'd0 || batches !== 16'd0)
          fail("clear left the pointer or the batch count");
      end
    end

    $display("checked %0d weight writes (%0d solved, %0d floored), load rules in %0d cycles",
             writes_total, weights_nonzero, weights_floored, load_checks);
    if (weights_nonzero == 0 || weights_floored == 0)
      fail("the batches did not cover both solved and floored slots");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
