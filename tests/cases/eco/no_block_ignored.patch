deliberate test bug: the block ignores CTRL.NO_BLOCK, so a redirecting squash of a replay bundle
always blocks the loop.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_issue.sv
+++ b/rtl/tekoa_issue.sv
@@ -339,7 +339,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) block_pending <= 1'b0;
-    else block_pending <= squash_valid & squash_redirect & entry_replay & !no_block;
+    else block_pending <= squash_valid & squash_redirect & entry_replay;
   end
 
   always_ff @(posedge clk) begin
