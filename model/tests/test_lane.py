from bge_model import arith


def test_gain_and_offset():
    unity = 0x4000 << 16
    assert arith.equalize(100, 1000, unity) == arith.position(100, 1000)
    assert arith.equalize(100, 1000, unity | 0x0010) == arith.position(100, 1000) + 16
    assert arith.equalize(2047, 1, 0x7FFF0000 | 0x7FFF) == 32767
    assert arith.equalize(-2048, 1, 0x7FFF8000) == -32768
    # Z rounds half up
    assert arith.equalize(1, 2, 0x00010000) == (16384 + 8192) >> 14


def test_scaler_edges():
    q_lo, q_hi, slope = 16, 256, 272
    assert arith.loop_scale((16 << 8) - 1, q_lo, q_hi, slope) == 0
    assert arith.loop_scale(16 << 8, q_lo, q_hi, slope) == 0
    assert arith.loop_scale(17 << 8, q_lo, q_hi, slope) == 1
    assert arith.loop_scale(255 << 8, q_lo, q_hi, slope) == 253
    assert arith.loop_scale(256 << 8, q_lo, q_hi, slope) == 255
    assert arith.loop_scale(256 << 8, q_lo, q_hi, 1) == 255
    assert arith.loop_scale((256 << 8) - 1, q_lo, q_hi, 1) == 0
    assert arith.loop_scale(250 << 8, q_lo, q_hi, 0xFFFF) == 255
    # Q_HI at or below Q_LO: 0 below Q_LO and 255 from it
    assert arith.loop_scale(99 << 8, 100, 50, slope) == 0
    assert arith.loop_scale(100 << 8, 100, 50, slope) == 255


def test_charge_filter_step_rule():
    q = 1000 << 8
    # within the threshold: filtered, flag 0
    assert arith.charge_update(1256, q, False, 4, 256) == (q + ((256 << 8) >> 4), 0)
    # one LSB past the threshold: loaded
    assert arith.charge_update(1256, q - 1, False, 4, 256) == (1256 << 8, 1)
    assert arith.charge_update(743, q, False, 4, 256) == (743 << 8, 1)
    assert arith.charge_update(744, q, False, 4, 256) == (q - ((256 << 8) >> 4), 0)
    # arithmetic shift rounds down
    assert arith.charge_update(999, q, False, 4, 256) == (q - 16, 0)
    assert arith.charge_update(1000, q + 1, False, 4, 256) == (q, 0)
    # FILTER_SHIFT above 8 acts as 8
    assert arith.charge_update(1100, q, False, 15, 256) == arith.charge_update(1100, q, False, 8, 256)
    # load and negative sums
    assert arith.charge_update(-5, q, True, 4, 256) == (0, 1)
    assert arith.charge_update(-5, 0, False, 4, 256) == (0, 0)


def test_charge_word_fields():
    word = arith.charge_word(-3, 0x7FFFF, 1)
    assert word == 0xFFDFFFFF
    assert arith.charge_fields(word) == (-3, 0x7FFFF, 1)


def test_clip_flag_position():
    unity = 0x4000 << 16
    # d / s of 1.0 and above puts p at 2^15 or beyond; unity gain keeps Z + O in range
    assert arith.unsaturated_position(600, 600) == 32768
    assert arith.clipped(600, 600, unity)
    assert arith.clipped(-700, 600, unity)
    assert arith.equalize(700, 600, unity) == 32767
    assert arith.equalize(-700, 600, unity) == -32768
    # the largest position in range is not clipped
    d, s = 2047, 2047
    assert arith.unsaturated_position(d - 1, s) <= 32767
    assert not arith.clipped(d - 1, s, unity)


def test_clip_flag_output():
    gain = 0x6000 << 16
    offset = 0x0800
    # position in range, 1.5 times it plus the offset is not
    assert -32768 <= arith.unsaturated_position(560, 800) <= 32767
    assert arith.unsaturated_output(560, 800, gain | offset) > 32767
    assert arith.clipped(560, 800, gain | offset)
    assert arith.clipped(-640, 800, gain | offset)
    assert not arith.clipped(400, 800, gain | offset)
    # at unity gain the offset alone carries a position near full scale out of range
    unity = 0x4000 << 16
    assert arith.clipped(799, 800, unity | 0x0100)
    assert arith.clipped(-799, 800, unity | 0xFF00)
    assert not arith.clipped(799, 800, unity)


def test_clip_flag_both():
    word = (0x6000 << 16) | 0x0800
    assert arith.unsaturated_position(900, 800) > 32767
    assert arith.unsaturated_output(900, 800, word) > 32767
    assert arith.clipped(900, 800, word)
    assert arith.clipped(-2048, 1, 0x7FFF7FFF)


def test_empty_bucket_never_clipped():
    for s in (0, -1, -5, -1024, -2048):
        for d in (2047, -2048, 1, 0):
            for word in (0x7FFF7FFF, 0x80008000, 0x40000000, 0x7FFF8000):
                assert arith.equalize(d, s, word) == 0
                assert not arith.clipped(d, s, word)


def test_clip_flag_matches_saturation_everywhere():
    # clipped exactly when one of the two saturations changes a value
    for s in range(1, 2048, 7):
        for d in (-2048, -s - 1, -s, -1, 0, 1, s - 1, s, s + 1, 2047):
            for word in (0x40000000, 0x6000_0800, 0x7FFF_7FFF, 0xC000_0000, 0x2000_F800):
                p = arith.unsaturated_position(d, s)
                o = arith.unsaturated_output(d, s, word)
                changed = arith.position(d, s) != p or arith.equalize(d, s, word) != o
                assert arith.clipped(d, s, word) == changed
