// -----------------------------------------------------------------------------
// sic_spectral.sv  Spectral engine with both transforms and workspace
// -----------------------------------------------------------------------------

module sic_spectral (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        forward_start,
  input  logic [8:0]  forward_mask,
  output logic        forward_done,
  input  logic        inverse_start,
  input  logic [8:0]  inverse_mask,
  output logic        inverse_done,
  input  logic [1:0]  workspace_owner,
  output logic        staging_read,
  output logic [7:0]  staging_position,
  input  logic        staging_busy,
  input  logic [63:0] staging_data_low,
  input  logic [63:0] staging_data_high,
  input  logic        pair_read,
  input  logic [7:0]  pair_read_slot,
  output logic [63:0] pair_data_k,
  output logic [63:0] pair_data_m,
  input  logic        pair_write,
  input  logic [7:0]  pair_write_slot,
  input  logic [31:0] pair_write_k,
  input  logic [31:0] pair_write_m,
  input  logic        drain_read,
  input  logic [7:0]  drain_read_pair,
  output logic [63:0] drain_data
);

  localparam logic [1:0] OWNER_PAIRS = 2'd1;
  localparam logic [1:0] OWNER_DRAIN = 2'd2;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic            transform_busy;
  logic            inverse;
  logic            staging_load;
  logic [3:0]      transform_read_valid;
  logic [3:0][1:0] transform_read_bank;
  logic [3:0][6:0] transform_read_row;
  logic [6:0]      lane_valid;
  logic            lane_halve;
  logic [7:0]      twiddle_index_first;
  logic [7:0]      twiddle_index_second;
  logic [3:0]      transform_write_valid;
  logic [3:0][1:0] transform_write_bank;
  logic [3:0][6:0] transform_write_row;

  sic_fft_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .forward_start        (forward_start),
    .forward_mask         (forward_mask),
    .forward_done         (forward_done),
    .inverse_start        (inverse_start),
    .inverse_mask         (inverse_mask),
    .inverse_done         (inverse_done),
    .staging_busy         (staging_busy),
    .staging_read         (staging_read),
    .staging_position     (staging_position),
    .busy                 (transform_busy),
    .inverse              (inverse),
    .read_valid           (transform_read_valid),
    .read_bank            (transform_read_bank),
    .read_row             (transform_read_row),
    .lane_valid           (lane_valid),
    .lane_halve           (lane_halve),
    .twiddle_index_first  (twiddle_index_first),
    .twiddle_index_second (twiddle_index_second),
    .write_valid          (transform_write_valid),
    .write_bank           (transform_write_bank),
    .write_row            (transform_write_row)
  );

  assign staging_load = staging_read;

  // ===========================================================================
  // Port addresses
  // ===========================================================================

  logic [1:0][8:0] pair_read_address;
  logic [1:0][8:0] pair_write_address;
  logic [1:0][8:0] drain_address;
  logic [1:0][1:0] pair_read_bank;
  logic [1:0][6:0] pair_read_row;
  logic [1:0][1:0] pair_write_bank;
  logic [1:0][6:0] pair_write_row;
  logic [1:0][1:0] drain_bank;
  logic [1:0][6:0] drain_row;

  sic_pair_map u_read_pair (
    .slot      (pair_read_slot),
    .address_k (pair_read_address[0]),
    .address_m (pair_read_address[1])
  );

  sic_pair_map u_write_pair (
    .slot      (pair_write_slot),
    .address_k (pair_write_address[0]),
    .address_m (pair_write_address[1])
  );

  assign drain_address[0] = {drain_read_pair, 1'b0};
  assign drain_address[1] = {drain_read_pair, 1'b1};

  for (genvar k = 0; k < 2; k++) begin : g_port_map
    sic_bank_map u_pair_read (
      .address (pair_read_address[k]),
      .bank    (pair_read_bank[k]),
      .row     (pair_read_row[k])
    );

    sic_bank_map u_pair_write (
      .address (pair_write_address[k]),
      .bank    (pair_write_bank[k]),
      .row     (pair_write_row[k])
    );

    sic_bank_map u_drain (
      .address (drain_address[k]),
      .bank    (drain_bank[k]),
      .row     (drain_row[k])
    );
  end

  // ===========================================================================
  // Workspace request selection
  // ===========================================================================

  // The transform holds the workspace from its start to its done pulse.
  // Otherwise the owner picks the per-bin port or the drain port.
  logic [3:0]       read_valid;
  logic [3:0][1:0]  read_bank;
  logic [3:0][6:0]  read_row;
  logic [3:0]       write_valid;
  logic [3:0][1:0]  write_bank;
  logic [3:0][6:0]  write_row;
  logic [3:0][63:0] write_data;
  logic             write_full;
  logic [3:0][63:0] read_data;
  logic [31:0]      result_a [2];
  logic [31:0]      result_b [2];

  always_comb begin
    if (transform_busy) begin
      read_valid = transform_read_valid;
      read_bank  = transform_read_bank;
      read_row   = transform_read_row;
    end else if (workspace_owner == OWNER_PAIRS) begin
      read_valid = {2'b00, pair_read, pair_read};
      read_bank  = {4'd0, pair_read_bank};
      read_row   = {14'd0, pair_read_row};
    end else if (workspace_owner == OWNER_DRAIN) begin
      read_valid = {2'b00, drain_read, drain_read};
      read_bank  = {4'd0, drain_bank};
      read_row   = {14'd0, drain_row};
    end else begin
      read_valid = 4'b0000;
      read_bank  = '0;
      read_row   = '0;
    end
  end

  // Per-bin writes mask the X half, so it keeps the lane data there
  always_comb begin
    if (transform_busy) begin
      write_valid   = transform_write_valid;
      write_bank    = transform_write_bank;
      write_row     = transform_write_row;
      write_full    = ~inverse;
      write_data[0] = {result_a[0], result_a[1]};
      write_data[1] = {result_b[0], result_b[1]};
    end else begin
      write_valid   = {2'b00, {2{pair_write && workspace_owner == OWNER_PAIRS}}};
      write_bank    = {4'd0, pair_write_bank};
      write_row     = {14'd0, pair_write_row};
      write_full    = 1'b0;
      write_data[0] = {pair_write_k, result_a[1]};
      write_data[1] = {pair_write_m, result_b[1]};
    end
    write_data[2] = {result_a[1], result_a[1]};
    write_data[3] = {result_b[1], result_b[1]};
  end

  // ===========================================================================
  // Workspace
  // ===========================================================================

  logic [3:0]       bank_read_enable;
  logic [3:0][6:0]  bank_read_row;
  logic [3:0][63:0] bank_read_data;
  logic [3:0]       bank_write_enable;
  logic [3:0][6:0]  bank_write_row;
  logic [3:0][63:0] bank_write_mask;
  logic [3:0][63:0] bank_write_data;

  sic_workspace u_workspace (
    .clk               (clk),
    .rst               (rst),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .staging_load      (staging_load),
    .staging_data_low  (staging_data_low),
    .staging_data_high (staging_data_high),
    .read_data         (read_data),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_data        (write_data),
    .write_full        (write_full),
    .bank_read_enable  (bank_read_enable),
    .bank_read_row     (bank_read_row),
    .bank_read_data    (bank_read_data),
    .bank_write_enable (bank_write_enable),
    .bank_write_row    (bank_write_row),
    .bank_write_mask   (bank_write_mask),
    .bank_write_data   (bank_write_data)
  );

  sic_regfile_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_row[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_row[0]),
    .write_mask    (bank_write_mask[0]),
    .write_data    (bank_write_data[0])
  );

  sic_regfile_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_row[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_row[1]),
    .write_mask    (bank_write_mask[1]),
    .write_data    (bank_write_data[1])
  );

  sic_regfile_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_row[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_row[2]),
    .write_mask    (bank_write_mask[2]),
    .write_data    (bank_write_data[2])
  );

  sic_regfile_128x64 u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_row[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_row[3]),
    .write_mask    (bank_write_mask[3]),
    .write_data    (bank_write_data[3])
  );

  // Per-bin and drain ports, three cycles after the request
  assign pair_data_k = read_data[0];
  assign pair_data_m = read_data[1];
  assign drain_data  = {read_data[0][63:32], read_data[1][63:32]};

  // ===========================================================================
  // Twiddle factors
  // ===========================================================================

  logic [15:0] rom_first_i;
  logic [15:0] rom_first_q;
  logic [15:0] rom_second_i;
  logic [15:0] rom_second_q;
  logic [15:0] twiddle_first_i;
  logic [15:0] twiddle_first_q;
  logic [15:0] twiddle_second_i;
  logic [15:0] twiddle_second_q;

  sic_twiddle_rom u_twiddle_first (
    .index     (twiddle_index_first),
    .twiddle_i (rom_first_i),
    .twiddle_q (rom_first_q)
  );

  // Idle during the forward transform, where both lanes share one butterfly
  sic_twiddle_rom u_twiddle_second (
    .index     (twiddle_index_second),
    .twiddle_i (rom_second_i),
    .twiddle_q (rom_second_q)
  );

  // Loaded with the lane operands
  always_ff @(posedge clk) begin
    if (lane_valid[0]) begin
      twiddle_first_i <= rom_first_i;
      twiddle_first_q <= rom_first_q;
    end
    if (lane_valid[0] && inverse) begin
      twiddle_second_i <= rom_second_i;
      twiddle_second_q <= rom_second_q;
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Forward: lane 0 takes the Y halves and lane 1 the X halves of one word
  // pair. Inverse: each lane takes the Y halves of its own word pair.
  sic_butterfly u_lane0 (
    .clk         (clk),
    .inverse     (inverse),
    .stage_valid (lane_valid),
    .halve       (lane_halve),
    .operand_a   (read_data[0][63:32]),
    .operand_b   (read_data[1][63:32]),
    .twiddle_i   (twiddle_first_i),
    .twiddle_q   (twiddle_first_q),
    .result_a    (result_a[0]),
    .result_b    (result_b[0])
  );

  sic_butterfly u_lane1 (
    .clk         (clk),
    .inverse     (inverse),
    .stage_valid (lane_valid),
    .halve       (lane_halve),
    .operand_a   (inverse ? read_data[2][63:32] : read_data[0][31:0]),
    .operand_b   (inverse ? read_data[3][63:32] : read_data[1][31:0]),
    .twiddle_i   (inverse ? twiddle_second_i : twiddle_first_i),
    .twiddle_q   (inverse ? twiddle_second_q : twiddle_first_q),
    .result_a    (result_a[1]),
    .result_b    (result_b[1])
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Checked only once a reset has acted, since the state is random before it
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_applied <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_applied) !(staging_read && staging_busy));
  assert property (@(posedge clk) disable iff (rst || !reset_applied) !(forward_start && inverse_start));

endmodule
