// -----------------------------------------------------------------------------
// sic_solver_multiplier_tb.sv  Random and corner test of the solver multiplier
// -----------------------------------------------------------------------------

module sic_solver_multiplier_tb;

  localparam int LATENCY = 4;
  localparam int COUNT   = 300000;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               valid = 1'b0;
  logic               negate = 1'b0;
  logic signed [23:0] left = '0;
  logic signed [23:0] right = '0;
  logic signed [45:0] product;

  sic_solver_multiplier dut (.*);

  always #1 clk = !clk;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic signed [23:0] operand(input int kind);
    case (kind)
      0:       return 24'sh800000;
      1:       return 24'sh7fffff;
      2:       return 24'sh000000;
      3:       return -24'sd1;
      4:       return 24'sh800001;
      5:       return 24'(1 << $urandom_range(0, 23));
      6:       return 24'($signed(17'($urandom)));
      default: return 24'($urandom);
    endcase
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int n = 0; n < COUNT; n++) begin
      @(posedge clk);
      valid  <= ($urandom_range(0, 7) != 0);
      negate <= 1'($urandom);
      left   <= operand($urandom_range(0, 12));
      right  <= operand($urandom_range(0, 12));
      if (n < 7 * 7 * 2) begin
        valid  <= 1'b1;
        negate <= n[0];
        left   <= operand(n / 2 % 7);
        right  <= operand(n / 14 % 7);
      end
    end
    @(posedge clk);
    valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    $display("sic_solver_multiplier: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ===========================================================================
  // Checker, modulo 2**46
  // ===========================================================================

  logic signed [45:0] expected [LATENCY];
  logic               expected_valid [LATENCY];
  logic signed [45:0] held;
  int                 passed = 0;
  int                 failed = 0;

  always @(posedge clk) begin
    longint full;
    full = longint'(left) * longint'(right);
    if (negate)
      full = -full;
    expected[0]       <= 46'(full);
    expected_valid[0] <= valid && !rst;
    for (int k = 1; k < LATENCY; k++) begin
      expected[k]       <= expected[k-1];
      expected_valid[k] <= expected_valid[k-1];
    end

    if (expected_valid[LATENCY-1] === 1'b1) begin
      if (product === expected[LATENCY-1])
        passed++;
      else begin
        failed++;
        if (failed < 10)
          $display("FAIL product %0d expected %0d", product, expected[LATENCY-1]);
      end
      held = product;
    end else if (passed > 0 && product !== held) begin
      failed++;
      if (failed < 10)
        $display("FAIL product changed without an issue");
    end
  end

  // ===========================================================================
  // Row register enables
  // ===========================================================================

  // An extra load of the reduced rows or the product leaves every value as it
  // was, because the rows before them hold, so the enables are compared with
  // the issue instead.
  always @(posedge clk) begin
    if (!rst && expected_valid[LATENCY-1] !== 1'bx) begin
      if (dut.reduce_valid !== expected_valid[1] || dut.sum_valid !== expected_valid[2]) begin
        failed++;
        if (failed < 10)
          $display("FAIL row enables %b %b, issued %b %b", dut.reduce_valid, dut.sum_valid,
                   expected_valid[1], expected_valid[2]);
      end
    end
  end

endmodule
