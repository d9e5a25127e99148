// -----------------------------------------------------------------------------
// sic_pair_engine.sv  Pair subsystem: per-bin engine, solver and tables
// -----------------------------------------------------------------------------

module sic_pair_engine #(
  parameter int MULTIPLIERS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        clear_start,
  output logic        clear_done,
  input  logic        bins_start,
  input  logic [2:0]  forget_shift,
  output logic        bins_done,
  output logic        pair_read,
  output logic [7:0]  pair_read_slot,
  input  logic [63:0] pair_data_k,
  input  logic [63:0] pair_data_m,
  output logic        pair_write,
  output logic [7:0]  pair_write_slot,
  output logic [31:0] pair_write_k,
  output logic [31:0] pair_write_m,
  input  logic        solve_start,
  input  logic [19:0] solve_loading,
  input  logic [2:0]  solve_floor_shift,
  input  logic        solve_batch_half,
  output logic        solve_busy,
  output logic        solve_done,
  output logic [7:0]  solve_pointer,
  output logic [15:0] solve_batches
);

  // ===========================================================================
  // Table clear
  // ===========================================================================

  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && clear_address == 8'd255;
      if (clear_start)
        clearing <= 1'b1;
      else if (clear_address == 8'd255)
        clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start)
      clear_address <= '0;
    else if (clearing)
      clear_address <= clear_address + 8'd1;
  end

  // ===========================================================================
  // Per-bin engine and solver
  // ===========================================================================

  logic         bins_covariance_read;
  logic         bins_covariance_write;
  logic [7:0]   bins_covariance_address;
  logic [255:0] bins_covariance_data;
  logic         bins_weight_read;
  logic [7:0]   bins_weight_address;
  logic         solver_covariance_read;
  logic [7:0]   solver_covariance_address;
  logic         solver_weight_write;
  logic [7:0]   solver_weight_address;
  logic [127:0] solver_weight_data;
  logic [255:0] covariance_word;
  logic [127:0] weight_read_data;

  sic_bins #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_bins (
    .clk                   (clk),
    .rst                   (rst),
    .start                 (bins_start),
    .forget_shift          (forget_shift),
    .done                  (bins_done),
    .pair_read             (pair_read),
    .pair_read_slot        (pair_read_slot),
    .pair_data_k           (pair_data_k),
    .pair_data_m           (pair_data_m),
    .pair_write            (pair_write),
    .pair_write_slot       (pair_write_slot),
    .pair_write_k          (pair_write_k),
    .pair_write_m          (pair_write_m),
    .covariance_read       (bins_covariance_read),
    .covariance_write      (bins_covariance_write),
    .covariance_address    (bins_covariance_address),
    .covariance_write_data (bins_covariance_data),
    .covariance_word       (covariance_word),
    .weight_read           (bins_weight_read),
    .weight_address        (bins_weight_address),
    .weight_read_data      (weight_read_data)
  );

  sic_solver u_solver (
    .clk                (clk),
    .rst                (rst),
    .clear              (clear_start),
    .start              (solve_start),
    .loading            (solve_loading),
    .floor_shift        (solve_floor_shift),
    .batch_half         (solve_batch_half),
    .busy               (solve_busy),
    .done               (solve_done),
    .pointer            (solve_pointer),
    .batches            (solve_batches),
    .covariance_read    (solver_covariance_read),
    .covariance_address (solver_covariance_address),
    .covariance_word    (covariance_word),
    .weight_write       (solver_weight_write),
    .weight_address     (solver_weight_address),
    .weight_write_data  (solver_weight_data)
  );

  // ===========================================================================
  // Covariance tables
  // ===========================================================================

  // The sequencer never overlaps clear, per-bin phase and batch, so each port
  // has one user at a time and the requests are simply merged.
  logic         covariance_enable;
  logic         covariance_write;
  logic [7:0]   covariance_address;
  logic [255:0] covariance_data;
  logic [255:0] covariance_read_data;
  logic         covariance_pending;

  assign covariance_enable  = clearing || bins_covariance_read || bins_covariance_write
                              || solver_covariance_read;
  assign covariance_write   = clearing || bins_covariance_write;
  assign covariance_address = clearing ? clear_address
                              : (solve_busy ? solver_covariance_address : bins_covariance_address);
  assign covariance_data    = clearing ? '0 : bins_covariance_data;

  sic_ram_256x128 u_covariance_high (
    .clk        (clk),
    .enable     (covariance_enable),
    .write      (covariance_write),
    .address    (covariance_address),
    .write_data (covariance_data[255:128]),
    .read_data  (covariance_read_data[255:128])
  );

  sic_ram_256x128 u_covariance_low (
    .clk        (clk),
    .enable     (covariance_enable),
    .write      (covariance_write),
    .address    (covariance_address),
    .write_data (covariance_data[127:0]),
    .read_data  (covariance_read_data[127:0])
  );

  always_ff @(posedge clk) begin
    if (rst)
      covariance_pending <= 1'b0;
    else
      covariance_pending <= covariance_enable && !covariance_write;
  end

  always_ff @(posedge clk) begin
    if (covariance_pending)
      covariance_word <= covariance_read_data;
  end

  // ===========================================================================
  // Weight table
  // ===========================================================================

  logic         weight_enable;
  logic         weight_write;
  logic [7:0]   weight_address;
  logic [127:0] weight_data;

  assign weight_enable  = clearing || bins_weight_read || solver_weight_write;
  assign weight_write   = clearing || solver_weight_write;
  assign weight_address = clearing ? clear_address
                          : (solve_busy ? solver_weight_address : bins_weight_address);
  assign weight_data    = clearing ? '0 : solver_weight_data;

  sic_ram_256x128 u_weights (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_data),
    .read_data  (weight_read_data)
  );

endmodule
