deliberate test bug: a configuration write that sees the core reset before its launch waits for
the handshake to come free again instead of ending with an error, so it completes after the reset.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_apb_regs.sv
+++ b/rtl/tekoa_apb_regs.sv
@@ -211,9 +211,7 @@
       end
 
       LAUNCH: begin
-        if (core_reset_seen) begin
-          finish_error = 1'b1;
-        end else if (cfg_write) begin
+        if (cfg_write) begin
           if (cfg_free && !resend) begin
             launch_cfg = 1'b1;
             state_next = WAIT_ACK;
