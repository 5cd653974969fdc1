"""Unit tests of the tekoa_lb reference model."""

import math
import unittest

from model.tekoa_model import (
    ABANDONED, BUNDLES, CONF_THRESHOLD, COUNT_CLEAR, COUNTERS, CTRL, EXITS, F_TAKEN, NO_BLOCK,
    LOOKUP_EN, LOOPS, MIN_TRIP, REPLAY_BUNDLES, REPLAY_EN, SQUASHES, STATUS, TRAIN_EN, TRAINED,
    Bundle, Lane, Redirect, TekoaModel, is_taken_branch, loop_branch_slot, make_slot,
    pack_bundle, predictor_index, replay_packing, sequencer_start,
)

BODIES = (1, 4, 15, 16, 17, 40, 64)


def plain(pc):
    return make_slot(pc >> 2 & 0xFFFF_FFFF)


class Program:
    """Straight code and loops in a sparse address map, fetched like predecode does"""

    def __init__(self):
        self.code = {}

    def straight(self, pc, count):
        for i in range(count):
            self.code[pc + 4 * i] = plain(pc + 4 * i)

    def loop(self, start, length):
        self.straight(start, length - 1)
        branch = start + 4 * (length - 1)
        self.code[branch] = loop_branch_slot(length - 1, branch >> 2)
        return branch

    def fetch(self, pc):
        block = pc & ~0x3F
        slots = [0] * 16
        address = pc
        while address < block + 64 and address in self.code:
            slot = self.code[address]
            slots[(address - block) // 4] = slot
            if is_taken_branch(slot):
                return block, slots, address - 4 * (slot >> 37 & 0x3F)
            address += 4
        return block, slots, address


def settle(model):
    """Back end that retires at once and a decode queue that returns every credit"""
    while True:
        moved = False
        if model.outstanding:
            model.retire(model.outstanding[-1].tag)
            moved = True
        if model.credits < model.dq_credits:
            model.credit(model.dq_credits - model.credits)
            moved = True
        if not moved:
            return


def credits_only(model):
    """Decode queue that returns every credit, with retirement held"""
    if model.credits < model.dq_credits:
        model.credit(model.dq_credits - model.credits)


def drive(model, program, pc, bundles=None, back_end=settle, limit=2000):
    """Offer the program from pc, following redirects, until it runs out of code"""
    mark = len(model.events)
    offered = 0
    for _ in range(limit):
        if back_end:
            back_end(model)
        for event in model.events[mark:]:
            if isinstance(event, Redirect):
                pc = event.pc
        mark = len(model.events)
        if pc not in program.code or (bundles is not None and offered == bundles):
            return pc
        block, slots, next_pc = program.fetch(pc)
        if not model.offer_bundle(block, slots):
            return pc
        offered += 1
        pc = next_pc
    raise AssertionError("program did not end")


def train(model, pc, trips, times=2):
    for _ in range(times):
        left = trips - 1
        while left > 16:
            model.branch_record(pc, 16, False)
            left -= 16
        model.branch_record(pc, left, True)
        model.tick(2)


def ready_model(lanes=16):
    model = TekoaModel(lanes)
    model.tick(256)
    model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN)
    return model


def stream(bundles):
    return [item for bundle in bundles for item in bundle.instructions()]


def flat_sequence(length, trips, k):
    return [(i, index) for i in range(k, trips) for index in range(length)]


def read(model, address):
    data, error = model.apb_read(address)
    assert not error
    return data


class PackingTest(unittest.TestCase):

    def test_worked_example(self):
        bundles = replay_packing(5, 10, 2, 16)
        self.assertEqual(len(bundles), 3)
        first, second, third = bundles
        self.assertEqual([(lane.iteration, lane.index) for lane in first.lanes],
                         [(i, x) for i in (2, 3, 4) for x in range(5)] + [(5, 0)])
        self.assertEqual([(lane.iteration, lane.index) for lane in second.lanes],
                         [(5, x) for x in range(1, 5)] + [(i, x) for i in (6, 7) for x in range(5)]
                         + [(8, 0), (8, 1)])
        self.assertEqual([(lane.iteration, lane.index) for lane in third.lanes[:8]],
                         [(8, 2), (8, 3), (8, 4)] + [(9, x) for x in range(5)])
        self.assertTrue(all(lane.valid for lane in third.lanes[:8]))
        self.assertFalse(any(lane.valid for lane in third.lanes[8:]))
        self.assertEqual([lane.exit for lane in third.lanes].index(True), 7)
        self.assertEqual([b.final for b in bundles], [False, False, True])
        self.assertEqual([(b.state.offset, b.state.iteration, b.state.remaining) for b in bundles],
                         [(0, 2, 8), (1, 5, 5), (2, 8, 2)])

    def check_packing(self, length, trips, k, lanes):
        bundles = replay_packing(length, trips, k, lanes)
        expected = flat_sequence(length, trips, k)
        self.assertEqual(len(bundles), math.ceil(len(expected) / lanes))
        got = [(lane.iteration, lane.index) for b in bundles for lane in b.lanes if lane.valid]
        self.assertEqual(got, expected)

        quotient, rest = divmod(lanes, length)
        for position, bundle in enumerate(bundles):
            state = bundle.state
            self.assertLess(state.offset, length)
            self.assertEqual(state.iteration + state.remaining, trips)
            self.assertEqual(bundle.final, position == len(bundles) - 1)
            valid = [lane.valid for lane in bundle.lanes]
            self.assertEqual(valid, sorted(valid, reverse=True))
            exits = [j for j, lane in enumerate(bundle.lanes) if lane.exit]
            if bundle.final:
                self.assertEqual(exits, [valid.count(True) - 1])
            else:
                self.assertEqual(exits, [])
                self.assertTrue(all(valid))
                following = bundles[position + 1].state
                self.assertIn(following.iteration - state.iteration, (quotient, quotient + 1))
                self.assertEqual(following.offset, (state.offset + rest) % length)

            # One row per bank and copy, and every lane reads what the capture wrote there
            rows = {}
            for lane in bundle.lanes:
                self.assertEqual(rows.setdefault((lane.copy, lane.bank), lane.row), lane.row)
                self.assertEqual(lane.bank + 16 * lane.row, lane.index)
                if lane.copy == "B":
                    self.assertGreaterEqual(length, 16)
                    self.assertEqual(lane.row, 0)
                if length < 16:
                    self.assertEqual((lane.copy, lane.row), ("A", 0))

    def test_bodies_and_lanes(self):
        for lanes in (8, 9, 12, 15, 16):
            for length in BODIES + (2, 3, 5, 7, 8, 9, 31, 33, 63):
                for trips in (2, 3, 7, 10, 64, 65, 130):
                    for k in (1, 2):
                        if trips > k:
                            with self.subTest(lanes=lanes, length=length, trips=trips, k=k):
                                self.check_packing(length, trips, k, lanes)

    def test_long_trip_count(self):
        self.check_packing(3, 4094, 2, 16)
        self.check_packing(64, 4094, 1, 8)

    def test_body_of_one(self):
        bundles = replay_packing(1, 40, 2, 16)
        self.assertEqual([b.state.iteration for b in bundles], [2, 18, 34])
        self.assertEqual(sum(lane.valid for lane in bundles[-1].lanes), 6)

    def test_body_of_sixteen_with_eight_lanes(self):
        bundles = replay_packing(16, 4, 2, 8)
        self.assertEqual([(b.state.offset, b.state.iteration) for b in bundles],
                         [(0, 2), (8, 2), (0, 3), (8, 3)])
        self.assertEqual({lane.copy for b in bundles for lane in b.lanes}, {"A"})

    def test_wrapped_lanes_use_second_copy(self):
        first = pack_bundle(sequencer_start(40, 10, 2), 40, 16)
        self.assertEqual({lane.copy for lane in first.lanes}, {"A"})
        third = replay_packing(40, 10, 2, 16)[2]
        self.assertEqual(third.state.offset, 32)
        self.assertEqual([lane.copy for lane in third.lanes], ["A"] * 8 + ["B"] * 8)
        self.assertEqual([lane.row for lane in third.lanes], [2] * 8 + [0] * 8)
        self.assertEqual([lane.bank for lane in third.lanes], list(range(8)) * 2)
        self.assertEqual([lane.iteration for lane in third.lanes], [2] * 8 + [3] * 8)

    def test_replay_needs_more_trips(self):
        with self.assertRaises(ValueError):
            replay_packing(5, 2, 2)
        with self.assertRaises(ValueError):
            replay_packing(65, 10, 2)


