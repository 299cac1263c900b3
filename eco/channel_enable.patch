diff --git a/rtl/cfg_bridge.sv b/rtl/cfg_bridge.sv
index da5f1af..1b8e7c8 100644
--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -63,6 +63,10 @@ module cfg_bridge (
     .q   (active_sync)
   );
 
+  logic        port_free;
+
+  assign port_free = (port_state == PORT_IDLE) & cfg_req & ~done_sync & ~active_sync;
+
   // After a reset the port waits until the core has no access of its own
   // left, because the core finishes an access even when the request falls.
   always_ff @(posedge clk_reg) begin
@@ -78,8 +82,10 @@ module cfg_bridge (
             port_state <= PORT_IDLE;
           end
         end
+        // A core reset after the done was seen leaves the core running the
+        // same access again, so a new request waits until the core is idle.
         PORT_IDLE: begin
-          if (cfg_req) begin
+          if (port_free) begin
             request_level <= 1'b1;
             port_state <= PORT_WAIT_DONE;
           end
@@ -112,7 +118,7 @@ module cfg_bridge (
 
   // Held request, no reset
   always_ff @(posedge clk_reg) begin
-    if (port_state == PORT_IDLE && cfg_req) begin
+    if (port_free) begin
       hold_write <= cfg_write;
       hold_addr <= cfg_addr;
       hold_wdata <= cfg_wdata;
diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 83d2384..d54508a 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -50,10 +50,11 @@ module core_regs (
 
   // Control
   output logic        sched_enable,
-  output logic [7:0]  search_limit
+  output logic [7:0]  search_limit,
+  output logic [3:0]  channel_enable
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4753_0100;
+  localparam logic [31:0] IDENTITY = 32'h4753_0101;
 
   localparam logic [3:0] REGION_LOCAL = 4'h0;
   localparam logic [3:0] REGION_ALLOC = 4'h1;
@@ -88,9 +89,11 @@ module core_regs (
     if (reset) begin
       sched_enable <= 1'b1;
       limit_field <= 8'd128;
+      channel_enable <= 4'b1111;
     end else if (control_write) begin
       sched_enable <= creq_wdata[0];
       limit_field <= creq_wdata[15:8];
+      channel_enable <= creq_wdata[19:16];
     end
   end
 
@@ -150,7 +153,7 @@ module core_regs (
   always_comb begin
     case (word)
       WORD_ID:          local_rdata = IDENTITY;
-      WORD_CONTROL:     local_rdata = {16'd0, limit_field, 7'd0, sched_enable};
+      WORD_CONTROL:     local_rdata = {12'd0, channel_enable, limit_field, 7'd0, sched_enable};
       WORD_STATUS:      local_rdata = {12'd0, pulse_seen, next_frame, frame_open, 7'd0, init_busy};
       WORD_GRANT_COUNT: local_rdata = grant_count;
       WORD_FAIL_COUNT:  local_rdata = fail_count;
diff --git a/rtl/grant_scheduler.sv b/rtl/grant_scheduler.sv
index a9e38c8..4fc31c4 100644
--- a/rtl/grant_scheduler.sv
+++ b/rtl/grant_scheduler.sv
@@ -137,6 +137,7 @@ module grant_scheduler #(
   logic        pulse_seen;
   logic        sched_enable;
   logic [7:0]  search_limit;
+  logic [3:0]  channel_enable;
 
   core_regs u_core_regs (
     .clk             (clk_core),
@@ -171,7 +172,8 @@ module grant_scheduler #(
     .next_frame      (next_frame),
     .pulse_seen      (pulse_seen),
     .sched_enable    (sched_enable),
-    .search_limit    (search_limit)
+    .search_limit    (search_limit),
+    .channel_enable  (channel_enable)
   );
 
   // ==========================================================================
@@ -305,6 +307,8 @@ module grant_scheduler #(
   logic [8:0]  m_onu_id;
   logic [5:0]  m_size_m1;
   logic [32:0] m_entry;
+  logic [32:0] w_entry_enabled;
+  logic [32:0] m_entry_enabled;
   logic        l2_valid;
   logic [5:0]  l2_size_m1;
   logic        l2_last_valid;
@@ -397,6 +401,12 @@ module grant_scheduler #(
   logic [6:0]      l3_bypass_row;
   logic [3:0][1:0] row_full;
 
+  // A disabled channel counts as not allowed for every ONU in the search.
+  // The table keeps the allowed bits as written, so that its reads and the
+  // tuning write-back are unchanged.
+  assign w_entry_enabled = {w_entry[32:4], w_entry[3:0] & channel_enable};
+  assign m_entry_enabled = {m_entry[32:4], m_entry[3:0] & channel_enable};
+
   window_fetch #(
     .WINDOW_SLOTS (WINDOW_SLOTS)
   ) u_fetch (
@@ -413,7 +423,7 @@ module grant_scheduler #(
     .w_retry         (w_retry),
     .w_retry_slot    (w_retry_slot),
     .w_size_m1       (w_size_m1),
-    .w_entry         (w_entry),
+    .w_entry         (w_entry_enabled),
     .read_valid      (read_valid),
     .read_even_word  (read_even_word),
     .read_odd_word   (read_odd_word),
@@ -725,7 +735,7 @@ module grant_scheduler #(
     .search_limit     (search_limit),
     .m_valid          (m_valid),
     .m_onu_id         (m_onu_id),
-    .m_entry          (m_entry),
+    .m_entry          (m_entry_enabled),
     .m_found          (m_found),
     .m_frame          (m_frame),
     .m_base           (m_base),
