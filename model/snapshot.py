"""Snapshot capture and bank rules, cycle by cycle."""

FRAMES = 256
LANES = 8
SAMPLE_BITS = 12


def pack_frame(samples):
    """Pack eight 12-bit samples (lane 0 first) into the 96-bit frame word."""
    frame = 0
    for lane, sample in enumerate(samples):
        frame |= (sample & 0xFFF) << (SAMPLE_BITS * lane)
    return frame


def frame_words(frame):
    """Split a 96-bit frame into the three words of the snapshot window."""
    return [(frame >> (32 * word)) & 0xFFFFFFFF for word in range(3)]


class Snapshot:
    """Two banks of 256 frames, a readable bank and the hold rule.

    Call step() once for every clk cycle, with the inputs of that cycle. The state
    after the call is the state in the next cycle.
    """

    def __init__(self):
        self.banks = [[0] * FRAMES, [0] * FRAMES]
        self.reset()

    def reset(self):
        """Apply rst_n. The SRAM contents stay, every flag clears."""
        self.read_bank = 0
        self.busy = False
        self.fresh = False
        self.row = 0
        self.loaded = [False, False]
        self.epoch = [0, 0]
        self.count = [0, 0]
        self.done = False

    def write_bank(self):
        return 1 - self.read_bank

    def step(self, capture, epoch_number, frame, frame_valid, hold):
        """Advance one cycle and return True when a capture ended at its end."""
        start = capture and not self.busy
        writing = start or self.busy
        end = self.busy and self.row == FRAMES - 1
        release = (not hold) and self.fresh and not writing
        bank = self.write_bank()

        # Write one frame
        if writing:
            row = self.row if self.busy else 0
            self.banks[bank][row] = frame & ((1 << 96) - 1)
            if start:
                self.epoch[bank] = epoch_number & 0xFFFF
                self.count[bank] = int(bool(frame_valid))
            else:
                self.count[bank] += int(bool(frame_valid))

        # Update the bank state
        if start:
            self.busy = True
            self.loaded[bank] = False
            self.fresh = False
            self.row = 1
        elif self.busy:
            self.row = (self.row + 1) % FRAMES
        if end:
            self.busy = False
            self.loaded[bank] = True
            if hold:
                self.fresh = True
            else:
                self.read_bank = bank
                self.fresh = False
        elif release:
            self.read_bank = 1 - self.read_bank
            self.fresh = False
        self.done = end
        return end

    def read(self, frame, word):
        """Word of a read that reaches the SRAMs in the current cycle.

        Returns (data, error). Word 3 is an error and returns zero data.
        """
        if word == 3:
            return 0, True
        bank = self.read_bank
        if not self.loaded[bank]:
            return 0, False
        return frame_words(self.banks[bank][frame])[word], False

    def status_word(self):
        """SNAP_STATUS as the register file reads it in the current cycle."""
        bank = self.read_bank
        return (self.epoch[bank]
                | (self.count[bank] << 16)
                | (bank << 28)
                | (int(self.loaded[bank]) << 29)
                | (int(self.fresh) << 30)
                | (int(self.busy) << 31))
