// -----------------------------------------------------------------------------
// sic_sequencer.sv  Block phase sequencer and memory clear
// -----------------------------------------------------------------------------

module sic_sequencer (
  input  logic        clk,
  input  logic        rst,

  // memory clear and readiness
  input  logic        settings_loaded,
  output logic        core_ready,
  output logic        staging_clear_start,
  input  logic        staging_clear_done,
  output logic        clear_start,
  input  logic        clear_done,

  // waiting block descriptor
  input  logic        block_trigger,
  input  logic        descriptor_valid,
  output logic        descriptor_take,
  input  logic [8:0]  descriptor_base,
  input  logic        descriptor_history,
  input  logic [8:0]  descriptor_count,
  input  logic        descriptor_rate_half,
  input  logic [8:0]  descriptor_forward_mask,
  input  logic [8:0]  descriptor_inverse_mask,
  input  logic [2:0]  descriptor_forget_shift,
  input  logic [19:0] descriptor_loading,
  input  logic [2:0]  descriptor_floor_shift,
  input  logic        descriptor_batch_half,

  // active block
  output logic [8:0]  active_base,
  output logic        active_history,
  output logic [8:0]  active_count,

  // spectral phases
  output logic        forward_start,
  output logic [8:0]  forward_mask,
  input  logic        forward_done,
  output logic        inverse_start,
  output logic [8:0]  inverse_mask,
  input  logic        inverse_done,
  output logic [1:0]  workspace_owner,

  // pair engine
  output logic        bins_start,
  output logic [2:0]  forget_shift,
  input  logic        bins_done,
  output logic        solve_start,
  output logic [19:0] solve_loading,
  output logic [2:0]  solve_floor_shift,
  output logic        solve_batch_half,
  input  logic        solve_busy,
  input  logic        solve_done,

  // output drain
  output logic        drain_start,
  output logic [7:0]  drain_base,
  output logic [8:0]  drain_count,
  input  logic        drain_done,

  // status
  output logic [15:0] block_total,
  output logic [12:0] block_longest,

  // unit clock enables
  output logic        sequencer_enable,
  output logic        spectral_enable,
  output logic        pairs_enable
);

  localparam logic [1:0] OWNER_TRANSFORM = 2'd0;
  localparam logic [1:0] OWNER_BINS      = 2'd1;
  localparam logic [1:0] OWNER_DRAIN     = 2'd2;

  typedef enum logic [3:0] {
    CLEAR_START,
    CLEAR_WAIT,
    IDLE,
    FORWARD,
    TABLE_WAIT,
    TABLE_CLEAR,
    SOLVER_WAIT,
    BINS,
    INVERSE,
    DRAIN
  } phase_t;

  phase_t phase;

  logic        staging_cleared;
  logic        tables_cleared;
  logic        memories_cleared;
  logic        solver_running;
  logic        solver_idle;
  logic        last_rate_half;
  logic        rate_known;
  logic        table_clear_due;
  logic [12:0] block_cycles;
  logic        block_running;

  assign solver_idle     = ~solver_running & ~solve_busy;
  assign descriptor_take = phase == IDLE & descriptor_valid;

  // ===========================================================================
  // Phase machine
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase               <= CLEAR_START;
      staging_clear_start <= 1'b0;
      clear_start         <= 1'b0;
      forward_start       <= 1'b0;
      bins_start          <= 1'b0;
      solve_start         <= 1'b0;
      inverse_start       <= 1'b0;
      drain_start         <= 1'b0;
      workspace_owner     <= OWNER_TRANSFORM;
    end else begin
      staging_clear_start <= 1'b0;
      clear_start         <= 1'b0;
      forward_start       <= 1'b0;
      bins_start          <= 1'b0;
      solve_start         <= 1'b0;
      inverse_start       <= 1'b0;
      drain_start         <= 1'b0;

      case (phase)
        CLEAR_START: begin
          staging_clear_start <= 1'b1;
          clear_start         <= 1'b1;
          phase               <= CLEAR_WAIT;
        end

        CLEAR_WAIT: begin
          if (staging_cleared & tables_cleared)
            phase <= IDLE;
        end

        IDLE: begin
          if (descriptor_valid) begin
            forward_start   <= 1'b1;
            workspace_owner <= OWNER_TRANSFORM;
            phase           <= FORWARD;
          end
        end

        FORWARD: begin
          if (forward_done & table_clear_due)
            phase <= TABLE_WAIT;
          else if (forward_done)
            phase <= SOLVER_WAIT;
        end

        // the tables are cleared after the batch of the previous block
        TABLE_WAIT: begin
          if (solver_idle) begin
            clear_start <= 1'b1;
            phase       <= TABLE_CLEAR;
          end
        end

        TABLE_CLEAR: begin
          if (clear_done)
            phase <= SOLVER_WAIT;
        end

        SOLVER_WAIT: begin
          if (solver_idle) begin
            bins_start      <= 1'b1;
            workspace_owner <= OWNER_BINS;
            phase           <= BINS;
          end
        end

        BINS: begin
          if (bins_done) begin
            solve_start     <= 1'b1;
            inverse_start   <= 1'b1;
            workspace_owner <= OWNER_TRANSFORM;
            phase           <= INVERSE;
          end
        end

        INVERSE: begin
          if (inverse_done) begin
            drain_start     <= 1'b1;
            workspace_owner <= OWNER_DRAIN;
            phase           <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_done) begin
            workspace_owner <= OWNER_TRANSFORM;
            phase           <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Memory clear after reset
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_cleared  <= 1'b0;
      tables_cleared   <= 1'b0;
      memories_cleared <= 1'b0;
      core_ready       <= 1'b0;
    end else begin
      if (staging_clear_done)
        staging_cleared <= 1'b1;
      if (clear_done & phase == CLEAR_WAIT)
        tables_cleared <= 1'b1;
      if (phase == CLEAR_WAIT & staging_cleared & tables_cleared)
        memories_cleared <= 1'b1;
      core_ready <= memories_cleared & settings_loaded;
    end
  end

  // ===========================================================================
  // Active block descriptor
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      active_base       <= descriptor_base;
      active_history    <= descriptor_history;
      active_count      <= descriptor_count;
      forward_mask      <= descriptor_forward_mask;
      inverse_mask      <= descriptor_inverse_mask;
      forget_shift      <= descriptor_forget_shift;
      solve_loading     <= descriptor_loading;
      solve_floor_shift <= descriptor_floor_shift;
      solve_batch_half  <= descriptor_batch_half;
    end
  end

  assign drain_base  = active_base[8:1];
  assign drain_count = active_count;

  // table clear on a rate change between bursts
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_known      <= 1'b0;
      last_rate_half  <= 1'b0;
      table_clear_due <= 1'b0;
    end else if (descriptor_take) begin
      rate_known      <= 1'b1;
      last_rate_half  <= descriptor_rate_half;
      table_clear_due <= rate_known & (descriptor_rate_half != last_rate_half);
    end
  end

  // Solver batch in flight, set with solve_start so that the pair engine
  // clock is already running when the pulse arrives
  always_ff @(posedge clk) begin
    if (rst)
      solver_running <= 1'b0;
    else if (phase == BINS & bins_done)
      solver_running <= 1'b1;
    else if (solve_done)
      solver_running <= 1'b0;
  end

  // ===========================================================================
  // Block statistics
  // ===========================================================================

  // Counted from the edge that takes forward_start to the edge that writes
  // the last output word.
  assign block_running = phase != CLEAR_START & phase != CLEAR_WAIT & phase != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_cycles <= 13'd0;
    end else if (descriptor_take) begin
      block_cycles <= 13'd0;
    end else if (block_running & ~forward_start & block_cycles != 13'h1fff) begin
      block_cycles <= block_cycles + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      block_longest <= 13'd0;
    else if (phase == DRAIN & drain_done & block_cycles > block_longest)
      block_longest <= block_cycles;
  end

  always_ff @(posedge clk) begin
    if (rst)
      block_total <= 16'd0;
    else if (block_trigger)
      block_total <= block_total + 16'd1;
  end

  // ===========================================================================
  // Unit clock enables
  // ===========================================================================

  assign sequencer_enable = phase != IDLE | descriptor_valid | solver_running | ~core_ready;
  assign spectral_enable  = phase == FORWARD | phase == BINS | phase == INVERSE | phase == DRAIN;
  assign pairs_enable     = phase == CLEAR_WAIT | phase == TABLE_CLEAR | phase == BINS
                          | solver_running | solve_busy;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A simulation may start from any state, so the checks wait until the
  // reset has acted. Only the checks read the flag, so synthesis removes it
  // with its initial value.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_applied) begin
      assert (!(bins_start && solver_running));
      assert (!(clear_start && solver_running && phase != CLEAR_WAIT));
    end
  end

endmodule
