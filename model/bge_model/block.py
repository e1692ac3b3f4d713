"""Cycle-level model of the four lanes and the slot tracker.

Every call of step() is one core cycle: it takes the west pins of that cycle and
returns the east pins of the same cycle, which carry the result of the group
that was on the west pins ten cycles before.  The RLS engine is not part of the
cycle model; its gain writes go straight into gain_banks between cycles.
"""

from dataclasses import dataclass, field

from . import arith
from .tracker import SlotTracker

LATENCY = 10
BEAM_SUM_MAX = (1 << 21) - 1

# Stop timing, counted back from the group whose processing stops the lane:
# charge writes still in the pipeline are dropped for this many groups, and
# results already in the pipeline are masked for this many groups.
WRITE_LEAD = 3
MASK_LEAD = 6

STOPPED = "stopped"
WAITING = "waiting"
LOAD = "load"
ACTIVE = "active"


@dataclass
class Config:
    lane_enable: int = 0
    turn_groups: int = 512
    filter_shift: int = 4
    step_threshold: int = 256
    beam_min: int = 256
    q_lo: int = 16
    q_hi: int = 256
    slope: int = 272
    pilot_min: int = 1024


@dataclass
class Sample:
    valid: bool = False
    turn: bool = False
    diff: tuple = (0, 0, 0, 0)
    sum: tuple = (0, 0, 0, 0)
    pilot: tuple = (0, 0, 0, 0)
    inject: bool = False
    inject_bucket: int = 0


@dataclass
class Output:
    valid: bool = False
    turn: bool = False
    pos: list = field(default_factory=lambda: [0, 0, 0, 0])
    scale: list = field(default_factory=lambda: [0, 0, 0, 0])
    clip: list = field(default_factory=lambda: [False, False, False, False])

    @property
    def clip_event(self):
        return any(self.clip)


@dataclass
class Observation:
    lane: int
    slot: int
    ok: bool
    qsum: int
    pilot: int


class Lane:
    def __init__(self, number):
        self.number = number
        self.phase = STOPPED
        self.beam = False
        self.beam_sum = 0
        self.pending_group = None
        self.writes = []
        self.turn_sum = 0
        self.turn_count = 0
        self.turn_good = False
        self.turn_load = False
        self.closed_turn = None
        self.marker_pilot = None
        self.stopped_events = 0


class Block:
    def __init__(self, config=None, charge_banks=None, gain_banks=None):
        self.config = config or Config()
        self.tracker = SlotTracker(self.config.turn_groups)
        self.lanes = [Lane(k) for k in range(4)]
        self.charge_banks = charge_banks or [[0] * 512 for _ in range(4)]
        self.gain_banks = gain_banks or [[0x40000000] * 512 for _ in range(4)]
        self.slot = 0
        self.pipeline = {}
        self.taps = []
        self.observations = []

    def _commit(self, lane, upto):
        while lane.writes and lane.writes[0]["slot"] <= upto:
            write = lane.writes.pop(0)
            index = write["index"]
            self.charge_banks[lane.number][index] = write["word"]
            self.taps.append((write["slot"], lane.number, index, write["q"]))

            if index == 0:
                lane.turn_sum = 0
                lane.turn_count = 0
                lane.turn_good = True
                lane.turn_load = write["load_turn"]
            lane.turn_sum += write["q"]
            lane.turn_count += 1

            if index == write["turn_groups"] - 1 and lane.turn_good:
                ok = not lane.turn_load and lane.turn_count == write["turn_groups"]
                lane.closed_turn = (write["slot"], ok, lane.turn_sum)
                lane.turn_good = False
            self._observe(lane)

    def _observe(self, lane):
        # The pilot comes with the marker after the turn, which may be before
        # or after the last charge write of the turn.
        if lane.closed_turn is None or lane.marker_pilot is None:
            return
        last_slot, ok, qsum = lane.closed_turn
        marker_slot, pilot = lane.marker_pilot
        if marker_slot < last_slot:
            return
        ok = ok and pilot >= self.config.pilot_min
        self.observations.append(Observation(lane.number, self.slot, ok, qsum, pilot))
        lane.closed_turn = None

    def _stop(self, lane):
        lane.phase = STOPPED
        lane.stopped_events += 1
        lane.writes = []
        lane.turn_good = False
        lane.closed_turn = None
        for slot in range(self.slot - MASK_LEAD, self.slot + 1):
            if slot in self.pipeline:
                self.pipeline[slot].pos[lane.number] = 0
                self.pipeline[slot].scale[lane.number] = 0
                self.pipeline[slot].clip[lane.number] = False

    def step(self, sample):
        config = self.config
        slot = self.slot
        info = self.tracker.step(sample.valid, sample.turn, config.turn_groups)
        out = Output(sample.valid and info.locked, False)
        out.turn = out.valid and info.index == 0

        for lane in self.lanes:
            k = lane.number
            s = arith.to_signed(sample.sum[k], 12)
            d = arith.to_signed(sample.diff[k], 12)

            # beam monitor
            if sample.valid:
                if sample.turn:
                    lane.beam = lane.beam_sum >= config.beam_min
                    lane.beam_sum = max(s, 0)
                else:
                    lane.beam_sum = min(lane.beam_sum + max(s, 0), BEAM_SUM_MAX)

            run = self.tracker.state == "LOCKED" and bool(config.lane_enable >> k & 1) and lane.beam
            if lane.phase != STOPPED and not run:
                self._stop(lane)
            elif lane.phase == STOPPED and run:
                lane.phase = WAITING
            elif lane.phase != STOPPED and info.valid and info.locked:
                if info.index == 0:
                    lane.marker_pilot = (slot, sample.pilot[k])
                    self._observe(lane)
                    lane.phase = LOAD if lane.phase == WAITING else ACTIVE if lane.phase == LOAD else lane.phase
                if lane.phase in (LOAD, ACTIVE):
                    self._process(lane, info.index, d, s, out)

            self._commit(lane, slot - WRITE_LEAD)

        # top-up event, seen from the next group on
        if sample.inject:
            lane = self.lanes[sample.inject_bucket % 4]
            lane.pending_group = (sample.inject_bucket >> 2) & 0x1FF
            lane.beam = True

        self.pipeline[slot] = out
        self.slot += 1
        return self.pipeline.pop(slot - LATENCY, Output())

    def _process(self, lane, index, d, s, out):
        config = self.config
        k = lane.number
        load_turn = lane.phase == LOAD
        pending = lane.pending_group == index
        if pending:
            lane.pending_group = None

        _, q, _ = arith.charge_fields(self.charge_banks[k][index])
        q_new, flag = arith.charge_update(s, q, load_turn or pending, config.filter_shift, config.step_threshold)
        lane.writes.append({
            "slot": self.slot,
            "index": index,
            "word": arith.charge_word(s, q_new, flag),
            "q": q_new,
            "load_turn": load_turn,
            "turn_groups": self.tracker.turn_groups,
        })

        out.pos[k] = arith.equalize(d, s, self.gain_banks[k][index])
        out.clip[k] = arith.clipped(d, s, self.gain_banks[k][index])
        out.scale[k] = arith.loop_scale(q_new, config.q_lo, config.q_hi, config.slope)
