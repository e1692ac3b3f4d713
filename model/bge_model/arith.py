"""Lane arithmetic: reciprocal, position, gain and offset, scaler, charge filter."""

SUM_BITS = 11
SEED_ENTRIES = 256


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def seed_table(entries=SEED_ENTRIES):
    # Each entry is 2^26 over the midpoint of its interval of m, rounded half up.
    width = 1024 // entries
    table = []
    for index in range(entries):
        midpoint = 1024 + width * index + width // 2
        table.append((2 ** 27 + midpoint) // (2 * midpoint))
    return table


SEED = seed_table()


def normalize(s):
    """Leading zeros of s as an 11-bit number, and m = s << lz."""
    lz = SUM_BITS - s.bit_length()
    return lz, s << lz


def reciprocal_of_m(m, table=SEED):
    index = (m & 0x3FF) >> (10 - (len(table) - 1).bit_length())
    seed = table[index]
    error = m * seed - 2 ** 26
    return seed - ((seed * error + 2 ** 25) >> 26)


def reciprocal(s, table=SEED):
    """Returns (lz, R) for 1 <= s <= 2047, R close to 2^26 / m."""
    lz, m = normalize(s)
    return lz, reciprocal_of_m(m, table)


def unsaturated_position(d, s):
    """p before saturation, for a non-empty bucket."""
    lz, r = reciprocal(s)
    x = d * r
    return (x + (1 << (10 - lz))) >> (11 - lz)


def position(d, s):
    if s <= 0:
        return 0
    return saturate(unsaturated_position(d, s), -32768, 32767)


def gain_word_fields(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def unsaturated_output(d, s, gain_word):
    """Z + O before saturation, for a non-empty bucket."""
    gain, offset = gain_word_fields(gain_word)
    z = (position(d, s) * gain + (1 << 13)) >> 14
    return z + offset


def equalize(d, s, gain_word):
    """fb_pos of one bucket: position times gain, plus offset."""
    if s <= 0:
        return 0
    return saturate(unsaturated_output(d, s, gain_word), -32768, 32767)


def clipped(d, s, gain_word):
    """True when a non-empty bucket saturates its position or its output (IRQ bit POS_CLIP)."""
    if s <= 0:
        return False
    inside = range(-32768, 32768)
    return unsaturated_position(d, s) not in inside or unsaturated_output(d, s, gain_word) not in inside


def loop_scale(q, q_lo, q_hi, slope):
    qi = q >> 8
    if qi < q_lo:
        return 0
    if qi >= q_hi:
        return 255
    return min(255, ((qi - q_lo) * slope) >> 8)


# Charge word
def charge_word(s, q, flag):
    return ((s & 0xFFF) << 20) | ((q & 0x7FFFF) << 1) | (flag & 1)


def charge_fields(word):
    return to_signed(word >> 20, 12), (word >> 1) & 0x7FFFF, word & 1


def charge_update(s, q, load, filter_shift, step_threshold):
    """New (q, flag) from the raw sum s and the stored q."""
    target = max(s, 0) << 8
    if load or abs(target - q) > (step_threshold << 8):
        return target, 1
    return q + ((target - q) >> min(filter_shift, 8)), 0