class PassThroughTest(unittest.TestCase):

    def test_sixteen_lanes(self):
        model = ready_model(16)
        slots = [0] * 3 + [plain(0x2000 + 4 * i) for i in range(3, 16)]
        self.assertTrue(model.offer_bundle(0x2000, slots))
        (bundle,) = model.bundles()
        self.assertEqual((bundle.tag, bundle.pc, bundle.replay), (0, 0x2000, False))
        self.assertEqual([lane.slot for lane in bundle.lanes], slots)
        self.assertEqual([lane.offset for lane in bundle.lanes], list(range(16)))
        self.assertEqual({lane.iteration for lane in bundle.lanes}, {0})

    def test_eight_lanes_pack(self):
        model = ready_model(8)
        slots = [0] * 16
        for i in range(3, 8):
            slots[i] = plain(0x2000 + 4 * i)
        model.offer_bundle(0x2000, slots)
        (bundle,) = model.bundles()
        self.assertEqual(len(bundle.lanes), 8)
        self.assertEqual([lane.offset for lane in bundle.lanes[:5]], [3, 4, 5, 6, 7])
        self.assertEqual([lane.slot for lane in bundle.lanes[:5]], slots[3:8])
        self.assertFalse(any(lane.valid for lane in bundle.lanes[5:]))

    def test_eight_lanes_split(self):
        model = ready_model(8)
        model.credits = 2
        slots = [0] * 2 + [plain(0x2000 + 4 * i) for i in range(2, 16)]
        self.assertTrue(model.offer_bundle(0x2000, slots))
        self.assertEqual(len(list(model.bundles())), 1)
        self.assertFalse(model.pd_ready)
        self.assertFalse(model.offer_bundle(0x2040, [plain(0x2040)] + [0] * 15))
        model.credit()
        first, second = model.bundles()
        self.assertEqual((second.tag, second.pc), (1, 0x2000))
        self.assertEqual([lane.offset for lane in first.lanes], list(range(2, 10)))
        self.assertEqual([lane.offset for lane in second.lanes[:6]], list(range(10, 16)))
        self.assertFalse(any(lane.valid for lane in second.lanes[6:]))

    def test_empty_bundle_sends_nothing(self):
        model = ready_model(8)
        self.assertTrue(model.offer_bundle(0x2000, [0] * 16))
        self.assertEqual(list(model.bundles()), [])
        model.offer_bundle(0x2040, [plain(0x2040)] + [0] * 15)
        self.assertEqual(next(model.bundles()).tag, 0)

    def test_tags_wrap(self):
        model = ready_model()
        for n in range(70):
            model.offer_bundle(0x4000 + 64 * n, [plain(0x4000 + 64 * n)] * 16)
            settle(model)
        tags = [bundle.tag for bundle in model.bundles()]
        self.assertEqual(tags, [n % 32 for n in range(70)])
        self.assertEqual(read(model, BUNDLES), 70)
        self.assertEqual(read(model, REPLAY_BUNDLES), 0)

    def test_rejects_unaligned_pc(self):
        with self.assertRaises(ValueError):
            ready_model().offer_bundle(0x2004, [0] * 16)


def loop_program(start, length, prefix=2, suffix=4):
    program = Program()
    program.straight(start - 4 * prefix, prefix)
    branch = program.loop(start, length)
    program.straight(branch + 4, suffix)
    return program, branch


def expected_stream(start, length, trips, prefix=2, suffix=4):
    before = [start - 4 * (prefix - i) for i in range(prefix)]
    body = [start + 4 * i for i in range(length)]
    after = [start + 4 * (length + i) for i in range(suffix)]
    return before + body * trips + after


def run_loop(lanes, start, length, trips):
    model = ready_model(lanes)
    program, branch = loop_program(start, length)
    train(model, branch, trips)
    end = drive(model, program, start - 8)
    assert end == branch + 20
    return model, program, branch


