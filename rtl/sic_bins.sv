// -----------------------------------------------------------------------------
// sic_bins.sv  Per-bin covariance update and cancellation engine
// -----------------------------------------------------------------------------

module sic_bins #(
  parameter int MULTIPLIERS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [2:0]   forget_shift,
  output logic         done,
  output logic         pair_read,
  output logic [7:0]   pair_read_slot,
  input  logic [63:0]  pair_data_k,
  input  logic [63:0]  pair_data_m,
  output logic         pair_write,
  output logic [7:0]   pair_write_slot,
  output logic [31:0]  pair_write_k,
  output logic [31:0]  pair_write_m,
  output logic         covariance_read,
  output logic         covariance_write,
  output logic [7:0]   covariance_address,
  output logic [255:0] covariance_write_data,
  input  logic [255:0] covariance_word,
  output logic         weight_read,
  output logic [7:0]   weight_address,
  input  logic [127:0] weight_read_data
);

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Cycles a slot, ten complex products on MULTIPLIERS multipliers
  localparam int PERIOD = (MULTIPLIERS == 2) ? 5 : ((MULTIPLIERS == 3) ? 4 : 3);

  // Stage offsets from the pair read of a slot, for its product in phase p
  localparam int DATA       = 3;
  localparam int ISSUE      = 4;
  localparam int PRODUCT    = ISSUE + 4;
  localparam int SELECT     = PRODUCT + 1;
  localparam int DIFFERENCE = PRODUCT + 2;
  localparam int SHIFT      = PRODUCT + 3;
  localparam int UPDATE     = PRODUCT + 4;

  localparam logic [3:0] PRODUCT_P    = 4'd0;
  localparam logic [3:0] PRODUCT_C    = 4'd1;
  localparam logic [3:0] PRODUCT_S1   = 4'd2;
  localparam logic [3:0] PRODUCT_S2   = 4'd3;
  localparam logic [3:0] PRODUCT_S3   = 4'd4;
  localparam logic [3:0] PRODUCT_S4   = 4'd5;
  localparam logic [3:0] PRODUCT_K1   = 4'd6;
  localparam logic [3:0] PRODUCT_K2   = 4'd7;
  localparam logic [3:0] PRODUCT_M1   = 4'd8;
  localparam logic [3:0] PRODUCT_M2   = 4'd9;
  localparam logic [3:0] PRODUCT_NONE = 4'd15;

  // Multipliers 0 and 1 carry the covariance products. The two products of
  // each cancelled bin follow each other on one multiplier.
  function automatic logic [3:0] product_of(input int unit, input logic [2:0] step);
    logic [4:0][3:0] row;
    row = {5{PRODUCT_NONE}};
    if (MULTIPLIERS == 2) begin
      if (unit == 0)
        row = {PRODUCT_P, PRODUCT_C, PRODUCT_S1, PRODUCT_K1, PRODUCT_K2};
      else if (unit == 1)
        row = {PRODUCT_S2, PRODUCT_S3, PRODUCT_S4, PRODUCT_M1, PRODUCT_M2};
    end else if (MULTIPLIERS == 3) begin
      if (unit == 0)
        row = {PRODUCT_P, PRODUCT_C, PRODUCT_S1, PRODUCT_NONE, PRODUCT_NONE};
      else if (unit == 1)
        row = {PRODUCT_S2, PRODUCT_S3, PRODUCT_S4, PRODUCT_NONE, PRODUCT_NONE};
      else if (unit == 2)
        row = {PRODUCT_K1, PRODUCT_K2, PRODUCT_M1, PRODUCT_M2, PRODUCT_NONE};
    end else begin
      if (unit == 0)
        row = {PRODUCT_P, PRODUCT_C, PRODUCT_S1, PRODUCT_NONE, PRODUCT_NONE};
      else if (unit == 1)
        row = {PRODUCT_S2, PRODUCT_S3, PRODUCT_S4, PRODUCT_NONE, PRODUCT_NONE};
      else if (unit == 2)
        row = {PRODUCT_K1, PRODUCT_K2, PRODUCT_NONE, PRODUCT_NONE, PRODUCT_NONE};
      else if (unit == 3)
        row = {PRODUCT_M1, PRODUCT_M2, PRODUCT_NONE, PRODUCT_NONE, PRODUCT_NONE};
    end
    // rows list phase 0 first
    return (step < 3'(PERIOD)) ? row[3'd4 - step] : PRODUCT_NONE;
  endfunction

  function automatic logic is_covariance(input logic [3:0] code);
    return code <= PRODUCT_S4;
  endfunction

  function automatic int last_covariance_phase();
    int last;
    last = 0;
    for (int unit = 0; unit < 2; unit++)
      for (int step = 0; step < PERIOD; step++)
        if (is_covariance(product_of(unit, 3'(step))) && step > last)
          last = step;
    return last;
  endfunction

  function automatic logic produces(input int unit, input logic [3:0] code);
    logic found;
    found = 1'b0;
    for (int step = 0; step < PERIOD; step++)
      if (product_of(unit, 3'(step)) == code)
        found = 1'b1;
    return found;
  endfunction

  localparam int LAST_COVARIANCE_PHASE = last_covariance_phase();

  // The old word lands in the shared register at SELECT. The new word is
  // written in the first free cycle after its last field, never in the
  // phase of the read, as the macros have one port.
  localparam int READ = SELECT - 2;

  function automatic int write_offset();
    int offset;
    offset = UPDATE + 1 + LAST_COVARIANCE_PHASE;
    while (offset % PERIOD == READ % PERIOD)
      offset++;
    return offset;
  endfunction

  localparam int WRITE   = write_offset();
  localparam int HISTORY = WRITE - 1;

  // ===========================================================================
  // Slot issue and stage history
  // ===========================================================================

  logic               issue_valid;
  logic [2:0]         phase;
  logic [7:0]         issue_slot;
  logic [HISTORY:1]   active_history;
  logic [PRODUCT:1]   zero_history;
  logic               engine_active;
  logic [2:0]         forget;

  assign engine_active = issue_valid || (active_history != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      phase       <= '0;
      issue_slot  <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      phase       <= '0;
      issue_slot  <= '0;
    end else if (engine_active) begin
      phase <= (phase == 3'(PERIOD - 1)) ? '0 : phase + 3'd1;
      if (phase == 3'(PERIOD - 1)) begin
        issue_slot <= issue_slot + 8'd1;
        if (issue_slot == 8'd255)
          issue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_history <= '0;
      zero_history   <= '0;
    end else if (engine_active) begin
      active_history <= {active_history[HISTORY-1:1], issue_valid};
      zero_history   <= {zero_history[PRODUCT-1:1], issue_valid && issue_slot == '0};
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      forget <= forget_shift;
  end

  // Issue valid at every stage offset, bit 0 being the issue cycle itself
  logic [HISTORY:0] active;

  assign active = {active_history, issue_valid};

  // Phase of the product that sits at a stage offset this cycle
  function automatic logic [2:0] phase_at(input logic [2:0] now, input int offset);
    logic [2:0] back;
    back = 3'(offset % PERIOD);
    return (now >= back) ? now - back : now + 3'(PERIOD) - back;
  endfunction

  function automatic logic stage_at(input logic [HISTORY:0] valid, input logic [2:0] now,
                                    input int offset, input int product_phase);
    return valid[offset] && phase_at(now, offset) == 3'(product_phase);
  endfunction

  // Product of each multiplier at every stage from the issue on, carried
  // along so that no stage decodes the phase counter
  logic [3:0] stage_product [MULTIPLIERS][ISSUE:UPDATE];

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_code
    always_ff @(posedge clk) begin
      if (engine_active) begin
        stage_product[unit][ISSUE] <= product_of(unit, phase_at(phase, ISSUE - 1));
        for (int offset = ISSUE + 1; offset <= UPDATE; offset++)
          stage_product[unit][offset] <= stage_product[unit][offset-1];
      end
    end
  end

  // ===========================================================================
  // Pair reads and writes
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      pair_read <= 1'b0;
    else
      pair_read <= start || (issue_valid && phase == 3'(PERIOD - 1) && issue_slot != 8'd255);
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      pair_read_slot <= '0;
    else if (issue_valid && phase == 3'(PERIOD - 1))
      pair_read_slot <= issue_slot + 8'd1;
  end

  // ===========================================================================
  // Slot data and weights
  // ===========================================================================

  logic signed [15:0] yk_i;
  logic signed [15:0] yk_q;
  logic signed [15:0] xk_i;
  logic signed [15:0] xk_q;
  logic signed [15:0] ym_i;
  logic signed [15:0] ym_q;
  logic signed [15:0] xm_i;
  logic signed [15:0] xm_q;
  logic [127:0]       weights;
  logic signed [15:0] held_yk_i;
  logic signed [15:0] held_yk_q;
  logic signed [15:0] held_ym_i;
  logic signed [15:0] held_ym_q;

  always_ff @(posedge clk) begin
    if (rst)
      weight_read <= 1'b0;
    else
      weight_read <= stage_at(active, phase, ISSUE - 3, 0);
  end

  always_ff @(posedge clk) begin
    if (stage_at(active, phase, ISSUE - 3, 0))
      weight_address <= issue_slot;
  end

  always_ff @(posedge clk) begin
    if (stage_at(active, phase, DATA, 0)) begin
      {yk_i, yk_q, xk_i, xk_q} <= pair_data_k;
      {ym_i, ym_q, xm_i, xm_q} <= pair_data_m;
      weights                  <= weight_read_data;
    end
  end

  // The cancellation takes Y a slot period later, after the next pair lands
  always_ff @(posedge clk) begin
    if (stage_at(active, phase, ISSUE, PERIOD - 1)) begin
      held_yk_i <= yk_i;
      held_yk_q <= yk_q;
      held_ym_i <= ym_i;
      held_ym_q <= ym_q;
    end
  end

  // ===========================================================================
  // Complex multipliers
  // ===========================================================================

  // Real and imaginary parts of each product
  logic signed [32:0] product [MULTIPLIERS][2];

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_multiplier
    logic [3:0]         code;
    logic               valid;
    logic               conjugate;
    logic               power;
    logic               negate;
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;

    assign code  = stage_product[unit][ISSUE];
    assign valid = active[ISSUE] && code != PRODUCT_NONE;

    always_comb begin
      conjugate = 1'b0;
      power     = 1'b0;
      negate    = 1'b0;
      {a_i, a_q} = {xk_i, xk_q};
      {b_i, b_q} = {xm_i, xm_q};
      case (code)
        PRODUCT_P:
          power = 1'b1;
        PRODUCT_S1: begin
          conjugate  = 1'b1;
          {b_i, b_q} = {yk_i, yk_q};
        end
        PRODUCT_S2: begin
          {a_i, a_q} = {xm_i, xm_q};
          {b_i, b_q} = {yk_i, yk_q};
        end
        PRODUCT_S3: begin
          conjugate  = 1'b1;
          {a_i, a_q} = {xm_i, xm_q};
          {b_i, b_q} = {ym_i, ym_q};
        end
        PRODUCT_S4:
          {b_i, b_q} = {ym_i, ym_q};
        PRODUCT_K1: begin
          negate     = 1'b1;
          {b_i, b_q} = weights[127:96];
        end
        PRODUCT_K2: begin
          conjugate  = 1'b1;
          negate     = 1'b1;
          {a_i, a_q} = {xm_i, xm_q};
          {b_i, b_q} = weights[95:64];
        end
        PRODUCT_M1: begin
          negate     = 1'b1;
          {a_i, a_q} = {xm_i, xm_q};
          {b_i, b_q} = weights[63:32];
        end
        PRODUCT_M2: begin
          conjugate  = 1'b1;
          negate     = 1'b1;
          {b_i, b_q} = weights[31:0];
        end
        default: ;
      endcase
    end

    sic_complex_multiplier u_multiplier (
      .clk       (clk),
      .rst       (rst),
      .valid     (valid),
      .conjugate (conjugate),
      .power     (power),
      .negate    (negate),
      .a_i       (a_i),
      .a_q       (a_q),
      .b_i       (b_i),
      .b_q       (b_q),
      .product_i (product[unit][0]),
      .product_q (product[unit][1])
    );
  end

  // ===========================================================================
  // Covariance updates
  // ===========================================================================

  // Entry field f (0 Pk, 1 Pm, then I and Q of C, S1, S2, S3, S4) of the word
  function automatic int field_top(input int field);
    return (field < 2) ? 255 - 22 * field : 211 - 21 * (field - 2);
  endfunction

  function automatic logic signed [22:0] field_value(input logic [255:0] word, input int field);
    if (field < 2)
      return 23'({1'b0, word[field_top(field) -: 22]});
    else
      return 23'($signed(word[field_top(field) -: 21]));
  endfunction

  logic [255:2] covariance_next;

  for (genvar unit = 0; unit < 2; unit++) begin : g_covariance
    logic [3:0] instant_code;
    logic [3:0] select_code;
    logic [3:0] update_code;

    assign instant_code = stage_product[unit][PRODUCT];
    assign select_code  = stage_product[unit][SELECT];
    assign update_code  = stage_product[unit][UPDATE];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic               instant_zero;
      logic signed [22:0] stored;
      logic signed [22:0] updated;

      // Slot 0 pairs bins 0 and 256, which are solved strictly linearly
      assign instant_zero = zero_history[PRODUCT]
                            && (instant_code == PRODUCT_C || instant_code == PRODUCT_S2
                                || instant_code == PRODUCT_S4);

      always_comb begin
        stored = '0;
        for (int code = 0; code < 6; code++)
          if (select_code == 4'(code))
            stored = field_value(covariance_word, 2 * code + part);
      end

      sic_covariance_update u_update (
        .clk             (clk),
        .instant_load    (active[PRODUCT] && is_covariance(instant_code)),
        .instant_power   (instant_code == PRODUCT_P),
        .instant_zero    (instant_zero),
        .product         (product[unit][part]),
        .select_load     (active[SELECT] && is_covariance(select_code)),
        .stored          (stored),
        .difference_load (active[DIFFERENCE] && is_covariance(stage_product[unit][DIFFERENCE])),
        .shift_load      (active[SHIFT] && is_covariance(stage_product[unit][SHIFT])),
        .forget_shift    (forget),
        .updated         (updated)
      );

      for (genvar code = 0; code < 6; code++) begin : g_field
        localparam int FIELD = 2 * code + part;
        localparam int WIDTH = (FIELD < 2) ? 22 : 21;

        if (produces(unit, 4'(code))) begin : g_write
          always_ff @(posedge clk) begin
            if (active[UPDATE] && update_code == 4'(code))
              covariance_next[field_top(FIELD) -: WIDTH] <= updated[WIDTH-1:0];
          end
        end
      end
    end
  end

  assign covariance_write_data = {covariance_next, 2'b00};

  // ===========================================================================
  // Covariance reads and writes
  // ===========================================================================

  logic [7:0] covariance_read_slot;
  logic [7:0] covariance_write_slot;
  logic       read_due;
  logic       write_due;

  assign read_due  = stage_at(active, phase, READ - 1, 0);
  assign write_due = stage_at(active, phase, WRITE - 1, 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      covariance_read  <= 1'b0;
      covariance_write <= 1'b0;
    end else begin
      covariance_read  <= read_due;
      covariance_write <= write_due;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      covariance_read_slot  <= '0;
      covariance_write_slot <= '0;
    end else begin
      if (read_due)
        covariance_read_slot <= covariance_read_slot + 8'd1;
      if (write_due)
        covariance_write_slot <= covariance_write_slot + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_due)
      covariance_address <= covariance_read_slot;
    else if (write_due)
      covariance_address <= covariance_write_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= covariance_write && covariance_address == 8'd255;
  end

  // ===========================================================================
  // Cancellation
  // ===========================================================================

  logic signed [15:0]     cleaned_i [MULTIPLIERS];
  logic signed [15:0]     cleaned_q [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] unit_k_load;
  logic [MULTIPLIERS-1:0] unit_m_load;

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_cancel
    if (produces(unit, PRODUCT_K2) || produces(unit, PRODUCT_M2)) begin : g_unit
      logic [3:0] first_code;
      logic [3:0] finish_code;
      logic       first_load;
      logic       second_load;
      logic       received_k;

      assign first_code  = stage_product[unit][PRODUCT];
      assign finish_code = stage_product[unit][PRODUCT + 1];

      assign first_load  = active[PRODUCT] && (first_code == PRODUCT_K1 || first_code == PRODUCT_M1);
      assign second_load = active[PRODUCT] && (first_code == PRODUCT_K2 || first_code == PRODUCT_M2);

      // Y select registered a stage ahead, off the path into the adder
      if (produces(unit, PRODUCT_K1) && produces(unit, PRODUCT_M1)) begin : g_select
        always_ff @(posedge clk) begin
          if (engine_active)
            received_k <= stage_product[unit][PRODUCT-1] == PRODUCT_K1;
        end
      end else begin : g_fixed
        assign received_k = produces(unit, PRODUCT_K1);
      end

      sic_cancellation u_cancellation (
        .clk         (clk),
        .first_load  (first_load),
        .second_load (second_load),
        .received_i  (received_k ? held_yk_i : held_ym_i),
        .received_q  (received_k ? held_yk_q : held_ym_q),
        .product_i   (product[unit][0]),
        .product_q   (product[unit][1]),
        .cleaned_i   (cleaned_i[unit]),
        .cleaned_q   (cleaned_q[unit])
      );

      assign unit_k_load[unit] = active[PRODUCT + 1] && finish_code == PRODUCT_K2;
      assign unit_m_load[unit] = active[PRODUCT + 1] && finish_code == PRODUCT_M2;
    end else begin : g_none
      assign cleaned_i[unit]   = '0;
      assign cleaned_q[unit]   = '0;
      assign unit_k_load[unit] = 1'b0;
      assign unit_m_load[unit] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      if (unit_k_load[unit])
        pair_write_k <= {cleaned_i[unit], cleaned_q[unit]};
      if (unit_m_load[unit])
        pair_write_m <= {cleaned_i[unit], cleaned_q[unit]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair_write <= 1'b0;
    else
      pair_write <= unit_m_load != '0;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      pair_write_slot <= '0;
    else if (pair_write)
      pair_write_slot <= pair_write_slot + 8'd1;
  end

endmodule
