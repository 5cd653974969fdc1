deliberate test bug (MR-04): the APB side's CTRL.NO_BLOCK loads whenever the port registers decode
CTRL, without the commit of a write, so a read or a failed write can change it.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_apb_regs.sv
+++ b/rtl/tekoa_apb_regs.sv
@@ -326,7 +326,7 @@
   end
 
   always_ff @(posedge apb_pclk) begin
-    if (apb_rst || commit) no_block <= apb_rst ? 1'b0 : no_block_written;
+    if (apb_rst || is_ctrl) no_block <= apb_rst ? 1'b0 : no_block_written;
   end
 
   // Handshakes. Either reset clears both requests and both answers, the
