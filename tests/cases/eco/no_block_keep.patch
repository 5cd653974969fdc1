deliberate test bug: while CTRL.NO_BLOCK is set a trainer write does not clear the block of its
entry, so a block held from before the bit was set outlives its training.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_lb.sv
+++ b/rtl/tekoa_lb.sv
@@ -343,6 +343,7 @@
     .train_en             (train_en),
     .block_set            (block_set),
     .block_pc             (block_pc),
+    .no_block             (no_block),
     .be_branch_valid      (branch_valid),
     .be_branch_pc         (branch_pc),
     .be_branch_taken_count(branch_taken_count),
--- a/rtl/tekoa_predictor.sv
+++ b/rtl/tekoa_predictor.sv
@@ -27,6 +27,7 @@
   // Lookup block
   input  logic        block_set,
   input  logic [47:0] block_pc,
+  input  logic        no_block,
 
   // Retired backward-branch records
   input  logic        be_branch_valid,
@@ -146,7 +147,7 @@
     logic        key_clk;
     logic [23:0] key;
 
-    assign block_clear[e] = train_grant && train_request && train_write && train_key == key;
+    assign block_clear[e] = train_grant && train_request && train_write && train_key == key && !no_block;
     assign block_lookup[e] = blocked[e] && key == lookup_pc[25:2];
 
     tekoa_clock_gate u_key_gate (
