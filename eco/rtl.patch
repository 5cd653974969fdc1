# MIN_TRIP register and the usable floor of release 1.2, applied by make to a copy of the
# release 1.1 sources under build/eco/src (patch -p1 from the repository root)
--- a/rtl/tekoa_apb_regs.sv
+++ b/rtl/tekoa_apb_regs.sv
@@ -1,7 +1,7 @@
 // APB half of the register file
 //
-// CTRL and CONF_THRESHOLD live here and are copied to the core over a toggle
-// handshake; a write completes when the core has taken the new value. Reads
+// CTRL, CONF_THRESHOLD and MIN_TRIP live here and are copied to the core over
+// a toggle handshake; a write completes when the core has taken the new value. Reads
 // of the registers held here complete in the first access cycle. Counter
 // reads and COUNT_CLEAR go to the core over a second handshake, and a read
 // returns the snapshot that the core loaded for it. An access that needs the
@@ -29,7 +29,7 @@
 
   // To the core half
   output logic        cfg_req,
-  output logic [5:0]  cfg_data,
+  output logic [17:0] cfg_data,
   output logic        cmd_req,
   output logic [3:0]  cmd_code,
 
@@ -52,11 +52,11 @@
   } state_t;
 
   // Port registers
-  logic       psel_q;
-  logic       pwrite_q;
-  logic [9:0] word_q;
-  logic [2:0] pwdata_q;
-  logic       port_clk;
+  logic        psel_q;
+  logic        pwrite_q;
+  logic [9:0]  word_q;
+  logic [11:0] pwdata_q;
+  logic        port_clk;
 
   always_ff @(posedge apb_pclk) begin
     psel_q <= apb_psel;
@@ -72,13 +72,13 @@
   always_ff @(posedge port_clk) begin
     pwrite_q <= apb_pwrite;
     word_q <= apb_paddr[11:2];
-    pwdata_q <= apb_pwdata[2:0];
+    pwdata_q <= apb_pwdata[11:0];
   end
 
-  // Address bits 1:0 and data bits 31:3 are ignored. An access starts with
+  // Address bits 1:0 and data bits 31:12 are ignored. An access starts with
   // psel alone, because the cycle after each transfer is skipped.
   logic unused_port_bits;
-  assign unused_port_bits = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:3]};
+  assign unused_port_bits = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:12]};
 
   // Crossings from the core
   logic       rst_n_seen;
@@ -104,6 +104,7 @@
   // Decode
   logic       is_ctrl;
   logic       is_threshold;
+  logic       is_min_trip;
   logic       is_status;
   logic       is_clear;
   logic       is_counter;
@@ -117,20 +118,24 @@
   assign is_status = word_q == 10'd2;
   assign is_clear = word_q == 10'd3;
   assign is_counter = word_q >= 10'd4 && word_q <= 10'd10;
+  assign is_min_trip = word_q == 10'd12;
   assign counter_index = word_q[2:0] - 3'd4;
 
-  assign local_read = !pwrite_q && (is_ctrl || is_threshold || is_status);
-  assign cfg_write = pwrite_q && (is_ctrl || is_threshold);
+  assign local_read = !pwrite_q && (is_ctrl || is_threshold || is_status || is_min_trip);
+  assign cfg_write = pwrite_q && (is_ctrl || is_threshold || is_min_trip);
   assign cmd_access = pwrite_q ? is_clear : is_counter;
 
   // Registers held here
-  logic [2:0] ctrl;
-  logic [2:0] threshold;
-  logic [2:0] ctrl_written;
-  logic [2:0] threshold_written;
-
-  assign ctrl_written = is_ctrl ? pwdata_q : ctrl;
-  assign threshold_written = is_threshold ? pwdata_q : threshold;
+  logic [2:0]  ctrl;
+  logic [2:0]  threshold;
+  logic [11:0] min_trip;
+  logic [2:0]  ctrl_written;
+  logic [2:0]  threshold_written;
+  logic [11:0] min_trip_written;
+
+  assign ctrl_written = is_ctrl ? pwdata_q[2:0] : ctrl;
+  assign threshold_written = is_threshold ? pwdata_q[2:0] : threshold;
+  assign min_trip_written = is_min_trip ? pwdata_q : min_trip;
 
   // Handshake state
   logic cfg_free;
@@ -154,6 +159,7 @@
     if (is_ctrl) local_rdata[2:0] = ctrl;
     if (is_threshold) local_rdata[2:0] = threshold;
     if (is_status) local_rdata[1:0] = {busy, core_reset_seen};
