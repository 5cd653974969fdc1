# Reference model of release 1.2: MIN_TRIP and its floor on usable predictions, applied by make
# after rtl.patch to the copy of the release 1.1 sources (patch -p1 from the repository root)
--- a/model/tekoa_model.py
+++ b/model/tekoa_model.py
@@ -47,6 +47,7 @@
 SQUASHES = 0x020
 EXITS = 0x024
 TRAINED = 0x028
+MIN_TRIP = 0x030
 COUNTERS = (BUNDLES, REPLAY_BUNDLES, LOOPS, ABANDONED, SQUASHES, EXITS, TRAINED)
 
 LOOKUP_EN = 1 << 0
@@ -294,6 +295,7 @@
         self.apb_in_reset = False
         self.apb_ctrl = 0
         self.apb_threshold = 1
+        self.apb_min_trip = 0
         self._reset_core()
 
     def _reset_core(self) -> None:
@@ -335,6 +337,10 @@
     def core_threshold(self) -> int:
         return 1 if self.apb_in_reset else self.apb_threshold
 
+    @property
+    def core_min_trip(self) -> int:
+        return 0 if self.apb_in_reset else self.apb_min_trip
+
     # Observation
 
     def bundles(self) -> Iterator[Bundle]:
@@ -584,6 +590,8 @@
         way = self.predictor_entry(branch)
         if way is None or way.confidence < self.core_threshold or way.trips >= TRIP_MAX:
             return None
+        if way.trips < self.core_min_trip:
+            return None
         return way.trips
 
     def _sighting(self, branch: int, distance: int) -> None:
@@ -708,6 +716,7 @@
         if active:
             self.apb_ctrl = 0
             self.apb_threshold = 1
+            self.apb_min_trip = 0
             self._pump()
 
     # APB
@@ -728,6 +737,11 @@
                 return True
             self.apb_threshold = data & 0x7
             return False
+        if address == MIN_TRIP:
+            if self.core_in_reset:
+                return True
+            self.apb_min_trip = data & 0xFFF
+            return False
         if address == COUNT_CLEAR:
             if self.core_in_reset:
                 return True
@@ -746,6 +760,8 @@
             return self.apb_ctrl, False
         if address == CONF_THRESHOLD:
             return self.apb_threshold, False
+        if address == MIN_TRIP:
+            return self.apb_min_trip, False
         if address == STATUS:
             return int(self.core_in_reset), False
         if address in COUNTERS:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,7 +5,7 @@
 
 from model.tekoa_model import (
     ABANDONED, BUNDLES, CONF_THRESHOLD, COUNT_CLEAR, COUNTERS, CTRL, EXITS, F_TAKEN,
-    LOOKUP_EN, LOOPS, REPLAY_BUNDLES, REPLAY_EN, SQUASHES, STATUS, TRAIN_EN, TRAINED,
+    LOOKUP_EN, LOOPS, MIN_TRIP, REPLAY_BUNDLES, REPLAY_EN, SQUASHES, STATUS, TRAIN_EN, TRAINED,
     Bundle, Lane, Redirect, TekoaModel, is_taken_branch, loop_branch_slot, make_slot,
     pack_bundle, predictor_index, replay_packing, sequencer_start,
 )
@@ -1003,6 +1003,125 @@
                                                          "early"))
 
 
