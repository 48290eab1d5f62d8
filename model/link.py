"""Statistics link frames and epoch control."""

SYNC = 0xC5A3

EPOCH = 1
STATS = 2
COEF = 3
SIGNS = 4
STATUS = 5

LENGTH = {EPOCH: 4, STATS: 10, COEF: 8, SIGNS: 19, STATUS: 4}
MAX_LANE = {EPOCH: 0, STATS: 8, COEF: 7, SIGNS: 7, STATUS: 0}

FIFO_WORDS = 20

# Cycles of an epoch, counted from the cycle of epoch_in
T_EPOCH = 16
T_STATS = 64
T_SIGNS = 260
T_STATUS = 3072
WINDOW_START = 4
WINDOW_FRAMES = 256

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def crc16(words):
    """CRC-16/CCITT, polynomial 0x1021, initial 0xFFFF, each word MSB first."""
    crc = 0xFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = (crc << 1) & MASK16
            if feedback:
                crc ^= 0x1021
    return crc


def header(kind, src, dst, lane=0):
    return (SYNC << 16) | (kind << 12) | (src << 10) | (dst << 8) | (lane << 4)


def frame(kind, src, dst, lane, epoch, aux, payload):
    words = [header(kind, src, dst, lane), ((epoch & MASK16) << 16) | (aux & MASK16)]
    words += [w & MASK32 for w in payload]
    if len(words) + 1 != LENGTH[kind]:
        raise ValueError("payload of %d words for type %d" % (len(payload), kind))
    return words + [crc16(words)]


def header_ok(word):
    """Header checks that start a frame."""
    kind = (word >> 12) & 0xF
    lane = (word >> 4) & 0xF
    if (word >> 16) != SYNC or word & 0xF:
        return False
    if kind not in LENGTH:
        return False
    if kind == SIGNS:
        return lane in (0, 7)
    return lane <= MAX_LANE[kind]


def parse(words):
    """Fields of a frame that passes every check, else None."""
    if not words or not header_ok(words[0]):
        return None
    kind = (words[0] >> 12) & 0xF
    if len(words) != LENGTH[kind]:
        return None
    if words[-1] != crc16(words[:-1]):
        return None
    return {
        "kind": kind,
        "src": (words[0] >> 10) & 3,
        "dst": (words[0] >> 8) & 3,
        "lane": (words[0] >> 4) & 0xF,
        "epoch": words[1] >> 16,
        "aux": words[1] & MASK16,
        "payload": list(words[2:-1]),
    }


# Frame builders

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split48(value, signed=True):
    value &= (1 << 48) - 1
    high = value >> 32
    if signed and high >> 15:
        high |= 0xFFFF0000
    return [value & MASK32, high]


def commit_word(committed, set_id, swap_epoch):
    return (int(committed) << 31) | ((set_id & 0xFF) << 16) | (swap_epoch & MASK16)


def epoch_frame(master, epoch, committed=False, set_id=0, swap_epoch=0):
    word = commit_word(committed, set_id, swap_epoch) if committed else 0
    return frame(EPOCH, master, master, 0, epoch, epoch + 1, [word])


def lane_words(sum_y, sum_yy, sum_ylag, count, incomplete):
    """Words 2 to 8 of a STATS frame of lanes 0 to 7."""
    return (split48(sum_y) + split48(sum_yy, signed=False) + split48(sum_ylag)
            + [(int(incomplete) << 31) | (count & 0x1FFFFF)])


def sign_words(lag0, lag1, count, incomplete):
    """Words 2 to 8 of the lane 8 STATS frame."""
    return split48(lag0) + split48(lag1) + [0, 0, (int(incomplete) << 31) | (count & 0x1FF)]


def stats_frame(src, master, lane, epoch, set_id, one_set, words):
    return frame(STATS, src, master, lane, epoch, (int(one_set) << 8) | set_id, words)


def coef_payload(taps, offset, taps_count):
    padded = [t & 0x3FFF for t in taps[:taps_count]] + [0] * (9 - taps_count)
    words = [(padded[2 * i + 1] << 16) | padded[2 * i] for i in range(4)]
    return words + [((offset & 0xFFF) << 16) | padded[8]]


def coef_frame(master, dst, lane, epoch, set_id, taps, offset, taps_count=7):
    return frame(COEF, master, dst, lane, epoch, set_id, coef_payload(taps, offset, taps_count))


