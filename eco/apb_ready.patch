# ------------------------------------------------------------------------------
# apb_ready.patch  APB answer at the setup-phase edge, release 1.5
# ------------------------------------------------------------------------------

--- a/rtl/sic_registers.sv
+++ b/rtl/sic_registers.sv
@@ -56,44 +56,17 @@
   localparam int          STATUS_WIDTH      = 53;
 
   // ===========================================================================
-  // APB port registers
-  // ===========================================================================
-
-  logic        select_q;
-  logic        enable_q;
-  logic        write_q;
-  logic [11:0] address_q;
-  logic [24:0] write_data_q;
-
-  // Sampled every cycle, also in reset, so that an access that began during
-  // the reset is seen as soon as the reset ends.
-  always_ff @(posedge pclk) begin
-    select_q <= apb_psel;
-    enable_q <= apb_penable;
-  end
-
-  always_ff @(posedge pclk) begin
-    if (apb_psel) begin
-      write_q   <= apb_pwrite;
-      address_q <= apb_paddr;
-    end
-  end
-
-  always_ff @(posedge pclk) begin
-    if (apb_psel & apb_pwrite)
-      write_data_q <= apb_pwdata[24:0];
-  end
-
-  // ===========================================================================
   // Access control
   // ===========================================================================
 
   logic answered;
   logic request;
 
-  // A new access is answered once: on its setup phase, or on an access phase
-  // not yet answered (an access that straddles the end of a reset).
-  assign request = select_q & ~apb_pready & (~enable_q | ~answered);
+  // A new access is answered once: at the edge that ends its setup phase, so
+  // that it completes with no wait state, or on an access phase not yet
+  // answered (an access that straddles the end of a reset). The bus is read
+  // live, also in reset, so such an access is seen as soon as the reset ends.
+  assign request = apb_psel & ~apb_pready & (~apb_penable | ~answered);
 
   always_ff @(posedge pclk) begin
     if (preset) begin
@@ -103,7 +76,7 @@
       apb_pready <= request;
       if (apb_pready)
         answered <= 1'b1;
-      else if (~select_q | ~enable_q)
+      else if (~apb_psel | ~apb_penable)
         answered <= 1'b0;
     end
   end
@@ -129,21 +102,21 @@
   logic apply_busy;
   logic core_ready_sync;
 
-  assign hit_id        = address_q == ADDRESS_ID;
-  assign hit_config    = address_q == ADDRESS_CONFIG;
-  assign hit_scale     = address_q == ADDRESS_SCALE;
-  assign hit_loading   = address_q == ADDRESS_LOADING;
-  assign hit_apply     = address_q == ADDRESS_APPLY;
-  assign hit_status    = address_q == ADDRESS_STATUS;
-  assign hit_blocks    = address_q == ADDRESS_BLOCKS;
-  assign hit_block_max = address_q == ADDRESS_BLOCK_MAX;
-  assign hit_solver    = address_q == ADDRESS_SOLVER;
+  assign hit_id        = apb_paddr == ADDRESS_ID;
+  assign hit_config    = apb_paddr == ADDRESS_CONFIG;
+  assign hit_scale     = apb_paddr == ADDRESS_SCALE;
+  assign hit_loading   = apb_paddr == ADDRESS_LOADING;
+  assign hit_apply     = apb_paddr == ADDRESS_APPLY;
+  assign hit_status    = apb_paddr == ADDRESS_STATUS;
+  assign hit_blocks    = apb_paddr == ADDRESS_BLOCKS;
+  assign hit_block_max = apb_paddr == ADDRESS_BLOCK_MAX;
+  assign hit_solver    = apb_paddr == ADDRESS_SOLVER;
   assign hit_any       = hit_id | hit_config | hit_scale | hit_loading | hit_apply
                        | hit_status | hit_blocks | hit_block_max | hit_solver;
 
-  assign write_request = request & write_q;
-  assign read_request  = request & ~write_q;
-  assign apply_write   = write_request & hit_apply & write_data_q[0];
+  assign write_request = request & apb_pwrite;
+  assign read_request  = request & ~apb_pwrite;
+  assign apply_write   = write_request & hit_apply & apb_pwdata[0];
   assign apply_accept  = apply_write & core_ready_sync & ~apply_busy;
 
   // ===========================================================================
@@ -166,10 +139,10 @@
       file_floor_shift  <= SETTINGS_DEFAULT[41:39];
       file_batch_half   <= SETTINGS_DEFAULT[38];
     end else if (write_request & hit_config) begin
-      file_rate_half    <= write_data_q[0];
-      file_forget_shift <= write_data_q[6:4];
-      file_floor_shift  <= write_data_q[10:8];
-      file_batch_half   <= write_data_q[12];
+      file_rate_half    <= apb_pwdata[0];
+      file_forget_shift <= apb_pwdata[6:4];
+      file_floor_shift  <= apb_pwdata[10:8];
+      file_batch_half   <= apb_pwdata[12];
     end
   end
 
@@ -178,8 +151,8 @@
       file_forward_mask <= SETTINGS_DEFAULT[37:29];
       file_inverse_mask <= SETTINGS_DEFAULT[28:20];
     end else if (write_request & hit_scale) begin
-      file_forward_mask <= write_data_q[8:0];
-      file_inverse_mask <= write_data_q[24:16];
+      file_forward_mask <= apb_pwdata[8:0];
+      file_inverse_mask <= apb_pwdata[24:16];
     end
   end
 
@@ -187,7 +160,7 @@
     if (preset)
       file_loading <= SETTINGS_DEFAULT[19:0];
     else if (write_request & hit_loading)
-      file_loading <= write_data_q[19:0];
+      file_loading <= apb_pwdata[19:0];
   end
 
   always_ff @(posedge pclk) begin
@@ -381,8 +354,8 @@
   end
 
   // W1C, a new event in the same cycle wins
-  assign clear_gap_short   = write_request & hit_status & write_data_q[8];
-  assign clear_burst_early = write_request & hit_status & write_data_q[9];
+  assign clear_gap_short   = write_request & hit_status & apb_pwdata[8];
+  assign clear_burst_early = write_request & hit_status & apb_pwdata[9];
 
   always_ff @(posedge pclk) begin
     if (preset) begin
