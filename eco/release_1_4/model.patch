diff -ru a/model/tekoa_model.py b/model/tekoa_model.py
--- a/model/tekoa_model.py	2026-12-26 00:56:46.000000000 +0000
+++ b/model/tekoa_model.py	2026-12-26 00:58:54.490414733 +0000
@@ -53,6 +53,7 @@
 LOOKUP_EN = 1 << 0
 REPLAY_EN = 1 << 1
 TRAIN_EN = 1 << 2
+NO_BLOCK = 1 << 3  # release 1.4
 
 
 # Slot fields
@@ -643,7 +644,7 @@
             self.next_tag = (target.tag + 1) % TAGS
             self._replay = None
             self._count = None
-            if target.replay is not None:
+            if target.replay is not None and not self.core_ctrl & NO_BLOCK:
                 branch = target.replay.branch
                 self.blocked.add((predictor_index(branch), predictor_tag(branch)))
         else:
@@ -729,7 +730,7 @@
         if address == CTRL:
             if self.core_in_reset:
                 return True
-            self.apb_ctrl = data & 0x7
+            self.apb_ctrl = data & 0xF
             self._pump()
             return False
         if address == CONF_THRESHOLD:
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-26 00:56:46.000000000 +0000
+++ b/tests/test_model.py	2026-12-26 00:59:11.473925666 +0000
@@ -4,7 +4,7 @@
 import unittest
 
 from model.tekoa_model import (
-    ABANDONED, BUNDLES, CONF_THRESHOLD, COUNT_CLEAR, COUNTERS, CTRL, EXITS, F_TAKEN,
+    ABANDONED, BUNDLES, CONF_THRESHOLD, COUNT_CLEAR, COUNTERS, CTRL, EXITS, F_TAKEN, NO_BLOCK,
     LOOKUP_EN, LOOPS, MIN_TRIP, REPLAY_BUNDLES, REPLAY_EN, SQUASHES, STATUS, TRAIN_EN, TRAINED,
     Bundle, Lane, Redirect, TekoaModel, is_taken_branch, loop_branch_slot, make_slot,
     pack_bundle, predictor_index, replay_packing, sequencer_start,
@@ -899,7 +899,7 @@
         for address in COUNTERS:
             self.assertEqual(model.apb_read(address), (0, False))
         self.assertFalse(model.apb_write(CTRL | 3, 0xFFFF_FFFF))
-        self.assertEqual(model.apb_read(CTRL), (7, False))
+        self.assertEqual(model.apb_read(CTRL), (15, False))
         self.assertFalse(model.apb_write(CONF_THRESHOLD, 0x1D))
         self.assertEqual(model.apb_read(CONF_THRESHOLD + 2), (5, False))
 
@@ -1003,6 +1003,63 @@
                                                          "early"))
 
 
+class NoBlockTest(unittest.TestCase):
+    """CTRL.NO_BLOCK (release 1.4): a redirecting squash of a replay bundle blocks no loop."""
+
+    example = SquashTest.example
+
+    def blocked_after_squash(self, ctrl):
+        model, program, branch, before = self.example()
+        model.apb_write(CTRL, ctrl)
+        model.squash(3, True)
+        return model, program, branch
+
+    def test_bit_reads_back(self):
+        model = ready_model()
+        self.assertFalse(model.apb_write(CTRL, 0xFFFF_FFF8))
+        self.assertEqual(read(model, CTRL), NO_BLOCK)
+        self.assertFalse(model.apb_write(CTRL, LOOKUP_EN | NO_BLOCK))
+        self.assertEqual(read(model, CTRL), LOOKUP_EN | NO_BLOCK)
+
+    def test_squash_blocks_nothing(self):
+        model, program, branch = self.blocked_after_squash(LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
+        self.assertEqual(model.blocked, set())
+        settle(model)
+        mark = len(list(model.bundles()))
+        drive(model, program, 0x1008 - 8, bundles=4)
+        self.assertTrue(any(b.replay for b in list(model.bundles())[mark:]))
+
+    def test_held_block_stays_until_trained(self):
+        model, program, branch = self.blocked_after_squash(LOOKUP_EN | REPLAY_EN | TRAIN_EN)
+        self.assertEqual(len(model.blocked), 1)
+        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
+        self.assertEqual(len(model.blocked), 1)
+        settle(model)
+        mark = len(list(model.bundles()))
+        drive(model, program, 0x1008 - 8, bundles=4)
+        self.assertFalse(any(b.replay for b in list(model.bundles())[mark:]))
+        train(model, branch, 10, times=1)
+        self.assertEqual(model.blocked, set())
+
+    def test_cleared_blocks_again(self):
+        model = ready_model()
+        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
+        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN)
+        program, branch = loop_program(0x1008, 5)
+        train(model, branch, 10)
+        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
+        model.squash(3, True)
+        self.assertEqual(len(model.blocked), 1)
+
+    def test_apb_reset_clears_the_core_copy(self):
+        model, program, branch, before = self.example()
+        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
+        model.set_apb_reset(True)
+        self.assertEqual(model.core_ctrl, 0)
+        model.set_apb_reset(False)
+        self.assertEqual(read(model, CTRL), 0)
+
+
 class MinTripTest(unittest.TestCase):
 
     def test_reset_value_and_mask(self):
