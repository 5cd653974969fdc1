deliberate test bug: the configuration sent again after a core reset carries CTRL.NO_BLOCK as 0,
so the core runs without it until the next write.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_apb_regs.sv
+++ b/rtl/tekoa_apb_regs.sv
@@ -359,7 +359,7 @@
   end
 
   always_ff @(posedge apb_pclk) begin
-    if (resend_launch || launch_cfg) cfg_no_block <= resend_launch ? no_block : no_block_written;
+    if (resend_launch || launch_cfg) cfg_no_block <= resend_launch ? 1'b0 : no_block_written;
   end
 
   tekoa_clock_gate u_cmd_code_gate (
