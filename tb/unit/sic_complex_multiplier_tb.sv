// -----------------------------------------------------------------------------
// sic_complex_multiplier_tb.sv  Random and corner test of the complex multiplier
// -----------------------------------------------------------------------------

module sic_complex_multiplier_tb;

  localparam int LATENCY = 4;
  localparam int COUNT   = 300000;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               valid = 1'b0;
  logic               conjugate = 1'b0;
  logic               power = 1'b0;
  logic               negate = 1'b0;
  logic signed [15:0] a_i = '0;
  logic signed [15:0] a_q = '0;
  logic signed [15:0] b_i = '0;
  logic signed [15:0] b_q = '0;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  sic_complex_multiplier dut (.*);

  always #1 clk = !clk;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic signed [15:0] operand(input int kind);
    case (kind)
      0:       return 16'sh8000;
      1:       return 16'sh7fff;
      2:       return 16'sh0000;
      3:       return -16'sd1;
      4:       return 16'sh8001;
      default: return 16'($urandom);
    endcase
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int n = 0; n < COUNT; n++) begin
      @(posedge clk);
      valid <= ($urandom_range(0, 7) != 0);
      a_i   <= 16'($urandom);
      if (n < 6 * 6 * 6 * 6 * 3) begin
        valid     <= 1'b1;
        conjugate <= (n % 3 == 1);
        power     <= (n % 3 == 2);
        negate    <= (n % 7 == 3);
        a_i       <= operand(n / 3 % 6);
        a_q       <= operand(n / 18 % 6);
        b_i       <= operand(n / 108 % 6);
        b_q       <= operand(n / 648 % 6);
      end else begin
        conjugate <= 1'($urandom);
        power     <= ($urandom_range(0, 3) == 0);
        negate    <= 1'($urandom);
        a_i       <= operand($urandom_range(0, 12));
        a_q       <= operand($urandom_range(0, 12));
        b_i       <= operand($urandom_range(0, 12));
        b_q       <= operand($urandom_range(0, 12));
      end
    end
    @(posedge clk);
    valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    $display("sic_complex_multiplier: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ===========================================================================
  // Checker
  // ===========================================================================

  logic signed [32:0] expected_i [LATENCY];
  logic signed [32:0] expected_q [LATENCY];
  logic               expected_valid [LATENCY];
  logic signed [32:0] held_i;
  logic signed [32:0] held_q;
  int                 passed = 0;
  int                 failed = 0;

  always @(posedge clk) begin
    longint ri;
    longint rq;
    if (power) begin
      ri = longint'(a_i) * a_i + longint'(a_q) * a_q;
      rq = longint'(b_i) * b_i + longint'(b_q) * b_q;
    end else if (conjugate) begin
      ri = longint'(a_i) * b_i + longint'(a_q) * b_q;
      rq = longint'(a_i) * b_q - longint'(a_q) * b_i;
    end else begin
      ri = longint'(a_i) * b_i - longint'(a_q) * b_q;
      rq = longint'(a_i) * b_q + longint'(a_q) * b_i;
    end
    if (negate) begin
      ri = -ri;
      rq = -rq;
    end
    expected_i[0]     <= 33'(ri);
    expected_q[0]     <= 33'(rq);
    expected_valid[0] <= valid && !rst;
    for (int k = 1; k < LATENCY; k++) begin
      expected_i[k]     <= expected_i[k-1];
      expected_q[k]     <= expected_q[k-1];
      expected_valid[k] <= expected_valid[k-1];
    end

    if (expected_valid[LATENCY-1] === 1'b1) begin
      if (product_i === expected_i[LATENCY-1] && product_q === expected_q[LATENCY-1])
        passed++;
      else begin
        failed++;
        if (failed < 10)
          $display("FAIL product %0d %0d expected %0d %0d", product_i, product_q,
                   expected_i[LATENCY-1], expected_q[LATENCY-1]);
      end
      held_i = product_i;
      held_q = product_q;
    end else if (passed > 0 && (product_i !== held_i || product_q !== held_q)) begin
      failed++;
      if (failed < 10)
        $display("FAIL product changed without an issue");
    end
  end

endmodule
