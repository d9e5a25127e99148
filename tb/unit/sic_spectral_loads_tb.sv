// -----------------------------------------------------------------------------
// sic_spectral_loads_tb.sv  Unit testbench of the workspace write and twiddle enables
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Stand-ins for the staging ring and the per-bin engine feed the transforms,
// and the per-bin stand-in writes every bin back unchanged. Samples are kept
// below 25 so that the unhalved forward transform never saturates, which
// lets the halved inverse return them within a rounding margin.
module sic_spectral_loads_tb;

  localparam int REPORT_LIMIT     = 20;
  localparam int BLOCKS           = 3;
  localparam int PHASE_LIMIT      = 20000;
  localparam int RUN_LIMIT_NS     = 200000;
  localparam int SAMPLE_LIMIT     = 24;
  localparam int ROUND_TRIP       = 2;
  localparam int TRANSFORM_WRITES = 1152;
  localparam int PAIR_WRITES      = 128;

  localparam logic [1:0] OWNER_TRANSFORM = 2'd0;
  localparam logic [1:0] OWNER_PAIRS     = 2'd1;
  localparam logic [1:0] OWNER_DRAIN     = 2'd2;

  typedef enum int {IDLE, FORWARD, PAIRS, INVERSE, DRAIN} phase_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst;
  logic        forward_start;
  logic [8:0]  forward_mask;
  logic        forward_done;
  logic        inverse_start;
  logic [8:0]  inverse_mask;
  logic        inverse_done;
  logic [1:0]  workspace_owner;
  logic        staging_read;
  logic [7:0]  staging_position;
  logic        staging_busy;
  logic [63:0] staging_data_low;
  logic [63:0] staging_data_high;
  logic        pair_read;
  logic [7:0]  pair_read_slot;
  logic [63:0] pair_data_k;
  logic [63:0] pair_data_m;
  logic        pair_write;
  logic [7:0]  pair_write_slot;
  logic [31:0] pair_write_k;
  logic [31:0] pair_write_m;
  logic        drain_read;
  logic [7:0]  drain_read_pair;
  logic [63:0] drain_data;

  sic_spectral dut (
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
  // Staging stand-in
  // ===========================================================================

  logic signed [15:0] rx_i  [512];
  logic signed [15:0] rx_q  [512];
  logic signed [15:0] ref_i [512];
  logic signed [15:0] ref_q [512];
  logic               staging_pending;
  logic [7:0]         staging_position_q;

  function automatic logic [63:0] position_word(input int n);
    return {rx_i[n], rx_q[n], ref_i[n], ref_q[n]};
  endfunction

  task automatic new_block();
    for (int n = 0; n < 512; n++) begin
      rx_i[n]  = 16'($urandom_range(0, 2 * SAMPLE_LIMIT) - SAMPLE_LIMIT);
      rx_q[n]  = 16'($urandom_range(0, 2 * SAMPLE_LIMIT) - SAMPLE_LIMIT);
      ref_i[n] = 16'($urandom_range(0, 2 * SAMPLE_LIMIT) - SAMPLE_LIMIT);
      ref_q[n] = 16'($urandom_range(0, 2 * SAMPLE_LIMIT) - SAMPLE_LIMIT);
    end
  endtask

  // Read in one cycle, word register loaded at the end of the next
  always @(posedge clk) begin
    if (staging_pending) begin
      staging_data_low  <= position_word(int'(staging_position_q));
      staging_data_high <= position_word(int'(staging_position_q) + 256);
    end
    staging_pending    <= staging_read;
    staging_position_q <= staging_position;
  end

  // The staging writer takes the port now and then
  always @(negedge clk)
    staging_busy = $urandom_range(0, 19) == 0;

  // ===========================================================================
  // Workspace macro pins
  // ===========================================================================

  logic        bank_ren   [4];
  logic        bank_wen   [4];
  logic [6:0]  bank_raddr [4];
  logic [6:0]  bank_waddr [4];
  logic [63:0] bank_wmask [4];

  always_comb begin
    bank_ren[0]   = dut.u_bank0.u_macro.ren_in;
    bank_ren[1]   = dut.u_bank1.u_macro.ren_in;
    bank_ren[2]   = dut.u_bank2.u_macro.ren_in;
    bank_ren[3]   = dut.u_bank3.u_macro.ren_in;
    bank_wen[0]   = dut.u_bank0.u_macro.wen_in;
    bank_wen[1]   = dut.u_bank1.u_macro.wen_in;
    bank_wen[2]   = dut.u_bank2.u_macro.wen_in;
    bank_wen[3]   = dut.u_bank3.u_macro.wen_in;
    bank_raddr[0] = dut.u_bank0.u_macro.raddr_in;
    bank_raddr[1] = dut.u_bank1.u_macro.raddr_in;
    bank_raddr[2] = dut.u_bank2.u_macro.raddr_in;
    bank_raddr[3] = dut.u_bank3.u_macro.raddr_in;
    bank_waddr[0] = dut.u_bank0.u_macro.waddr_in;
    bank_waddr[1] = dut.u_bank1.u_macro.waddr_in;
    bank_waddr[2] = dut.u_bank2.u_macro.waddr_in;
    bank_waddr[3] = dut.u_bank3.u_macro.waddr_in;
    bank_wmask[0] = dut.u_bank0.u_macro.wmask_in;
    bank_wmask[1] = dut.u_bank1.u_macro.wmask_in;
    bank_wmask[2] = dut.u_bank2.u_macro.wmask_in;
    bank_wmask[3] = dut.u_bank3.u_macro.wmask_in;
  end

  // Each pass of a transform writes all 512 positions once, 128 in each bank,
  // and the per-bin phase writes every bin once. A bank is never read and
  // written at the same row in one cycle (specification 9.2), and its write
  // mask is a register of the write, so it moves only with a write
  // (specification 10.2).
  phase_t      phase;
  int          writes [4][5];
  logic [63:0] mask_seen [4];
  int          pin_checks;

  always @(negedge clk) begin
    if (!rst) begin
      pin_checks++;
      for (int b = 0; b < 4; b++) begin
        if (bank_wen[b] === 1'b1)
          writes[b][phase]++;
        if (bank_ren[b] === 1'b1 && bank_wen[b] === 1'b1 && bank_raddr[b] === bank_waddr[b])
          fail($sformatf("bank %0d read and written at row %0d in one cycle", b, bank_waddr[b]));
        if (bank_wmask[b] !== mask_seen[b] && bank_wen[b] !== 1'b1)
          fail($sformatf("bank %0d write mask changed with no write", b));
      end
    end
    for (int b = 0; b < 4; b++)
      mask_seen[b] = bank_wmask[b];
  end

  task automatic check_writes(input int number);
    int expected [5];
    expected[IDLE]    = 0;
    expected[FORWARD] = TRANSFORM_WRITES;
    expected[PAIRS]   = PAIR_WRITES;
    expected[INVERSE] = TRANSFORM_WRITES;
    expected[DRAIN]   = 0;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 5; p++) begin
        phase_t named;
        named = phase_t'(p);
        if (writes[b][p] != expected[p])
          fail($sformatf("block %0d: bank %0d written in %0d cycles of phase %s, expected %0d",
                         number, b, writes[b][p], named.name(), expected[p]));
        writes[b][p] = 0;
      end
  endtask

  // ===========================================================================
  // Second twiddle register
  // ===========================================================================

  // The second lane's twiddle is used by the inverse transform only and loads
  // with its lane operands. The check starts before the first edge, because
  // a register without its enable differs from one with it only until its
  // first load.
  logic [31:0] twiddle_seen;
  bit          twiddle_load_seen;
  bit          twiddle_started;

  initial begin
    twiddle_started = 1'b0;
    #0.25;
    twiddle_seen      = {dut.twiddle_second_i, dut.twiddle_second_q};
    twiddle_load_seen = 1'b0;
    twiddle_started   = 1'b1;
  end

  always @(negedge clk) begin
    logic [31:0] twiddle;
    twiddle = {dut.twiddle_second_i, dut.twiddle_second_q};
    if (twiddle_started) begin
      if (twiddle !== twiddle_seen && !twiddle_load_seen)
        fail($sformatf("second twiddle changed to %h outside an inverse lane load", twiddle));
      twiddle_seen      = twiddle;
      twiddle_load_seen = dut.lane_valid[0] && dut.inverse;
    end
  end

  // ===========================================================================
  // Phases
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

  task automatic run_forward(input logic [8:0] mask);
    phase         = FORWARD;
    forward_mask  = mask;
    forward_start = 1'b1;
    @(negedge clk);
    forward_start = 1'b0;
    wait_for(forward_done, "forward_done");
    @(negedge clk);
  endtask

  // Reads slot s in cycle 5 s and writes it back unchanged in cycle 5 s + 8
  task automatic run_pairs(input int number);
    logic [31:0] held_k [256];
    logic [31:0] held_m [256];
    longint      sum [4];
    phase           = PAIRS;
    workspace_owner = OWNER_PAIRS;
    sum = '{0, 0, 0, 0};
    for (int n = 0; n < 512; n++) begin
      sum[0] += rx_i[n];
      sum[1] += rx_q[n];
      sum[2] += ref_i[n];
      sum[3] += ref_q[n];
    end
    for (int t = 0; t < 5 * 256 + 10; t++) begin
      pair_read      = t % 5 == 0 && t / 5 < 256;
      pair_read_slot = 8'(t / 5);
      pair_write     = t >= 8 && (t - 8) % 5 == 0 && (t - 8) / 5 < 256;
      if (pair_write) begin
        pair_write_slot = 8'((t - 8) / 5);
        pair_write_k    = held_k[(t - 8) / 5];
        pair_write_m    = held_m[(t - 8) / 5];
      end
      @(negedge clk);
      if (t >= 2 && (t - 2) % 5 == 0 && (t - 2) / 5 < 256) begin
        held_k[(t - 2) / 5] = pair_data_k[63:32];
        held_m[(t - 2) / 5] = pair_data_m[63:32];
        if (t == 2 && pair_data_k !== {16'(sum[0]), 16'(sum[1]), 16'(sum[2]), 16'(sum[3])})
          fail($sformatf("block %0d: bin 0 is %h, expected the sums %0d %0d %0d %0d", number,
                         pair_data_k, sum[0], sum[1], sum[2], sum[3]));
      end
    end
    pair_read  = 1'b0;
    pair_write = 1'b0;
    repeat (4) @(negedge clk);
    workspace_owner = OWNER_TRANSFORM;
  endtask

  task automatic run_inverse(input logic [8:0] mask);
    phase         = INVERSE;
    inverse_mask  = mask;
    inverse_start = 1'b1;
    @(negedge clk);
    inverse_start = 1'b0;
    wait_for(inverse_done, "inverse_done");
    @(negedge clk);
  endtask

  // Time positions 2 p and 2 p + 1 for p = 64 to 255, three cycles after the read
  int round_trip_worst;
  int drained;

  task automatic run_drain(input int number);
    phase           = DRAIN;
    workspace_owner = OWNER_DRAIN;
    for (int t = 0; t < 192 + 3; t++) begin
      drain_read      = t < 192;
      drain_read_pair = 8'(64 + t);
      @(negedge clk);
      if (t >= 2 && t - 2 < 192) begin
        int pair;
        int value [4];
        int expected [4];
        pair = 64 + t - 2;
        value    = '{int'($signed(drain_data[63:48])), int'($signed(drain_data[47:32])),
                     int'($signed(drain_data[31:16])), int'($signed(drain_data[15:0]))};
        expected = '{int'(rx_i[2 * pair]), int'(rx_q[2 * pair]),
                     int'(rx_i[2 * pair + 1]), int'(rx_q[2 * pair + 1])};
        for (int k = 0; k < 4; k++) begin
          int difference;
          difference = value[k] > expected[k] ? value[k] - expected[k] : expected[k] - value[k];
          if (difference > round_trip_worst)
            round_trip_worst = difference;
          if (difference > ROUND_TRIP)
            fail($sformatf("block %0d: position %0d drained %0d, sent %0d", number,
                           2 * pair + k / 2, value[k], expected[k]));
        end
        drained++;
      end
    end
    drain_read      = 1'b0;
    workspace_owner = OWNER_TRANSFORM;
    phase           = IDLE;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    errors           = 0;
    pin_checks       = 0;
    drained          = 0;
    round_trip_worst = 0;
    phase            = IDLE;
    foreach (writes[b, p])
      writes[b][p] = 0;
    rst              = 1'b1;
    forward_start    = 1'b0;
    inverse_start    = 1'b0;
    forward_mask     = 9'h000;
    inverse_mask     = 9'h1FF;
    workspace_owner  = OWNER_TRANSFORM;
    pair_read        = 1'b0;
    pair_read_slot   = 8'd0;
    pair_write       = 1'b0;
    pair_write_slot  = 8'd0;
    pair_write_k     = 32'd0;
    pair_write_m     = 32'd0;
    drain_read       = 1'b0;
    drain_read_pair  = 8'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    for (int number = 0; number < BLOCKS; number++) begin
      new_block();
      run_forward(9'h000);
      run_pairs(number);
      run_inverse(9'h1FF);
      run_drain(number);
      repeat ($urandom_range(20, 200)) @(negedge clk);
      check_writes(number);
      $display("block %0d: forward, per-bin, inverse and drain done", number);
    end

    $display("checked %0d drained words (worst round trip %0d), workspace pins in %0d cycles",
             drained, round_trip_worst, pin_checks);
    if (drained != 192 * BLOCKS)
      fail($sformatf("%0d drained words, expected %0d", drained, 192 * BLOCKS));
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
