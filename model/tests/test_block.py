import random

from bge_model import arith
from bge_model.block import Block, Config, Sample

LATENCY = 10
MASK_LEAD = 6

TURN_GROUPS = 16


def make_samples(turns, seed=1, charge=(1000, 1100)):
    rng = random.Random(seed)
    samples = []
    for slot in range(turns * TURN_GROUPS):
        samples.append(Sample(
            valid=True,
            turn=slot % TURN_GROUPS == 0,
            diff=tuple(rng.randint(-400, 400) for _ in range(4)),
            sum=tuple(rng.randint(*charge) for _ in range(4)),
            pilot=(16384,) * 4))
    return samples


def run(samples, config=None, block=None):
    block = block or Block(config or Config(lane_enable=0xF, turn_groups=TURN_GROUPS))
    outputs = [block.step(sample) for sample in samples]
    return block, outputs


def test_latency_and_first_emitted_group():
    samples = make_samples(6)
    block, outputs = run(samples)
    # marker 0 starts CHECK, marker 16 locks and starts the lanes, marker 32 begins the load turn
    first_valid = next(n for n, out in enumerate(outputs) if out.valid)
    first_data = next(n for n, out in enumerate(outputs) if any(out.pos))
    assert first_valid == 16 + LATENCY
    assert first_data == 32 + LATENCY
    assert outputs[first_data].turn
    for slot in range(32, len(samples) - LATENCY):
        sample = samples[slot]
        out = outputs[slot + LATENCY]
        index = slot % TURN_GROUPS
        for k in range(4):
            gain_word = block.gain_banks[k][index]
            assert out.pos[k] == arith.equalize(sample.diff[k], sample.sum[k], gain_word)


def test_charge_bank_follows_filter():
    samples = make_samples(5)
    block, _ = run(samples)
    for k in range(4):
        for index in range(TURN_GROUPS):
            # the last three writes are still in the pipeline
            last_turn = 4 if index < TURN_GROUPS - 3 else 3
            q = 0
            for turn in range(2, last_turn + 1):
                s = samples[turn * TURN_GROUPS + index].sum[k]
                q, flag = arith.charge_update(s, q, turn == 2, 4, 256)
            assert arith.charge_fields(block.charge_banks[k][index]) == (s, q, flag)


def test_top_up_event_loads_its_bucket():
    samples = make_samples(6)
    block = Block(Config(lane_enable=0xF, turn_groups=TURN_GROUPS))
    run(samples[:70], block=block)
    inject = Sample(**{**samples[70].__dict__, "inject": True, "inject_bucket": 4 * 9 + 2})
    run([inject] + samples[71:80], block=block)
    s, q, flag = arith.charge_fields(block.charge_banks[2][9])
    assert flag == 1 and q == s << 8 and s == samples[73].sum[2]
    assert block.lanes[2].pending_group is None
    assert arith.charge_fields(block.charge_banks[1][9])[2] == 0
    assert arith.charge_fields(block.charge_banks[2][8])[2] == 0
    run(samples[80:], block=block)
    assert arith.charge_fields(block.charge_banks[2][9])[2] == 0


def test_lane_disable_masks_and_stops():
    samples = make_samples(6)
    block = Block(Config(lane_enable=0xF, turn_groups=TURN_GROUPS))
    _, head = run(samples[:60], block=block)
    block.config.lane_enable = 0xE
    _, tail = run(samples[60:], block=block)
    outputs = head + tail
    assert all(out.pos[0] == 0 and out.scale[0] == 0 for out in outputs[60 - MASK_LEAD + LATENCY:])
    assert any(out.pos[0] for out in outputs[60 - MASK_LEAD - 4 + LATENCY:60 - MASK_LEAD + LATENCY])
    assert any(out.pos[1] for out in outputs[60 + LATENCY:])
    assert block.lanes[0].stopped_events == 1


