// -----------------------------------------------------------------------------
// sic_workspace.sv  Workspace bank crossbars and port registers
// -----------------------------------------------------------------------------

module sic_workspace (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       read_valid,
  input  logic [3:0][1:0]  read_bank,
  input  logic [3:0][6:0]  read_row,
  input  logic             staging_load,
  input  logic [63:0]      staging_data_low,
  input  logic [63:0]      staging_data_high,
  output logic [3:0][63:0] read_data,
  input  logic [3:0]       write_valid,
  input  logic [3:0][1:0]  write_bank,
  input  logic [3:0][6:0]  write_row,
  input  logic [3:0][63:0] write_data,
  input  logic             write_full,
  output logic [3:0]       bank_read_enable,
  output logic [3:0][6:0]  bank_read_row,
  input  logic [3:0][63:0] bank_read_data,
  output logic [3:0]       bank_write_enable,
  output logic [3:0][6:0]  bank_write_row,
  output logic [3:0][63:0] bank_write_mask,
  output logic [3:0][63:0] bank_write_data
);

  // ===========================================================================
  // Read address crossbar
  // ===========================================================================

  logic [3:0]      read_hit [4];
  logic [3:0]      read_enable_next;
  logic [3:0][6:0] read_row_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_row_next[b] = 7'd0;
      for (int k = 0; k < 4; k++) begin
        read_hit[b][k]   = read_valid[k] & (read_bank[k] == b[1:0]);
        read_row_next[b] = read_row_next[b] | ({7{read_hit[b][k]}} & read_row[k]);
      end
      read_enable_next[b] = |read_hit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_enable <= 4'b0000;
    end else begin
      bank_read_enable <= read_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_enable_next[b]) begin
        bank_read_row[b] <= read_row_next[b];
      end
    end
  end

  // ===========================================================================
  // Read data path
  // ===========================================================================

  logic             read_active;
  logic [2:1]       active_stage;
  logic [2:1]       staging_stage;
  logic [3:0]       capture;
  logic [3:0][1:0]  port_bank_next;
  logic [3:0][1:0]  port_bank [1:3];
  logic [3:0][63:0] bank_data;

  assign read_active = (|read_valid) | staging_load;

  // Staging data takes the data registers of banks 0 and 1
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_bank_next[k] = staging_load ? k[1:0] : read_bank[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_stage  <= 2'b00;
      staging_stage <= 2'b00;
      capture       <= 4'b0000;
    end else begin
      active_stage  <= {active_stage[1], read_active};
      staging_stage <= {staging_stage[1], staging_load};
      capture       <= bank_read_enable;
    end
  end

  // Bank selection follows the data
  always_ff @(posedge clk) begin
    if (read_active) begin
      port_bank[1] <= port_bank_next;
    end
    if (active_stage[1]) begin
      port_bank[2] <= port_bank[1];
    end
    if (active_stage[2]) begin
      port_bank[3] <= port_bank[2];
    end
  end

  // Registered straight after the macro outputs
  always_ff @(posedge clk) begin
    if (capture[0] || staging_stage[2]) begin
      bank_data[0] <= staging_stage[2] ? staging_data_low : bank_read_data[0];
    end
    if (capture[1] || staging_stage[2]) begin
      bank_data[1] <= staging_stage[2] ? staging_data_high : bank_read_data[1];
    end
    if (capture[2]) begin
      bank_data[2] <= bank_read_data[2];
    end
    if (capture[3]) begin
      bank_data[3] <= bank_read_data[3];
    end
  end

  // Pairing crossbar
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_data[k] = bank_data[port_bank[3][k]];
    end
  end

  // ===========================================================================
  // Write crossbar
  // ===========================================================================

  logic [3:0]       write_hit [4];
  logic [3:0]       write_enable_next;
  logic [3:0][6:0]  write_row_next;
  logic [3:0][63:0] write_data_next;
  logic [3:0]       write_full_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_row_next[b]  = 7'd0;
      write_data_next[b] = 64'd0;
      for (int k = 0; k < 4; k++) begin
        write_hit[b][k]    = write_valid[k] & (write_bank[k] == b[1:0]);
        write_row_next[b]  = write_row_next[b] | ({7{write_hit[b][k]}} & write_row[k]);
        write_data_next[b] = write_data_next[b] | ({64{write_hit[b][k]}} & write_data[k]);
      end
      write_enable_next[b] = |write_hit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_enable <= 4'b0000;
    end else begin
      bank_write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_enable_next[b]) begin
        bank_write_row[b]  <= write_row_next[b];
        bank_write_data[b] <= write_data_next[b];
        write_full_bank[b] <= write_full;
      end
    end
  end

  // The Y half is always written, the X half only by the forward transform
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_mask[b] = {{32{1'b1}}, {32{write_full_bank[b]}}};
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Checked only once a reset has acted, since the state is random before it
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_applied <= 1'b1;
  end

  // Requests of one cycle never share a bank
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst || !reset_applied) (read_hit[b] & (read_hit[b] - 4'd1)) == 4'd0);
    assert property (@(posedge clk) disable iff (rst || !reset_applied) (write_hit[b] & (write_hit[b] - 4'd1)) == 4'd0);
  end

endmodule
