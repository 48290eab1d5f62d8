"""Sign-LMS solver, bit-exact."""

from dataclasses import dataclass, field, replace

DIES = 4
LANES = 8
STATS_LANES = 9
SIGN_LANE = 8
MASTER_DIE = 0

STEP_BITS = 12

# Update state, per lane and per die
OFFSET_BITS = 20
OFFSET_SHIFT = 8
GAIN_BITS = 24
GAIN_SHIFT = 8
GAIN_MAX = (1 << 21) - 1
GAIN_RESET = 1 << 20
DELAY_BITS = 20
DELAY_SHIFT = 8

TAP_BITS = 14
TAP_ONE = 1 << 12

# Fractional-delay kernels in Q2.12, h[H+n] = (-1)^(n+1) cos^2(pi n / (2H+2)) / n
KERNELS = {
    3: (-2048, 0, 2048),
    5: (512, -3072, 0, 3072, -512),
    7: (-200, 1024, -3496, 0, 3496, -1024, 200),
    9: (98, -472, 1340, -3705, 0, 3705, -1340, 472, -98),
}

# Reference lanes whose gain or delay is never stepped
GAIN_REFERENCE = (0, 0)
DELAY_REFERENCE_LANE = 0
DIE_REFERENCE = 0

# Control steps of the update schedule
PSUM_STEPS = 37
DIE_STEPS = 12
DONE_STEPS = 1


def lane_steps(taps):
    return 24 + taps


def update_cycles(taps):
    """Cycles in which sol_busy is high for one update."""
    per_die = DIE_STEPS + LANES * lane_steps(taps)
    return PSUM_STEPS + DIES * per_die + DONE_STEPS


def init_cycles(taps):
    """Cycles of the pass that writes the reset state and set 0 after reset."""
    per_die = DIE_STEPS + LANES * lane_steps(taps)
    return DIES * per_die + DONE_STEPS


def half_window(taps):
    if taps not in KERNELS:
        raise ValueError("TAPS must be odd, 3 to 9")
    return (taps - 1) // 2


def kernel(taps):
    half_window(taps)
    return KERNELS[taps]


def sign(value):
    return (value > 0) - (value < 0)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round12(value):
    """Divide by 2**12, rounding to nearest with ties away from zero."""
    return (value + 2048 - (1 if value < 0 else 0)) >> 12


@dataclass
class LaneStats:
    sum_y: int = 0
    sum_yy: int = 0
    sum_ylag: int = 0
    count: int = 0
    incomplete: bool = False


@dataclass
class SignStats:
    lag0: int = 0
    lag1: int = 0
    count: int = 0
    incomplete: bool = False


@dataclass
class DieStats:
    """The nine STATS frames of one die for one epoch."""
    epoch: int = 0
    set_id: int = 0
    one_set: bool = True
    lanes: list = field(default_factory=lambda: [LaneStats() for _ in range(LANES)])
    signs: SignStats = field(default_factory=SignStats)

    def boundary(self, die):
        """Sign correlation with the sample just before lane 0 of this die."""
        return self.signs.lag1 if die == 0 else self.signs.lag0


@dataclass
class Steps:
    offset: int = 0
    gain: int = 0
    delay: int = 0
    die: int = 0


@dataclass
class SolverState:
    offset: list = field(default_factory=lambda: [[0] * LANES for _ in range(DIES)])
    gain: list = field(default_factory=lambda: [[GAIN_RESET] * LANES for _ in range(DIES)])
    delay: list = field(default_factory=lambda: [[0] * LANES for _ in range(DIES)])
    die_delay: list = field(default_factory=lambda: [0] * DIES)

    def copy(self):
        return replace(self,
                       offset=[row[:] for row in self.offset],
                       gain=[row[:] for row in self.gain],
                       delay=[row[:] for row in self.delay],
                       die_delay=self.die_delay[:])