class LoopFlowTest(unittest.TestCase):

    def check_loop(self, lanes, start, length, trips):
        model, program, branch = run_loop(lanes, start, length, trips)
        bundles = list(model.bundles())
        delivered = stream(bundles)
        self.assertEqual([pc for pc, _, _ in delivered], expected_stream(start, length, trips))

        # Replay lanes carry iterations 2 to N - 1 and the store's copy of each instruction
        replayed = [item for b in bundles if b.replay for item in b.instructions()]
        self.assertEqual(len(replayed), (trips - 2) * length)
        self.assertEqual([iteration for _, iteration, _ in replayed],
                         [i % 64 for i, _ in flat_sequence(length, trips, 2)])
        for pc, _, slot in delivered[:-5]:
            self.assertEqual(slot, program.code[pc])
        self.assertEqual(delivered[-5][2], program.code[branch] & ~(1 << F_TAKEN))

        self.assertTrue(all(b.pc == start for b in bundles if b.replay))
        self.assertEqual(sum(b.replay for b in bundles), math.ceil((trips - 2) * length / lanes))
        self.assertEqual([b.tag for b in bundles], [n % 32 for n in range(len(bundles))])
        final = [b for b in bundles if b.redirect is not None]
        self.assertEqual(len(final), 1)
        self.assertTrue(final[0].replay)
        self.assertEqual(final[0].redirect, branch + 4)
        self.assertEqual(model.redirects(), [Redirect(branch + 4, "exit")])
        self.assertEqual((read(model, LOOPS), read(model, EXITS), read(model, ABANDONED)), (1, 1, 0))
        self.assertEqual(read(model, REPLAY_BUNDLES), sum(b.replay for b in bundles))
        self.assertEqual(read(model, BUNDLES), len(bundles))

        # Both copies hold body index i in bank i mod 16, row i div 16
        slot = model.directory.index((start, length))
        for index in range(length):
            for copy in "AB":
                self.assertEqual(model.store[(slot, copy, index % 16, index // 16)],
                                 program.code[start + 4 * index])

    def test_worked_example(self):
        model, program, branch = run_loop(16, 0x1008, 5, 10)
        self.assertEqual(branch, 0x1018)
        replay = [b for b in model.bundles() if b.replay]
        self.assertEqual(len(replay), 3)
        self.assertEqual([b.tag for b in replay], [2, 3, 4])
        self.assertEqual([lane.offset for lane in replay[0].lanes], list(range(5)) * 3 + [0])
        self.assertEqual([lane.iteration for lane in replay[0].lanes], [2] * 5 + [3] * 5 + [4] * 5 + [5])
        self.assertEqual([lane.offset for lane in replay[1].lanes],
                         [1, 2, 3, 4] + list(range(5)) * 2 + [0, 1])
        self.assertEqual([lane.offset for lane in replay[2].lanes[:8]], [2, 3, 4, 0, 1, 2, 3, 4])
        self.assertEqual([lane.iteration for lane in replay[2].lanes[:8]], [8] * 3 + [9] * 5)
        self.assertFalse(replay[2].lanes[7].slot >> F_TAKEN & 1)
        self.assertTrue(replay[1].lanes[3].slot >> F_TAKEN & 1)
        self.assertFalse(any(lane.valid for lane in replay[2].lanes[8:]))
        self.assertEqual(replay[2].redirect, 0x101C)

        model = ready_model()
        train(model, branch, 10)
        drive(model, program, 0x1000, bundles=2)
        self.assertEqual(model.k, 10)
        self.assertFalse(model.in_replay)

    def test_bodies_sixteen_lanes(self):
        for length in BODIES:
            for start in (0x10000, 0x10024, 0x1003C):
                with self.subTest(length=length, start=hex(start)):
                    self.check_loop(16, start, length, 10)

    def test_bodies_eight_lanes(self):
        for length in BODIES:
            for start in (0x10000, 0x10024, 0x1003C):
                with self.subTest(length=length, start=hex(start)):
                    self.check_loop(8, start, length, 10)

    def test_iteration_tags_wrap(self):
        self.check_loop(16, 0x3010, 1, 150)
        self.check_loop(8, 0x3010, 4, 70)

    def test_no_replay_when_trips_not_above_k(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 2)
        drive(model, program, 0x1008 - 8, bundles=2)
        self.assertFalse(model.in_replay)
        self.assertEqual(model.k, 2)
        self.assertEqual(model.directory[0], (0x1008, 5))
        self.assertEqual(read(model, LOOPS), 0)

    def test_resident_loop_replays_from_first_sighting(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        drive(model, program, 0x1008 - 8)
        mark = len(list(model.bundles()))
        drive(model, program, 0x1008 - 8)
        second = list(model.bundles())[mark:]
        self.assertEqual([pc for pc, _, _ in stream(second)], expected_stream(0x1008, 5, 10))
        replay = [b for b in second if b.replay]
        self.assertEqual(replay[0].lanes[0].iteration, 1)
        self.assertEqual(len(replay), math.ceil(9 * 5 / 16))
        self.assertEqual(read(model, LOOPS), 2)

    def test_count_ends_outside_body(self):
        model = ready_model()
        program = Program()
        branch = program.loop(0x1000, 20)
        train(model, branch, 10, times=1)
        drive(model, program, 0x1000, bundles=4)
        self.assertEqual(model.k, 2)
        model.offer_bundle(0x5000, [plain(0x5000)] + [0] * 15)
        self.assertIsNone(model.k)

    def test_fall_in_restarts_count(self):
        model = ready_model()
        model.apb_write(CTRL, 0)
        program, branch = loop_program(0x1008, 5)
        drive(model, program, 0x1008 - 8, bundles=3)
        self.assertEqual(model.k, 3)
        drive(model, program, 0x1008 - 8, bundles=1)
        self.assertEqual(model.k, 1)

    def test_lookup_disabled_passes_through(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        model.apb_write(CTRL, REPLAY_EN | TRAIN_EN)
        drive(model, program, 0x1008 - 8, bundles=6)
        self.assertFalse(any(b.replay for b in model.bundles()))
        self.assertFalse(model.capturing)
        self.assertEqual(model.directory, [None] * 8)

    def test_replay_disabled_still_captures(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        model.apb_write(CTRL, LOOKUP_EN | TRAIN_EN)
        drive(model, program, 0x1008 - 8, bundles=6)
        self.assertFalse(any(b.replay for b in model.bundles()))
        self.assertEqual(model.directory[0], (0x1008, 5))
        self.assertEqual(model.k, 6)


class CaptureTest(unittest.TestCase):

    def start_capture(self, start=0x1030, length=20, bundles=2):
        model = ready_model()
        program, branch = loop_program(start, length)
        train(model, branch, 10)
        drive(model, program, start - 8, bundles=bundles, back_end=credits_only)
        self.assertTrue(model.capturing)
        return model, program, branch

    def check_abandoned(self, model):
        self.assertFalse(model.capturing)
        self.assertEqual(read(model, ABANDONED), 1)
        self.assertEqual(model.directory, [None] * 8)

    def test_wrong_fetch_block(self):
        model, program, branch = self.start_capture()
        block, slots, _ = program.fetch(0x1030)
        model.offer_bundle(block, slots)
        self.assertTrue(model.capturing)
        model.offer_bundle(block, slots)
        self.check_abandoned(model)

    def test_invalid_slot_in_body(self):
        model, program, branch = self.start_capture()
        block, slots, _ = program.fetch(0x1030)
        slots[14] = 0
        model.offer_bundle(block, slots)
        self.check_abandoned(model)

    def test_taken_branch_before_back_branch(self):
        model, program, branch = self.start_capture()
        block, slots, _ = program.fetch(0x1030)
        slots[15] = make_slot(7, branch=True, taken=True)
        model.offer_bundle(block, slots)
        self.check_abandoned(model)

    def test_back_branch_not_taken(self):
        model, program, branch = self.start_capture(0x1030, 4, bundles=1)
        block, slots, _ = program.fetch(0x1030)
        slots[15] &= ~(1 << F_TAKEN)
        model.offer_bundle(block, slots)
        self.check_abandoned(model)

    def test_empty_bundle_keeps_capture(self):
        model, program, branch = self.start_capture()
        model.offer_bundle(0x9000, [0] * 16)
        self.assertTrue(model.capturing)
        self.assertEqual(read(model, ABANDONED), 0)

    def test_abandoned_loop_captures_again(self):
        model, program, branch = self.start_capture()
        model.offer_bundle(0x9000, [plain(0x9000)] + [0] * 15)
        self.check_abandoned(model)
        drive(model, program, 0x1030 - 8)
        self.assertEqual(read(model, LOOPS), 1)
        self.assertEqual(model.redirects()[-1], Redirect(branch + 4, "exit"))

    def test_capture_across_five_bundles(self):
        model = ready_model()
        program, branch = loop_program(0x203C, 64)
        train(model, branch, 5)
        drive(model, program, 0x203C - 8)
        capture_bundles = [b for b in model.bundles() if not b.replay]
        self.assertEqual(len({b.pc for b in capture_bundles if 0x2000 <= b.pc < 0x2140}), 5)
        self.assertEqual(read(model, LOOPS), 1)

    def test_squash_during_capture(self):
        for redirect in (False, True):
            with self.subTest(redirect=redirect):
                model, program, branch = self.start_capture()
                tags = [b.tag for b in model.bundles()]
                model.squash(tags[-1], redirect)
                self.check_abandoned(model)
                self.assertIsNone(model.k)

    def nine_loops(self):
        model = ready_model()
        programs = []
        for n in range(9):
            start = 0x40000 + 0x1040 * n
            program, branch = loop_program(start, 4, prefix=0, suffix=0)
            train(model, branch, 6)
            programs.append((program, start, branch))

        for program, start, branch in programs:
            drive(model, program, start, back_end=credits_only, bundles=3)
            credits_only(model)
        return model, programs

    def test_live_slots_are_kept(self):
        model, programs = self.nine_loops()
        self.assertEqual(read(model, LOOPS), 8)
        self.assertEqual(len(model.outstanding), 8 * 3 + 3)
        self.assertEqual(sorted(model.directory), sorted((p[1], 4) for p in programs[:8]))
        last = list(model.bundles())[-3:]
        self.assertFalse(any(b.replay for b in last))

        # A clear squash into the oldest loop resends its own body
        first_replay = next(b for b in model.bundles() if b.replay)
        model.squash(first_replay.tag, False)
        resent = list(model.bundles())[-1]
        self.assertTrue(resent.same_on_port(first_replay))
        self.assertEqual(resent.redirect, programs[0][2] + 4)

    def test_slot_reused_after_retire(self):
        model, programs = self.nine_loops()
        settle(model)
        program, start, branch = programs[8]
        drive(model, program, start)
        self.assertEqual(read(model, LOOPS), 9)
        self.assertIn((start, 4), model.directory)
        self.assertNotIn((programs[0][1], 4), model.directory)


class SquashTest(unittest.TestCase):

    def example(self, lanes=16):
        model = ready_model(lanes)
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
        bundles = list(model.bundles())
        self.assertEqual([b.tag for b in bundles], [0, 1, 2, 3, 4])
        return model, program, branch, bundles

    def test_clear_squash_of_replay_bundle(self):
        model, program, branch, before = self.example()
        model.squash(3, False)
        after = list(model.bundles())[5:]
        self.assertEqual(len(after), 2)
        self.assertTrue(after[0].same_on_port(before[3]))
        self.assertTrue(after[1].same_on_port(before[4]))
        self.assertEqual(read(model, EXITS), 2)
        self.assertEqual(read(model, LOOPS), 1)
        self.assertEqual(read(model, SQUASHES), 1)

    def test_clear_squash_after_replay_ended(self):
        model, program, branch, before = self.example()
        credits_only(model)
        model.offer_bundle(0x1000, program.fetch(0x101C)[1])
        self.assertEqual(list(model.bundles())[-1].tag, 5)
        model.squash(4, False)
        (resent,) = list(model.bundles())[6:]
        self.assertTrue(resent.same_on_port(before[4]))
        self.assertEqual(model.redirects()[-1], Redirect(0x101C, "exit"))
        self.assertTrue(model.pd_ready)

    def test_clear_squash_of_capture_end(self):
        model, program, branch, before = self.example()
        model.squash(1, False)
        self.assertEqual(model.redirects()[-1], Redirect(0x1008, "squash"))
        self.assertEqual(model.k, 1)
        settle(model)
        drive(model, program, 0x1008)
        after = list(model.bundles())[5:]
        for old, new in zip(before[1:], after):
            self.assertTrue(new.same_on_port(old))
        self.assertEqual([pc for pc, _, _ in stream(before[:1] + after)],
                         expected_stream(0x1008, 5, 10))

    def test_clear_squash_of_first_sighting(self):
        model, program, branch, before = self.example()
        model.squash(0, False)
        self.assertEqual(model.redirects()[-1], Redirect(0x1008 - 8, "squash"))
        self.assertIsNone(model.k)
        drive(model, program, 0x1008 - 8)
        after = list(model.bundles())[5:]
        self.assertEqual(after[0].tag, 0)
        self.assertEqual([pc for pc, _, _ in stream(after)], expected_stream(0x1008, 5, 10))
        self.assertEqual(after[1].lanes[0].iteration, 1)

    def test_clear_squash_keeps_exact_exit_with_split_bundles(self):
        model = ready_model(8)
        program, branch = loop_program(0x1004, 12, prefix=1)
        train(model, branch, 7)
        drive(model, program, 0x1000, bundles=2, back_end=None)
        bundles = list(model.bundles())
        self.assertEqual(sum(not b.replay for b in bundles), 4)
        model.squash(bundles[3].tag, False)
        self.assertEqual(model.redirects()[-1].pc, bundles[3].pc + 4 * bundles[3].lanes[0].offset)
        self.assertEqual(model.k, 1)
        settle(model)
        drive(model, program, model.redirects()[-1].pc)
        delivered = stream(bundles[:3] + list(model.bundles())[len(bundles):])
        self.assertEqual([pc for pc, _, _ in delivered], expected_stream(0x1004, 12, 7, prefix=1))

    def test_redirecting_squash_of_replay_bundle(self):
        model, program, branch, before = self.example()
        model.squash(3, True)
        self.assertFalse(model.in_replay)
        self.assertTrue(model.pd_ready)
        model.offer_bundle(0x7000, [plain(0x7000)] + [0] * 15)
        self.assertEqual(list(model.bundles())[-1].tag, 4)

        # Lookups of the branch miss until the trainer writes its entry
        settle(model)
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertFalse(any(b.replay for b in list(model.bundles())[6:]))
        train(model, branch, 10, times=1)
        self.assertEqual(model.predictor_entry(branch).confidence, 2)
        mark = len(list(model.bundles()))
        drive(model, program, 0x1008 - 8)
        self.assertTrue(any(b.replay for b in list(model.bundles())[mark:]))

    def test_redirecting_squash_of_final_bundle(self):
        model, program, branch, before = self.example()
        model.squash(4, True)
        self.assertEqual(model.redirects(), [Redirect(0x101C, "exit")])
        self.assertIn((predictor_index(branch), branch >> 10 & 0xFFFF), model.blocked)

    def test_redirecting_squash_of_pass_through(self):
        model, program, branch, before = self.example()
        redirects = model.redirects()
        model.squash(1, True)
        self.assertFalse(model.in_replay)
        self.assertEqual(model.blocked, set())
        self.assertEqual(model.next_tag, 2)
        self.assertEqual(model.redirects(), redirects)

    def test_squash_and_retire_together(self):
        model, program, branch, before = self.example()
        model.credit(5)
        model.retire(1)
        model.squash(2, False)
        self.assertEqual([entry.tag for entry in model.outstanding], [2, 3, 4])
        self.assertEqual([b.tag for b in list(model.bundles())[5:]], [2, 3, 4])

    def test_squash_unknown_tag(self):
        model, program, branch, before = self.example()
        with self.assertRaises(ValueError):
            model.squash(9, False)
        with self.assertRaises(ValueError):
            model.retire(9)

    def test_squash_during_switch_back(self):
        model = ready_model(8)
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 4)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=credits_only)
        replay = [b for b in model.bundles() if b.replay]
        self.assertEqual(len(replay), 2)
        credits_only(model)
        self.assertTrue(model.offer_bundle(0x1000, program.fetch(0x101C)[1]))
        mark = len(list(model.bundles()))
        model.squash(replay[0].tag, False)
        credits_only(model)
        resent = list(model.bundles())[mark:]
        self.assertEqual(len(resent), 2)
        self.assertTrue(resent[0].same_on_port(replay[0]))
        self.assertTrue(resent[1].same_on_port(replay[1]))
        self.assertEqual(model.redirects()[-1], Redirect(0x101C, "exit"))
        self.assertEqual(read(model, EXITS), 2)
        self.assertTrue(model.pd_ready)


class CreditTest(unittest.TestCase):

    def offer(self, model, n):
        return model.offer_bundle(0x8000 + 64 * n, [plain(0x8000 + 64 * n)] * 16)

    def test_one_credit_held_back(self):
        model = ready_model()
        results = [self.offer(model, n) for n in range(9)]
        self.assertEqual(results, [True] * 7 + [False] * 2)
        self.assertEqual(model.credits, 1)
        model.squash(6, True)
        self.assertTrue(self.offer(model, 7))
        self.assertEqual(model.credits, 0)
        self.assertFalse(self.offer(model, 8))
        model.credit()
        self.assertFalse(self.offer(model, 8))
        model.credit()
        self.assertTrue(self.offer(model, 8))

    def test_tag_window(self):
        model = ready_model()
        sent = 0
        for n in range(40):
            if self.offer(model, n):
                sent += 1
            model.credit(model.dq_credits - model.credits)
        self.assertEqual(sent, 32)
        self.assertEqual(len(model.outstanding), 32)
        model.retire(0)
        self.assertTrue(self.offer(model, 40))
        self.assertFalse(self.offer(model, 41))

    def test_window_full_and_credits_zero(self):
        model = ready_model()
        for n in range(31):
            if model.credits < 2:
                model.credit()
            self.assertTrue(self.offer(model, n))
        self.assertEqual(model.credits, 1)

        # The held-back credit takes the window to 32 with no credit left
        model.squash(30, True)
        self.assertTrue(self.offer(model, 31))
        self.assertEqual((model.credits, len(model.outstanding)), (0, 32))
        model.credit()
        self.assertFalse(self.offer(model, 32))
        model.retire(0)
        self.assertFalse(self.offer(model, 32))
        model.credit()
        self.assertTrue(self.offer(model, 32))

    def test_replay_waits_for_credits(self):
        model = ready_model()
        program, branch = loop_program(0x1000, 1)
        train(model, branch, 200)
        drive(model, program, 0x1000 - 8, bundles=3, back_end=None)
        self.assertEqual(len(list(model.bundles())), 7)
        self.assertTrue(model.in_replay)
        pulses = 0
        while model.in_replay:
            model.credit()
            pulses += 1
            model.retire(model.outstanding[-1].tag)
            self.assertLessEqual(len(list(model.bundles())) - pulses, model.dq_credits)
        replay = [b for b in model.bundles() if b.replay]
        self.assertEqual(len(replay), math.ceil(198 / 16))

    def test_too_many_credits(self):
        with self.assertRaises(ValueError):
            ready_model().credit()


class TrainingTest(unittest.TestCase):

    def test_confidence(self):
        model = ready_model()
        pc = 0x1234_5678
        train(model, pc, 30, times=1)
        way = model.predictor_entry(pc)
        self.assertEqual((way.trips, way.confidence, way.tag), (30, 0, pc >> 10 & 0xFFFF))
        train(model, pc, 30, times=9)
        self.assertEqual(model.predictor_entry(pc).confidence, 7)
        train(model, pc, 31, times=1)
        self.assertEqual((way.trips, way.confidence), (31, 0))
        self.assertEqual(read(model, TRAINED), 11)

    def test_sum_of_records(self):
        model = ready_model()
        model.branch_record(0x100, 16, False)
        model.branch_record(0x100, 5, False)
        model.branch_record(0x200, 3, False)
        model.branch_record(0x100, 4, False)
        model.branch_record(0x100, 0, True)
        model.tick()
        self.assertEqual(model.predictor_entry(0x100).trips, 5)
        self.assertIsNone(model.predictor_entry(0x200))

    def test_exit_without_taken(self):
        model = ready_model()
        model.branch_record(0x100, 0, True)
        model.tick()
        self.assertEqual(model.predictor_entry(0x100).trips, 1)

    def test_replacement_by_age(self):
        model = ready_model()
        pcs = [0x1000 + 0x400 * n for n in range(5)]
        self.assertEqual({predictor_index(pc) for pc in pcs}, {predictor_index(pcs[0])})
        for pc in pcs[:4]:
            train(model, pc, 10, times=1)
        train(model, pcs[0], 10, times=1)
        train(model, pcs[4], 12, times=1)
        self.assertIsNotNone(model.predictor_entry(pcs[0]))
        self.assertIsNone(model.predictor_entry(pcs[1]))
        self.assertEqual(model.predictor_entry(pcs[4]).trips, 12)
        ages = sorted(way.age for way in model.predictor[predictor_index(pcs[0])])
        self.assertEqual(ages, [0, 1, 2, 3])
        train(model, 0x1000 + 0x400 * 9, 3, times=1)
        self.assertIsNone(model.predictor_entry(pcs[2]))

    def test_long_trip_count_saturates(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 5000, times=3)
        self.assertEqual(model.predictor_entry(branch).trips, 4095)
        self.assertEqual(model.predictor_entry(branch).confidence, 2)
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertFalse(model.capturing or model.in_replay)
        self.assertEqual(model.directory, [None] * 8)

    def test_largest_usable_trip_count(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 4094)
        drive(model, program, 0x1008 - 8)
        self.assertEqual(len(stream(model.bundles())), len(expected_stream(0x1008, 5, 4094)))

    def test_train_disabled(self):
        model = ready_model()
        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN)
        train(model, 0x100, 5)
        self.assertIsNone(model.predictor_entry(0x100))
        self.assertEqual(read(model, TRAINED), 0)

    def test_one_pending_update(self):
        model = ready_model()
        model.branch_record(0x100, 3, True)
        model.branch_record(0x200, 4, True)
        model.tick(5)
        self.assertIsNotNone(model.predictor_entry(0x100))
        self.assertIsNone(model.predictor_entry(0x200))
        self.assertEqual(read(model, TRAINED), 1)

    def test_lookup_goes_first(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10, times=1)
        model.branch_record(branch, 9, True)
        drive(model, program, 0x1008 - 8, bundles=1, back_end=None)
        self.assertFalse(model.capturing)
        model.tick()
        self.assertEqual(model.predictor_entry(branch).confidence, 0)
        model.tick()
        self.assertEqual(model.predictor_entry(branch).confidence, 1)

    def test_threshold(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10, times=2)
        model.apb_write(CONF_THRESHOLD, 2)
        drive(model, program, 0x1008 - 8, bundles=3)
        self.assertFalse(model.capturing or model.in_replay)
        model.apb_write(CONF_THRESHOLD, 0)
        train(model, branch, 11, times=1)
        drive(model, program, 0x1008 - 8)
        self.assertEqual(read(model, LOOPS), 1)

    def test_sweep_after_reset(self):
        model = TekoaModel()
        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN)
        program, branch = loop_program(0x1008, 5)
        drive(model, program, 0x1000, bundles=2)
        self.assertFalse(model.capturing)

        # Two executions end during the sweep, and only the first is held for the trainer
        train(model, branch, 10)
        model.tick(model.sweep_left)
        self.assertIsNone(model.predictor_entry(branch))
        model.tick()
        self.assertEqual(model.predictor_entry(branch).confidence, 0)
        train(model, branch, 10, times=1)
        drive(model, program, 0x1008 - 8)
        self.assertEqual(read(model, LOOPS), 1)


class RegisterTest(unittest.TestCase):

    def test_reset_values_and_masks(self):
        model = TekoaModel()
        self.assertEqual(model.apb_read(CTRL), (0, False))
        self.assertEqual(model.apb_read(CONF_THRESHOLD), (1, False))
        self.assertEqual(model.apb_read(STATUS), (0, False))
        for address in COUNTERS:
            self.assertEqual(model.apb_read(address), (0, False))
        self.assertFalse(model.apb_write(CTRL | 3, 0xFFFF_FFFF))
        self.assertEqual(model.apb_read(CTRL), (15, False))
        self.assertFalse(model.apb_write(CONF_THRESHOLD, 0x1D))
        self.assertEqual(model.apb_read(CONF_THRESHOLD + 2), (5, False))

    def test_errors_change_nothing(self):
        model = ready_model()
        model.offer_bundle(0x2000, [plain(0x2000)] * 16)
        for address in (STATUS,) + COUNTERS:
            self.assertTrue(model.apb_write(address, 0))
        self.assertEqual(read(model, BUNDLES), 1)
        self.assertEqual(model.apb_read(COUNT_CLEAR), (0, True))
        self.assertEqual(model.apb_read(0x02C), (0, True))
        self.assertEqual(model.apb_read(0xFFC), (0, True))
        self.assertTrue(model.apb_write(0x100, 1))
        self.assertEqual(read(model, CTRL), 7)

    def test_count_clear(self):
        model = ready_model()
        model.offer_bundle(0x2000, [plain(0x2000)] * 16)
        self.assertFalse(model.apb_write(COUNT_CLEAR, 2))
        self.assertEqual(read(model, BUNDLES), 1)
        self.assertFalse(model.apb_write(COUNT_CLEAR, 1))
        self.assertEqual([read(model, address) for address in COUNTERS], [0] * 7)

    def test_counter_wraps(self):
        model = ready_model()
        model.counters[BUNDLES] = 0xFFFF_FFFF
        model.offer_bundle(0x2000, [plain(0x2000)] * 16)
        self.assertEqual(read(model, BUNDLES), 0)

    def test_core_reset(self):
        model, program, branch = run_loop(16, 0x1008, 5, 10)
        model.set_core_reset(True)
        self.assertEqual(model.apb_read(STATUS), (1, False))
        self.assertEqual(model.apb_read(CTRL), (7, False))
        self.assertEqual(model.apb_read(BUNDLES), (0, True))
        self.assertTrue(model.apb_write(CTRL, 0))
        self.assertTrue(model.apb_write(COUNT_CLEAR, 1))
        self.assertFalse(model.pd_ready)
        model.squash(0, False)
        model.branch_record(0x100, 1, True)
        model.set_core_reset(False)
        self.assertEqual(read(model, CTRL), 7)
        self.assertEqual([read(model, address) for address in COUNTERS], [0] * 7)
        self.assertEqual((model.next_tag, model.credits), (0, 8))
        self.assertEqual(model.directory, [None] * 8)
        self.assertIsNone(model.predictor_entry(branch))
        mark = len(model.events)
        model.offer_bundle(0x2000, [plain(0x2000)] + [0] * 15)
        self.assertEqual(model.events[mark].tag, 0)

    def test_apb_reset(self):
        model = ready_model()
        model.offer_bundle(0x2000, [plain(0x2000)] * 16)
        model.set_apb_reset(True)
        self.assertIsNone(model.apb_read(CTRL))
        self.assertIsNone(model.apb_write(CTRL, 7))
        model.offer_bundle(0x2040, [plain(0x2040)] * 16)
        model.set_apb_reset(False)
        self.assertEqual(read(model, CTRL), 0)
        self.assertEqual(read(model, CONF_THRESHOLD), 1)
        self.assertEqual(read(model, BUNDLES), 2)

    def stalled_replay(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 40)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
        self.assertTrue(model.in_replay)
        return model, program, branch

    def test_replay_disable_ends_early(self):
        model, program, branch = self.stalled_replay()
        model.apb_write(CTRL, LOOKUP_EN | TRAIN_EN)
        self.assertFalse(model.in_replay)
        replay = [b for b in model.bundles() if b.replay]
        self.assertEqual(len(replay), 5)
        # 80 instructions sent from iteration 2, so the next is iteration 18, offset 0
        self.assertEqual(model.redirects(), [Redirect(0x1008, "early")])
        self.assertEqual(model.k, 18)
        settle(model)
        drive(model, program, 0x1008, bundles=1)
        self.assertEqual(model.k, 19)
        self.assertEqual(read(model, EXITS), 0)

    def test_replay_early_end_mid_iteration(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 7)
        train(model, branch, 40)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
        model.set_apb_reset(True)
        # 5 bundles of 16 from iteration 2: 80 = 11 * 7 + 3
        self.assertEqual(model.redirects(), [Redirect(0x1008 + 12, "early")])
        self.assertEqual(model.k, 13)

    def test_restart_after_disable(self):
        model, program, branch = self.stalled_replay()
        replay = [b for b in model.bundles() if b.replay]
        model.apb_write(CTRL, LOOKUP_EN | TRAIN_EN)
        model.squash(replay[1].tag, False)
        self.assertEqual(model.redirects()[-1], Redirect(0x1008 + 4 * replay[1].lanes[0].offset,
                                                         "early"))


class NoBlockTest(unittest.TestCase):
    """CTRL.NO_BLOCK (release 1.4): a redirecting squash of a replay bundle blocks no loop."""

    example = SquashTest.example

    def blocked_after_squash(self, ctrl):
        model, program, branch, before = self.example()
        model.apb_write(CTRL, ctrl)
        model.squash(3, True)
        return model, program, branch

    def test_bit_reads_back(self):
        model = ready_model()
        self.assertFalse(model.apb_write(CTRL, 0xFFFF_FFF8))
        self.assertEqual(read(model, CTRL), NO_BLOCK)
        self.assertFalse(model.apb_write(CTRL, LOOKUP_EN | NO_BLOCK))
        self.assertEqual(read(model, CTRL), LOOKUP_EN | NO_BLOCK)

    def test_squash_blocks_nothing(self):
        model, program, branch = self.blocked_after_squash(LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
        self.assertEqual(model.blocked, set())
        settle(model)
        mark = len(list(model.bundles()))
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertTrue(any(b.replay for b in list(model.bundles())[mark:]))

    def test_held_block_stays_until_trained(self):
        model, program, branch = self.blocked_after_squash(LOOKUP_EN | REPLAY_EN | TRAIN_EN)
        self.assertEqual(len(model.blocked), 1)
        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
        self.assertEqual(len(model.blocked), 1)
        settle(model)
        mark = len(list(model.bundles()))
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertFalse(any(b.replay for b in list(model.bundles())[mark:]))
        train(model, branch, 10, times=1)
        self.assertEqual(model.blocked, set())

    def test_cleared_blocks_again(self):
        model = ready_model()
        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN)
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
        model.squash(3, True)
        self.assertEqual(len(model.blocked), 1)

    def test_apb_reset_clears_the_core_copy(self):
        model, program, branch, before = self.example()
        model.apb_write(CTRL, LOOKUP_EN | REPLAY_EN | TRAIN_EN | NO_BLOCK)
        model.set_apb_reset(True)
        self.assertEqual(model.core_ctrl, 0)
        model.set_apb_reset(False)
        self.assertEqual(read(model, CTRL), 0)


class MinTripTest(unittest.TestCase):

    def test_reset_value_and_mask(self):
        model = TekoaModel()
        self.assertEqual(model.apb_read(MIN_TRIP), (0, False))
        self.assertFalse(model.apb_write(MIN_TRIP, 0xFFFF_FFFF))
        self.assertEqual(model.apb_read(MIN_TRIP), (0xFFF, False))
        self.assertFalse(model.apb_write(MIN_TRIP | 3, 0x1234_55A5))
        self.assertEqual(model.apb_read(MIN_TRIP + 1), (0x5A5, False))
        self.assertTrue(model.apb_write(0x02C, 7))
        self.assertEqual(model.apb_read(0x02C), (0, True))
        self.assertEqual(model.apb_read(MIN_TRIP), (0x5A5, False))
        self.assertEqual((read(model, CTRL), read(model, CONF_THRESHOLD)), (0, 1))

    def test_floor(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        model.apb_write(MIN_TRIP, 11)
        drive(model, program, 0x1008 - 8, bundles=6)
        self.assertFalse(any(b.replay for b in model.bundles()))
        self.assertFalse(model.capturing)
        self.assertEqual(model.directory, [None] * 8)
        self.assertEqual((read(model, LOOPS), read(model, ABANDONED)), (0, 0))
        model.apb_write(MIN_TRIP, 10)
        drive(model, program, 0x1008 - 8)
        replay = [b for b in model.bundles() if b.replay]
        self.assertEqual(replay[0].lanes[0].iteration, 2)
        self.assertEqual(read(model, LOOPS), 1)

    def test_limits(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 4094)
        model.apb_write(MIN_TRIP, 4095)
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertFalse(model.capturing or model.in_replay)
        model.apb_write(MIN_TRIP, 4094)
        train(model, branch, 3)
        model.apb_write(MIN_TRIP, 0)
        drive(model, program, 0x1008 - 8)
        self.assertEqual(read(model, LOOPS), 1)

    def test_resident_loop_below_raised_floor(self):
        model, program, branch = run_loop(16, 0x1008, 5, 10)
        model.apb_write(MIN_TRIP, 11)
        mark = len(list(model.bundles()))
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertFalse(any(b.replay for b in list(model.bundles())[mark:]))
        self.assertIn((0x1008, 5), model.directory)
        model.apb_write(MIN_TRIP, 10)
        drive(model, program, 0x1008 - 8)
        replay = [b for b in list(model.bundles())[mark:] if b.replay]
        self.assertEqual(replay[0].lanes[0].iteration, 1)
        self.assertEqual(read(model, LOOPS), 2)

    def test_floor_raised_during_capture(self):
        model = ready_model()
        program, branch = loop_program(0x1030, 20)
        train(model, branch, 10)
        pc = drive(model, program, 0x1030 - 8, bundles=2, back_end=credits_only)
        self.assertTrue(model.capturing)
        model.apb_write(MIN_TRIP, 11)
        drive(model, program, pc, bundles=2)
        self.assertFalse(model.capturing or model.in_replay)
        self.assertEqual(model.directory[0], (0x1030, 20))
        self.assertEqual((read(model, LOOPS), read(model, ABANDONED)), (0, 0))
        model.apb_write(MIN_TRIP, 10)
        drive(model, program, 0x1030 - 8, bundles=2)
        replay = [b for b in model.bundles() if b.replay]
        self.assertEqual(replay[0].lanes[0].iteration, 1)

    def test_write_during_replay(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 40)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
        self.assertTrue(model.in_replay)
        model.apb_write(MIN_TRIP, 41)
        settle(model)
        self.assertFalse(model.in_replay)
        self.assertEqual(model.redirects(), [Redirect(branch + 4, "exit")])
        self.assertEqual((read(model, LOOPS), read(model, EXITS)), (1, 1))

    def test_restart_after_raise(self):
        model = ready_model()
        program, branch = loop_program(0x1008, 5)
        train(model, branch, 10)
        drive(model, program, 0x1008 - 8, bundles=2, back_end=None)
        before = list(model.bundles())
        model.apb_write(MIN_TRIP, 11)
        model.squash(3, False)
        after = list(model.bundles())[5:]
        self.assertTrue(after[0].same_on_port(before[3]))
        self.assertTrue(after[1].same_on_port(before[4]))
        self.assertEqual((read(model, LOOPS), read(model, EXITS)), (1, 2))

        # A clear squash of the sighting refetches the branch, whose new lookup is below the floor
        model.squash(0, False)
        drive(model, program, 0x1008 - 8, bundles=4)
        self.assertFalse(model.in_replay)
        self.assertFalse(any(b.replay for b in list(model.bundles())[7:]))

    def test_resets(self):
        model = ready_model()
        model.apb_write(MIN_TRIP, 12)
        model.set_core_reset(True)
        self.assertTrue(model.apb_write(MIN_TRIP, 9))
        model.set_core_reset(False)
        self.assertEqual(read(model, MIN_TRIP), 12)
        self.assertEqual(model.core_min_trip, 12)
        model.set_apb_reset(True)
        self.assertEqual(model.core_min_trip, 0)
        self.assertIsNone(model.apb_write(MIN_TRIP, 9))
        model.set_apb_reset(False)
        self.assertEqual(read(model, MIN_TRIP), 0)
        self.assertEqual(model.core_min_trip, 0)


class EventTest(unittest.TestCase):

    def test_same_on_port_ignores_invalid_lanes(self):
        a = Bundle(1, 0x40, (model_lane(1), model_lane(0)), False)
        b = Bundle(1, 0x40, (model_lane(1), model_lane(0, iteration=5)), False)
        self.assertTrue(a.same_on_port(b))
        self.assertFalse(a.same_on_port(Bundle(2, 0x40, a.lanes, False)))


def model_lane(valid, iteration=0):
    return Lane(make_slot(9) if valid else 0, iteration, 0)


def replay_bundles(model, mark):
    return [event for event in model.events[mark:] if isinstance(event, Bundle) and event.replay]


class HeldBlockTest(unittest.TestCase):
    """A loop that is already held takes no second block entry."""

    def test_second_block_of_a_held_loop(self):
        model = ready_model()
        loops = []
        for n in range(8):
            program, branch = loop_program(0x20004 + 0x1040 * n, 1, prefix=1, suffix=0)
            train(model, branch, 40)
            loops.append((program, branch))

        # Each loop is captured and held by a squash of a replay bundle. The eighth is held twice
        # within one replay, by its younger bundle first.
        for n, (program, branch) in enumerate(loops):
            mark = len(model.events)
            drive(model, program, branch - 4, bundles=2, back_end=credits_only)
            replay = replay_bundles(model, mark)
            self.assertGreaterEqual(len(replay), 2)
            if n < 7:
                model.squash(replay[0].tag, True)
            else:
                model.squash(replay[1].tag, True)
                self.assertEqual(len(model.blocked), 8)
                model.squash(replay[0].tag, True)
            settle(model)
        self.assertEqual(model.blocked, {(predictor_index(branch), branch >> 10 & 0xFFFF)
                                         for _, branch in loops})

        # None of the eight replays until the trainer writes its entry
        for program, branch in loops:
            mark = len(model.events)
            drive(model, program, branch - 4, bundles=3)
            self.assertEqual(replay_bundles(model, mark), [])
        program, branch = loops[0]
        train(model, branch, 40, times=1)
        mark = len(model.events)
        drive(model, program, branch - 4, bundles=3)
        self.assertNotEqual(replay_bundles(model, mark), [])


class LiveSlotTest(unittest.TestCase):
    """A slot is live only while a replay bundle that reads it is outstanding."""

    def test_capture_takes_the_slot_whose_replays_retired(self):
        model = ready_model()
        first, first_branch = loop_program(0x30004, 16, prefix=1, suffix=0)
        train(model, first_branch, 41)
        others = []
        for n in range(7):
            program, branch = loop_program(0x31004 + 0x40 * n, 1, prefix=1, suffix=0)
            train(model, branch, 6)
            others.append((program, branch))
        late, late_branch = loop_program(0x32004, 1, prefix=1, suffix=0)

        # The eight loops take the eight slots
        drive(model, first, 0x30000)
        for program, branch in others:
            drive(model, program, branch - 4)
        self.assertEqual(sorted(model.directory), sorted([(0x30004, 16)] + [(b, 1) for _, b in others]))
        first_slot = model.directory.index((0x30004, 16))

        # The first loop replays 40 bundles, all retired, so every tag was last one of them
        mark = len(model.events)
        drive(model, first, 0x30000)
        replay = replay_bundles(model, mark)
        self.assertEqual(len(replay), 40)
        first_tags = {bundle.tag for bundle in replay}
        self.assertEqual(len(first_tags), 32)
        self.assertEqual(model.outstanding, [])

        # The seven others replay with retirement held, and the late loop is sighted
        for program, branch in others:
            mark = len(model.events)
            drive(model, program, branch - 4, back_end=credits_only)
            self.assertEqual(len(replay_bundles(model, mark)), 1)
        self.assertFalse(model.live(first_slot))
        self.assertTrue(all(model.live(slot) for slot in range(8) if slot != first_slot))
        train(model, late_branch, 6)
        mark = len(model.events)
        drive(model, late, late_branch - 4, back_end=credits_only)
        sighting = model.events[mark]
        self.assertIn(sighting.tag, first_tags)
        self.assertFalse(sighting.replay)
        self.assertEqual(model.directory[first_slot], (late_branch, 1))
        replay = replay_bundles(model, mark)
        self.assertEqual(replay[0].lanes[0].iteration, 2)

    def test_captures_after_core_reset_take_invalid_slots(self):
        model = ready_model()
        program, branch = loop_program(0x30004, 16, prefix=1, suffix=0)
        train(model, branch, 41)
        drive(model, program, 0x30000)
        drive(model, program, 0x30000, back_end=credits_only)
        self.assertGreaterEqual(len(model.outstanding), 8)
        model.set_core_reset(True)
        model.set_core_reset(False)
        model.tick(256)

        # Eight loops of one instruction in one fetch block
        block = Program()
        block.straight(0x60000, 8)
        branches = [block.loop(0x60020 + 4 * n, 1) for n in range(8)]
        for loop_branch in branches:
            train(model, loop_branch, 6)
        for expected in (2, 1):
            mark = len(model.events)
            drive(model, block, 0x60000)
            replay = replay_bundles(model, mark)
            self.assertEqual([bundle.pc for bundle in replay], branches)
            self.assertEqual({bundle.lanes[0].iteration for bundle in replay}, {expected})
            self.assertEqual(sorted(model.directory), [(b, 1) for b in branches])
            if expected == 2:
                self.assertLessEqual(max(bundle.tag for bundle in replay), 31)


if __name__ == "__main__":
    unittest.main()
