// -----------------------------------------------------------------------------
// hakodate_sic_tb.sv  Self-checking testbench of the canceller macro
// -----------------------------------------------------------------------------

module hakodate_sic_tb;

  // ===========================================================================
  // Limits and constants
  // ===========================================================================

  localparam int SAMPLE_CAPACITY = 262144;
  localparam int EXPECT_CAPACITY = 262144;
  localparam int EVENT_CAPACITY  = 16384;
  localparam int CYCLE_LIMIT     = 4000000;
  localparam int EVENT_MARGIN    = 50000;
  localparam int TAIL_LIMIT      = 5000;
  localparam int POLL_INTERVAL   = 1000;
  localparam int READY_TIMEOUT   = 32;
  localparam int REPORT_LIMIT    = 12;
  localparam int FULL_RATE_GAP   = 16;
  localparam int HALF_RATE_GAP   = 32;
  localparam int RESET_WINDOW    = 12;

  localparam logic [7:0] OP_WRITE        = 8'h01;
  localparam logic [7:0] OP_READ         = 8'h02;
  localparam logic [7:0] OP_CORE_LOW     = 8'h03;
  localparam logic [7:0] OP_CORE_HIGH    = 8'h04;
  localparam logic [7:0] OP_APB_LOW      = 8'h05;
  localparam logic [7:0] OP_APB_HIGH     = 8'h06;
  localparam logic [7:0] OP_END          = 8'h07;
  localparam logic [7:0] OP_SCAN_HIGH    = 8'h08;
  localparam logic [7:0] OP_SCAN_LOW     = 8'h09;
  localparam int         SCAN_SETTLE     = 3;

  localparam logic [11:0] BLOCK_MAX_ADDR = 12'h01C;
  localparam logic [11:0] SOLVER_ADDR    = 12'h020;

  // the case arrays are one bit wider than their records, and a set top bit
  // marks an entry that no file line has filled
  localparam logic [32:0]  ABSENT_COUNT  = 33'h1 << 32;
  localparam logic [96:0]  ABSENT_SAMPLE = 97'h1 << 96;
  localparam logic [64:0]  ABSENT_EXPECT = 65'h1 << 64;
  localparam logic [128:0] ABSENT_EVENT  = 129'h1 << 128;

  function automatic int latency_of(input int gap);
    return 383 * (gap + 1) + 5440;
  endfunction

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic [15:0]  in_rx_i;
  logic [15:0]  in_rx_q;
  logic [15:0]  in_ref_i;
  logic [15:0]  in_ref_q;
  logic         out_valid;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic [159:0] dl_in;
  logic [159:0] dl_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hakodate_sic dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_rx_i     (in_rx_i),
    .in_rx_q     (in_rx_q),
    .in_ref_i    (in_ref_i),
    .in_ref_q    (in_ref_q),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .dl_in       (dl_in),
    .dl_out      (dl_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string test_name;
  real   period_ns;
  real   pclk_offset_ns;

  function automatic real offset_for(input string name);
    int sum;
    sum = 0;
    for (int i = 0; i < name.len(); i++)
      sum += int'(name[i]);
    return 2.113 + 0.377 * real'(sum % 17);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The pclk phase is taken from the test name so that the runs see different
  // phases, none of which lines up with a clk edge at 1 ps resolution.
  initial begin : clock_core
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : clock_apb
    pclk = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    pclk_offset_ns = offset_for(test_name);
    #(pclk_offset_ns);
    forever #5.0 pclk = ~pclk;
  end

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors;
  int printed;

  task automatic fail(input string message);
    errors++;
    if (printed < REPORT_LIMIT)
      $display("ERROR %s", message);
    else if (printed == REPORT_LIMIT)
      $display("ERROR further errors are counted but not printed");
    printed++;
  endtask

  task automatic finish_run(input bit passed);
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;

    // hold the calling process so that nothing runs after the verdict
    forever @(posedge clk);
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [32:0]  counts  [0:3];
  logic [96:0]  samples [0:SAMPLE_CAPACITY-1];
  logic [64:0]  expects [0:EXPECT_CAPACITY-1];
  logic [128:0] events  [0:EVENT_CAPACITY-1];
  logic [32:0]  sources [0:EXPECT_CAPACITY-1];

  int  sample_count;
  int  expect_count;
  int  event_count;
  int  last_event_cycle;

  function automatic int sample_cycle(input int index);
    return int'(samples[index][95:64]);
  endfunction

  function automatic int expect_cycle(input int index);
    return int'(expects[index][63:32]);
  endfunction

  function automatic int event_cycle(input int index);
    return int'(events[index][127:96]);
  endfunction

  function automatic logic [7:0] event_op(input int index);
    return events[index][95:88];
  endfunction

  task automatic load_case(output bit loaded);
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    loaded = 1'b0;
    foreach (counts[i])
      counts[i] = ABSENT_COUNT;

    $readmemh({folder, "count.hex"}, counts);
    if (counts[0][32] || counts[1][32] || counts[2][32] || counts[3][32]) begin
      fail($sformatf("cannot read %scount.hex", folder));
      return;
    end
    sample_count = int'(counts[0][31:0]);
    expect_count = int'(counts[1][31:0]);
    event_count  = int'(counts[2][31:0]);
    if (sample_count > SAMPLE_CAPACITY || expect_count > EXPECT_CAPACITY
        || event_count > EVENT_CAPACITY || event_count < 1) begin
      fail($sformatf("case size out of range: %0d samples, %0d outputs, %0d events",
                     sample_count, expect_count, event_count));
      return;
    end

    if (sample_count > 0) begin
      samples[0]                = ABSENT_SAMPLE;
      samples[sample_count - 1] = ABSENT_SAMPLE;
      $readmemh({folder, "samples.hex"}, samples, 0, sample_count - 1);
      if (samples[0][96] || samples[sample_count - 1][96]) begin
        fail($sformatf("%ssamples.hex has fewer than %0d lines", folder, sample_count));
        return;
      end
    end
    if (expect_count > 0) begin
      expects[0]                = ABSENT_EXPECT;
      expects[expect_count - 1] = ABSENT_EXPECT;
      $readmemh({folder, "expect.hex"}, expects, 0, expect_count - 1);
      if (expects[0][64] || expects[expect_count - 1][64]) begin
        fail($sformatf("%sexpect.hex has fewer than %0d lines", folder, expect_count));
        return;
      end
      if (int'(counts[3][31:0]) != expect_count) begin
        fail($sformatf("%scount.hex gives %0d sources for %0d outputs", folder,
                       int'(counts[3][31:0]), expect_count));
        return;
      end
      sources[0]                = ABSENT_COUNT;
      sources[expect_count - 1] = ABSENT_COUNT;
      $readmemh({folder, "source.hex"}, sources, 0, expect_count - 1);
      if (sources[0][32] || sources[expect_count - 1][32]) begin
        fail($sformatf("%ssource.hex has fewer than %0d lines", folder, expect_count));
        return;
      end
    end
    events[0]               = ABSENT_EVENT;
    events[event_count - 1] = ABSENT_EVENT;
    $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
    if (events[0][128] || events[event_count - 1][128]) begin
      fail($sformatf("%sevents.hex has fewer than %0d lines", folder, event_count));
      return;
    end

    // order checks
    for (int i = 1; i < sample_count; i++)
      if (sample_cycle(i) <= sample_cycle(i - 1)) begin
        fail($sformatf("samples.hex line %0d is not after line %0d", i + 1, i));
        return;
      end
    for (int i = 1; i < expect_count; i++)
      if (expect_cycle(i) <= expect_cycle(i - 1)) begin
        fail($sformatf("expect.hex line %0d is not after line %0d", i + 1, i));
        return;
      end
    for (int i = 1; i < event_count; i++)
      if (event_cycle(i) < event_cycle(i - 1)) begin
        fail($sformatf("events.hex line %0d is before line %0d", i + 1, i));
        return;
      end
    if (event_op(event_count - 1) != OP_END) begin
      fail("events.hex does not end with an end-of-run event");
      return;
    end
    last_event_cycle = event_cycle(event_count - 1);
    if (sample_count > 0 && sample_cycle(sample_count - 1) > last_event_cycle) begin
      fail("a sample comes after the end of the run");
      return;
    end
    loaded = 1'b1;
  endtask

  function automatic bit sample_at(input int target);
    int low;
    int high;
    int middle;
    low  = 0;
    high = sample_count - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (sample_cycle(middle) == target)
        return 1'b1;
      if (sample_cycle(middle) < target)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================

  typedef enum int {EVENT_ACCESS, SOLVER_POLL, BLOCK_MAX_READ} access_kind_t;

  typedef struct {
    access_kind_t kind;
    int           index;
    bit           write;
    logic [11:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    bit           slverr;
    int           edge_due;
    bit           bounded;
    bit           chained;
  } access_t;

  typedef struct {
    int edge_index;
    bit presetn_high;
    int rise_edges;
    int fall_edges;
  } setup_t;

  access_t apb_requests [$];
  bit      apb_busy;
  int      apb_accesses;
  int      apb_held;

  // Edges are counted from the start and from the last rise and fall of
  // presetn as the edges sample it, the first edge at the new level being 1.
  // presetn never moves at a rising pclk edge, so the sampling has no race.
  int   pclk_edges;
  int   rise_edges;
  int   fall_edges;
  int   rise_edge_index;
  logic presetn_sampled;

  initial begin : presetn_edges
    pclk_edges      = 0;
    rise_edges      = 0;
    fall_edges      = 0;
    rise_edge_index = 0;
    presetn_sampled = 1'bx;
    forever begin
      @(posedge pclk);
      pclk_edges++;
      if (presetn === 1'b1 && presetn_sampled !== 1'b1) begin
        rise_edges      = 0;
        rise_edge_index = pclk_edges;
      end
      if (presetn !== 1'b1 && presetn_sampled === 1'b1)
        fall_edges = 0;
      rise_edges++;
      fall_edges++;
      presetn_sampled = presetn;
    end
  end

  // An access completes at the edge after its setup phase. A setup phase
  // before the fourth edge after a rise, or from the fourth edge after a fall,
  // is answered at the fourth edge after the rise, so the access completes at
  // the fifth. The result is 0 while presetn still holds the access.
  function automatic int due_edge(input setup_t setup);
    if (setup.presetn_high && setup.rise_edges >= 4)
      return setup.edge_index + 1;
    if (setup.presetn_high)
      return setup.edge_index - setup.rise_edges + 5;
    if (setup.fall_edges <= 3)
      return setup.edge_index + 1;
    if (rise_edge_index > setup.edge_index)
      return rise_edge_index + 4;
    return 0;
  endfunction

  // With hold set the task returns before the completion edge and leaves apb_psel
  // high, so that the next transfer's setup phase follows that edge directly.
  task automatic apb_transfer(input access_t request, input bit hold, output logic [31:0] rdata,
                              output logic slverr, output bit timeout, output setup_t setup,
                              output int done_edge);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = request.write;
    apb_paddr   = request.addr;
    apb_pwdata  = request.write ? request.data : $urandom();

    @(negedge pclk);
    apb_penable = 1'b1;
    setup       = '{edge_index: pclk_edges, presetn_high: presetn_sampled === 1'b1,
                    rise_edges: rise_edges, fall_edges: fall_edges};

    // outputs come from registers, so the value at the falling edge is the
    // value that the next rising edge samples
    waits = 0;
    while (apb_pready !== 1'b1 && waits < READY_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    timeout   = apb_pready !== 1'b1;
    rdata     = apb_prdata;
    slverr    = apb_pslverr;
    done_edge = pclk_edges + 1;
    if (hold && !timeout)
      return;

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ===========================================================================
  // Solver tracking
  // ===========================================================================

  int  slot_last_batch [0:255];
  bit  solver_seen;
  int  solver_pointer;
  int  solver_batches;
  int  solver_batch_size;
  int  resolve_blocks;
  int  solver_polls;
  int  block_max;
  bit  block_max_read;

  task automatic solver_epoch();
    foreach (slot_last_batch[s])
      slot_last_batch[s] = -1;
    solver_pointer = 0;
    solver_batches = 0;
  endtask

  // Batches between two polls are rebuilt from the pointer step. A change of
  // batch size between polls is taken as late as the pointer step allows.
  task automatic solver_update(input logic [31:0] value);
    int pointer;
    int batches;
    int done;
    int step;
    int other;
    int kept;
    int size;
    pointer = int'(value[7:0]);
    batches = int'(value[23:8]);
    if (!solver_seen || batches < solver_batches)
      solver_epoch();
    solver_seen = 1'b1;
    done = batches - solver_batches;
    step = (pointer - solver_pointer + 256) % 256;
    if (done == 0) begin
      if (step != 0)
        fail($sformatf("SOLVER pointer moved from %0d to %0d with no batch done",
                       solver_pointer, pointer));
      solver_pointer = pointer;
      return;
    end

    other = solver_batch_size == 128 ? 64 : 128;
    kept  = -1;
    for (int k = done; k >= 0 && kept < 0; k--)
      if ((k * solver_batch_size + (done - k) * other) % 256 == step)
        kept = k;
    if (kept < 0) begin
      fail($sformatf("SOLVER went from slot %0d to %0d in %0d batches, not a whole number of 64 or 128",
                     solver_pointer, pointer, done));
      solver_pointer = pointer;
      solver_batches = batches;
      return;
    end

    for (int b = 1; b <= done; b++) begin
      size = b <= kept ? solver_batch_size : other;
      for (int s = 0; s < size; s++) begin
        int slot;
        slot = (solver_pointer + s) % 256;
        if (slot_last_batch[slot] >= 0 && solver_batches + b - slot_last_batch[slot] > resolve_blocks)
          resolve_blocks = solver_batches + b - slot_last_batch[slot];
        slot_last_batch[slot] = solver_batches + b;
      end
      solver_pointer = (solver_pointer + size) % 256;
    end
    if (kept < done)
      solver_batch_size = other;
    solver_batches = batches;
  endtask

  initial begin : apb_master
    access_t     request;
    logic [31:0] rdata;
    logic        slverr;
    bit          timeout;
    setup_t      setup;
    int          done_edge;
    int          due;
    bit          hold;
    logic [31:0] value;

    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = 12'h000;
    apb_pwdata    = 32'h0;
    apb_busy      = 1'b0;
    apb_accesses  = 0;
    apb_held      = 0;
    apb_requests.delete();

    forever begin
      @(posedge pclk);
      if (apb_requests.size() != 0) begin
        request  = apb_requests.pop_front();
        apb_busy = 1'b1;
        hold     = apb_requests.size() != 0 && apb_requests[0].chained;
        apb_transfer(request, hold, rdata, slverr, timeout, setup, done_edge);
        due = due_edge(setup);
        if (!timeout) begin
          apb_accesses++;
          if (due != setup.edge_index + 1)
            apb_held++;
          if (done_edge != due)
            fail($sformatf("%s: %s 0x%03h with its setup phase at pclk edge %0d (%s) completed at edge %0d, expected %s",
                           access_name(request), request.write ? "write" : "read", request.addr,
                           setup.edge_index, edge_context(setup, done_edge), done_edge,
                           due > 0 ? $sformatf("at %0d", due) : "after presetn rose"));
        end
        if (timeout)
          fail($sformatf("APB access to 0x%03h got no apb_pready in %0d pclk cycles",
                         request.addr, READY_TIMEOUT));
        else
          case (request.kind)
            EVENT_ACCESS: begin
              if (slverr !== request.slverr)
                fail($sformatf("event %0d (cycle %0d): %s 0x%03h apb_pslverr %0d, expected %0d",
                               request.index + 1, event_cycle(request.index),
                               request.write ? "write" : "read", request.addr, slverr, request.slverr));
              if (request.edge_due > 0 && done_edge - rise_edge_index + 1 != request.edge_due)
                fail($sformatf("event %0d (cycle %0d): %s 0x%03h completed at pclk edge %0d after presetn rose, expected at %0d",
                               request.index + 1, event_cycle(request.index),
                               request.write ? "write" : "read", request.addr,
                               done_edge - rise_edge_index + 1, request.edge_due));
              value = rdata & request.mask;
              if (!request.write && request.bounded) begin
                if ($isunknown(value) || value < 32'(request.data[15:0]) || value > 32'(request.data[31:16]))
                  fail($sformatf("event %0d (cycle %0d): read 0x%03h gave %0d under mask 0x%08h, expected %0d to %0d",
                                 request.index + 1, event_cycle(request.index), request.addr,
                                 value, request.mask, request.data[15:0], request.data[31:16]));
              end
              else if (!request.write && value !== (request.data & request.mask))
                fail($sformatf("event %0d (cycle %0d): read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                               request.index + 1, event_cycle(request.index), request.addr,
                               rdata, request.data, request.mask));
            end
            SOLVER_POLL: begin
              solver_polls++;
              solver_update(rdata);
            end
            BLOCK_MAX_READ: begin
              block_max      = int'(rdata[12:0]);
              block_max_read = 1'b1;
            end
            default: ;
          endcase
        apb_busy = 1'b0;
      end
    end
  end

  function automatic string access_name(input access_t request);
    case (request.kind)
      EVENT_ACCESS: return $sformatf("event %0d (cycle %0d)", request.index + 1, event_cycle(request.index));
      SOLVER_POLL:  return "SOLVER poll";
      default:      return "BLOCK_MAX read";
    endcase
  endfunction

  function automatic string edge_context(input setup_t setup, input int done_edge);
    if (setup.presetn_high)
      return $sformatf("edge %0d after presetn rose", setup.rise_edges);
    if (setup.fall_edges <= 3 || rise_edge_index <= setup.edge_index)
      return $sformatf("edge %0d after presetn fell", setup.fall_edges);
    return $sformatf("edge %0d after presetn fell, completion at edge %0d after it rose",
                     setup.fall_edges, done_edge - rise_edge_index + 1);
  endfunction

  function automatic bit apb_idle();
    return apb_requests.size() == 0 && !apb_busy;
  endfunction

  // ===========================================================================
  // Downlink bus and scan
  // ===========================================================================

  logic [159:0] dl_history [0:1];
  int           dl_edges;
  int           dl_checked;
  int           dl_skip;

  function automatic logic [159:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Edge k samples the dl_in driven just before it, and dl_out at edge k
  // must carry the dl_in of edge k - 2.
  initial begin : downlink
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 16'h0;
    dl_edges   = 0;
    dl_checked = 0;
    dl_skip    = 0;
    dl_in      = random_word();
    dl_history[0] = dl_in;
    dl_history[1] = dl_in;
    forever begin
      @(negedge clk);

      // dl_out is not defined in the shift mode and until both stages have reloaded
      if (scan_mode !== 1'b0)
        dl_skip = SCAN_SETTLE;
      else if (dl_skip > 0)
        dl_skip--;
      else if (dl_edges >= 3) begin
        dl_checked++;
        if (dl_out !== dl_history[1])
          fail($sformatf("edge %0d from start: dl_out %h, expected %h", dl_edges + 1, dl_out, dl_history[1]));
      end
      dl_history[1] = dl_history[0];
      dl_in         = random_word();
      dl_history[0] = dl_in;
      dl_edges++;
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  int cycle;

  initial begin : watchdog
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    #(real'(CYCLE_LIMIT) * period * 1.05 + 10000.0);
    fail($sformatf("watchdog: simulation time limit reached at cycle %0d", cycle));
    finish_run(1'b0);
  end

  // ===========================================================================
  // Latency
  // ===========================================================================

  int latency_full;
  int latency_half;
  int previous_source;
  int previous_latency;

  task automatic latency_check(input int record, input int seen_cycle);
    int source;
    int latency;
    int gap;
    source = int'(sources[record][31:0]);
    if (!sample_at(source)) begin
      fail($sformatf("cycle %0d: source.hex names cycle %0d, where no sample was driven",
                     seen_cycle, source));
      return;
    end
    latency = seen_cycle - source;
    gap     = source - previous_source;

    // consecutive outputs of one burst come from samples N or N + 1 apart
    if (previous_latency > 0 && gap <= HALF_RATE_GAP + 1) begin
      if (latency != previous_latency)
        fail($sformatf("cycle %0d: latency %0d within a burst that had latency %0d",
                       seen_cycle, latency, previous_latency));
      else if (latency == latency_of(FULL_RATE_GAP) && gap != FULL_RATE_GAP && gap != FULL_RATE_GAP + 1)
        fail($sformatf("cycle %0d: full-rate output from samples %0d cycles apart", seen_cycle, gap));
      else if (latency == latency_of(HALF_RATE_GAP) && gap != HALF_RATE_GAP && gap != HALF_RATE_GAP + 1)
        fail($sformatf("cycle %0d: half-rate output from samples %0d cycles apart", seen_cycle, gap));
    end
    else if (latency != latency_of(FULL_RATE_GAP) && latency != latency_of(HALF_RATE_GAP))
      fail($sformatf("cycle %0d: latency %0d is neither %0d nor %0d", seen_cycle, latency,
                     latency_of(FULL_RATE_GAP), latency_of(HALF_RATE_GAP)));

    if (latency == latency_of(FULL_RATE_GAP))
      latency_full = latency;
    else if (latency == latency_of(HALF_RATE_GAP))
      latency_half = latency;
    previous_source  = source;
    previous_latency = latency;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  int        sample_index;
  int        expect_index;
  int        event_index;
  int        outputs_checked;
  int        mismatches;
  int        next_poll;
  int        poll_guard;
  int        apb_quiet_until;
  int        end_cycle;
  int        reset_fall_cycle;
  int        window_outputs;
  bit        polling;
  bit        ended;
  logic [7:0] reset_ops [$];

  // An output due in the first 12 edges after rst_n falls may or may not leave,
  // so in that window a missing or an extra output is counted, not failed.
  function automatic bit in_reset_window(input int edge_index);
    return edge_index > reset_fall_cycle && edge_index <= reset_fall_cycle + RESET_WINDOW;
  endfunction

  task automatic check_output();
    while (expect_index < expect_count && expect_cycle(expect_index) < cycle) begin
      if (in_reset_window(expect_cycle(expect_index))) begin
        window_outputs++;
        expect_index++;
        continue;
      end
      mismatches++;
      fail($sformatf("cycle %0d: expected output (%0d, %0d) never came",
                     expect_cycle(expect_index),
                     $signed(expects[expect_index][31:16]), $signed(expects[expect_index][15:0])));
      expect_index++;
    end

    if (out_valid === 1'b1) begin
      if (expect_index < expect_count && expect_cycle(expect_index) == cycle) begin
        outputs_checked++;
        if ({out_i, out_q} !== expects[expect_index][31:0]) begin
          mismatches++;
          fail($sformatf("cycle %0d: output (%0d, %0d) = %h %h, expected (%0d, %0d) = %h %h",
                         cycle, $signed(out_i), $signed(out_q), out_i, out_q,
                         $signed(expects[expect_index][31:16]), $signed(expects[expect_index][15:0]),
                         expects[expect_index][31:16], expects[expect_index][15:0]));
        end
        latency_check(expect_index, cycle);
        expect_index++;
      end
      else if (in_reset_window(cycle))
        window_outputs++;
      else begin
        mismatches++;
        fail($sformatf("cycle %0d: out_valid high with no output due, value (%0d, %0d)",
                       cycle, $signed(out_i), $signed(out_q)));
      end
    end
    else if (out_valid !== 1'b0) begin
      mismatches++;
      fail($sformatf("cycle %0d: out_valid is %b", cycle, out_valid));
    end
  endtask

  task automatic drive_input();
    if (sample_index < sample_count && sample_cycle(sample_index) == cycle) begin
      in_valid = 1'b1;
      {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = samples[sample_index][63:0];
      sample_index++;
    end
    else begin
      in_valid = 1'b0;
      {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = {$urandom(), $urandom()};
    end
  endtask

  task automatic apply_resets();
    while (reset_ops.size() != 0)
      case (reset_ops.pop_front())
        OP_CORE_LOW:  rst_n   = 1'b0;
        OP_CORE_HIGH: rst_n   = 1'b1;
        OP_APB_LOW:   presetn = 1'b0;
        OP_APB_HIGH:  presetn = 1'b1;
        OP_SCAN_HIGH: scan_mode = 1'b1;
        OP_SCAN_LOW:  scan_mode = 1'b0;
        default: ;
      endcase
  endtask

  task automatic take_events();
    access_t request;
    while (event_index < event_count && event_cycle(event_index) == cycle) begin
      case (event_op(event_index))
        OP_WRITE, OP_READ: begin
          request.kind     = EVENT_ACCESS;
          request.index    = event_index;
          request.write    = event_op(event_index) == OP_WRITE;
          request.addr     = events[event_index][75:64];
          request.data     = events[event_index][63:32];
          request.mask     = events[event_index][31:0];
          request.slverr   = events[event_index][80];
          request.edge_due = events[event_index][81] ? int'(events[event_index][87:84]) : 0;
          request.bounded  = events[event_index][82];
          request.chained  = events[event_index][83];
          if (!apb_idle() && !request.chained)
            fail($sformatf("event %0d (cycle %0d): APB still busy", event_index + 1, cycle));
          apb_requests.push_back(request);
        end
        OP_CORE_LOW: begin
          reset_ops.push_back(event_op(event_index));
          reset_fall_cycle = cycle;
        end
        OP_CORE_HIGH, OP_APB_LOW, OP_SCAN_HIGH, OP_SCAN_LOW:
          reset_ops.push_back(event_op(event_index));
        OP_APB_HIGH: begin
          reset_ops.push_back(event_op(event_index));
          apb_quiet_until = cycle + poll_guard;
        end
        OP_END: begin
          ended     = 1'b1;
          end_cycle = cycle;
        end
        default:
          fail($sformatf("event %0d: unknown op %h", event_index + 1, event_op(event_index)));
      endcase
      event_index++;
    end
  endtask

  // Bench reads stay clear of event accesses and APB resets by a guard of
  // about ten pclk cycles on both sides, so that no event access is delayed.
  function automatic bit poll_allowed();
    if (!polling || ended || cycle < next_poll || !apb_idle())
      return 1'b0;
    if (presetn !== 1'b1 || cycle < apb_quiet_until)
      return 1'b0;
    for (int i = event_index; i < event_count && event_cycle(i) <= cycle + poll_guard; i++)
      if (event_op(i) inside {OP_WRITE, OP_READ, OP_APB_LOW, OP_APB_HIGH})
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic poll_solver();
    access_t request;
    request.kind     = SOLVER_POLL;
    request.index    = -1;
    request.write    = 1'b0;
    request.addr     = SOLVER_ADDR;
    request.data     = 32'h0;
    request.mask     = 32'h0;
    request.slverr   = 1'b0;
    request.edge_due = 0;
    request.bounded  = 1'b0;
    request.chained  = 1'b0;
    apb_requests.push_back(request);
  endtask

  initial begin : main
    bit loaded;
    int tail;

    errors            = 0;
    printed           = 0;
    cycle             = -1;
    sample_index      = 0;
    expect_index      = 0;
    event_index       = 0;
    outputs_checked   = 0;
    mismatches        = 0;
    latency_full      = 0;
    latency_half      = 0;
    previous_source   = 0;
    previous_latency  = 0;
    apb_quiet_until   = 0;
    ended             = 1'b0;
    end_cycle         = 0;
    reset_fall_cycle  = -RESET_WINDOW - 1;
    window_outputs    = 0;
    solver_seen       = 1'b0;
    solver_batch_size = 128;
    resolve_blocks    = 0;
    solver_polls      = 0;
    block_max         = 0;
    block_max_read    = 1'b0;
    reset_ops.delete();
    solver_epoch();

    rst_n    = 1'b0;
    presetn  = 1'b0;
    in_valid = 1'b0;
    {in_rx_i, in_rx_q, in_ref_i, in_ref_q} = 64'h0;

    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      fail("no +test=NAME given");
      finish_run(1'b0);
    end
    $display("test %s, clk period %0.3f ns, pclk offset %0.3f ns", test_name, period_ns, offset_for(test_name));
    load_case(loaded);
    if (!loaded)
      finish_run(1'b0);
    $display("case: %0d samples, %0d outputs, %0d events, end at cycle %0d",
             sample_count, expect_count, event_count, last_event_cycle);
    polling    = test_name == "workload";
    next_poll  = POLL_INTERVAL;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    poll_guard = int'(120.0 / period_ns) + 1;

    // initial reset
    repeat (24) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    // one pass per clk cycle, from the falling edge before edge 'cycle'
    while (!ended) begin
      check_output();
      apply_resets();
      drive_input();
      @(posedge clk);
      take_events();
      if (poll_allowed()) begin
        poll_solver();
        next_poll = cycle + POLL_INTERVAL;
      end
      if (cycle > last_event_cycle + EVENT_MARGIN || cycle >= CYCLE_LIMIT) begin
        fail($sformatf("watchdog: cycle %0d passed the last event cycle %0d", cycle, last_event_cycle));
        finish_run(1'b0);
      end
      @(negedge clk);
      if (!ended)
        cycle++;
    end

    // end of run
    while (expect_index < expect_count) begin
      mismatches++;
      fail($sformatf("cycle %0d: expected output (%0d, %0d) never came",
                     expect_cycle(expect_index),
                     $signed(expects[expect_index][31:16]), $signed(expects[expect_index][15:0])));
      expect_index++;
    end
    apply_resets();
    in_valid = 1'b0;
    if (polling) begin
      poll_solver();
      apb_requests.push_back('{kind: BLOCK_MAX_READ, index: -1, write: 1'b0, addr: BLOCK_MAX_ADDR,
                               data: 32'h0, mask: 32'h0, slverr: 1'b0, edge_due: 0,
                               bounded: 1'b0, chained: 1'b0});
    end
    tail = 0;
    while (!apb_idle() && tail < TAIL_LIMIT) begin
      @(negedge clk);
      tail++;
    end
    if (!apb_idle())
      fail("APB accesses still pending at the end of the run");

    if (window_outputs > 0)
      $display("%0d outputs due just after a core reset were left unchecked", window_outputs);

    // figures
    $display("checked %0d of %0d outputs, %0d mismatches, %0d downlink edges, %0d APB accesses (%0d held by presetn)",
             outputs_checked, expect_count, mismatches, dl_checked, apb_accesses, apb_held);
    $display("FIGURE cycles %0d", end_cycle + 1);
    if (latency_full > 0)
      $display("FIGURE latency_cycles %0d", latency_full);
    if (latency_half > 0)
      $display("FIGURE latency_half_cycles %0d", latency_half);
    if (polling) begin
      if (block_max_read)
        $display("FIGURE block_cycles %0d", block_max);
      if (block_max_read && block_max == 0 && outputs_checked > 0)
        fail("BLOCK_MAX reads 0 after blocks were output");
      $display("SOLVER polled %0d times", solver_polls);
      if (resolve_blocks > 0)
        $display("FIGURE resolve_blocks %0d", resolve_blocks);
      else
        fail("no slot was seen solved twice in the workload run");
    end

    if (expect_count > 0 && outputs_checked == 0)
      fail("no output was checked");
    finish_run(errors == 0);
  end

endmodule