def coef_unpack(payload, taps_count=7):
    taps = []
    for j in range(taps_count):
        word = payload[j // 2]
        taps.append(sign_extend(word >> (16 * (j % 2)), 14))
    return taps, sign_extend(payload[4] >> 16, 12)


def signs_payload(signs, valid):
    words = []
    for bits in (signs, valid):
        for w in range(8):
            words.append(sum(int(bool(bits[32 * w + b])) << b for b in range(32)))
    return words


def signs_frame(src, epoch, signs, valid):
    lane = 7 if src == 3 else 0
    return frame(SIGNS, src, (src + 1) % 4, lane, epoch, 0, signs_payload(signs, valid))


def status_word(loaded, swapped_last, pending_set, held_mask):
    return ((int(loaded) << 31) | (int(swapped_last) << 30)
            | ((pending_set & 0xFF) << 16) | (held_mask & 0xFF))


def status_frame(src, master, epoch, running_set, loaded, swapped_last, pending_set,
                 held_mask):
    word = status_word(loaded, swapped_last, pending_set, held_mask)
    return frame(STATUS, src, master, 0, epoch, running_set, [word])


# Receiver

class Receiver:
    """Word stream to good frames, with the hunt and the error counters."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.hunting = True
        self.words = []
        self.stale = False
        self.crc_errors = 0
        self.resyncs = 0

    def _bad(self):
        self.crc_errors = min(self.crc_errors + 1, MASK16)
        if not self.hunting:
            self.resyncs = min(self.resyncs + 1, MASK16)
        self.hunting = True
        self.words = []

    def epoch_in(self):
        """A frame being received at the pulse is dropped when it ends."""
        if self.words:
            self.stale = True

    def push(self, word):
        """Take one word, return the good frame that it completes or None."""
        if not self.words:
            if not header_ok(word):
                if not self.hunting:
                    self._bad()
                return None
            self.words = [word]
            self.stale = False
            return None
        self.words.append(word)
        kind = (self.words[0] >> 12) & 0xF
        if len(self.words) < LENGTH[kind]:
            return None
        fields = parse(self.words)
        stale = self.stale
        self.words = []
        self.stale = False
        if fields is None:
            self._bad()
            return None
        self.hunting = False
        return None if stale else fields


def route(fields, die):
    """Action of a die on a good frame: deliver, forward, both or drop."""
    if fields["dst"] == die:
        return "deliver"
    if fields["kind"] == EPOCH:
        return "both"
    if fields["src"] == die:
        return "drop"
    return "forward"


# Epoch control and the die side of the commit

class EpochControl:
    """One die's epoch number, commit record and set tracking, pulse by pulse."""

    def __init__(self, die, master):
        self.die = die
        self.master = master
        self.reset()

    def reset(self):
        self.number = 0
        self.loaded = False
        self.heard = None
        self.master_die = self.die if self.master else 0
        self.record = None
        self.running = 0
        self.pending = 0
        self.mask = 0
        self.swapped_last = False
        self.started_loaded = False
        self.swapped_at_start = False
        self.coef_source = False
        self.shadow = {}
        # Outputs about the epoch that closed at the last pulse
        self.stats_usable = False
        self.epoch_one_set = False
        self.closed_epoch = 0
        self.closed_set = 0

    def deliver(self, fields):
        """A frame on the delivery bus, used at its last word."""
        kind = fields["kind"]
        if kind == EPOCH:
            word = fields["payload"][0]
            self.heard = fields["aux"]
            if not self.master:
                self.master_die = fields["src"]
            self.record = ((word >> 16) & 0xFF, word & MASK16) if word >> 31 else None
        elif kind == COEF and fields["dst"] == self.die and not self.coef_source:
            set_id = fields["aux"] & 0xFF
            lane = fields["lane"]
            if set_id != self.pending:
                self.pending = set_id
                self.mask = 0
            self.mask |= 1 << lane
            self.shadow[lane] = list(fields["payload"])

    def next_number(self):
        """Number that the next pulse gives, and whether the die is loaded after it."""
        if self.master or self.loaded and self.heard is None:
            return (self.number + 1) & MASK16, True
        if self.heard is not None:
            return self.heard, True
        return 0, False

    def pulse(self):
        """Reference pulse, return True when the die takes a swap."""
        new_number, loaded = self.next_number()
        counted = new_number == ((self.number + 1) & MASK16)

        take = False
        if self.record is not None:
            set_id, swap_epoch = self.record
            ahead = (swap_epoch - new_number) & MASK16
            if ahead == 0:
                holds = self.pending == set_id and self.mask == 0xFF
                take = self.loaded and (holds or self.coef_source)
                self.swapped_last = take
                self.record = None
            elif ahead >= 0x8000:
                self.record = None

        self.stats_usable = self.started_loaded and counted
        self.epoch_one_set = not self.swapped_at_start
        self.closed_epoch = self.number
        self.closed_set = self.running
        self.started_loaded = self.loaded
        self.swapped_at_start = take

        if take:
            self.running = set_id
        self.number = new_number
        self.loaded = loaded
        self.heard = None
        return take

    def status(self):
        """Word 2 of the die's STATUS frame."""
        return status_word(self.loaded, self.swapped_last, self.pending, self.mask)

    def stats_aux(self):
        return (int(self.epoch_one_set) << 8) | self.closed_set

    def set_coef_source(self, value):
        self.coef_source = value
        if value:
            self.mask = 0


def sign_correlation(own_signs, own_valid, rx_signs, rx_valid, used=True):
    """lag0, lag1, count and incomplete of one window."""
    if not used:
        return 0, 0, 0, True

    def value(bit):
        return -1 if bit else 1

    lag0 = lag1 = count = 0
    for i in range(WINDOW_FRAMES):
        if own_valid[i] and rx_valid[i]:
            lag0 += value(own_signs[i]) * value(rx_signs[i])
            count += 1
        if i > 0 and own_valid[i] and rx_valid[i - 1]:
            lag1 += value(own_signs[i]) * value(rx_signs[i - 1])
    return lag0, lag1, count, count != WINDOW_FRAMES


# Self-check

def _check():
    import random

    print("link model: CRC")
    reference = crc16([0x31323334, 0x35363738])
    assert crc16([]) == 0xFFFF
    example = epoch_frame(0, 1)
    print("  EPOCH frame of epoch 1: " + " ".join("%08X" % w for w in example))
    assert example[-1] == crc16(example[:-1])
    assert reference == _crc_bytes(b"12345678")
    assert _crc_bytes(b"123456789") == 0x29B1
    assert example[-1] == 0xCEE7

    print("link model: frames")
    rng = random.Random(1)
    frames = [
        epoch_frame(0, 7, True, 3, 11),
        stats_frame(2, 0, 5, 6, 3, True, lane_words(-5, 1 << 40, -(1 << 46), 4096, False)),
        stats_frame(1, 0, 8, 6, 3, False, sign_words(-256, 17, 255, True)),
        coef_frame(0, 3, 4, 9, 2, [-8192, 8191, 4096, 1, -1, 0, 77], -2048),
        signs_frame(3, 9, [rng.random() < 0.5 for _ in range(256)],
                    [rng.random() < 0.9 for _ in range(256)]),
        status_frame(1, 0, 9, 2, True, True, 3, 0x7F),
    ]
    for words in frames:
        fields = parse(words)
        assert fields is not None
        assert len(words) == LENGTH[fields["kind"]]
    taps, offset = coef_unpack(parse(frames[3])["payload"])
    assert taps == [-8192, 8191, 4096, 1, -1, 0, 77] and offset == -2048
    assert parse(frames[4])["lane"] == 7

    print("link model: receiver hunt")
    receiver = Receiver()
    stream = [0x1234, 0xC5A30000] + frames[0] + frames[1]
    got = [f for f in map(receiver.push, stream) if f]
    assert [f["kind"] for f in got] == [EPOCH, STATS]
    assert receiver.crc_errors == 0 and receiver.resyncs == 0

    # A frame cut after four words costs itself and the frame after it
    cut = frames[1][:4] + frames[0] + frames[5] + frames[2]
    got = [f for f in map(receiver.push, cut) if f]
    assert [f["kind"] for f in got] == [STATS], got
    assert receiver.crc_errors == 1 and receiver.resyncs == 1

    # A corrupted CRC word
    bad = list(frames[5])
    bad[-1] ^= 1
    got = [f for f in map(receiver.push, bad + frames[0]) if f]
    assert [f["kind"] for f in got] == [EPOCH]
    assert receiver.crc_errors == 2 and receiver.resyncs == 2

    # A frame in reception at the pulse is dropped
    for word in frames[0][:2]:
        receiver.push(word)
    receiver.epoch_in()
    got = [f for f in map(receiver.push, frames[0][2:] + frames[0]) if f]
    assert len(got) == 1

    print("link model: routing")
    assert route(parse(frames[0]), 0) == "deliver"
    assert route(parse(frames[0]), 2) == "both"
    assert route(parse(frames[1]), 3) == "forward"
    assert route(parse(frames[1]), 2) == "drop"

    print("link model: commit on a slave")
    die = EpochControl(2, False)
    die.deliver(parse(epoch_frame(0, 40)))
    assert not die.pulse() and die.loaded and die.number == 41
    for lane in range(8):
        die.deliver(parse(coef_frame(0, 2, lane, 41, 5, [4096], 0, 1)))
    assert die.mask == 0xFF and die.pending == 5
    die.deliver(parse(epoch_frame(0, 41, True, 5, 43)))
    assert not die.pulse()
    assert die.pulse() and die.running == 5 and die.swapped_last
    assert die.record is None

    print("link model: a die that misses a lane does not swap")
    die = EpochControl(1, False)
    die.deliver(parse(epoch_frame(0, 1)))
    die.pulse()
    for lane in range(7):
        die.deliver(parse(coef_frame(0, 1, lane, 2, 6, [4096], 0, 1)))
    die.deliver(parse(epoch_frame(0, 2, True, 6, 3)))
    assert not die.pulse() and die.running == 0 and not die.swapped_last

    print("link model: sign correlation")
    signs = [rng.random() < 0.5 for _ in range(256)]
    valid = [True] * 256
    lag0, _, count, incomplete = sign_correlation(signs, valid, signs, valid)
    assert (lag0, count, incomplete) == (256, 256, False)
    flipped = [not s for s in signs]
    assert sign_correlation(signs, valid, flipped, valid)[0] == -256
    print("link model: all checks passed")


def _crc_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & MASK16 if crc & 0x8000 else (crc << 1) & MASK16
    return crc


if __name__ == "__main__":
    _check()
