"""Transaction-level reference model of tekoa_lb at its ports."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, replace
from typing import Iterator

SLOTS = 16
BANKS = 16
ROWS = 4
LOOP_SLOTS = 8
TAGS = 32
DQ_CREDITS = 8
BODY_MAX = 64
ITER_TAGS = 64
PRED_SETS = 256
PRED_WAYS = 4
SWEEP_CYCLES = 256
TRIP_MAX = 4095
CONF_MAX = 7
AGE_MAX = PRED_WAYS - 1
COUNTER_MASK = 0xFFFF_FFFF
PC_MASK = (1 << 48) - 1
SLOT_MASK = (1 << 46) - 1

# Slot fields
F_VALID = 32
F_BRANCH = 33
F_COND = 34
F_BACKWARD = 35
F_SHORT = 36
F_DIST = 37
F_TAKEN = 43
F_HINTS = 44
LOOP_BITS = sum(1 << bit for bit in (F_VALID, F_BRANCH, F_COND, F_BACKWARD, F_SHORT, F_TAKEN))

# Registers
CTRL = 0x000
CONF_THRESHOLD = 0x004
STATUS = 0x008
COUNT_CLEAR = 0x00C
BUNDLES = 0x010
REPLAY_BUNDLES = 0x014
LOOPS = 0x018
ABANDONED = 0x01C
SQUASHES = 0x020
EXITS = 0x024
TRAINED = 0x028
MIN_TRIP = 0x030
COUNTERS = (BUNDLES, REPLAY_BUNDLES, LOOPS, ABANDONED, SQUASHES, EXITS, TRAINED)

LOOKUP_EN = 1 << 0
REPLAY_EN = 1 << 1
TRAIN_EN = 1 << 2
NO_BLOCK = 1 << 3  # release 1.4


# Slot fields

def make_slot(instruction: int = 0, *, valid: bool = True, branch: bool = False,
              conditional: bool = False, backward: bool = False, short: bool = False,
              distance: int = 0, taken: bool = False, hints: int = 0) -> int:
    if not valid:
        return 0
    value = (instruction & 0xFFFF_FFFF) | (1 << F_VALID)
    value |= int(branch) << F_BRANCH
    value |= int(conditional) << F_COND
    value |= int(backward) << F_BACKWARD
    value |= int(short) << F_SHORT
    value |= (distance & 0x3F) << F_DIST
    value |= int(taken) << F_TAKEN
    value |= (hints & 0x3) << F_HINTS
    return value


def loop_branch_slot(distance: int, instruction: int = 0, hints: int = 0) -> int:
    return make_slot(instruction, branch=True, conditional=True, backward=True, short=True,
                     distance=distance, taken=True, hints=hints)


def slot_valid(slot: int) -> bool:
    return bool(slot >> F_VALID & 1)


def is_loop_branch(slot: int) -> bool:
    return slot & LOOP_BITS == LOOP_BITS


def is_taken_branch(slot: int) -> bool:
    return slot_valid(slot) and bool(slot >> F_BRANCH & 1) and bool(slot >> F_TAKEN & 1)


def slot_distance(slot: int) -> int:
    return slot >> F_DIST & 0x3F


# Replay packing

@dataclass(frozen=True)
class SequencerState:
    offset: int
    iteration: int
    remaining: int


@dataclass(frozen=True)
class LanePlan:
    valid: bool
    index: int
    iteration: int
    copy: str
    bank: int
    row: int
    exit: bool


@dataclass(frozen=True)
class PackedBundle:
    state: SequencerState
    lanes: tuple[LanePlan, ...]
    final: bool


def sequencer_start(length: int, trips: int, k: int) -> SequencerState:
    if not 1 <= length <= BODY_MAX:
        raise ValueError(f"body length {length} out of range")
    if not 0 <= k < trips:
        raise ValueError(f"replay needs N > k (N {trips}, k {k})")
    return SequencerState(0, k, trips - k)


def iteration_advance(state: SequencerState, length: int, lanes: int) -> int:
    quotient, rest = divmod(lanes, length)
    return quotient + (1 if state.offset + rest >= length else 0)


def next_state(state: SequencerState, length: int, lanes: int) -> SequencerState:
    rest = lanes % length
    advance = iteration_advance(state, length, lanes)
    offset = state.offset + rest
    if offset >= length:
        offset -= length
    return SequencerState(offset, state.iteration + advance, state.remaining - advance)


def pack_bundle(state: SequencerState, length: int, lanes: int) -> PackedBundle:
    last_iteration = state.iteration + state.remaining - 1
    plans = []
    for j in range(lanes):
        position = state.offset + j
        index = position % length
        iteration = state.iteration + position // length
        wrapped = position >= length

        # Bodies of 16 or more read the wrapped lanes from row 0 of the second copy,
        # because the first copy of that bank may be busy with a later row.
        copy = "B" if wrapped and length >= BANKS else "A"
        row = 0 if copy == "B" else index // BANKS
        valid = iteration <= last_iteration
        plans.append(LanePlan(valid, index, iteration, copy, index % BANKS, row,
                              valid and iteration == last_iteration and index == length - 1))
    final = state.remaining <= iteration_advance(state, length, lanes)
    return PackedBundle(state, tuple(plans), final)


def replay_packing(length: int, trips: int, k: int, lanes: int = 16) -> list[PackedBundle]:
    state = sequencer_start(length, trips, k)
    bundles = []
    while True:
        bundle = pack_bundle(state, length, lanes)
        bundles.append(bundle)
        if bundle.final:
            return bundles
        state = next_state(state, length, lanes)


# Port transactions

@dataclass(frozen=True)
class Lane:
    slot: int
    iteration: int
    offset: int

    @property
    def valid(self) -> bool:
        return slot_valid(self.slot)


INVALID_LANE = Lane(0, 0, 0)


@dataclass(frozen=True)
class Bundle:
    tag: int
    pc: int
    lanes: tuple[Lane, ...]
    replay: bool
    redirect: int | None = None

    def instructions(self) -> list[tuple[int, int, int]]:
        """(pc, iteration tag, slot) of each valid lane in lane order"""
        return [(self.pc + 4 * lane.offset, lane.iteration, lane.slot)
                for lane in self.lanes if lane.valid]

    def same_on_port(self, other: Bundle) -> bool:
        if (self.tag, self.pc, self.redirect, len(self.lanes)) != \
                (other.tag, other.pc, other.redirect, len(other.lanes)):
            return False
        return all(a.valid == b.valid and (not a.valid or a == b)
                   for a, b in zip(self.lanes, other.lanes))


@dataclass(frozen=True)
class Redirect:
    pc: int
    cause: str


# Internal state

@dataclass(frozen=True)
class _Count:
    branch: int
    start: int
    k: int


@dataclass(frozen=True)
class _Replay:
    slot: int
    start: int
    length: int
    trips: int
    state: SequencerState

    @property
    def branch(self) -> int:
        return self.start + 4 * (self.length - 1)


@dataclass
class _Capture:
    slot: int
    start: int
    length: int
    expect_pc: int

    @property
    def branch(self) -> int:
        return self.start + 4 * (self.length - 1)


@dataclass(frozen=True)
class _Part:
    pc: int
    lanes: tuple[Lane, ...]
    count: _Count | None
    first_pc: int


@dataclass(frozen=True)
class _Outstanding:
    tag: int
    count: _Count | None
    replay: _Replay | None
    first_pc: int


@dataclass
class _Way:
    valid: bool = False
    tag: int = 0
    trips: int = 0
    confidence: int = 0
    age: int = 0


def predictor_index(pc: int) -> int:
    return pc >> 2 & 0xFF


def predictor_tag(pc: int) -> int:
    return pc >> 10 & 0xFFFF


class TekoaModel:
    def __init__(self, lanes: int = 16, dq_credits: int = DQ_CREDITS):
        if not 8 <= lanes <= 16:
            raise ValueError("LANES must be 8 to 16")
        self.lanes = lanes
        self.dq_credits = dq_credits
        self.events: list[Bundle | Redirect] = []
        self.core_in_reset = False
        self.apb_in_reset = False
        self.apb_ctrl = 0
        self.apb_threshold = 1
        self.apb_min_trip = 0
        self._reset_core()

    def _reset_core(self) -> None:
        self.credits = self.dq_credits
        self.next_tag = 0
        self.outstanding: list[_Outstanding] = []
        self.reserve_free = False
        self._pending: deque[_Part] = deque()
        self._replay: _Replay | None = None
        self._count: _Count | None = None
        self._capture: _Capture | None = None

        # Body store and directory
        self.directory: list[tuple[int, int] | None] = [None] * LOOP_SLOTS
        self._slot_use = list(range(LOOP_SLOTS))
        self.store = {(slot, copy, bank, row): 0
                      for slot in range(LOOP_SLOTS) for copy in "AB"
                      for bank in range(BANKS) for row in range(ROWS)}

        # The model clears the predictor at once. Lookups still miss through the sweep,
        # because the trainer cannot write an entry until the sweep is over.
        self.predictor = [[_Way() for _ in range(PRED_WAYS)] for _ in range(PRED_SETS)]
        self.sweep_left = SWEEP_CYCLES
        self.blocked: set[tuple[int, int]] = set()
        self._macros_busy = False
        self._train_pc: int | None = None
        self._train_sum = 0
        self._update: tuple[int, int] | None = None

        self.counters = {address: 0 for address in COUNTERS}

    # Configuration as the core sees it

    @property
    def core_ctrl(self) -> int:
        return 0 if self.apb_in_reset else self.apb_ctrl

    @property
    def core_threshold(self) -> int:
        return 1 if self.apb_in_reset else self.apb_threshold

    @property
    def core_min_trip(self) -> int:
        return 0 if self.apb_in_reset else self.apb_min_trip

    # Observation

    def bundles(self) -> Iterator[Bundle]:
        return (event for event in self.events if isinstance(event, Bundle))

    def redirects(self) -> list[Redirect]:
        return [event for event in self.events if isinstance(event, Redirect)]

    def drain(self) -> list[Bundle | Redirect]:
        events, self.events = self.events, []
        return events

    @property
    def k(self) -> int | None:
        return None if self._count is None else self._count.k

    @property
    def in_replay(self) -> bool:
        return self._replay is not None

    @property
    def capturing(self) -> bool:
        return self._capture is not None

    @property
    def pd_ready(self) -> bool:
        return (not self.core_in_reset and self._replay is None and not self._pending
                and self._can_send())

    def live(self, slot: int) -> bool:
        if self._replay is not None and self._replay.slot == slot:
            return True
        return any(entry.replay is not None and entry.replay.slot == slot
                   for entry in self.outstanding)

    def predictor_entry(self, pc: int) -> _Way | None:
        tag = predictor_tag(pc)
        for way in self.predictor[predictor_index(pc)]:
            if way.valid and way.tag == tag:
                return way
        return None

    def store_body(self, slot: int, copy: str, index: int) -> int:
        return self.store[(slot, copy, index % BANKS, index // BANKS)]

    # Time

    def tick(self, cycles: int = 1) -> None:
        for _ in range(cycles):
            if self.core_in_reset:
                continue
            if self.sweep_left:
                self.sweep_left -= 1
            elif self._update is not None and not self._macros_busy:
                self._write_predictor(*self._update)
                self._update = None
            self._macros_busy = False

    # Issue

    def _can_send(self) -> bool:
        if len(self.outstanding) >= TAGS:
            return False
        return self.credits >= 2 or (self.reserve_free and self.credits >= 1)

    def _send(self, pc: int, lanes: tuple[Lane, ...], count: _Count | None,
              replay: _Replay | None, first_pc: int, redirect: int | None = None) -> Bundle:
        bundle = Bundle(self.next_tag, pc, lanes, replay is not None, redirect)
        self.outstanding.append(_Outstanding(self.next_tag, count, replay, first_pc))
        self.next_tag = (self.next_tag + 1) % TAGS
        self.credits -= 1
        self.reserve_free = False
        self.events.append(bundle)
        self._bump(BUNDLES)
        if replay is not None:
            self._bump(REPLAY_BUNDLES)
        return bundle

    def _pump(self) -> None:
        while not self.core_in_reset:
            if self._pending:
                if not self._can_send():
                    return
                part = self._pending.popleft()
                self._send(part.pc, part.lanes, part.count, None, part.first_pc)
            elif self._replay is not None:
                if not self.core_ctrl & REPLAY_EN:
                    self._end_replay_early()
                    return
                if not self._can_send():
                    return
                self._send_replay()
            else:
                return

    def _send_replay(self) -> None:
        replay = self._replay
        plan = pack_bundle(replay.state, replay.length, self.lanes)
        lanes = []
        for lane in plan.lanes:
            if not lane.valid:
                lanes.append(INVALID_LANE)
                continue
            slot = self.store[(replay.slot, lane.copy, lane.bank, lane.row)]
            if lane.exit:
                slot &= ~(1 << F_TAKEN)
            lanes.append(Lane(slot, lane.iteration % ITER_TAGS, lane.index))
        count = _Count(replay.branch, replay.start, replay.state.iteration)
        exit_pc = replay.branch + 4 if plan.final else None
        self._send(replay.start, tuple(lanes), count, replay, replay.start, exit_pc)
        self._touch_slot(replay.slot)
        if plan.final:
            self.events.append(Redirect(exit_pc, "exit"))
            self._bump(EXITS)
            self._count = _Count(replay.branch, replay.start, replay.trips)
            self._replay = None
        else:
            self._replay = replace(replay, state=next_state(replay.state, replay.length,
                                                            self.lanes))

    def _end_replay_early(self) -> None:
        replay = self._replay
        state = replay.state
        self._count = _Count(replay.branch, replay.start, state.iteration)
        self._replay = None
        self.events.append(Redirect(replay.start + 4 * state.offset, "early"))

    # Predecode

    def offer_bundle(self, pc: int, slots: list[int]) -> bool:
        if pc & 0x3F or not 0 <= pc <= PC_MASK:
            raise ValueError(f"pd_pc {pc:#x} is not a 64-byte aligned 48-bit address")
        if len(slots) != SLOTS:
            raise ValueError("a bundle has 16 slots")
        if not self.pd_ready:
            return False
        slots = [slot & SLOT_MASK for slot in slots]
        valid = [i for i in range(SLOTS) if slot_valid(slots[i])]
        if not valid:
            return True
        branch_slot = next((i for i in valid if is_loop_branch(slots[i])), None)

        if self._capture is not None:
            self._capture_bundle(pc, slots)

        # Count and queue each output part
        for part in self._split(valid):
            count = self._count
            has_branch = branch_slot in part
            self._count_part(pc, slots, part, branch_slot if has_branch else None)
            if self.lanes == SLOTS:
                lanes = tuple(Lane(slots[j], 0, j) for j in range(SLOTS))
            else:
                lanes = tuple(Lane(slots[i], 0, i) for i in part)
                lanes += (INVALID_LANE,) * (self.lanes - len(part))
            self._pending.append(_Part(pc, lanes, count, pc + 4 * part[0]))

        if branch_slot is not None:
            self._sighting(pc + 4 * branch_slot, slot_distance(slots[branch_slot]))
        self._pump()
        return True

    def _split(self, valid: list[int]) -> list[list[int]]:
        if not valid:
            return []
        if self.lanes == SLOTS:
            return [valid]
        return [valid[i:i + self.lanes] for i in range(0, len(valid), self.lanes)]

    def _count_part(self, pc: int, slots: list[int], part: list[int],
                    branch_slot: int | None) -> None:
        addresses = [pc + 4 * i for i in part]
        count = self._count
        if branch_slot is None:
            if count is not None and any(not count.start <= a <= count.branch for a in addresses):
                self._count = None
            return
        branch = pc + 4 * branch_slot
        distance = slot_distance(slots[branch_slot])
        start = branch - 4 * distance
        inside = all(start <= a <= branch for a in addresses)
        if count is not None and (count.branch, count.start) == (branch, start) and inside:
            self._count = replace(count, k=count.k + 1)
        else:
            self._count = _Count(branch, start, 1)

    # Capture

    def _capture_bundle(self, pc: int, slots: list[int]) -> None:
        capture = self._capture
        if pc != capture.expect_pc:
            self._abandon()
            return
        for i in range(SLOTS):
            address = pc + 4 * i
            slot = slots[i]
            if not capture.start <= address <= capture.branch:
                if slot_valid(slot):
                    self._abandon()
                    return
                continue
            if not slot_valid(slot):
                self._abandon()
                return
            if address < capture.branch and is_taken_branch(slot):
                self._abandon()
                return
            index = (address - capture.start) // 4
            for copy in "AB":
                self.store[(capture.slot, copy, index % BANKS, index // BANKS)] = slot
        if pc <= capture.branch < pc + 64:
            branch = slots[(capture.branch - pc) // 4]
            if is_loop_branch(branch) and slot_distance(branch) == capture.length - 1:
                self.directory[capture.slot] = (capture.start, capture.length)
                self._capture = None
            else:
                self._abandon()
        else:
            capture.expect_pc += 64

    def _abandon(self) -> None:
        if self._capture is not None:
            self.directory[self._capture.slot] = None
            self._capture = None
            self._bump(ABANDONED)

    def _free_slot(self) -> int | None:
        candidates = [slot for slot in self._slot_use if not self.live(slot)]
        if not candidates:
            return None
        empty = [slot for slot in range(LOOP_SLOTS)
                 if self.directory[slot] is None and slot in candidates]
        return empty[0] if empty else candidates[0]

    def _touch_slot(self, slot: int) -> None:
        self._slot_use.remove(slot)
        self._slot_use.append(slot)

    # Loop branch

    def _lookup(self, branch: int) -> int | None:
        if not self.core_ctrl & LOOKUP_EN:
            return None
        self._macros_busy = True
        if (predictor_index(branch), predictor_tag(branch)) in self.blocked:
            return None
        way = self.predictor_entry(branch)
        if way is None or way.confidence < self.core_threshold or way.trips >= TRIP_MAX:
            return None
        if way.trips < self.core_min_trip:
            return None
        return way.trips

    def _sighting(self, branch: int, distance: int) -> None:
        start = branch - 4 * distance
        length = distance + 1
        trips = self._lookup(branch)
        slot = next((s for s in range(LOOP_SLOTS) if self.directory[s] == (start, length)), None)
        if trips is None:
            return
        k = self._count.k
        if slot is not None:
            if self.core_ctrl & REPLAY_EN and trips > k:
                self._abandon()
                self._replay = _Replay(slot, start, length, trips, sequencer_start(length, trips, k))
                self._touch_slot(slot)
                self._bump(LOOPS)
            return
        slot = self._free_slot()
        if slot is not None:
            self.directory[slot] = None
            self._touch_slot(slot)
            self._capture = _Capture(slot, start, length, start & ~0x3F)

    # Back end

    def _find(self, tag: int) -> int:
        for position, entry in enumerate(self.outstanding):
            if entry.tag == tag:
                return position
        raise ValueError(f"tag {tag} is not outstanding")

    def retire(self, tag: int) -> None:
        if self.core_in_reset:
            return
        del self.outstanding[:self._find(tag) + 1]
        self._pump()

    def squash(self, tag: int, redirect: bool) -> None:
        if self.core_in_reset:
            return
        position = self._find(tag)
        target = self.outstanding[position]
        self._bump(SQUASHES)
        self._abandon()
        self._pending.clear()
        self.reserve_free = True
        if redirect:
            del self.outstanding[position + 1:]
            self.next_tag = (target.tag + 1) % TAGS
            self._replay = None
            self._count = None
            if target.replay is not None and not self.core_ctrl & NO_BLOCK:
                branch = target.replay.branch
                self.blocked.add((predictor_index(branch), predictor_tag(branch)))
        else:
            del self.outstanding[position:]
            self.next_tag = target.tag
            self._count = target.count
            self._replay = target.replay
            if target.replay is None:
                self.events.append(Redirect(target.first_pc, "squash"))
        self._pump()

    def credit(self, pulses: int = 1) -> None:
        if self.core_in_reset:
            return
        if self.credits + pulses > self.dq_credits:
            raise ValueError("more credits returned than bundles sent")
        self.credits += pulses
        self._pump()

    def branch_record(self, pc: int, taken_count: int, exit: bool) -> None:
        if not 0 <= taken_count <= 16:
            raise ValueError("be_branch_taken_count is 0 to 16")
        if self.core_in_reset or not self.core_ctrl & TRAIN_EN:
            return
        if pc != self._train_pc:
            self._train_pc = pc
            self._train_sum = 0
        self._train_sum += taken_count
        if exit:
            if self._update is None:
                self._update = (pc, min(self._train_sum + 1, TRIP_MAX))
            self._train_sum = 0

    def _write_predictor(self, pc: int, trips: int) -> None:
        index = predictor_index(pc)
        tag = predictor_tag(pc)
        ways = self.predictor[index]
        way = self.predictor_entry(pc)
        if way is not None and way.trips == trips:
            way.confidence = min(way.confidence + 1, CONF_MAX)
        else:
            if way is None:
                way = next((w for w in ways if not w.valid), None)
                if way is None:
                    way = max(ways, key=lambda w: w.age)
                way.valid = False
            way.tag = tag
            way.trips = trips
            way.confidence = 0

        # Every write makes its way the youngest
        old_age = way.age if way.valid else AGE_MAX
        for other in ways:
            if other is not way and other.valid and other.age < old_age:
                other.age += 1
        way.valid = True
        way.age = 0
        self.blocked.discard((index, tag))
        self._bump(TRAINED)

    # Resets

    def set_core_reset(self, active: bool) -> None:
        if active and not self.core_in_reset:
            self._reset_core()
        self.core_in_reset = active

    def set_apb_reset(self, active: bool) -> None:
        self.apb_in_reset = active
        if active:
            self.apb_ctrl = 0
            self.apb_threshold = 1
            self.apb_min_trip = 0
            self._pump()

    # APB

    def apb_write(self, address: int, data: int) -> bool | None:
        """pslverr of the write, or None when the transfer does not complete"""
        if self.apb_in_reset:
            return None
        address &= 0xFFC
        if address == CTRL:
            if self.core_in_reset:
                return True
            self.apb_ctrl = data & 0xF
            self._pump()
            return False
        if address == CONF_THRESHOLD:
            if self.core_in_reset:
                return True
            self.apb_threshold = data & 0x7
            return False
        if address == MIN_TRIP:
            if self.core_in_reset:
                return True
            self.apb_min_trip = data & 0xFFF
            return False
        if address == COUNT_CLEAR:
            if self.core_in_reset:
                return True
            if data & 1:
                for counter in COUNTERS:
                    self.counters[counter] = 0
            return False
        return True

    def apb_read(self, address: int) -> tuple[int, bool] | None:
        """(prdata, pslverr), or None when the transfer does not complete"""
        if self.apb_in_reset:
            return None
        address &= 0xFFC
        if address == CTRL:
            return self.apb_ctrl, False
        if address == CONF_THRESHOLD:
            return self.apb_threshold, False
        if address == MIN_TRIP:
            return self.apb_min_trip, False
        if address == STATUS:
            return int(self.core_in_reset), False
        if address in COUNTERS:
            if self.core_in_reset:
                return 0, True
            return self.counters[address], False
        return 0, True

    def _bump(self, counter: int) -> None:
        self.counters[counter] = (self.counters[counter] + 1) & COUNTER_MASK