+    if (is_min_trip) local_rdata[11:0] = min_trip;
   end
 
   // Transfer sequence
@@ -288,7 +294,7 @@
 
   assign apb_prdata = fast_read ? local_rdata : rdata_q;
 
-  // CTRL and CONF_THRESHOLD
+  // CTRL, CONF_THRESHOLD and MIN_TRIP
   logic config_clk;
 
   tekoa_clock_gate u_config_gate (
@@ -302,9 +308,11 @@
     if (apb_rst) begin
       ctrl <= 3'd0;
       threshold <= CONF_THRESHOLD_RESET;
+      min_trip <= 12'd0;
     end else begin
       ctrl <= ctrl_written;
       threshold <= threshold_written;
+      min_trip <= min_trip_written;
     end
   end
 
@@ -334,7 +342,7 @@
   );
 
   always_ff @(posedge cfg_data_clk) begin
-    cfg_data <= resend_launch ? {threshold, ctrl} : {threshold_written, ctrl_written};
+    cfg_data <= resend_launch ? {min_trip, threshold, ctrl} : {min_trip_written, threshold_written, ctrl_written};
   end
 
   tekoa_clock_gate u_cmd_code_gate (
--- a/rtl/tekoa_core_regs.sv
+++ b/rtl/tekoa_core_regs.sv
@@ -17,7 +17,7 @@
 
   // From the APB half
   input  logic        cfg_req,
-  input  logic [5:0]  cfg_data,
+  input  logic [17:0] cfg_data,
   input  logic        cmd_req,
   input  logic [3:0]  cmd_code,
 
@@ -31,6 +31,7 @@
   output logic        replay_en,
   output logic        train_en,
   output logic [2:0]  conf_threshold,
+  output logic [11:0] min_trip,
 
   // Counted events
   input  logic        ev_bundle,
@@ -110,9 +111,9 @@
 
   always_ff @(posedge config_clk) begin
     if (hold_defaults) begin
-      {conf_threshold, train_en, replay_en, lookup_en} <= 6'b001_000;
+      {min_trip, conf_threshold, train_en, replay_en, lookup_en} <= 18'b000000000000_001_000;
     end else begin
-      {conf_threshold, train_en, replay_en, lookup_en} <= cfg_data;
+      {min_trip, conf_threshold, train_en, replay_en, lookup_en} <= cfg_data;
     end
   end
 
--- a/rtl/tekoa_lb.sv
+++ b/rtl/tekoa_lb.sv
@@ -117,10 +117,11 @@
   assign credit = credit_port & port_live;
 
   // Configuration
-  logic       lookup_en;
-  logic       replay_en;
-  logic       train_en;
-  logic [2:0] conf_threshold;
+  logic        lookup_en;
+  logic        replay_en;
+  logic        train_en;
+  logic [2:0]  conf_threshold;
+  logic [11:0] min_trip;
 
   // Input stage
   logic                    accept_en;
@@ -336,6 +337,7 @@
     .lookup_usable        (lookup_usable),
     .lookup_trip          (lookup_trip),
     .conf_threshold       (conf_threshold),
+    .min_trip             (min_trip),
     .lookup_en            (lookup_en),
     .train_en             (train_en),
     .block_set            (block_set),
@@ -543,7 +545,7 @@
 
   // Register file
   logic        cfg_req;
-  logic [5:0]  cfg_data;
+  logic [17:0] cfg_data;
   logic        cmd_req;
   logic [3:0]  cmd_code;
   logic        cfg_ack;
@@ -588,6 +590,7 @@
     .replay_en       (replay_en),
     .train_en        (train_en),
     .conf_threshold  (conf_threshold),
+    .min_trip        (min_trip),
     .ev_bundle       (ev_bundle),
     .ev_replay_bundle(ev_replay_bundle),
     .ev_loop         (ev_loop),
--- a/rtl/tekoa_predictor.sv
+++ b/rtl/tekoa_predictor.sv
@@ -20,6 +20,7 @@
 
   // Configuration
   input  logic [2:0]  conf_threshold,
+  input  logic [11:0] min_trip,
   input  logic        lookup_en,
   input  logic        train_en,
 
@@ -231,7 +232,7 @@
       trip = read_data[34*w+5 +: 12];
       conf = read_data[34*w+2 +: 3];
       hit = valid && tag == read_tag;
-      way_usable[w] = hit && conf >= conf_threshold && trip != 12'hfff;
+      way_usable[w] = hit && conf >= conf_threshold && trip != 12'hfff && trip >= min_trip;
       if (hit) hit_trip |= trip;
     end
   end
