// -----------------------------------------------------------------------------
// sic_output.sv  Output drain, output ring and cadence replay
// -----------------------------------------------------------------------------

module sic_output (
  input  logic        clk,
  input  logic        rst,

  // cadence log and burst queue
  input  logic [15:0] time_now,
  input  logic [2:0]  burst_count,
  input  logic [15:0] burst_head_time,
  input  logic        burst_head_rate_half,
  input  logic [9:0]  burst_next_index,
  output logic        burst_pop,
  input  logic [9:0]  log_write_index,
  output logic [9:0]  log_read_index,
  input  logic        log_read_gap,

  // drain of the workspace
  input  logic        drain_start,
  input  logic [7:0]  drain_base,
  input  logic [8:0]  drain_count,
  output logic        drain_done,
  output logic        drain_read,
  output logic [7:0]  drain_read_pair,
  input  logic [63:0] drain_data,

  // cleaned sample port
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  output logic        busy
);

  // An issue at cycle p puts the sample on out_valid in cycle p + 9, which
  // must be cycle t + L - 1 for a sample taken in cycle t.
  localparam int          ISSUE_LEAD = 10;
  localparam logic [15:0] DUE_FULL   = 16'(383 * 17 + 5440 - ISSUE_LEAD);
  localparam logic [15:0] DUE_HALF   = 16'(383 * 33 + 5440 - ISSUE_LEAD);
  localparam logic [9:0]  LOG_LAST   = 10'd767;

  // ===========================================================================
  // Streamer
  // ===========================================================================

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_WAIT,
    STREAM_RUN
  } stream_t;

  stream_t     stream_state;
  logic [15:0] due_time;
  logic [5:0]  countdown;
  logic [8:0]  sample_address;
  logic        issue;
  logic        more;
  logic [7:0]  issue_pipe;
  logic [7:0]  stream_word;
  logic        stream_half;
  logic [5:0]  period_less_one;

  assign issue = (stream_state == STREAM_WAIT & time_now == due_time)
               | (stream_state == STREAM_RUN & countdown == 6'd0);

  // the burst goes on if the next log entry is written and starts no burst
  assign more = log_read_index != log_write_index
              & ~(burst_count[2:1] != 2'd0 & burst_next_index == log_read_index);

  assign burst_pop = issue & ~more;

  assign period_less_one = burst_head_rate_half ? 6'd31 : 6'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_state   <= STREAM_IDLE;
      sample_address <= 9'd0;
      log_read_index <= 10'd1;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (burst_count != 3'd0)
            stream_state <= STREAM_WAIT;
        end

        default: begin
          if (issue) begin
            log_read_index <= log_read_index == LOG_LAST ? 10'd0 : log_read_index + 10'd1;
            if (more) begin
              stream_state   <= STREAM_RUN;
              sample_address <= sample_address + 9'd1;
            end else begin
              stream_state   <= STREAM_IDLE;
              sample_address <= sample_address + (sample_address[0] ? 9'd1 : 9'd2);
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stream_state == STREAM_IDLE)
      due_time <= burst_head_time + (burst_head_rate_half ? DUE_HALF : DUE_FULL);
  end

  always_ff @(posedge clk) begin
    if (issue & more)
      countdown <= period_less_one + {5'd0, log_read_gap};
    else if (stream_state == STREAM_RUN)
      countdown <= countdown - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stream_word <= sample_address[8:1];
      stream_half <= sample_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      issue_pipe <= 8'd0;
    else
      issue_pipe <= {issue_pipe[6:0], issue};
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  logic       drain_active;
  logic [7:0] drain_words;
  logic [7:0] drain_issued;
  logic [7:0] drain_written;
  logic       drain_issue;
  logic       reserve;
  logic [2:0] drain_pipe;
  logic       write_valid;
  logic [63:0] write_data;
  logic       write_last;

  // An even sample read is due on the port five cycles after issue_pipe[0];
  // a drain read held back now would have written in that same cycle.
  assign reserve     = issue_pipe[0] & ~stream_half;
  assign drain_issue = drain_active & drain_issued != drain_words & ~reserve;
  assign write_last  = write_valid & drain_written == drain_words - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_read   <= 1'b0;
      drain_pipe   <= 3'd0;
      write_valid  <= 1'b0;
      drain_done   <= 1'b0;
    end else begin
      if (drain_start)
        drain_active <= 1'b1;
      else if (write_last)
        drain_active <= 1'b0;
      drain_read  <= drain_issue;
      drain_pipe  <= {drain_pipe[1:0], drain_read};
      write_valid <= drain_pipe[2];
      drain_done  <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_words   <= drain_count[8:1] + {7'd0, drain_count[0]};
      drain_issued  <= 8'd0;
      drain_written <= 8'd0;
    end else begin
      if (drain_issue)
        drain_issued <= drain_issued + 8'd1;
      if (write_valid)
        drain_written <= drain_written + 8'd1;
    end
  end

  // time positions 128 onwards are pairs 64 onwards
  always_ff @(posedge clk) begin
    if (drain_issue)
      drain_read_pair <= drain_issued + 8'd64;
  end

  always_ff @(posedge clk) begin
    if (drain_pipe[2])
      write_data <= drain_data;
  end

  // ===========================================================================
  // Output RAM
  // ===========================================================================

  logic        ram_read;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;
  logic [63:0] word;

  assign ram_read    = issue_pipe[5] & ~stream_half;
  assign ram_enable  = ram_read | write_valid;
  assign ram_address = ram_read ? stream_word : drain_base + drain_written;

  sic_ram_256x64 u_output_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (issue_pipe[6] & ~stream_half)
      word <= ram_read_data;
  end

  // ===========================================================================
  // Sample port
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= issue_pipe[7];
  end

  always_ff @(posedge clk) begin
    if (issue_pipe[7]) begin
      out_i <= stream_half ? word[31:16] : word[63:48];
      out_q <= stream_half ? word[15:0]  : word[47:32];
    end
  end

  assign busy = stream_state != STREAM_IDLE | issue_pipe != 8'd0 | out_valid
              | drain_active | drain_read | drain_pipe != 3'd0 | write_valid | drain_done;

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
      assert (!(ram_read && write_valid));
      assert (!(drain_start && drain_active));
    end
  end

endmodule