def test_observations():
    samples = make_samples(6)
    block, _ = run(samples)
    lane0 = [obs for obs in block.observations if obs.lane == 0]
    # load turn (32..47) is dropped, the next turns are good
    assert [obs.ok for obs in lane0] == [False, True, True]
    taps = [q for slot, lane, _, q in block.taps if lane == 0 and 64 <= slot < 80]
    assert len(taps) == TURN_GROUPS
    assert lane0[2].qsum == sum(taps)
    assert lane0[2].slot == 79 + 3


def test_low_pilot_drops_observation():
    samples = make_samples(6)
    samples[64] = Sample(**{**samples[64].__dict__, "pilot": (16384, 1023, 1024, 0)})
    block, _ = run(samples)
    third = [obs for obs in block.observations if obs.slot == 63 + 3]
    assert [obs.ok for obs in third] == [True, False, True, False]


def test_no_beam_keeps_lanes_stopped():
    samples = make_samples(5, charge=(0, 0))
    block, outputs = run(samples)
    assert all(out.valid for out in outputs[16 + LATENCY:])
    assert all(lane.phase == "stopped" for lane in block.lanes)


def test_clip_flag_rides_with_lane_output():
    samples = make_samples(6)
    # lane 1 clips its position in group 5 of turn 3, lane 2 its output in group 9 of turn 4
    clip_position = 3 * TURN_GROUPS + 5
    clip_output = 4 * TURN_GROUPS + 9
    samples[clip_position] = Sample(**{**samples[clip_position].__dict__,
                                       "diff": (0, 1200, 0, 0), "sum": (1000, 1000, 1000, 1000)})
    samples[clip_output] = Sample(**{**samples[clip_output].__dict__,
                                     "diff": (0, 0, 900, 0), "sum": (1000, 1000, 1000, 1000)})
    block = Block(Config(lane_enable=0xF, turn_groups=TURN_GROUPS))
    block.gain_banks[2][9] = (0x6000 << 16) | 0x0800
    _, outputs = run(samples, block=block)
    events = [n for n, out in enumerate(outputs) if out.clip_event]
    assert events == [clip_position + LATENCY, clip_output + LATENCY]
    assert outputs[clip_position + LATENCY].clip == [False, True, False, False]
    assert outputs[clip_output + LATENCY].clip == [False, False, True, False]
    assert outputs[clip_position + LATENCY].pos[1] == 32767
    assert outputs[clip_output + LATENCY].pos[2] == 32767


def test_stopped_lane_gives_no_clip():
    samples = make_samples(6)
    for slot in range(len(samples)):
        samples[slot] = Sample(**{**samples[slot].__dict__, "diff": (1500, 0, 0, 0)})
    block = Block(Config(lane_enable=0xF, turn_groups=TURN_GROUPS))
    _, head = run(samples[:60], block=block)
    block.config.lane_enable = 0xE
    _, tail = run(samples[60:], block=block)
    outputs = head + tail
    assert all(out.clip[0] for out in outputs[32 + LATENCY:60 - MASK_LEAD + LATENCY])
    assert not any(out.clip_event for out in outputs[60 - MASK_LEAD + LATENCY:])


def test_empty_bucket_gives_no_clip():
    samples = make_samples(6)
    block = Block(Config(lane_enable=0xF, turn_groups=TURN_GROUPS))
    for k in range(4):
        block.gain_banks[k][4] = 0x7FFF7FFF
    empty = [turn * TURN_GROUPS + 4 for turn in (2, 3, 4)]
    full = 5 * TURN_GROUPS + 4
    for slot in empty:
        samples[slot] = Sample(**{**samples[slot].__dict__,
                                  "diff": (2047, -2048, 2047, -2048), "sum": (0, -1, -1024, -2048)})
    samples[full] = Sample(**{**samples[full].__dict__, "diff": (300,) * 4, "sum": (1000,) * 4})
    _, outputs = run(samples + make_samples(1), block=block)
    for slot in empty:
        assert outputs[slot + LATENCY].pos == [0, 0, 0, 0]
        assert not outputs[slot + LATENCY].clip_event
    # the same gain word clips a non-empty bucket of that group
    assert outputs[full + LATENCY].clip == [True] * 4
