"""Register map of the register file: decode, fields and reset values."""

OKAY = 0
SLVERR = 2

ID = 0x000
CTRL = 0x004
STATUS = 0x008
SETS = 0x00C
STEP_OFFSET = 0x010
STEP_GAIN = 0x014
STEP_DELAY = 0x018
STEP_DIE = 0x01C
CRC_ERRORS = 0x020
RESYNCS = 0x024
SOL_UPDATES = 0x028
IRQ_STATUS = 0x030
SNAP_STATUS = 0x040
SAT_STATUS = 0x044

# revision in ID[15:8]; release 1.1 is revision 1 and has no SAT_STATUS
REVISION = 2

# registers held in the s_axi_aclk domain, with their writable bits
BUS_REGISTERS = {
    ID: 0,
    CTRL: 0x3F07,
    STEP_OFFSET: 0xFFF,
    STEP_GAIN: 0xFFF,
    STEP_DELAY: 0xFFF,
    STEP_DIE: 0xFFF,
    IRQ_STATUS: 0x3F,
    SAT_STATUS: 0xFFFF,
}

# IRQ_STATUS bits
SOL_DONE, CRC_ERROR, RESYNC, SNAP_DONE, EPOCH, SATURATION = range(6)

# read-only registers that the clk domain answers
CLOCK_REGISTERS = (STATUS, SETS, CRC_ERRORS, RESYNCS, SOL_UPDATES, SNAP_STATUS)

STATS_BASE = 0x0400
COEF_BASE = 0x0800
SNAP_BASE = 0x1000
SOLVER_BASE = 0x2000
SOLVER_END = 0x3800

# where an access goes
LOCAL = "local"
CLOCKED = "clocked"
ERROR = "error"

# s_axi_aclk cycles from the start of an access to its response
RESPONSE_CYCLES = {"local": 1, "error": 1, "status": 3, "stats": 3, "coef": 3, "snapshot": 5}


def id_value(taps, revision=REVISION):
    return 0x52490000 | revision << 8 | taps


def decode(address, write, strobe=0xF, coef_source=0, taps=7):
    """Return LOCAL, CLOCKED or ERROR for one access, as the register file decides it."""
    address &= 0xFFFC
    full = strobe == 0xF
    if address < 0x100:
        if address == ID:
            return ERROR if write else LOCAL
        if address in BUS_REGISTERS:
            return LOCAL
        if address in CLOCK_REGISTERS:
            return ERROR if write else CLOCKED
        return ERROR
    if STATS_BASE <= address < STATS_BASE + 0x400:
        lane, word = (address >> 6) & 0xF, (address >> 2) & 0xF
        return CLOCKED if not write and lane <= 8 and word <= 6 else ERROR
    if COEF_BASE <= address < COEF_BASE + 0x400:
        item = (address >> 2) & 0xF
        shadow = (address >> 6) & 1
        if item >= taps and item != 15:
            return ERROR
        if not write:
            return CLOCKED
        return CLOCKED if shadow and coef_source and full else ERROR
    if SNAP_BASE <= address < SOLVER_END:
        return CLOCKED if not write or full else ERROR
    return ERROR


def response(address, write, strobe=0xF, coef_source=0, taps=7):
    """OKAY or SLVERR of an access outside the solver SRAMs, whose answer the solver gives."""
    where = decode(address, write, strobe, coef_source, taps)
    if where == ERROR:
        return SLVERR
    address &= 0xFFFC
    if SNAP_BASE <= address < SOLVER_BASE and (write or address & 0xC == 0xC):
        return SLVERR
    return OKAY


def stats_address(lane, word):
    """Word 0 to 6 (payload words 2 to 8 of the STATS frame) of lane 0 to 8."""
    return STATS_BASE + 0x40 * lane + 4 * word


def coef_address(lane, item, shadow):
    """Tap item (0 to TAPS-1) or the offset (item 15) of one lane's active or shadow set."""
    return COEF_BASE + 0x80 * lane + 0x40 * int(bool(shadow)) + 4 * item


def snapshot_address(frame, word):
    return SNAP_BASE + 16 * frame + 4 * word


def write_bytes(old, data, strobe, writable):
    """Value of a register after a write with byte strobes."""
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    mask &= writable
    return (old & ~mask) | (data & mask)


def status_value(epoch, loaded, swapped_last, sol_busy, strap_master, strap_die):
    return ((epoch & 0xFFFF) | int(loaded) << 16 | int(swapped_last) << 17
            | int(sol_busy) << 18 | int(strap_master) << 19 | (strap_die & 3) << 20)


def sets_value(running_set, pending_set, held_mask):
    return (running_set & 0xFF) | (pending_set & 0xFF) << 8 | (held_mask & 0xFF) << 16


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coef_word(value, bits):
    """Read value of a tap (14 bits) or offset (12 bits), sign-extended to 32 bits."""
    return sign_extend(value, bits) & 0xFFFFFFFF


def clear_bits(old, data, strobe, writable):
    """Value of a W1C register after a write: 1s in enabled bytes clear their bits."""
    return old & ~write_bytes(0, data, strobe, writable)


def sat_status_events(source_full, output_full):
    """SAT_STATUS bits that the two flags of each lane set, each flag for its own frame."""
    value = 0
    for lane in range(8):
        value |= int(bool(output_full[lane])) << lane
        value |= int(bool(source_full[lane])) << (8 + lane)
    return value
