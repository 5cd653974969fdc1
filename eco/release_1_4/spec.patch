diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-26 00:56:46.000000000 +0000
+++ b/doc/interface.rst	2026-12-26 00:59:20.449751516 +0000
@@ -275,7 +275,8 @@
   drops the lanes of *T* after the branch. The next bundle that the block
   sends has tag *T* + 1. The block leaves replay, and ``pd_ready`` is high
   again at most 7 cycles after the squash cycle. If *T* was a replay bundle,
-  lookups of that loop's branch are blocked (see Training). The iteration
+  lookups of that loop's branch are blocked (see Training), unless the core's
+  copy of ``CTRL.NO_BLOCK`` is set (release 1.4). The iteration
   count *k* ends.
 
 After the squash cycle no discarded bundle appears on the ``dq_`` ports and no
@@ -315,6 +316,12 @@
 eight are held takes the place of one of them, in turn, and that loop's
 lookups can hit again.
 
+From release 1.4, ``CTRL.NO_BLOCK`` turns this off. While the core's copy of the
+bit is set, a redirecting squash of a replay bundle blocks no loop: no block is
+taken and none is displaced. Blocks already held stay until the trainer next
+writes their entry. With the bit at its reset value of 0 the block behaves as in
+release 1.3.
+
 The predictor has 256 sets of 4 ways, indexed by PC bits 9:2, with a 16-bit
 tag from PC bits 25:10. After a core reset it is cleared over 256 cycles, and
 lookups miss until then. Lookups take the macros before the trainer; the
@@ -333,7 +340,8 @@
 ==========  ==================  ======  =======  =============================================
 Address     Name                Access  Reset    Contents
 ==========  ==================  ======  =======  =============================================
-0x000       ``CTRL``            RW      0        0 ``LOOKUP_EN``, 1 ``REPLAY_EN``, 2 ``TRAIN_EN``
+0x000       ``CTRL``            RW      0        0 ``LOOKUP_EN``, 1 ``REPLAY_EN``, 2 ``TRAIN_EN``,
+                                                 3 ``NO_BLOCK`` (from release 1.4)
 0x004       ``CONF_THRESHOLD``  RW      1        2:0 confidence needed for replay
 0x008       ``STATUS``          RO      --       0 core in reset, 1 configuration transfer busy
 0x00C       ``COUNT_CLEAR``     WO      --       Writing 1 to bit 0 clears every counter
@@ -355,7 +363,8 @@
 ``apb_pslverr`` and change nothing. Counters wrap at 2^32.
 
 ``CTRL``, ``CONF_THRESHOLD`` and ``MIN_TRIP`` are held on the APB side and
-copied to the core together, in one configuration transfer. A write to any of
+copied to the core together, in one configuration transfer; from release 1.4,
+``CTRL.NO_BLOCK`` travels in it with the other bits of ``CTRL``. A write to any of
 them completes once the core has taken the new value, at
 most 16 ``apb_pclk`` cycles after its setup phase. Reading them returns the
 APB side's value with no wait state. The counters live in the core. A read of
