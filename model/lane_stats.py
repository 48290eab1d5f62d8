"""Lane statistics, bit-exact."""

import numpy as np

LANES = 8
SUM_BITS = 48
COUNT_CAP = 1 << 20

# Result registers change at the third clk edge after the cycle of epoch_out
RESULT_DELAY = 3


def epoch_sums(y, valid, previous=None, previous_valid=0):
    """Sums of one epoch for the eight lanes.

    y has shape (frames, 8) and holds the output frames of the epoch in order, valid the
    cor_valid bit of each. previous and previous_valid are lane 7 of the output frame just
    before the epoch (the look-back sample of lane 0 in frame 0). Returns a list of eight
    dicts with sum_y, sum_yy, sum_ylag, count and incomplete.
    """
    y = np.asarray(y, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    frames = y.shape[0]

    # Later frames than the 2**20th valid one are left out
    accepted = valid & (np.cumsum(valid) <= COUNT_CAP)
    count = int(accepted.sum())
    incomplete = bool((~valid).any() or count == COUNT_CAP)

    # Previous sample: lane k-1 of the frame, for lane 0 lane 7 of the frame before
    before = np.zeros((frames, LANES), dtype=np.int64)
    before_valid = np.zeros((frames, LANES), dtype=bool)
    before[:, 1:] = y[:, :-1]
    before_valid[:, 1:] = valid[:, None]
    before[1:, 0] = y[:-1, 7]
    before_valid[1:, 0] = valid[:-1]
    if frames:
        before[0, 0] = 0 if previous is None else int(previous)
        before_valid[0, 0] = bool(previous_valid)

    results = []
    for lane in range(LANES):
        taken = accepted
        lagged = accepted & before_valid[:, lane]
        results.append({
            "sum_y": int(y[taken, lane].sum()),
            "sum_yy": int((y[taken, lane] ** 2).sum()),
            "sum_ylag": int((y[lagged, lane] * before[lagged, lane]).sum()),
            "count": count,
            "incomplete": incomplete,
        })
    return results


def run(y, valid, epoch_out):
    """Split a run of output frames at epoch_out and give the sums of every closed epoch.

    y, valid and epoch_out are given per cycle from the release of rst_n, as cor_q shows
    them. The frames before the first epoch_out form the first closed epoch. Returns a list
    of (cycle at which the results change, results) in order.
    """
    y = np.asarray(y, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    starts = [0] + [int(c) for c in np.flatnonzero(epoch_out)]
    closed = []
    for first, end in zip(starts[:-1], starts[1:]):
        if first == 0:
            previous, previous_valid = None, 0
        else:
            previous, previous_valid = y[first - 1, 7], valid[first - 1]
        closed.append((end + RESULT_DELAY, epoch_sums(y[first:end], valid[first:end], previous, previous_valid)))
    return closed


def result_words(result):
    """Words 2 to 8 of a lane's STATS frame, which the register file also shows."""
    def low_high(value, signed):
        value &= (1 << SUM_BITS) - 1
        low = value & 0xFFFFFFFF
        high = value >> 32
        if signed and high >> 15:
            high |= 0xFFFF0000
        return [low, high]
    words = low_high(result["sum_y"], True)
    words += low_high(result["sum_yy"], False)
    words += low_high(result["sum_ylag"], True)
    words.append((int(result["incomplete"]) << 31) | result["count"])
    return words
