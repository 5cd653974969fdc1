deliberate test bug: the APB side's CTRL.NO_BLOCK is loaded through an OR with its own value, so a
write can set it but never clear it.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_apb_regs.sv
+++ b/rtl/tekoa_apb_regs.sv
@@ -326,7 +326,7 @@
   end
 
   always_ff @(posedge apb_pclk) begin
-    if (apb_rst || commit) no_block <= apb_rst ? 1'b0 : no_block_written;
+    if (apb_rst || commit) no_block <= apb_rst ? 1'b0 : no_block | no_block_written;
   end
 
   // Handshakes. Either reset clears both requests and both answers, the
