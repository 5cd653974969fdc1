diff -ru a/rtl/tekoa_apb_regs.sv b/rtl/tekoa_apb_regs.sv
--- a/rtl/tekoa_apb_regs.sv	2026-12-26 00:56:46.000000000 +0000
+++ b/rtl/tekoa_apb_regs.sv	2026-12-26 00:58:43.616203389 +0000
@@ -30,6 +30,7 @@
   // To the core half
   output logic        cfg_req,
   output logic [17:0] cfg_data,
+  output logic        cfg_no_block,
   output logic        cmd_req,
   output logic [3:0]  cmd_code,
 
@@ -137,6 +138,14 @@
   assign threshold_written = is_threshold ? pwdata_q[2:0] : threshold;
   assign min_trip_written = is_min_trip ? pwdata_q : min_trip;
 
+  // CTRL.NO_BLOCK, added in release 1.4 as a metal-only change on spare cells. Its register
+  // and its bit of the configuration word have no clock gate: each is cleared through logic
+  // and loaded through a hold mux on exactly the enable of its neighbours' gate.
+  logic no_block;
+  logic no_block_written;
+
+  assign no_block_written = is_ctrl ? pwdata_q[3] : no_block;
+
   // Handshake state
   logic cfg_free;
   logic cmd_free;
@@ -156,7 +165,7 @@
 
   always_comb begin
     local_rdata = 32'd0;
-    if (is_ctrl) local_rdata[2:0] = ctrl;
+    if (is_ctrl) local_rdata[3:0] = {no_block, ctrl};
     if (is_threshold) local_rdata[2:0] = threshold;
     if (is_status) local_rdata[1:0] = {busy, core_reset_seen};
     if (is_min_trip) local_rdata[11:0] = min_trip;
@@ -316,6 +325,10 @@
     end
   end
 
+  always_ff @(posedge apb_pclk) begin
+    if (apb_rst || commit) no_block <= apb_rst ? 1'b0 : no_block_written;
+  end
+
   // Handshakes. Either reset clears both requests and both answers, the
   // answers long before our side leaves the reset.
   always_ff @(posedge apb_pclk) begin
@@ -345,6 +358,10 @@
     cfg_data <= resend_launch ? {min_trip, threshold, ctrl} : {min_trip_written, threshold_written, ctrl_written};
   end
 
+  always_ff @(posedge apb_pclk) begin
+    if (resend_launch || launch_cfg) cfg_no_block <= resend_launch ? no_block : no_block_written;
+  end
+
   tekoa_clock_gate u_cmd_code_gate (
     .clk      (apb_pclk),
     .enable   (launch_cmd),
diff -ru a/rtl/tekoa_core_regs.sv b/rtl/tekoa_core_regs.sv
--- a/rtl/tekoa_core_regs.sv	2026-12-26 00:56:46.000000000 +0000
+++ b/rtl/tekoa_core_regs.sv	2026-12-26 00:58:43.616500236 +0000
@@ -18,6 +18,7 @@
   // From the APB half
   input  logic        cfg_req,
   input  logic [17:0] cfg_data,
+  input  logic        cfg_no_block,
   input  logic        cmd_req,
   input  logic [3:0]  cmd_code,
 
@@ -32,6 +33,7 @@
   output logic        train_en,
   output logic [2:0]  conf_threshold,
   output logic [11:0] min_trip,
+  output logic        no_block,
 
   // Counted events
   input  logic        ev_bundle,
@@ -117,6 +119,12 @@
     end
   end
 
+  // CTRL.NO_BLOCK (release 1.4): no clock gate, and a hold mux on the enable of the
+  // configuration's gate, so that it clears with the other bits of CTRL.
+  always_ff @(posedge clk) begin
+    if (hold_defaults || take_cfg) no_block <= hold_defaults ? 1'b0 : cfg_no_block;
+  end
+
   // Events
   logic [COUNTERS-1:0] event_q;
 
diff -ru a/rtl/tekoa_issue.sv b/rtl/tekoa_issue.sv
--- a/rtl/tekoa_issue.sv	2026-12-26 00:56:46.000000000 +0000
+++ b/rtl/tekoa_issue.sv	2026-12-26 00:58:43.616724446 +0000
@@ -20,6 +20,7 @@
   input  logic                   credit,
 
   input  logic                   replay_en,
+  input  logic                   no_block,
 
   // Input head
   input  logic                   head_valid,
@@ -338,7 +339,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) block_pending <= 1'b0;
-    else block_pending <= squash_valid & squash_redirect & entry_replay;
+    else block_pending <= squash_valid & squash_redirect & entry_replay & !no_block;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/tekoa_lb.sv b/rtl/tekoa_lb.sv
--- a/rtl/tekoa_lb.sv	2026-12-26 00:56:46.000000000 +0000
+++ b/rtl/tekoa_lb.sv	2026-12-26 00:58:46.384383316 +0000
@@ -122,6 +122,7 @@
   logic        train_en;
   logic [2:0]  conf_threshold;
   logic [11:0] min_trip;
+  logic        no_block;
 
   // Input stage
   logic                    accept_en;
@@ -395,6 +396,7 @@
     .retire_tag           (retire_tag),
     .credit               (credit),
     .replay_en            (replay_en),
+    .no_block             (no_block),
     .head_valid           (head_valid),
     .head_nonempty        (head_nonempty),
     .head_last            (head_last),
@@ -546,6 +548,7 @@
   // Register file
   logic        cfg_req;
   logic [17:0] cfg_data;
+  logic        cfg_no_block;
   logic        cmd_req;
   logic [3:0]  cmd_code;
   logic        cfg_ack;
@@ -567,6 +570,7 @@
     .rst_n        (rst_n),
     .cfg_req      (cfg_req),
     .cfg_data     (cfg_data),
+    .cfg_no_block (cfg_no_block),
     .cmd_req      (cmd_req),
     .cmd_code     (cmd_code),
     .cfg_ack      (cfg_ack),
@@ -581,6 +585,7 @@
     .apb_presetn     (apb_presetn),
     .cfg_req         (cfg_req),
     .cfg_data        (cfg_data),
+    .cfg_no_block    (cfg_no_block),
     .cmd_req         (cmd_req),
     .cmd_code        (cmd_code),
     .cfg_ack         (cfg_ack),
@@ -591,6 +596,7 @@
     .train_en        (train_en),
     .conf_threshold  (conf_threshold),
     .min_trip        (min_trip),
+    .no_block        (no_block),
     .ev_bundle       (ev_bundle),
     .ev_replay_bundle(ev_replay_bundle),
     .ev_loop         (ev_loop),
