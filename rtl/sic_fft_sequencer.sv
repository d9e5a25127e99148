// -----------------------------------------------------------------------------
// sic_fft_sequencer.sv  Pass and butterfly issue for both transforms
// -----------------------------------------------------------------------------

module sic_fft_sequencer (
  input  logic            clk,
  input  logic            rst,
  input  logic            forward_start,
  input  logic [8:0]      forward_mask,
  output logic            forward_done,
  input  logic            inverse_start,
  input  logic [8:0]      inverse_mask,
  output logic            inverse_done,
  input  logic            staging_busy,
  output logic            staging_read,
  output logic [7:0]      staging_position,
  output logic            busy,
  output logic            inverse,
  output logic [3:0]      read_valid,
  output logic [3:0][1:0] read_bank,
  output logic [3:0][6:0] read_row,
  output logic [6:0]      lane_valid,
  output logic            lane_halve,
  output logic [7:0]      twiddle_index_first,
  output logic [7:0]      twiddle_index_second,
  output logic [3:0]      write_valid,
  output logic [3:0][1:0] write_bank,
  output logic [3:0][6:0] write_row
);

  // ===========================================================================
  // Butterfly counters
  // ===========================================================================

  logic       issuing;
  logic [3:0] pass;
  logic [7:0] count;
  logic       done;
  logic       start;
  logic       load;
  logic       fire;
  logic       pass_end;

  assign start    = (forward_start | inverse_start) & (~busy | done);
  assign pass_end = inverse ? (count[6:0] == 7'd127) : (count == 8'd255);

  // Phase state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      inverse <= 1'b0;
    end else if (start) begin
      busy    <= 1'b1;
      issuing <= 1'b1;
      inverse <= inverse_start;
    end else begin
      if (load && pass_end && pass == 4'd8) begin
        issuing <= 1'b0;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass  <= 4'd0;
      count <= 8'd0;
    end else if (start) begin
      pass  <= 4'd0;
      count <= 8'd0;
    end else if (load) begin
      if (pass_end) begin
        pass  <= (pass == 4'd8) ? 4'd0 : pass + 4'd1;
        count <= 8'd0;
      end else begin
        count <= count + 8'd1;
      end
    end
  end

  // ===========================================================================
  // Issue register
  // ===========================================================================

  // Holds the next butterfly with its banks and rows already worked out. In
  // the first forward pass it waits while the staging port is busy.
  logic [3:0][8:0] next_address;
  logic [3:0][1:0] next_bank;
  logic [3:0][6:0] next_row;
  logic            held;
  logic            held_staging;
  logic [3:0]      held_pass;
  logic [7:0]      held_count;
  logic [3:0][1:0] held_bank;
  logic [3:0][6:0] held_row;

  sic_butterfly_address u_read_address (
    .inverse (inverse),
    .pass    (pass),
    .count   (count),
    .address (next_address)
  );

  for (genvar k = 0; k < 4; k++) begin : g_read_map
    sic_bank_map u_map (
      .address (next_address[k]),
      .bank    (next_bank[k]),
      .row     (next_row[k])
    );
  end

  assign fire = held & ~(held_staging & staging_busy);
  assign load = issuing & (fire | ~held);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= load | (held & ~fire);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_staging <= 1'b0;
      held_pass    <= 4'd0;
      held_count   <= 8'd0;
    end else if (load) begin
      held_staging <= ~inverse & (pass == 4'd0);
      held_pass    <= pass;
      held_count   <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_bank <= next_bank;
      held_row  <= next_row;
    end
  end

  // Staging port, first forward pass only
  assign staging_read     = fire & held_staging;
  assign staging_position = held_count;

  // Workspace reads
  assign read_bank = held_bank;
  assign read_row  = held_row;

  always_comb begin
    if (!fire || held_staging) begin
      read_valid = 4'b0000;
    end else if (inverse) begin
      read_valid = 4'b1111;
    end else begin
      read_valid = 4'b0011;
    end
  end

  // ===========================================================================
  // Butterfly tags along the lane pipeline
  // ===========================================================================

  logic [11:1] stage_valid;
  logic [3:0]  stage_pass  [1:9];
  logic [7:0]  stage_count [1:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], fire};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      stage_pass[1]  <= held_pass;
      stage_count[1] <= held_count;
    end
    for (int k = 2; k <= 9; k++) begin
      if (stage_valid[k - 1]) begin
        stage_pass[k]  <= stage_pass[k - 1];
        stage_count[k] <= stage_count[k - 1];
      end
    end
  end

  // ===========================================================================
  // Twiddle indexes, registered ahead of the ROM lookup
  // ===========================================================================

  logic [7:0] first_butterfly;
  logic [7:0] second_butterfly;
  logic [3:0] twiddle_shift;

  // Same butterfly numbering as the address generator
  always_comb begin
    if (!inverse) begin
      first_butterfly  = stage_count[2];
      second_butterfly = stage_count[2];
      twiddle_shift    = stage_pass[2];
    end else if (stage_pass[2] == 4'd8) begin
      first_butterfly  = {1'b0, stage_count[2][6:0]};
      second_butterfly = {1'b1, stage_count[2][6:0]};
      twiddle_shift    = 4'd0;
    end else begin
      first_butterfly  = {stage_count[2][6:0], 1'b0};
      second_butterfly = {stage_count[2][6:0], 1'b1};
      twiddle_shift    = 4'd8 - stage_pass[2];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      twiddle_index_first <= first_butterfly << twiddle_shift;
    end
    if (stage_valid[2] && inverse) begin
      twiddle_index_second <= second_butterfly << twiddle_shift;
    end
  end

  // ===========================================================================
  // Lane control
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      lane_halve <= inverse ? inverse_mask[stage_pass[8]] : forward_mask[stage_pass[8]];
    end
  end

  assign lane_valid = stage_valid[9:3];

  // ===========================================================================
  // Write-back and completion
  // ===========================================================================

  logic [3:0][8:0] result_address;
  logic [3:0][1:0] result_bank;
  logic [3:0][6:0] result_row;
  logic            last_write;
  logic            last_written;

  sic_butterfly_address u_write_address (
    .inverse (inverse),
    .pass    (stage_pass[9]),
    .count   (stage_count[9]),
    .address (result_address)
  );

  for (genvar k = 0; k < 4; k++) begin : g_write_map
    sic_bank_map u_map (
      .address (result_address[k]),
      .bank    (result_bank[k]),
      .row     (result_row[k])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      write_bank <= result_bank;
      write_row  <= result_row;
      last_write <= (stage_pass[9] == 4'd8) && (inverse ? stage_count[9][6:0] == 7'd127 : stage_count[9] == 8'd255);
    end
  end

  always_comb begin
    if (!stage_valid[10]) begin
      write_valid = 4'b0000;
    end else if (inverse) begin
      write_valid = 4'b1111;
    end else begin
      write_valid = 4'b0011;
    end
  end

  // The last bank write happens at the end of stage 11, done follows it
  always_ff @(posedge clk) begin
    if (rst) begin
      last_written <= 1'b0;
      done         <= 1'b0;
    end else begin
      last_written <= stage_valid[10] & last_write;
      done         <= last_written;
    end
  end

  assign forward_done = done & ~inverse;
  assign inverse_done = done & inverse;

endmodule
