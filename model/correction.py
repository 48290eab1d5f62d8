"""Correction pipeline and coefficient bank, bit-exact."""

import numpy as np

LANES = 8
SAMPLE_BITS = 12
TAP_BITS = 14
OUTPUT_BITS = 14
SHIFT = 10
TAP_ONE = 1 << 12
LATENCY = 5

# First frames of the swap epoch that use the new set
NEW_OFFSET_FRAME = 2
NEW_TAPS_FRAME = 2

BACK, OWN, AHEAD = -1, 0, 1


def saturate(value, bits):
    """Clamp to the range of a two's complement number of the given width."""
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def wrap(value, bits):
    """Read the low bits of an integer as two's complement."""
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


def round_away(value, shift=SHIFT):
    """Divide by 2**shift and round to nearest, ties away from zero."""
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (shift - 1)
    return np.where(value >= 0, (value + half) >> shift, -((-value + half) >> shift))


def half_window(taps):
    if taps % 2 == 0 or not 3 <= taps <= 9:
        raise ValueError("TAPS must be odd, 3 to 9")
    return (taps - 1) // 2


def tap_source(lane, tap, taps):
    """Source lane of a tap and the frame it reads, relative to the output frame."""
    position = lane + tap - half_window(taps)
    return position % LANES, position // LANES


def tap_roles(lane, taps):
    """Role of every tap of a lane: BACK, OWN or AHEAD."""
    return [tap_source(lane, tap, taps)[1] for tap in range(taps)]


def identity_taps(taps):
    values = np.zeros(taps, dtype=np.int64)
    values[half_window(taps)] = TAP_ONE
    return values


def full_scale(values, bits):
    """True where a value is at either end of the range of its width."""
    high = (1 << (bits - 1)) - 1
    values = np.asarray(values, dtype=np.int64)
    return (values == high) | (values == -high - 1)


def corrected_samples(samples, offsets):
    """x' = sat12(x - offset), for frames of eight samples."""
    return saturate(np.asarray(samples, dtype=np.int64) - offsets, SAMPLE_BITS)


