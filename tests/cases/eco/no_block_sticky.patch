deliberate test bug: a configuration transfer can set the core's copy of CTRL.NO_BLOCK but not
clear it, so blocking does not resume when the bit is cleared.
Applied with patch -p1 to a copy of the patched rtl/ in the build folder (make -C tests no-block-fails).
--- a/rtl/tekoa_core_regs.sv
+++ b/rtl/tekoa_core_regs.sv
@@ -122,7 +122,7 @@
   // CTRL.NO_BLOCK (release 1.4): no clock gate, and a hold mux on the enable of the
   // configuration's gate, so that it clears with the other bits of CTRL.
   always_ff @(posedge clk) begin
-    if (hold_defaults || take_cfg) no_block <= hold_defaults ? 1'b0 : cfg_no_block;
+    if (hold_defaults || take_cfg) no_block <= hold_defaults ? 1'b0 : no_block | cfg_no_block;
   end
 
   // Events
