// -----------------------------------------------------------------------------
// hakodate_sic.sv  Self-interference canceller macro top
// -----------------------------------------------------------------------------

module hakodate_sic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // samples
  input  logic         in_valid,
  input  logic [15:0]  in_rx_i,
  input  logic [15:0]  in_rx_q,
  input  logic [15:0]  in_ref_i,
  input  logic [15:0]  in_ref_q,
  output logic         out_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,

  // downlink bus
  input  logic [159:0] dl_in,
  output logic [159:0] dl_out,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the flow
  assign scan_out = 16'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst;
  logic preset;
  logic status_reset;

  sic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (rst)
  );

  sic_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (preset)
  );

  // The APB reset taken into the core domain resets the core half of the
  // status transfer and holds off settings transfers
  sic_reset_sync u_status_reset_sync (
    .clk       (clk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (status_reset)
  );

  // ===========================================================================
  // Unit clock gates
  // ===========================================================================

  logic sequencer_enable;
  logic spectral_enable;
  logic pairs_enable;
  logic output_busy;
  logic sequencer_clk;
  logic spectral_clk;
  logic pairs_clk;
  logic output_clk;

  // settings and status
  logic        core_ready;
  logic        settings_loaded;
  logic        setting_rate_half;
  logic [2:0]  setting_forget_shift;
  logic [2:0]  setting_floor_shift;
  logic        setting_batch_half;
  logic [8:0]  setting_forward_mask;
  logic [8:0]  setting_inverse_mask;
  logic [19:0] setting_loading;
  logic        event_gap_short;
  logic        event_burst_early;
  logic [15:0] block_total;
  logic [12:0] block_longest;

  // memory clear
  logic        staging_clear_start;
  logic        staging_clear_done;
  logic        clear_start;
  logic        clear_done;

  // block descriptor
  logic        block_trigger;
  logic        descriptor_valid;
  logic        descriptor_take;
  logic [8:0]  descriptor_base;
  logic        descriptor_history;
  logic [8:0]  descriptor_count;
  logic        descriptor_rate_half;
  logic [8:0]  descriptor_forward_mask;
  logic [8:0]  descriptor_inverse_mask;
  logic [2:0]  descriptor_forget_shift;
  logic [19:0] descriptor_loading;
  logic [2:0]  descriptor_floor_shift;
  logic        descriptor_batch_half;
  logic [8:0]  active_base;
  logic        active_history;
  logic [8:0]  active_count;

  // spectral control and staging
  logic        forward_start;
  logic [8:0]  forward_mask;
  logic        forward_done;
  logic        inverse_start;
  logic [8:0]  inverse_mask;
  logic        inverse_done;
  logic [1:0]  workspace_owner;
  logic        staging_read;
  logic [7:0]  staging_position;
  logic        staging_busy;
  logic [63:0] staging_data_low;
  logic [63:0] staging_data_high;

  // per-bin pair port
  logic        pair_read;
  logic [7:0]  pair_read_slot;
  logic [63:0] pair_data_k;
  logic [63:0] pair_data_m;
  logic        pair_write;
  logic [7:0]  pair_write_slot;
  logic [31:0] pair_write_k;
  logic [31:0] pair_write_m;

  // pair engine control
  logic        bins_start;
  logic [2:0]  forget_shift;
  logic        bins_done;
  logic        solve_start;
  logic [19:0] solve_loading;
  logic [2:0]  solve_floor_shift;
  logic        solve_batch_half;
  logic        solve_busy;
  logic        solve_done;
  logic [7:0]  solve_pointer;
  logic [15:0] solve_batches;

  // drain and cadence replay
  logic        drain_start;
  logic [7:0]  drain_base;
  logic [8:0]  drain_count;
  logic        drain_done;
  logic        drain_read;
  logic [7:0]  drain_read_pair;
  logic [63:0] drain_data;
  logic [15:0] time_now;
  logic [2:0]  burst_count;
  logic [15:0] burst_head_time;
  logic        burst_head_rate_half;
  logic [9:0]  burst_next_index;
  logic        burst_pop;
  logic [9:0]  log_write_index;
  logic [9:0]  log_read_index;
  logic        log_read_gap;

  // The reset is ORed into every enable so that flops behind a closed gate
  // are reset too.
  sic_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable | rst),
    .test_enable (scan_mode),
    .gated_clk   (sequencer_clk)
  );

  sic_clock_gate u_spectral_gate (
    .clk         (clk),
    .enable      (spectral_enable | rst),
    .test_enable (scan_mode),
    .gated_clk   (spectral_clk)
  );

  sic_clock_gate u_pairs_gate (
    .clk         (clk),
    .enable      (pairs_enable | rst),
    .test_enable (scan_mode),
    .gated_clk   (pairs_clk)
  );

  sic_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_busy | drain_start | burst_count != 3'd0 | rst),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  // ===========================================================================
  // Units
  // ===========================================================================

  sic_input u_input (
    .clk                     (clk),
    .rst                     (rst),
    .scan_mode               (scan_mode),
    .in_valid                (in_valid),
    .in_rx_i                 (in_rx_i),
    .in_rx_q                 (in_rx_q),
    .in_ref_i                (in_ref_i),
    .in_ref_q                (in_ref_q),
    .core_ready              (core_ready),
    .setting_rate_half       (setting_rate_half),
    .setting_forward_mask    (setting_forward_mask),
    .setting_inverse_mask    (setting_inverse_mask),
    .setting_forget_shift    (setting_forget_shift),
    .setting_loading         (setting_loading),
    .setting_floor_shift     (setting_floor_shift),
    .setting_batch_half      (setting_batch_half),
    .staging_clear_start     (staging_clear_start),
    .staging_clear_done      (staging_clear_done),
    .block_trigger           (block_trigger),
    .descriptor_valid        (descriptor_valid),
    .descriptor_take         (descriptor_take),
    .descriptor_base         (descriptor_base),
    .descriptor_history      (descriptor_history),
    .descriptor_count        (descriptor_count),
    .descriptor_rate_half    (descriptor_rate_half),
    .descriptor_forward_mask (descriptor_forward_mask),
    .descriptor_inverse_mask (descriptor_inverse_mask),
    .descriptor_forget_shift (descriptor_forget_shift),
    .descriptor_loading      (descriptor_loading),
    .descriptor_floor_shift  (descriptor_floor_shift),
    .descriptor_batch_half   (descriptor_batch_half),
    .active_base             (active_base),
    .active_history          (active_history),
    .active_count            (active_count),
    .staging_read            (staging_read),
    .staging_position        (staging_position),
    .staging_busy            (staging_busy),
    .staging_data_low        (staging_data_low),
    .staging_data_high       (staging_data_high),
    .event_gap_short         (event_gap_short),
    .event_burst_early       (event_burst_early),
    .time_now                (time_now),
    .burst_count             (burst_count),
    .burst_head_time         (burst_head_time),
    .burst_head_rate_half    (burst_head_rate_half),
    .burst_next_index        (burst_next_index),
    .burst_pop               (burst_pop),
    .log_write_index         (log_write_index),
    .log_read_index          (log_read_index),
    .log_read_gap            (log_read_gap)
  );

  sic_sequencer u_sequencer (
    .clk                     (sequencer_clk),
    .rst                     (rst),
    .settings_loaded         (settings_loaded),
    .core_ready              (core_ready),
    .staging_clear_start     (staging_clear_start),
    .staging_clear_done      (staging_clear_done),
    .clear_start             (clear_start),
    .clear_done              (clear_done),
    .block_trigger           (block_trigger),
    .descriptor_valid        (descriptor_valid),
    .descriptor_take         (descriptor_take),
    .descriptor_base         (descriptor_base),
    .descriptor_history      (descriptor_history),
    .descriptor_count        (descriptor_count),
    .descriptor_rate_half    (descriptor_rate_half),
    .descriptor_forward_mask (descriptor_forward_mask),
    .descriptor_inverse_mask (descriptor_inverse_mask),
    .descriptor_forget_shift (descriptor_forget_shift),
    .descriptor_loading      (descriptor_loading),
    .descriptor_floor_shift  (descriptor_floor_shift),
    .descriptor_batch_half   (descriptor_batch_half),
    .active_base             (active_base),
    .active_history          (active_history),
    .active_count            (active_count),
    .forward_start           (forward_start),
    .forward_mask            (forward_mask),
    .forward_done            (forward_done),
    .inverse_start           (inverse_start),
    .inverse_mask            (inverse_mask),
    .inverse_done            (inverse_done),
    .workspace_owner         (workspace_owner),
    .bins_start              (bins_start),
    .forget_shift            (forget_shift),
    .bins_done               (bins_done),
    .solve_start             (solve_start),
    .solve_loading           (solve_loading),
    .solve_floor_shift       (solve_floor_shift),
    .solve_batch_half        (solve_batch_half),
    .solve_busy              (solve_busy),
    .solve_done              (solve_done),
    .drain_start             (drain_start),
    .drain_base              (drain_base),
    .drain_count             (drain_count),
    .drain_done              (drain_done),
    .block_total             (block_total),
    .block_longest           (block_longest),
    .sequencer_enable        (sequencer_enable),
    .spectral_enable         (spectral_enable),
    .pairs_enable            (pairs_enable)
  );

  sic_spectral u_spectral (
    .clk               (spectral_clk),
    .rst               (rst),
    .scan_mode         (scan_mode),
    .forward_start     (forward_start),
    .forward_mask      (forward_mask),
    .forward_done      (forward_done),
    .inverse_start     (inverse_start),
    .inverse_mask      (inverse_mask),
    .inverse_done      (inverse_done),
    .workspace_owner   (workspace_owner),
    .staging_read      (staging_read),
    .staging_position  (staging_position),
    .staging_busy      (staging_busy),
    .staging_data_low  (staging_data_low),
    .staging_data_high (staging_data_high),
    .pair_read         (pair_read),
    .pair_read_slot    (pair_read_slot),
    .pair_data_k       (pair_data_k),
    .pair_data_m       (pair_data_m),
    .pair_write        (pair_write),
    .pair_write_slot   (pair_write_slot),
    .pair_write_k      (pair_write_k),
    .pair_write_m      (pair_write_m),
    .drain_read        (drain_read),
    .drain_read_pair   (drain_read_pair),
    .drain_data        (drain_data)
  );

  // Two complex multipliers: the nearest size to the planned 50,000 cells,
  // with a slot every five cycles inside the block budget
  sic_pair_engine #(
    .MULTIPLIERS (2)
  ) u_pairs (
    .clk               (pairs_clk),
    .rst               (rst),
    .scan_mode         (scan_mode),
    .clear_start       (clear_start),
    .clear_done        (clear_done),
    .bins_start        (bins_start),
    .forget_shift      (forget_shift),
    .bins_done         (bins_done),
    .pair_read         (pair_read),
    .pair_read_slot    (pair_read_slot),
    .pair_data_k       (pair_data_k),
    .pair_data_m       (pair_data_m),
    .pair_write        (pair_write),
    .pair_write_slot   (pair_write_slot),
    .pair_write_k      (pair_write_k),
    .pair_write_m      (pair_write_m),
    .solve_start       (solve_start),
    .solve_loading     (solve_loading),
    .solve_floor_shift (solve_floor_shift),
    .solve_batch_half  (solve_batch_half),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_pointer     (solve_pointer),
    .solve_batches     (solve_batches)
  );

  sic_output u_output (
    .clk                  (output_clk),
    .rst                  (rst),
    .time_now             (time_now),
    .burst_count          (burst_count),
    .burst_head_time      (burst_head_time),
    .burst_head_rate_half (burst_head_rate_half),
    .burst_next_index     (burst_next_index),
    .burst_pop            (burst_pop),
    .log_write_index      (log_write_index),
    .log_read_index       (log_read_index),
    .log_read_gap         (log_read_gap),
    .drain_start          (drain_start),
    .drain_base           (drain_base),
    .drain_count          (drain_count),
    .drain_done           (drain_done),
    .drain_read           (drain_read),
    .drain_read_pair      (drain_read_pair),
    .drain_data           (drain_data),
    .out_valid            (out_valid),
    .out_i                (out_i),
    .out_q                (out_q),
    .busy                 (output_busy)
  );

  sic_registers u_registers (
    .pclk                 (pclk),
    .preset               (preset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .rst                  (rst),
    .status_reset         (status_reset),
    .core_ready           (core_ready),
    .event_gap_short      (event_gap_short),
    .event_burst_early    (event_burst_early),
    .block_total          (block_total),
    .block_longest        (block_longest),
    .solve_pointer        (solve_pointer),
    .solve_batches        (solve_batches),
    .settings_loaded      (settings_loaded),
    .setting_rate_half    (setting_rate_half),
    .setting_forget_shift (setting_forget_shift),
    .setting_floor_shift  (setting_floor_shift),
    .setting_batch_half   (setting_batch_half),
    .setting_forward_mask (setting_forward_mask),
    .setting_inverse_mask (setting_inverse_mask),
    .setting_loading      (setting_loading)
  );

  sic_downlink_bus u_downlink (
    .clk    (clk),
    .dl_in  (dl_in),
    .dl_out (dl_out)
  );

endmodule