def filter_frames(xprime, taps):
    """Filter frames of corrected samples with one coefficient set.

    xprime has shape (frames, 8) and taps shape (8, TAPS). Row n of the result is output
    frame n, which reads frames n-1 and n+1, so the first and the last row are computed
    with zero neighbours and are not valid.
    """
    xprime = np.asarray(xprime, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    count = taps.shape[1]
    padded = np.vstack([np.zeros((1, LANES), np.int64), xprime, np.zeros((1, LANES), np.int64)])
    line = padded.reshape(-1)
    frames = xprime.shape[0]
    result = np.zeros((frames, LANES), dtype=np.int64)
    centre = LANES + np.arange(frames) * LANES
    for lane in range(LANES):
        total = np.zeros(frames, dtype=np.int64)
        for tap in range(count):
            index = centre + lane + tap - half_window(count)
            total += taps[lane, tap] * line[index]
        result[:, lane] = saturate(round_away(total), OUTPUT_BITS)
    return result


class CoefBank:
    """Shadow and active sets of one lane, cycle by cycle.

    The active set is held in three parts that load from the shadow set on different
    edges: the offset with the look-back taps, the own-frame taps, and the look-ahead taps.
    """

    def __init__(self, lane, taps):
        self.lane = lane
        self.taps = taps
        self.roles = tap_roles(lane, taps)
        self.shadow_taps = identity_taps(taps)
        self.shadow_offset = 0
        self.active_taps = identity_taps(taps)
        self.active_offset = 0
        self.strobes = [0, 0, 0]

    def edge(self, swap=0, link=None, register=None):
        """Advance one clk edge with the inputs held in the cycle before it.

        link is (taps, offset) for a whole-lane load, register is (index, data) for one
        item (index 15 is the offset). The link wins when both are given.
        """
        old_taps = self.shadow_taps.copy()
        old_offset = self.shadow_offset
        back, own, ahead = self.strobes
        if back:
            self.active_offset = old_offset
        for tap, role in enumerate(self.roles):
            if (role == BACK and back) or (role == OWN and own) or (role == AHEAD and ahead):
                self.active_taps[tap] = old_taps[tap]
        if link is not None:
            taps, offset = link
            self.shadow_taps = wrap(np.asarray(taps[:self.taps]), TAP_BITS).astype(np.int64)
            self.shadow_offset = int(wrap(offset, SAMPLE_BITS))
        elif register is not None:
            index, data = register
            if index == 15:
                self.shadow_offset = int(wrap(data, SAMPLE_BITS))
            elif index < self.taps:
                self.shadow_taps[index] = int(wrap(data, TAP_BITS))
        self.strobes = [int(bool(swap)), back, own]


class Pipeline:
    """The eight lanes from adc_data to cor_data, cycle by cycle, from the release of rst_n.

    Cycle t is the cycle after clk edge t. in_q holds input frame t in cycle t, and
    output frame n is in cor_q in cycle n + 4.
    """

    def __init__(self, taps=7):
        self.taps = taps
        self.banks = [CoefBank(lane, taps) for lane in range(LANES)]
        self.sources = [[tap_source(lane, tap, taps) for tap in range(taps)] for lane in range(LANES)]
        self.in_sample = np.zeros(LANES, dtype=np.int64)
        self.in_valid = 0
        self.xprime = {}
        self.valid = {}
        self.active = {}
        self.cor_sample = np.zeros(LANES, dtype=np.int64)
        self.cor_valid = 0
        self.source_full = np.zeros(LANES, dtype=bool)
        self.output_full = np.zeros(LANES, dtype=bool)
        self.now = 0

    def output(self, frame):
        """y of output frame frame, from the samples and taps that the lanes used."""
        result = np.zeros(LANES, dtype=np.int64)
        for lane in range(LANES):
            total = 0
            for tap, (source, delta) in enumerate(self.sources[lane]):
                # Look-back products are formed in cycle n, own in n+1, look-ahead in n+2
                used = self.active[frame + 1 + delta][lane][tap]
                total += int(used) * int(self.xprime[frame + delta][source])
            result[lane] = saturate(round_away(total), OUTPUT_BITS)
        return result

    def cycle(self, adc_data, adc_valid, swap=0, link=None, register=None):
        """Run cycle t with these port and strobe inputs, and return cor_data and cor_valid of cycle t+1.

        link and register map a lane to its load in this cycle, as CoefBank.edge takes them.
        """
        link = link or {}
        register = register or {}
        t = self.now

        # Offset subtraction of the frame in in_q, with the offsets of this cycle
        offsets = np.array([bank.active_offset for bank in self.banks], dtype=np.int64)
        self.xprime[t] = corrected_samples(self.in_sample, offsets)
        self.valid[t] = self.in_valid

        # Full-scale flags of SAT_STATUS: x' of the frame in in_q, y of the frame in cor_q
        # The lane registers the x' flag two cycles later and the y flag one cycle later.
        self.source_full = full_scale(self.xprime[t], SAMPLE_BITS) & bool(self.in_valid)
        self.output_full = full_scale(self.cor_sample, OUTPUT_BITS) & bool(self.cor_valid)
        self.active[t] = [bank.active_taps.copy() for bank in self.banks]

        # Output frame t-3 enters cor_q at the closing edge when frames t-4..t-2 are valid
        frame = t - 3
        if all(self.valid.get(f, 0) for f in (frame - 1, frame, frame + 1)):
            self.cor_sample = self.output(frame)
            self.cor_valid = 1
        else:
            self.cor_valid = 0

        # Closing edge
        for lane, bank in enumerate(self.banks):
            bank.edge(swap, link.get(lane), register.get(lane))
        self.in_sample = wrap(np.asarray(adc_data), SAMPLE_BITS)
        self.in_valid = int(bool(adc_valid))
        for old in (t - 8,):
            self.xprime.pop(old, None)
            self.valid.pop(old, None)
            self.active.pop(old, None)
        self.now = t + 1
        return self.cor_sample.copy(), self.cor_valid
