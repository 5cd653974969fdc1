deliberate test bug: CTRL.NO_BLOCK is taken into the lookup's block term with the wrong sense,
so while it is set no lookup hits and no loop replays.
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
@@ -197,7 +198,7 @@
   end
 
   always_ff @(posedge clk) begin
-    read_allowed <= lookup_en && !sweep_active && !(|block_lookup) &&
+    read_allowed <= lookup_en && !sweep_active && !(|block_lookup || no_block) &&
                     !(block_set && block_pc[25:2] == lookup_pc[25:2]);
   end
 
