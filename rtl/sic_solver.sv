// -----------------------------------------------------------------------------
// sic_solver.sv  Widely-linear 2x2 weight solve, one slot a window
// -----------------------------------------------------------------------------

module sic_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         start,
  input  logic [19:0]  loading,
  input  logic [2:0]   floor_shift,
  input  logic         batch_half,
  output logic         busy,
  output logic         done,
  output logic [7:0]   pointer,
  output logic [15:0]  batches,
  output logic         covariance_read,
  output logic [7:0]   covariance_address,
  input  logic [255:0] covariance_word,
  output logic         weight_write,
  output logic [7:0]   weight_address,
  output logic [127:0] weight_write_data
);

  // ===========================================================================
  // Window schedule
  // ===========================================================================

  // Each slot takes one window of 24 cycles on two multipliers. Window w does
  // the determinant, numerators and reciprocal of slot w - 1 (stage A) and the
  // weights of slot w - 2 (stage B). Products appear four cycles after issue.
  localparam int WINDOW  = 24;
  localparam int LATENCY = 4;

  // Stage A cycles of the reciprocal: the determinant is summed from cycle 0
  // to LATENCY + 2, then floor and exponent, mantissa, seed and two products.
  localparam int FLOOR_CYCLE      = LATENCY + 3;
  localparam int NORMALIZE_CYCLE  = FLOOR_CYCLE + 1;
  localparam int SEED_CYCLE       = FLOOR_CYCLE + 2;
  localparam int MANTISSA_ISSUE   = FLOOR_CYCLE + 3;
  localparam int ERROR_CYCLE      = MANTISSA_ISSUE + LATENCY;
  localparam int ERROR_ISSUE      = ERROR_CYCLE + 1;
  localparam int SUM_CYCLE        = ERROR_ISSUE + LATENCY;
  localparam int RECIPROCAL_CYCLE = SUM_CYCLE + 1;

  // Stage B rounds part k of the weights at WEIGHT_CYCLE + 2k
  localparam int WEIGHT_CYCLE = LATENCY + 3;
  localparam int WRITE_CYCLE  = WEIGHT_CYCLE + 2 * 7;

  localparam logic [2:0] OP_NONE        = 3'd0;
  localparam logic [2:0] OP_DETERMINANT = 3'd1;
  localparam logic [2:0] OP_NUMERATOR   = 3'd2;
  localparam logic [2:0] OP_MANTISSA    = 3'd3;
  localparam logic [2:0] OP_ERROR       = 3'd4;
  localparam logic [2:0] OP_WEIGHT      = 3'd5;

  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] part;
    logic [1:0] term;
  } operation_t;

  // Numerator part k is N1 I, N1 Q, N2 I, N2 Q, N3 I, N3 Q, N4 I, N4 Q, built
  // as three terms on one multiplier. Unit 0 builds parts 0 to 5 between the
  // reciprocal steps, unit 1 the weights and then parts 6 and 7.
  function automatic operation_t operation_of(input int unit, input logic [4:0] cycle);
    operation_t op;
    op = {OP_NONE, 3'd0, 2'd0};
    if (unit == 0) begin
      case (cycle)
        5'd0, 5'd1, 5'd2:   op = {OP_DETERMINANT, 3'd0, 2'(cycle)};
        5'd3, 5'd4, 5'd5:   op = {OP_NUMERATOR, 3'd0, 2'(cycle - 5'd3)};
        5'd6, 5'd7, 5'd8:   op = {OP_NUMERATOR, 3'd1, 2'(cycle - 5'd6)};
        5'd9:               op = {OP_NUMERATOR, 3'd2, 2'd0};
        5'(MANTISSA_ISSUE): op = {OP_MANTISSA, 3'd0, 2'd0};
        5'd11, 5'd12:       op = {OP_NUMERATOR, 3'd2, 2'(cycle - 5'd10)};
        5'd13, 5'd14:       op = {OP_NUMERATOR, 3'd3, 2'(cycle - 5'd13)};
        5'(ERROR_ISSUE):    op = {OP_ERROR, 3'd0, 2'd0};
        5'd16:              op = {OP_NUMERATOR, 3'd3, 2'd2};
        5'd17, 5'd18, 5'd19:op = {OP_NUMERATOR, 3'd4, 2'(cycle - 5'd17)};
        5'd20, 5'd21, 5'd22:op = {OP_NUMERATOR, 3'd5, 2'(cycle - 5'd20)};
        default: ;
      endcase
    end else begin
      if (cycle < 5'd16)
        op = {OP_WEIGHT, cycle[3:1], {1'b0, cycle[0]}};
      else if (cycle < 5'd19)
        op = {OP_NUMERATOR, 3'd6, 2'(cycle - 5'd16)};
      else if (cycle < 5'd22)
        op = {OP_NUMERATOR, 3'd7, 2'(cycle - 5'd19)};
    end
    return op;
  endfunction

  // Cross-spectrum part (I and Q of S1, S2, S3, S4) that is the right operand
  // of each numerator term, and whether the term is subtracted
  function automatic logic [2:0] numerator_operand(input logic [2:0] part, input logic [1:0] term);
    logic [7:0][2:0] first;
    logic [7:0][2:0] second;
    logic [7:0][2:0] third;
    first  = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    second = {3'd2, 3'd3, 3'd0, 3'd1, 3'd6, 3'd7, 3'd4, 3'd5};
    third  = {3'd3, 3'd2, 3'd1, 3'd0, 3'd7, 3'd6, 3'd5, 3'd4};
    // tables list part 0 first
    return (term == 2'd0) ? first[3'd7 - part] : ((term == 2'd1) ? second[3'd7 - part] : third[3'd7 - part]);
  endfunction

  function automatic logic numerator_negative(input logic [2:0] part, input logic [1:0] term);
    logic [7:0] third;
    third = {1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
    return (term == 2'd1) || (term == 2'd2 && third[3'd7 - part]);
  endfunction

  function automatic int field_top(input int field);
    return (field < 2) ? 255 - 22 * field : 211 - 21 * (field - 2);
  endfunction

  function automatic logic signed [23:0] cross_field(input logic [255:0] word, input int field);
    return 24'($signed(word[field_top(field) -: 21]));
  endfunction

  // ===========================================================================
  // Batch control
  // ===========================================================================

  logic [4:0]  cycle;
  logic [7:0]  window;
  logic [7:0]  batch_size;
  logic [19:0] batch_loading;
  logic [2:0]  batch_floor_shift;
  logic        stage_a;
  logic        stage_b;
  logic        last_cycle;

  assign last_cycle = cycle == 5'(WINDOW - 1);
  assign stage_a    = busy && window >= 8'd1 && window <= batch_size;
  assign stage_b    = busy && window >= 8'd2 && window <= batch_size + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      cycle  <= '0;
      window <= '0;
    end else if (start) begin
      busy   <= 1'b1;
      cycle  <= 5'(WINDOW - 4);
      window <= '0;
    end else if (busy) begin
      cycle <= last_cycle ? '0 : cycle + 5'd1;
      if (last_cycle) begin
        window <= window + 8'd1;
        if (window == batch_size + 8'd1)
          busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      batch_size        <= batch_half ? 8'd64 : 8'd128;
      batch_loading     <= loading;
      batch_floor_shift <= (floor_shift == '0) ? 3'd1 : floor_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= busy && window == batch_size + 8'd1 && cycle == 5'(WINDOW - 2);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pointer <= '0;
      batches <= '0;
    end else if (done) begin
      pointer <= pointer + batch_size;
      batches <= batches + 16'd1;
    end
  end

  // ===========================================================================
  // Covariance reads
  // ===========================================================================

  // The word of slot w lands in the shared register at cycle 23 of window w,
  // and stays there until cycle 22 of window w + 1.
  always_ff @(posedge clk) begin
    if (rst)
      covariance_read <= 1'b0;
    else
      covariance_read <= busy && cycle == 5'(WINDOW - 4) && window < batch_size;
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == 5'(WINDOW - 4))
      covariance_address <= pointer + window;
  end

  // ===========================================================================
  // Slot operands
  // ===========================================================================

  logic [22:0]        sum_a;
  logic [22:0]        sum_b;
  logic [30:0]        floor_level;
  logic signed [23:0] c_i;
  logic signed [23:0] c_q;
  logic signed [23:0] spectra [8];

  assign c_i = cross_field(covariance_word, 2);
  assign c_q = cross_field(covariance_word, 3);

  for (genvar part = 0; part < 8; part++) begin : g_spectrum
    assign spectra[part] = cross_field(covariance_word, 4 + part);
  end

  always_ff @(posedge clk) begin
    if (busy && last_cycle) begin
      sum_a <= 23'(covariance_word[255:234]) + 23'(batch_loading);
      sum_b <= 23'(covariance_word[233:212]) + 23'(batch_loading);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'd0)
      floor_level <= 31'({1'b0, sum_a} + {1'b0, sum_b}) << batch_floor_shift;
  end

  // ===========================================================================
  // Multipliers
  // ===========================================================================

  logic signed [43:0] numerator [8];
  logic               floor_flag;
  logic [15:0]        mantissa;
  logic [15:0]        seed;
  logic signed [23:0] error;
  logic [16:0]        reciprocal;
  logic               weight_floor;
  logic signed [45:0] product [2];
  operation_t         product_op [2];
  logic               product_valid [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_multiplier
    operation_t         op;
    logic               valid;
    logic               negate;
    logic signed [23:0] left;
    logic signed [23:0] right;
    operation_t         op_pipe [LATENCY];
    logic [LATENCY-1:0] valid_pipe;

    assign op = operation_of(unit, cycle);

    always_comb begin
      valid  = 1'b0;
      negate = 1'b0;
      left   = '0;
      right  = '0;
      case (op.kind)
        OP_DETERMINANT: begin
          valid  = stage_a;
          negate = op.term != 2'd0;
          case (op.term)
            2'd0:    {left, right} = {24'(sum_a), 24'(sum_b)};
            2'd1:    {left, right} = {c_i, c_i};
            default: {left, right} = {c_q, c_q};
          endcase
        end
        OP_NUMERATOR: begin
          valid  = stage_a;
          negate = numerator_negative(op.part, op.term);
          right  = spectra[numerator_operand(op.part, op.term)];
          case (op.term)
            2'd0:    left = (op.part <= 3'd1 || op.part >= 3'd6) ? 24'(sum_b) : 24'(sum_a);
            2'd1:    left = c_i;
            default: left = c_q;
          endcase
        end
        OP_MANTISSA: begin
          valid = stage_a && !floor_flag;
          left  = 24'(mantissa);
          right = 24'(seed);
        end
        OP_ERROR: begin
          valid = stage_a && !floor_flag;
          left  = error;
          right = 24'(seed);
        end
        OP_WEIGHT: begin
          valid = stage_b && !weight_floor;
          left  = op.term[0] ? 24'(numerator[op.part][21:0]) : 24'($signed(numerator[op.part][43:22]));
          right = 24'(reciprocal);
        end
        default: ;
      endcase
    end

    sic_solver_multiplier u_multiplier (
      .clk     (clk),
      .rst     (rst),
      .valid   (valid),
      .negate  (negate),
      .left    (left),
      .right   (right),
      .product (product[unit])
    );

    // Operation of each product in flight, so the product stage needs no decode
    always_ff @(posedge clk) begin
      if (rst)
        valid_pipe <= '0;
      else
        valid_pipe <= {valid_pipe[LATENCY-2:0], valid};
    end

    always_ff @(posedge clk) begin
      if (valid)
        op_pipe[0] <= op;
      for (int k = 1; k < LATENCY; k++)
        if (valid_pipe[k-1])
          op_pipe[k] <= op_pipe[k-1];
    end

    assign product_op[unit]    = op_pipe[LATENCY-1];
    assign product_valid[unit] = valid_pipe[LATENCY-1];
  end

  // ===========================================================================
  // Accumulation of determinant and numerators
  // ===========================================================================

  logic signed [45:0] determinant;

  for (genvar unit = 0; unit < 2; unit++) begin : g_accumulator
    operation_t         op;
    logic               summing;
    logic signed [45:0] accumulator;
    logic signed [45:0] total;

    assign op      = product_op[unit];
    assign summing = product_valid[unit] && (op.kind == OP_DETERMINANT || op.kind == OP_NUMERATOR);
    assign total   = accumulator + product[unit];

    // Cleared after the last term of each sum, so the first term needs no select
    always_ff @(posedge clk) begin
      if (start)
        accumulator <= '0;
      else if (summing)
        accumulator <= (op.term == 2'd2) ? '0 : total;
    end

    if (unit == 0) begin : g_determinant
      always_ff @(posedge clk) begin
        if (summing && op.kind == OP_DETERMINANT && op.term == 2'd2)
          determinant <= total;
      end
    end

    for (genvar part = 0; part < 8; part++) begin : g_numerator
      if ((unit == 0) == (part < 6)) begin : g_owned
        always_ff @(posedge clk) begin
          if (summing && op.kind == OP_NUMERATOR && op.part == 3'(part) && op.term == 2'd2)
            numerator[part] <= total[43:0];
        end
      end
    end
  end

  // ===========================================================================
  // Floor and reciprocal
  // ===========================================================================

  logic [5:0] leading_zeros;
  logic [5:0] leading_count;
  logic [44:0] normalized;
  logic [47:0] reciprocal_sum;

  always_comb begin
    leading_count = 6'd45;
    for (int bit_index = 0; bit_index < 45; bit_index++)
      if (determinant[bit_index])
        leading_count = 6'(44 - bit_index);
  end

  assign normalized = determinant[44:0] << leading_zeros;

  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'(FLOOR_CYCLE)) begin
      floor_flag    <= determinant <= $signed(46'(floor_level));
      leading_zeros <= leading_count;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'(NORMALIZE_CYCLE))
      mantissa <= normalized[44:29];
  end

  logic [15:0] seed_value;

  sic_seed_rom u_seed_rom (
    .index (mantissa[14:8]),
    .seed  (seed_value)
  );

  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'(SEED_CYCLE))
      seed <= seed_value;
  end

  // u = 2**32 - mq r0 is kept as 2**31 + error, with |error| below 2**23
  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'(ERROR_CYCLE))
      error <= 24'(46'sd2147483648 - product[0]);
  end

  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'(SUM_CYCLE))
      reciprocal_sum <= ({16'd0, seed, 16'd0} << 15) + 48'(product[0]);
  end

  always_ff @(posedge clk) begin
    if (stage_a && cycle == 5'(RECIPROCAL_CYCLE))
      reciprocal <= reciprocal_sum[47:31]
                    + 17'(reciprocal_sum[30] && (reciprocal_sum[31] || reciprocal_sum[29:0] != '0));
  end

  // ===========================================================================
  // Weights
  // ===========================================================================

  logic [5:0]         round_position;
  logic signed [37:0] high_product;
  logic signed [59:0] weight_sum;
  logic signed [59:0] round_positioned;
  logic               weight_sticky;
  logic [127:0]       weights;
  logic [59:0]        sticky_mask;

  // Stage B of the next window uses the exponent and floor of this slot
  always_ff @(posedge clk) begin
    if (stage_a && last_cycle) begin
      weight_floor <= floor_flag;
      round_position <= 6'd47 - leading_zeros;
    end
  end

  // High halves are issued in even cycles and the latency is even
  always_ff @(posedge clk) begin
    if (stage_b && cycle >= 5'(LATENCY) && cycle < 5'(16 + LATENCY)) begin
      if (!cycle[0])
        high_product <= product[1][37:0];
      else
        weight_sum <= (60'(high_product) <<< 22) + 60'(product[1]);
    end
  end

  assign sticky_mask = (60'd1 << round_position) - 60'd1;

  always_ff @(posedge clk) begin
    if (stage_b && cycle >= 5'(WEIGHT_CYCLE - 1) && cycle < 5'(WRITE_CYCLE) && !cycle[0]) begin
      round_positioned <= weight_sum >>> round_position;
      weight_sticky  <= (weight_sum & sticky_mask) != '0;
    end
  end

  function automatic logic [15:0] saturate(input logic signed [59:0] shifted, input logic sticky);
    logic signed [58:0] quotient;
    logic               up;
    quotient = shifted[59:1];
    up       = shifted[0] && (sticky || quotient[0]);
    if (quotient > 59'sd32766)
      return 16'h7fff;
    else if (quotient < -59'sd32768)
      return 16'h8000;
    else
      return quotient[15:0] + 16'(up);
  endfunction

  for (genvar part = 0; part < 8; part++) begin : g_weight
    always_ff @(posedge clk) begin
      if (stage_b && cycle == 5'(WEIGHT_CYCLE + 2 * part))
        weights[127 - 16 * part -: 16] <= weight_floor ? 16'd0 : saturate(round_positioned, weight_sticky);
    end
  end

  assign weight_write_data = weights;

  always_ff @(posedge clk) begin
    if (rst)
      weight_write <= 1'b0;
    else
      weight_write <= stage_b && cycle == 5'(WRITE_CYCLE);
  end

  always_ff @(posedge clk) begin
    if (stage_b && cycle == 5'(WRITE_CYCLE))
      weight_address <= pointer + window - 8'd2;
  end

endmodule
