// -----------------------------------------------------------------------------
// sic_input.sv  Sample acceptance, staging ring and block trigger
// -----------------------------------------------------------------------------

module sic_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,

  // sample port
  input  logic        in_valid,
  input  logic [15:0] in_rx_i,
  input  logic [15:0] in_rx_q,
  input  logic [15:0] in_ref_i,
  input  logic [15:0] in_ref_q,

  // settings in use
  input  logic        core_ready,
  input  logic        setting_rate_half,
  input  logic [8:0]  setting_forward_mask,
  input  logic [8:0]  setting_inverse_mask,
  input  logic [2:0]  setting_forget_shift,
  input  logic [19:0] setting_loading,
  input  logic [2:0]  setting_floor_shift,
  input  logic        setting_batch_half,

  // staging clear after reset
  input  logic        staging_clear_start,
  output logic        staging_clear_done,

  // waiting block descriptor
  output logic        block_trigger,
  output logic        descriptor_valid,
  input  logic        descriptor_take,
  output logic [8:0]  descriptor_base,
  output logic        descriptor_history,
  output logic [8:0]  descriptor_count,
  output logic        descriptor_rate_half,
  output logic [8:0]  descriptor_forward_mask,
  output logic [8:0]  descriptor_inverse_mask,
  output logic [2:0]  descriptor_forget_shift,
  output logic [19:0] descriptor_loading,
  output logic [2:0]  descriptor_floor_shift,
  output logic        descriptor_batch_half,

  // staging read of the active block
  input  logic [8:0]  active_base,
  input  logic        active_history,
  input  logic [8:0]  active_count,
  input  logic        staging_read,
  input  logic [7:0]  staging_position,
  output logic        staging_busy,
  output logic [63:0] staging_data_low,
  output logic [63:0] staging_data_high,

  // status events
  output logic        event_gap_short,
  output logic        event_burst_early,

  // cadence log and burst queue
  output logic [15:0] time_now,
  output logic [2:0]  burst_count,
  output logic [15:0] burst_head_time,
  output logic        burst_head_rate_half,
  output logic [9:0]  burst_next_index,
  input  logic        burst_pop,
  output logic [9:0]  log_write_index,
  input  logic [9:0]  log_read_index,
  output logic        log_read_gap
);

  localparam logic [12:0] GAP_MIN    = 13'd6250;
  localparam logic [8:0]  BLOCK_NEW  = 9'd384;
  localparam logic [9:0]  LOG_LAST   = 10'd767;
  localparam int          LOG_BYTES  = 96;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic        valid_q;
  logic [63:0] sample_q;
  logic        acceptable;
  logic        acceptable_next;
  logic        sample_load;

  // Only a sample that will be accepted is loaded, so the word stays put
  // until the staging write one cycle later.
  assign sample_load = in_valid & acceptable_next;

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (sample_load)
      sample_q <= {in_rx_i, in_rx_q, in_ref_i, in_ref_q};
  end

  // ===========================================================================
  // Acceptance
  // ===========================================================================

  logic [12:0] gap;
  logic        gap_long;
  logic        burst_rate_half;
  logic        ready_q;
  logic        accept;
  logic        new_burst;
  logic        discard;
  logic        gap_before_period;
  logic        gap_at_period;
  logic        gap_at_period_plus1;
  logic        gap_at_burst_end;
  logic        gap_below_period;

  // gap compares against N - 1, N, N + 1 and N + 2 of the burst
  assign gap_before_period   = burst_rate_half ? (gap == 13'd31) : (gap == 13'd15);
  assign gap_at_period       = burst_rate_half ? (gap == 13'd32) : (gap == 13'd16);
  assign gap_at_period_plus1 = burst_rate_half ? (gap == 13'd33) : (gap == 13'd17);
  assign gap_at_burst_end    = burst_rate_half ? (gap == 13'd34) : (gap == 13'd18);
  assign gap_below_period    = burst_rate_half ? (gap[12:5] == 8'd0) : (gap[12:4] == 9'd0);

  assign accept    = valid_q & acceptable;
  assign new_burst = accept & gap_long;
  assign discard   = valid_q & ready_q & ~acceptable;

  // acceptable for the sample at the next edge
  assign acceptable_next = core_ready & ~accept
                         & (gap_long | gap == GAP_MIN - 13'd1 | gap_before_period | gap_at_period);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap      <= GAP_MIN;
      gap_long <= 1'b1;
    end else if (accept) begin
      gap      <= 13'd1;
      gap_long <= 1'b0;
    end else if (!gap_long) begin
      gap      <= gap + 13'd1;
      gap_long <= gap == GAP_MIN - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acceptable <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      acceptable <= acceptable_next;
      ready_q    <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      burst_rate_half <= 1'b0;
    else if (new_burst)
      burst_rate_half <= setting_rate_half;
  end

  // discarded samples
  always_ff @(posedge clk) begin
    if (rst) begin
      event_gap_short   <= 1'b0;
      event_burst_early <= 1'b0;
    end else begin
      event_gap_short   <= discard & gap_below_period;
      event_burst_early <= discard & ~gap_below_period;
    end
  end

  // ===========================================================================
  // Ring address and staging write
  // ===========================================================================

  logic [8:0] ring_pointer;
  logic       align;
  logic [8:0] sample_address;
  logic       write_valid;
  logic [8:0] write_address;
  logic       write_gap;

  // A burst starts on an even ring address, so that every output word holds
  // two samples of one block.
  assign align          = new_burst & ring_pointer[0];
  assign sample_address = ring_pointer + {8'd0, align};

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_pointer <= 9'd0;
      write_valid  <= 1'b0;
    end else begin
      write_valid <= accept;
      if (accept)
        ring_pointer <= ring_pointer + (align ? 9'd2 : 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_address <= sample_address;
      write_gap     <= gap_at_period_plus1;
    end
  end

  assign staging_busy = write_valid;

  // ===========================================================================
  // Block state and trigger
  // ===========================================================================

  logic [8:0] block_count;
  logic [8:0] block_base;
  logic       block_history;
  logic       block_first;
  logic       full_trigger;
  logic       padded_trigger;
  logic       trigger;

  assign block_first    = new_burst | (accept & block_count == 9'd0);
  assign full_trigger   = accept & ~new_burst & block_count == BLOCK_NEW - 9'd1;
  assign padded_trigger = gap_at_burst_end & block_count != 9'd0;
  assign trigger        = full_trigger | padded_trigger;

  always_ff @(posedge clk) begin
    if (rst)
      block_count <= 9'd0;
    else if (new_burst)
      block_count <= 9'd1;
    else if (full_trigger | padded_trigger)
      block_count <= 9'd0;
    else if (accept)
      block_count <= block_count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (block_first) begin
      block_base    <= sample_address;
      block_history <= ~new_burst;
    end
  end

  // descriptor slot
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 1'b0;
      block_trigger    <= 1'b0;
    end else begin
      descriptor_valid <= trigger | (descriptor_valid & ~descriptor_take);
      block_trigger    <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      descriptor_base         <= block_base;
      descriptor_history      <= block_history;
      descriptor_count        <= full_trigger ? BLOCK_NEW : block_count;
      descriptor_rate_half    <= burst_rate_half;
      descriptor_forward_mask <= setting_forward_mask;
      descriptor_inverse_mask <= setting_inverse_mask;
      descriptor_forget_shift <= setting_forget_shift;
      descriptor_loading      <= setting_loading;
      descriptor_floor_shift  <= setting_floor_shift;
      descriptor_batch_half   <= setting_batch_half;
    end
  end

  // ===========================================================================
  // Staging clear
  // ===========================================================================

  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing           <= 1'b0;
      clear_row          <= 8'd0;
      staging_clear_done <= 1'b0;
    end else begin
      staging_clear_done <= clearing & clear_row == 8'd255;
      if (staging_clear_start)
        clearing <= 1'b1;
      else if (clear_row == 8'd255)
        clearing <= 1'b0;
      if (clearing)
        clear_row <= clear_row + 8'd1;
    end
  end

  // ===========================================================================
  // Staging RAMs
  // ===========================================================================

  logic [8:0]  read_origin;
  logic [8:0]  read_ring;
  logic        write_low;
  logic        write_high;
  logic        low_enable;
  logic        high_enable;
  logic        low_write;
  logic        high_write;
  logic [7:0]  low_address;
  logic [7:0]  high_address;
  logic [63:0] ram_write_data;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;

  // position 0 of the block is 128 ring entries before its first new sample
  assign read_origin = {active_base[8:7] - 2'd1, active_base[6:0]};
  assign read_ring   = read_origin + {1'b0, staging_position};

  assign write_low  = write_valid & ~write_address[8];
  assign write_high = write_valid &  write_address[8];

  assign low_enable   = clearing | write_low  | staging_read;
  assign high_enable  = clearing | write_high | staging_read;
  assign low_write    = clearing | write_low;
  assign high_write   = clearing | write_high;
  assign low_address  = clearing ? clear_row : (write_valid ? write_address[7:0] : read_ring[7:0]);
  assign high_address = low_address;

  assign ram_write_data = clearing ? 64'd0 : sample_q;

  sic_ram_256x64 u_staging_low (
    .clk        (clk),
    .enable     (low_enable),
    .write      (low_write),
    .address    (low_address),
    .write_data (ram_write_data),
    .read_data  (low_read_data)
  );

  sic_ram_256x64 u_staging_high (
    .clk        (clk),
    .enable     (high_enable),
    .write      (high_write),
    .address    (high_address),
    .write_data (ram_write_data),
    .read_data  (high_read_data)
  );

  // ===========================================================================
  // Staging read pipeline
  // ===========================================================================

  logic       read_pending;
  logic       read_swap;
  logic       zero_low;
  logic       zero_high;
  logic [8:0] high_index;

  assign high_index = {1'b0, staging_position} + 9'd128;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= staging_read;
  end

  // history or padding positions read as zero
  always_ff @(posedge clk) begin
    if (staging_read) begin
      read_swap <= read_ring[8];
      zero_low  <= staging_position[7] ? ({2'd0, staging_position[6:0]} >= active_count) : ~active_history;
      zero_high <= high_index >= active_count;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      staging_data_low  <= zero_low  ? 64'd0 : (read_swap ? high_read_data : low_read_data);
      staging_data_high <= zero_high ? 64'd0 : (read_swap ? low_read_data : high_read_data);
    end
  end

  // ===========================================================================
  // Cadence log
  // ===========================================================================

  logic [7:0] log_bytes [LOG_BYTES];
  logic [7:0] log_shadow;
  logic [7:0] log_shadow_next;
  logic [7:0] log_read_byte;
  logic [2:0] log_read_select;
  logic       log_clk;

  // The log is written only by a staging write, at most once a sample, so
  // its registers sit behind a unit gate of their own, below which each
  // byte keeps its own enable. The reset is ORed in as at the other unit
  // gates.
  sic_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (write_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (log_clk)
  );

  // The byte being filled is kept in a shadow, so each write loads a whole
  // byte behind one enable.
  always_comb begin
    log_shadow_next = log_shadow;
    log_shadow_next[log_write_index[2:0]] = write_gap;
  end

  always_ff @(posedge log_clk) begin
    if (rst)
      log_write_index <= 10'd0;
    else if (write_valid)
      log_write_index <= log_write_index == LOG_LAST ? 10'd0 : log_write_index + 10'd1;
  end

  always_ff @(posedge log_clk) begin
    if (write_valid)
      log_shadow <= log_shadow_next;
  end

  for (genvar b = 0; b < LOG_BYTES; b++) begin : g_log
    always_ff @(posedge log_clk) begin
      if (write_valid && log_write_index[9:3] == b)
        log_bytes[b] <= log_shadow_next;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_count != 3'd0) begin
      log_read_byte   <= log_bytes[log_read_index[9:3]];
      log_read_select <= log_read_index[2:0];
      log_read_gap    <= log_read_byte[log_read_select];
    end
  end

  // ===========================================================================
  // Burst queue
  // ===========================================================================

  logic [15:0] burst_time  [4];
  logic        burst_rate  [4];
  logic [9:0]  burst_index [4];
  logic [1:0]  burst_write_pointer;
  logic [1:0]  burst_read_pointer;
  logic [1:0]  burst_second_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_write_pointer <= 2'd0;
      burst_read_pointer  <= 2'd0;
      burst_count         <= 3'd0;
    end else begin
      if (new_burst)
        burst_write_pointer <= burst_write_pointer + 2'd1;
      if (burst_pop)
        burst_read_pointer <= burst_read_pointer + 2'd1;
      if (new_burst & ~burst_pop)
        burst_count <= burst_count + 3'd1;
      else if (burst_pop & ~new_burst)
        burst_count <= burst_count - 3'd1;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_burst
    always_ff @(posedge clk) begin
      if (new_burst && burst_write_pointer == e) begin
        burst_time[e]  <= time_now;
        burst_rate[e]  <= setting_rate_half;
        burst_index[e] <= log_write_index;
      end
    end
  end

  assign burst_second_pointer = burst_read_pointer + 2'd1;
  assign burst_head_time      = burst_time[burst_read_pointer];
  assign burst_head_rate_half = burst_rate[burst_read_pointer];
  assign burst_next_index     = burst_index[burst_second_pointer];

  // Time base for burst start times, stopped while nothing is in flight
  always_ff @(posedge clk) begin
    if (rst)
      time_now <= 16'd0;
    else if (valid_q | burst_count != 3'd0)
      time_now <= time_now + 16'd1;
  end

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
      assert (!(staging_read && write_valid));
      assert (!(trigger && descriptor_valid && !descriptor_take));
      assert (!(new_burst && burst_count == 3'd4));
    end
  end

endmodule