def update(state, stats, steps):
    """One sign-LMS update of every die from the statistics of one epoch."""
    new = state.copy()
    power_sum = sum(stats[d].lanes[k].sum_yy for d in range(DIES) for k in range(LANES))

    for d in range(DIES):
        # Die delay from the boundary correlations on both sides of the die
        if d == DIE_REFERENCE:
            die_sign = 0
        else:
            after = stats[(d + 1) % DIES].boundary((d + 1) % DIES)
            before = stats[d].boundary(d)
            die_sign = sign(after - before)
        new.die_delay[d] = saturate(state.die_delay[d] - steps.die * die_sign, DELAY_BITS)

        for k in range(LANES):
            lane = stats[d].lanes[k]
            offset_sign = sign(lane.sum_y)
            if (d, k) == GAIN_REFERENCE:
                gain_sign = 0
            else:
                gain_sign = sign(32 * lane.sum_yy - power_sum)
            if k == DELAY_REFERENCE_LANE:
                delay_sign = 0
            else:
                after = stats[d].lanes[(k + 1) % LANES].sum_ylag
                delay_sign = sign(after - lane.sum_ylag)

            new.offset[d][k] = saturate(state.offset[d][k] + steps.offset * offset_sign,
                                        OFFSET_BITS)
            new.gain[d][k] = max(0, min(GAIN_MAX, state.gain[d][k] - steps.gain * gain_sign))
            new.delay[d][k] = saturate(state.delay[d][k] - steps.delay * delay_sign,
                                       DELAY_BITS)
    return new


def lane_coefficients(state, die, lane, taps):
    """Taps and offset of one lane, formed from the update state."""
    h = kernel(taps)
    centre = half_window(taps)
    gain = state.gain[die][lane] >> GAIN_SHIFT
    delay = (state.delay[die][lane] >> DELAY_SHIFT) + (state.die_delay[die] >> DELAY_SHIFT)
    gain_delay = round12(gain * delay)
    values = [gain if j == centre else round12(gain_delay * h[j]) for j in range(taps)]
    return values, state.offset[die][lane] >> OFFSET_SHIFT


def form_set(state, taps):
    return [[lane_coefficients(state, d, k, taps) for k in range(LANES)] for d in range(DIES)]


def identity_set(taps):
    return form_set(SolverState(), taps)


# Link payloads and SRAM rows

def field14(value):
    return value & 0x3FFF


def coef_words(values, offset):
    """Words 2 to 6 of a COEF frame."""
    padded = list(values) + [0] * (9 - len(values))
    words = [field14(padded[1]) << 16 | field14(padded[0])]
    for j in (2, 4, 6):
        words.append(field14(padded[j + 1]) << 16 | field14(padded[j]))
    words.append((offset & 0xFFF) << 16 | field14(padded[8]))
    return words


def coef_payload(values, offset):
    """The 160-bit payload bus, word 2 in bits 31:0."""
    payload = 0
    for index, word in enumerate(coef_words(values, offset)):
        payload |= word << (32 * index)
    return payload


def coef_rows(values, offset):
    words = coef_words(values, offset)
    return [words[1] << 32 | words[0], words[3] << 32 | words[2], words[4]]


def coef_row_address(slot, die, lane, row):
    return 96 * slot + 24 * die + 3 * lane + row


def coef_ram_image(coef_set, slot, image=None):
    image = dict(image or {})
    for d in range(DIES):
        for k in range(LANES):
            values, offset = coef_set[d][k]
            for row, value in enumerate(coef_rows(values, offset)):
                image[coef_row_address(slot, d, k, row)] = value
    return image


def state_row(state, die, lane):
    return ((state.delay[die][lane] & 0xFFFFF) << 44
            | (state.gain[die][lane] & 0xFFFFFF) << 20
            | (state.offset[die][lane] & 0xFFFFF))


def state_ram_image(state):
    image = {}
    for d in range(DIES):
        for k in range(LANES):
            image[8 * d + k] = state_row(state, d, k)
        image[32 + d] = state.die_delay[d] & 0xFFFFF
    return image


