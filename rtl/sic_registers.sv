// -----------------------------------------------------------------------------
// sic_registers.sv  APB register file and clock-domain crossings
// -----------------------------------------------------------------------------

module sic_registers (
  // APB side
  input  logic        pclk,
  input  logic        preset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        status_reset,
  input  logic        core_ready,
  input  logic        event_gap_short,
  input  logic        event_burst_early,
  input  logic [15:0] block_total,
  input  logic [12:0] block_longest,
  input  logic [7:0]  solve_pointer,
  input  logic [15:0] solve_batches,
  output logic        settings_loaded,
  output logic        setting_rate_half,
  output logic [2:0]  setting_forget_shift,
  output logic [2:0]  setting_floor_shift,
  output logic        setting_batch_half,
  output logic [8:0]  setting_forward_mask,
  output logic [8:0]  setting_inverse_mask,
  output logic [19:0] setting_loading
);

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG    = 12'h004;
  localparam logic [11:0] ADDRESS_SCALE     = 12'h008;
  localparam logic [11:0] ADDRESS_LOADING   = 12'h00C;
  localparam logic [11:0] ADDRESS_APPLY     = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h014;
  localparam logic [11:0] ADDRESS_BLOCKS    = 12'h018;
  localparam logic [11:0] ADDRESS_BLOCK_MAX = 12'h01C;
  localparam logic [11:0] ADDRESS_SOLVER    = 12'h020;

  localparam logic [31:0] IDENTIFIER        = 32'h5349_4301;

  // settings word: rate, forget shift, floor shift, batch, masks, loading
  localparam int          SETTINGS_WIDTH    = 46;
  localparam logic [45:0] SETTINGS_DEFAULT  = {1'b0, 3'd4, 3'd5, 1'b0, 9'h01F, 9'h00F, 20'd16};

  // status word: blocks, longest block, solver pointer, batches
  localparam int          STATUS_WIDTH      = 53;

  // ===========================================================================
  // Access control
  // ===========================================================================

  logic answered;
  logic request;

  // A new access is answered once: at the edge that ends its setup phase, so
  // that it completes with no wait state, or on an access phase not yet
  // answered (an access that straddles the end of a reset). The bus is read
  // live, also in reset, so such an access is seen as soon as the reset ends.
  assign request = apb_psel & ~apb_pready & (~apb_penable | ~answered);

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_pready <= 1'b0;
      answered   <= 1'b0;
    end else begin
      apb_pready <= request;
      if (apb_pready)
        answered <= 1'b1;
      else if (~apb_psel | ~apb_penable)
        answered <= 1'b0;
    end
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic hit_id;
  logic hit_config;
  logic hit_scale;
  logic hit_loading;
  logic hit_apply;
  logic hit_status;
  logic hit_blocks;
  logic hit_block_max;
  logic hit_solver;
  logic hit_any;
  logic write_request;
  logic read_request;
  logic apply_write;
  logic apply_accept;
  logic apply_busy;
  logic core_ready_sync;

  assign hit_id        = apb_paddr == ADDRESS_ID;
  assign hit_config    = apb_paddr == ADDRESS_CONFIG;
  assign hit_scale     = apb_paddr == ADDRESS_SCALE;
  assign hit_loading   = apb_paddr == ADDRESS_LOADING;
  assign hit_apply     = apb_paddr == ADDRESS_APPLY;
  assign hit_status    = apb_paddr == ADDRESS_STATUS;
  assign hit_blocks    = apb_paddr == ADDRESS_BLOCKS;
  assign hit_block_max = apb_paddr == ADDRESS_BLOCK_MAX;
  assign hit_solver    = apb_paddr == ADDRESS_SOLVER;
  assign hit_any       = hit_id | hit_config | hit_scale | hit_loading | hit_apply
                       | hit_status | hit_blocks | hit_block_max | hit_solver;

  assign write_request = request & apb_pwrite;
  assign read_request  = request & ~apb_pwrite;
  assign apply_write   = write_request & hit_apply & apb_pwdata[0];
  assign apply_accept  = apply_write & core_ready_sync & ~apply_busy;

  // ===========================================================================
  // Register file and applied copy
  // ===========================================================================

  logic        file_rate_half;
  logic [2:0]  file_forget_shift;
  logic [2:0]  file_floor_shift;
  logic        file_batch_half;
  logic [8:0]  file_forward_mask;
  logic [8:0]  file_inverse_mask;
  logic [19:0] file_loading;
  logic [SETTINGS_WIDTH-1:0] applied;

  always_ff @(posedge pclk) begin
    if (preset) begin
      file_rate_half    <= SETTINGS_DEFAULT[45];
      file_forget_shift <= SETTINGS_DEFAULT[44:42];
      file_floor_shift  <= SETTINGS_DEFAULT[41:39];
      file_batch_half   <= SETTINGS_DEFAULT[38];
    end else if (write_request & hit_config) begin
      file_rate_half    <= apb_pwdata[0];
      file_forget_shift <= apb_pwdata[6:4];
      file_floor_shift  <= apb_pwdata[10:8];
      file_batch_half   <= apb_pwdata[12];
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      file_forward_mask <= SETTINGS_DEFAULT[37:29];
      file_inverse_mask <= SETTINGS_DEFAULT[28:20];
    end else if (write_request & hit_scale) begin
      file_forward_mask <= apb_pwdata[8:0];
      file_inverse_mask <= apb_pwdata[24:16];
    end
  end

  always_ff @(posedge pclk) begin
    if (preset)
      file_loading <= SETTINGS_DEFAULT[19:0];
    else if (write_request & hit_loading)
      file_loading <= apb_pwdata[19:0];
  end

  always_ff @(posedge pclk) begin
    if (preset)
      applied <= SETTINGS_DEFAULT;
    else if (apply_accept)
      applied <= {file_rate_half, file_forget_shift, file_floor_shift, file_batch_half,
                  file_forward_mask, file_inverse_mask, file_loading};
  end

  // ===========================================================================
  // Settings transfer to the core
  // ===========================================================================

  logic config_request;
  logic config_ack;
  logic config_ack_sync;
  logic config_request_sync;
  logic config_request_seen_low;
  logic config_capture;
  logic reload_request;
  logic reload_sync;
  logic reload_start;

  sic_sync u_config_ack_sync (
    .clk (pclk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  sic_sync u_reload_sync (
    .clk (pclk),
    .d   (reload_request),
    .q   (reload_sync)
  );

  sic_sync u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // The applied copy only changes while no transfer is in flight, so it is
  // stable whenever config_request is high.
  assign apply_busy   = config_request | config_ack_sync;
  assign reload_start = reload_sync & ~apply_busy;

  always_ff @(posedge pclk) begin
    if (preset)
      config_request <= 1'b0;
    else if (apply_accept | reload_start)
      config_request <= 1'b1;
    else if (config_ack_sync)
      config_request <= 1'b0;
  end

  // core side
  sic_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // A request is taken only if it has been seen low since the last core
  // reset, or since an APB reset that found the core without settings, so
  // neither a request left from before a reset nor a level at power-up is
  // taken. Such a request is still acknowledged, and after a core reset the
  // APB side raises it again for the reload. Once the core holds settings,
  // an APB reset leaves the flag alone, so that an APPLY accepted in the
  // edges before the APB side's own reset acts still reaches the core.
  always_ff @(posedge clk) begin
    if (rst | (status_reset & ~settings_loaded))
      config_request_seen_low <= 1'b0;
    else if (~config_request_sync)
      config_request_seen_low <= 1'b1;
  end

  assign config_capture = config_request_sync & ~config_ack & config_request_seen_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack      <= 1'b0;
      settings_loaded <= 1'b0;
      reload_request  <= 1'b0;
    end else begin
      config_ack     <= config_request_sync;
      reload_request <= ~settings_loaded & ~config_capture;
      if (config_capture)
        settings_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      {setting_rate_half, setting_forget_shift, setting_floor_shift, setting_batch_half,
       setting_forward_mask, setting_inverse_mask, setting_loading} <= SETTINGS_DEFAULT;
    else if (config_capture)
      {setting_rate_half, setting_forget_shift, setting_floor_shift, setting_batch_half,
       setting_forward_mask, setting_inverse_mask, setting_loading} <= applied;
  end

  // ===========================================================================
  // Status transfer from the core
  // ===========================================================================

  logic                    status_request;
  logic                    status_ack;
  logic                    status_request_sync;
  logic                    status_request_seen_low;
  logic                    status_ack_sync;
  logic                    status_send;
  logic                    status_capture;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [1:0]              events_snapshot;
  logic [1:0]              events_pending;
  logic [1:0]              events_new;

  sic_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // The snapshot is refreshed after every completed handshake, so the APB
  // copy follows the core without a change detector. The core half of this
  // handshake is reset with the APB side (status_reset is presetn taken into
  // the clk domain), so that a core reset alone loses no event in flight.
  // The snapshot holds while status_reset is high, since the APB side can
  // still capture it on a request taken before its own reset acts.
  assign events_new  = {event_burst_early, event_gap_short};
  assign status_send = ~status_request & ~status_ack_sync & ~status_reset;

  always_ff @(posedge clk) begin
    if (status_reset) begin
      status_request <= 1'b0;
      events_pending <= 2'd0;
    end else begin
      if (status_send)
        status_request <= 1'b1;
      else if (status_ack_sync)
        status_request <= 1'b0;
      if (status_send)
        events_pending <= events_new;
      else
        events_pending <= events_pending | events_new;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_snapshot <= {block_total, block_longest, solve_pointer, solve_batches};
      events_snapshot <= events_pending;
    end
  end

  // APB side
  sic_sync u_status_request_sync (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Same rule as for the settings. The core raises its first request before
  // the APB reset ends, so that request is acknowledged without being taken,
  // and the next one refreshes the copies.
  always_ff @(posedge pclk) begin
    if (preset)
      status_request_seen_low <= 1'b0;
    else if (~status_request_sync)
      status_request_seen_low <= 1'b1;
  end

  assign status_capture = status_request_sync & ~status_ack & status_request_seen_low;

  always_ff @(posedge pclk) begin
    if (preset)
      status_ack <= 1'b0;
    else
      status_ack <= status_request_sync;
  end

  logic [15:0] status_blocks;
  logic [12:0] status_block_max;
  logic [7:0]  status_pointer;
  logic [15:0] status_batches;
  logic        sticky_gap_short;
  logic        sticky_burst_early;
  logic        clear_gap_short;
  logic        clear_burst_early;

  always_ff @(posedge pclk) begin
    if (preset)
      {status_blocks, status_block_max, status_pointer, status_batches} <= '0;
    else if (status_capture)
      {status_blocks, status_block_max, status_pointer, status_batches} <= status_snapshot;
  end

  // W1C, a new event in the same cycle wins
  assign clear_gap_short   = write_request & hit_status & apb_pwdata[8];
  assign clear_burst_early = write_request & hit_status & apb_pwdata[9];

  always_ff @(posedge pclk) begin
    if (preset) begin
      sticky_gap_short   <= 1'b0;
      sticky_burst_early <= 1'b0;
    end else begin
      sticky_gap_short   <= (sticky_gap_short & ~clear_gap_short)
                          | (status_capture & events_snapshot[0]);
      sticky_burst_early <= (sticky_burst_early & ~clear_burst_early)
                          | (status_capture & events_snapshot[1]);
    end
  end

  // ===========================================================================
  // Read data and response
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (1'b1)
      hit_id:        read_value = IDENTIFIER;
      hit_config:    read_value = {19'd0, file_batch_half, 1'b0, file_floor_shift, 1'b0,
                                   file_forget_shift, 3'd0, file_rate_half};
      hit_scale:     read_value = {7'd0, file_inverse_mask, 7'd0, file_forward_mask};
      hit_loading:   read_value = {12'd0, file_loading};
      hit_status:    read_value = {22'd0, sticky_burst_early, sticky_gap_short, 6'd0,
                                   core_ready_sync, apply_busy};
      hit_blocks:    read_value = {16'd0, status_blocks};
      hit_block_max: read_value = {19'd0, status_block_max};
      hit_solver:    read_value = {8'd0, status_batches, status_pointer};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (preset)
      apb_pslverr <= 1'b0;
    else if (request)
      apb_pslverr <= ~hit_any | (apply_write & ~apply_accept);
  end

  always_ff @(posedge pclk) begin
    if (preset)
      apb_prdata <= 32'd0;
    else if (read_request)
      apb_prdata <= read_value;
  end

endmodule
