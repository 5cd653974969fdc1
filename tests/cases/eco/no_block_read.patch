deliberate test bug: a read of CTRL leaves out bit 3, NO_BLOCK.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_apb_regs.sv
+++ b/rtl/tekoa_apb_regs.sv
@@ -165,7 +165,7 @@
 
   always_comb begin
     local_rdata = 32'd0;
-    if (is_ctrl) local_rdata[3:0] = {no_block, ctrl};
+    if (is_ctrl) local_rdata[2:0] = ctrl;
     if (is_threshold) local_rdata[2:0] = threshold;
     if (is_status) local_rdata[1:0] = {busy, core_reset_seen};
     if (is_min_trip) local_rdata[11:0] = min_trip;