def state_from_rows(image):
    state = SolverState()
    for d in range(DIES):
        for k in range(LANES):
            row = image[8 * d + k]
            state.offset[d][k] = wrap(row, OFFSET_BITS)
            state.gain[d][k] = wrap(row >> 20, GAIN_BITS)
            state.delay[d][k] = wrap(row >> 44, DELAY_BITS)
        state.die_delay[d] = wrap(image[32 + d], DELAY_BITS)
    return state


def split48(value):
    value &= (1 << 48) - 1
    return value & 0xFFFFFFFF, value >> 32


def stats_words(die_stats, lane):
    """Words 2 to 8 of the STATS frame of one lane."""
    if lane == SIGN_LANE:
        s = die_stats.signs
        sums = (s.lag0, s.lag1, 0)
        signed = (True, True, True)
        last = (s.incomplete << 31) | (s.count & 0x1FF)
    else:
        s = die_stats.lanes[lane]
        sums = (s.sum_y, s.sum_yy, s.sum_ylag)
        signed = (True, False, True)
        last = (s.incomplete << 31) | (s.count & 0x1FFFFF)
    words = []
    for value, is_signed in zip(sums, signed):
        low, high = split48(value)
        if is_signed and high >> 15:
            high |= 0xFFFF0000
        words += [low, high]
    return words + [last]


def stats_aux(die_stats):
    return (die_stats.one_set << 8) | (die_stats.set_id & 0xFF)


def stats_rows(die_stats, lane):
    """The four u_stats_ram rows that one STATS frame leaves."""
    w = stats_words(die_stats, lane)
    meta = (die_stats.epoch & 0xFFFF) << 48 | stats_aux(die_stats) << 32 | w[6]
    return [w[1] << 32 | w[0], w[3] << 32 | w[2], w[5] << 32 | w[4], meta]


def stats_row_address(die, lane, row):
    return 36 * die + 4 * lane + row


def stats_ram_image(stats, image=None):
    image = dict(image or {})
    for d in range(DIES):
        for lane in range(STATS_LANES):
            for row, value in enumerate(stats_rows(stats[d], lane)):
                image[stats_row_address(d, lane, row)] = value
    return image


def window_decode(address):
    """SRAM and row of a register-file address, or None for an error."""
    if address & 0xC000:
        return None
    ram = {0b100: "coef", 0b101: "state", 0b110: "stats"}.get((address >> 11) & 0x7)
    if ram is None:
        return None
    return ram, (address >> 3) & 0xFF, (address >> 2) & 1


# Statistics intake and the decision to update

@dataclass
class DieRecord:
    epoch: int = 0
    mask: int = 0
    bad: bool = False
    set_id: int = 0


class StatsIntake:
    """Collects STATS frames per die and names the epoch to solve."""

    FULL = (1 << STATS_LANES) - 1

    def __init__(self):
        self.records = [DieRecord() for _ in range(DIES)]

    def deliver(self, source, lane, epoch, aux, incomplete, stored=True):
        """Account one STATS frame; returns the epoch when all 36 are in."""
        if lane >= STATS_LANES or not stored:
            return None
        record = self.records[source]
        frame_bad = incomplete or not (aux >> 8) & 1
        if record.mask == 0 or record.epoch != epoch:
            self.records[source] = DieRecord(epoch, 1 << lane, frame_bad, aux & 0xFF)
        else:
            record.mask |= 1 << lane
            record.bad |= frame_bad or (aux & 0xFF) != record.set_id
        complete = all(r.mask == self.FULL for r in self.records)
        same = len({r.epoch for r in self.records}) == 1
        if complete and same:
            for r in self.records:
                r.mask = 0
            return epoch
        return None

    def usable(self, committed_set):
        """True when every die ran the whole epoch on the committed set."""
        return all(not r.bad and r.set_id == committed_set for r in self.records)


# Distribution and commit on the master

IDLE, DIST, COMMIT = "idle", "dist", "commit"
COEF_FIRST_REQUEST = 18
COEF_LAST_REQUEST = 2560
COEF_PAYLOAD_HOLD = 128
COMMIT_AHEAD = 4


