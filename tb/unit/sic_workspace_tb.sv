// -----------------------------------------------------------------------------
// sic_workspace_tb.sv  Unit testbench of the workspace crossbars
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sic_workspace_tb;

  localparam int CYCLES   = 200000;
  localparam int LATENCY  = 3;
  localparam int WATCHDOG = 1000000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [3:0]       read_valid = '0;
  logic [3:0][1:0]  read_bank = '0;
  logic [3:0][6:0]  read_row = '0;
  logic             staging_load = 1'b0;
  logic [63:0]      staging_data_low = '0;
  logic [63:0]      staging_data_high = '0;
  logic [3:0][63:0] read_data;
  logic [3:0]       write_valid = '0;
  logic [3:0][1:0]  write_bank = '0;
  logic [3:0][6:0]  write_row = '0;
  logic [3:0][63:0] write_data = '0;
  logic             write_full = 1'b0;
  logic [3:0]       bank_read_enable;
  logic [3:0][6:0]  bank_read_row;
  logic [3:0][63:0] bank_read_data;
  logic [3:0]       bank_write_enable;
  logic [3:0][6:0]  bank_write_row;
  logic [3:0][63:0] bank_write_mask;
  logic [3:0][63:0] bank_write_data;

  sic_workspace u_dut (.*);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sic_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_row[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_row[b]),
      .write_mask    (bank_write_mask[b]),
      .write_data    (bank_write_data[b])
    );
  end

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // ===========================================================================
  // Reference banks and expected read data
  // ===========================================================================

  logic [63:0] banks [4][128];
  logic [3:0]  expected_valid [8];
  logic        expected_staging [8];
  logic [63:0] expected_word [8][4];
  logic        checking = 1'b0;
  int          words_checked = 0;
  int          staging_checked = 0;
  logic [63:0] staging_low_sent [8];
  logic [63:0] staging_high_sent [8];

  // staging words as they were driven, kept by request cycle
  always @(posedge clk) begin
    staging_low_sent[(cycle + 6) % 8]  <= staging_data_low;
    staging_high_sent[(cycle + 6) % 8] <= staging_data_high;
  end

  // Requests of cycle t are answered in cycle t + 3. A read sees every write
  // requested before its own cycle.
  always @(posedge clk) begin
    int slot;
    int past;
    slot = cycle % 8;
    past = (cycle + 8 - LATENCY) % 8;
    cycle <= cycle + 1;

    expected_valid[slot]   <= rst ? 4'b0000 : read_valid;
    expected_staging[slot] <= !rst && staging_load;
    for (int k = 0; k < 4; k++)
      expected_word[slot][k] <= banks[read_bank[k]][read_row[k]];

    // new staging words every cycle, so that a load in the wrong cycle shows
    staging_data_low  <= random_word();
    staging_data_high <= random_word();

    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        if (write_valid[k]) begin
          banks[write_bank[k]][write_row[k]][63:32] = write_data[k][63:32];
          if (write_full)
            banks[write_bank[k]][write_row[k]][31:0] = write_data[k][31:0];
        end
      end
    end

    if (checking) begin
      for (int k = 0; k < 4; k++) begin
        if (expected_valid[past][k]) begin
          words_checked++;
          if (read_data[k] !== expected_word[past][k])
            fail($sformatf("lane %0d read %016h, expected %016h", k, read_data[k],
                           expected_word[past][k]));
        end
      end
      if (expected_staging[past]) begin
        staging_checked++;
        if (read_data[0] !== staging_low_sent[past] || read_data[1] !== staging_high_sent[past])
          fail($sformatf("staging read %016h %016h, expected %016h %016h", read_data[0],
                         read_data[1], staging_low_sent[past], staging_high_sent[past]));
      end
    end
  end

  // ===========================================================================
  // Load rules
  // ===========================================================================

  // A change seen at an edge means a load at the edge before, which needs a
  // macro read or staging request for the data registers, a registered write
  // for the write port and a registered read for the read row.
  logic [3:0][63:0] data_before;
  logic [3:0][63:0] mask_before;
  logic [3:0][70:0] write_port_before;
  logic [3:0][6:0]  read_row_before;
  logic [3:0][1:0]  enable_history;
  logic [2:0]       staging_history = '0;
  int               data_loads = 0;
  int               mask_changes = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst && checking) begin
        if (u_dut.bank_data[b] !== data_before[b]) begin
          data_loads++;
          if (!(enable_history[b][1] || (b < 2 && staging_history[2])))
            fail($sformatf("bank %0d data register loaded without a read", b));
        end
        if (bank_write_mask[b] !== mask_before[b]) begin
          mask_changes++;
          if (!bank_write_enable[b])
            fail($sformatf("bank %0d write mask changed without a write", b));
        end
        if ({bank_write_row[b], bank_write_data[b]} !== write_port_before[b] && !bank_write_enable[b])
          fail($sformatf("bank %0d write row or data changed without a write", b));
        if (bank_read_row[b] !== read_row_before[b] && !bank_read_enable[b])
          fail($sformatf("bank %0d read row changed without a read", b));
      end
      data_before[b]       <= u_dut.bank_data[b];
      mask_before[b]       <= bank_write_mask[b];
      write_port_before[b] <= {bank_write_row[b], bank_write_data[b]};
      read_row_before[b]   <= bank_read_row[b];
      enable_history[b]    <= {enable_history[b][0], bank_read_enable[b]};
    end
    staging_history <= {staging_history[1:0], staging_load};
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Picks up to four lanes on distinct banks
  task automatic pick_lanes(input int percent, output logic [3:0] valid, output logic [3:0][1:0] bank);
    logic [3:0] used;
    used = '0;
    valid = '0;
    for (int k = 0; k < 4; k++) begin
      bank[k] = 2'($urandom);
      if (($urandom % 100) < percent && !used[bank[k]]) begin
        valid[k] = 1'b1;
        used[bank[k]] = 1'b1;
      end
    end
  endtask

  // Modes: 0 idle, 1 forward (X half written), 2 per-bin, 3 inverse, 4 staging
  int mode = 0;

  task automatic drive_cycle();
    logic [3:0]      valid;
    logic [3:0][1:0] bank;
    logic [3:0][6:0] row;
    logic [3:0]      write;
    logic [3:0][1:0] target;
    logic [3:0][6:0] target_row;
    for (int k = 0; k < 4; k++) begin
      row[k]        = 7'($urandom);
      target_row[k] = 7'($urandom);
    end
    pick_lanes(mode == 0 ? 0 : 60, valid, bank);
    pick_lanes(mode == 0 || mode == 4 ? 0 : 40, write, target);

    // a bank is never read and written at one row in one cycle
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        if (valid[k] && write[j] && bank[k] == target[j] && row[k] == target_row[j])
          write[j] = 1'b0;

    staging_load <= mode == 4 && ($urandom % 100) < 40;
    read_valid   <= (mode == 4) ? 4'b0000 : valid;
    read_bank    <= bank;
    read_row     <= row;
    write_valid  <= write;
    write_bank   <= target;
    write_row    <= target_row;
    for (int k = 0; k < 4; k++)
      write_data[k] <= random_word();
    write_full <= mode == 1;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // fill every row of every bank with both halves
    for (int r = 0; r < 128; r++) begin
      write_valid <= 4'b1111;
      write_full  <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        write_bank[k] <= 2'(k);
        write_row[k]  <= 7'(r);
        write_data[k] <= random_word();
      end
      @(posedge clk);
    end
    write_valid <= '0;
    write_full  <= 1'b0;
    repeat (4) @(posedge clk);
    checking <= 1'b1;

    for (int n = 0; n < CYCLES; n++) begin
      if (n % 97 == 0)
        mode = $urandom % 5;
      drive_cycle();
      @(posedge clk);
    end
    read_valid   <= '0;
    write_valid  <= '0;
    staging_load <= 1'b0;
    repeat (8) @(posedge clk);

    if (words_checked == 0 || staging_checked == 0 || data_loads == 0 || mask_changes == 0)
      fail("a rule was never exercised");
    $display("checked %0d read words, %0d staging reads, %0d data loads, %0d mask changes",
             words_checked, staging_checked, data_loads, mask_changes);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("ERROR watchdog after %0d cycles", cycle);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