+class MinTripTest(unittest.TestCase):
+
+    def test_reset_value_and_mask(self):
+        model = TekoaModel()
+        self.assertEqual(model.apb_read(MIN_TRIP), (0, False))
+        self.assertFalse(model.apb_write(MIN_TRIP, 0xFFFF_FFFF))
+        self.assertEqual(model.apb_read(MIN_TRIP), (0xFFF, False))
+        self.assertFalse(model.apb_write(MIN_TRIP | 3, 0x1234_55A5))
+        self.assertEqual(model.apb_read(MIN_TRIP + 1), (0x5A5, False))
+        self.assertTrue(model.apb_write(0x02C, 7))
+        self.assertEqual(model.apb_read(0x02C), (0, True))
+        self.assertEqual(model.apb_read(MIN_TRIP), (0x5A5, False))
+        self.assertEqual((read(model, CTRL), read(model, CONF_THRESHOLD)), (0, 1))
+
+    def test_floor(self):
+        model = ready_model()
+        program, branch = loop_program(0x1008, 5)
+        train(model, branch, 10)
+        model.apb_write(MIN_TRIP, 11)
+        drive(model, program, 0x1008 - 8, bundles=6)
+        self.assertFalse(any(b.replay for b in model.bundles()))
+        self.assertFalse(model.capturing)
+        self.assertEqual(model.directory, [None] * 8)
+        self.assertEqual((read(model, LOOPS), read(model, ABANDONED)), (0, 0))
+        model.apb_write(MIN_TRIP, 10)
+        drive(model, program, 0x1008 - 8)
+        replay = [b for b in model.bundles() if b.replay]
+        self.assertEqual(replay[0].lanes[0].iteration, 2)
+        self.assertEqual(read(model, LOOPS), 1)
+
+    def test_limits(self):
+        model = ready_model()
+        program, branch = loop_program(0x1008, 5)
+        train(model, branch, 4094)
+        model.apb_write(MIN_TRIP, 4095)
+        drive(model, program, 0x1008 - 8, bundles=4)
+        self.assertFalse(model.capturing or model.in_replay)
+        model.apb_write(MIN_TRIP, 4094)
+        train(model, branch, 3)
+        model.apb_write(MIN_TRIP, 0)
+        drive(model, program, 0x1008 - 8)
+        self.assertEqual(read(model, LOOPS), 1)
+
+    def test_resident_loop_below_raised_floor(self):
+        model, program, branch = run_loop(16, 0x1008, 5, 10)
+        model.apb_write(MIN_TRIP, 11)
+        mark = len(list(model.bundles()))
+        drive(model, program, 0x1008 - 8, bundles=4)
+        self.assertFalse(any(b.replay for b in list(model.bundles())[mark:]))
+        self.assertIn((0x1008, 5), model.directory)
+        model.apb_write(MIN_TRIP, 10)
+        drive(model, program, 0x1008 - 8)
+        replay = [b for b in list(model.bundles())[mark:] if b.replay]
+        self.assertEqual(replay[0].lanes[0].iteration, 1)
+        self.assertEqual(read(model, LOOPS), 2)
+
+    def test_floor_raised_during_capture(self):
+        model = ready_model()
+        program, branch = loop_program(0x1030, 20)
+        train(model, branch, 10)
+        pc = drive(model, program, 0x1030 - 8, bundles=2, back_end=credits_only)
+        self.assertTrue(model.capturing)
+        model.apb_write(MIN_TRIP, 11)
+        drive(model, program, pc, bundles=2)
+        self.assertFalse(model.capturing or model.in_replay)
+        self.assertEqual(model.directory[0], (0x1030, 20))
+        self.assertEqual((read(model, LOOPS), read(model, ABANDONED)), (0, 0))
+        model.apb_write(MIN_TRIP, 10)
+        drive(model, program, 0x1030 - 8, bundles=2)
+        replay = [b for b in model.bundles() if b.replay]
+        self.assertEqual(replay[0].lanes[0].iteration, 1)
+
+    def test_write_during_replay(self):
+        model = ready_model()
+        program, branch = loop_program(0x1008, 5)
+        train(model, branch, 40)
+        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
+        self.assertTrue(model.in_replay)
+        model.apb_write(MIN_TRIP, 41)
+        settle(model)
+        self.assertFalse(model.in_replay)
+        self.assertEqual(model.redirects(), [Redirect(branch + 4, "exit")])
+        self.assertEqual((read(model, LOOPS), read(model, EXITS)), (1, 1))
+
+    def test_restart_after_raise(self):
+        model = ready_model()
+        program, branch = loop_program(0x1008, 5)
+        train(model, branch, 10)
+        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
+        before = list(model.bundles())
+        model.apb_write(MIN_TRIP, 11)
+        model.squash(3, False)
+        after = list(model.bundles())[5:]
+        self.assertTrue(after[0].same_on_port(before[3]))
+        self.assertTrue(after[1].same_on_port(before[4]))
+        self.assertEqual((read(model, LOOPS), read(model, EXITS)), (1, 2))
+
+        # A clear squash of the sighting refetches the branch, whose new lookup is below the floor
+        model.squash(0, False)
+        drive(model, program, 0x1008 - 8, bundles=4)
+        self.assertFalse(model.in_replay)
+        self.assertFalse(any(b.replay for b in list(model.bundles())[7:]))
+
+    def test_resets(self):
+        model = ready_model()
+        model.apb_write(MIN_TRIP, 12)
+        model.set_core_reset(True)
+        self.assertTrue(model.apb_write(MIN_TRIP, 9))
+        model.set_core_reset(False)
+        self.assertEqual(read(model, MIN_TRIP), 12)
+        self.assertEqual(model.core_min_trip, 12)
+        model.set_apb_reset(True)
+        self.assertEqual(model.core_min_trip, 0)
+        self.assertIsNone(model.apb_write(MIN_TRIP, 9))
+        model.set_apb_reset(False)
+        self.assertEqual(read(model, MIN_TRIP), 0)
+        self.assertEqual(model.core_min_trip, 0)
+
+
 class EventTest(unittest.TestCase):
 
     def test_same_on_port_ignores_invalid_lanes(self):