def next_set_id(set_id):
    return 1 if set_id == 0xFF else set_id + 1


@dataclass
class Status:
    """Word 2 and aux of one STATUS frame."""
    loaded: bool = True
    running: int = 0
    pending: int = 0
    held: int = 0


class Master:
    """The master's distribution and commit decisions, epoch by epoch."""

    def __init__(self):
        self.phase = IDLE
        self.set_id = 0
        self.committed = 0
        self.committed_slot = 0
        self.swap_epoch = 0
        self.confirmed = False
        self.commit_valid = False
        self.need = 0
        self.repeat_request = False
        self.statuses = {}

    @property
    def idle(self):
        return self.phase == IDLE

    @property
    def pending_slot(self):
        return 1 - self.committed_slot

    def formed(self):
        """A new set is in the pending slot; it gets the next id."""
        self.phase = DIST
        self.set_id = next_set_id(self.set_id)
        self.need = (1 << 32) - 1
        self.repeat_request = False

    def status(self, source, frame_epoch, epoch_number, status):
        if frame_epoch == epoch_number:
            self.statuses[source] = status

    def coef_sent(self, die, lane):
        self.need &= ~(1 << (8 * die + lane))

    def next_frame(self):
        """Die and lane of the next COEF frame, the lowest still needed."""
        if self.need == 0:
            return None
        index = (self.need & -self.need).bit_length() - 1
        return index // 8, index % 8

    def epoch_returned(self, word):
        expect = 1 << 31 | self.set_id << 16 | self.swap_epoch
        if self.phase == COMMIT and word == expect:
            self.confirmed = True

    def epoch_start(self, number):
        """Rules at epoch_in; number is the new epoch number."""
        reported = {d: s for d, s in self.statuses.items() if s.loaded}
        if self.phase == IDLE:
            if any(s.running != self.committed for s in reported.values()):
                self.repeat_request = True
        elif self.phase == DIST:
            full = all(d in reported and reported[d].pending == self.set_id
                       and reported[d].held == 0xFF for d in range(DIES))
            if full:
                self.phase = COMMIT
                self.committed = self.set_id
                self.swap_epoch = (number + COMMIT_AHEAD) & 0xFFFF
                self.confirmed = False
                self.need = 0
                self.commit_valid = True
            else:
                for d, s in self.statuses.items():
                    lanes = 0xFF if s.pending != self.set_id else ~s.held & 0xFF
                    self.need |= lanes << (8 * d)
        else:
            if self.confirmed and number == self.swap_epoch:
                self.phase = IDLE
                self.committed_slot = self.pending_slot
                self.commit_valid = False
            elif not self.confirmed:
                self.swap_epoch = (number + COMMIT_AHEAD) & 0xFFFF
        self.statuses = {}

    def commit_word(self):
        """Word 2 of the EPOCH frame as epoch control builds it at t = 16."""
        return (1 << 31 | self.set_id << 16 | self.swap_epoch) if self.commit_valid else 0


def schedule_table(taps):
    """Cycles of the update schedule, for the specification."""
    return [
        ("power sum", PSUM_STEPS, 1),
        ("die delay", DIE_STEPS, DIES),
        ("lane update and taps", lane_steps(taps), DIES * LANES),
        ("done", DONE_STEPS, 1),
    ]


def main():
    for taps in sorted(KERNELS):
        h = KERNELS[taps]
        centre = half_window(taps)
        assert all(h[centre + n] == -h[centre - n] for n in range(centre + 1))
        slope = sum(n * h[centre + n] for n in range(-centre, centre + 1))
        worst = max(abs(v) for v in h) * 8191
        print(f"TAPS {taps}: kernel {h}, slope {slope / 4096:.4f}, "
              f"largest side tap {round12(worst)}, update {update_cycles(taps)} cycles")
        assert round12(worst) < 1 << (TAP_BITS - 1)


if __name__ == "__main__":
    main()
