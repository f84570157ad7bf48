import copy
from dataclasses import dataclass, replace

PHASES = 8
BLOCKS = 16
BLOCK_ROWS = 48
ROW_WORDS = 4
PASS_WORDS = BLOCK_ROWS * ROW_WORDS
SLICE_COLUMNS = 256
ROW_PIXELS = 288
ROW_BEATS = 5
WINDOW_SLOTS = 776
ENABLE_WORDS = 64
WORD_MASK = (1 << 64) - 1
ROW_MASK = (1 << ROW_PIXELS) - 1

# RING COMMANDS AND REGISTERS
EMPTY = 0
WRITE = 1
READ = 2
COMMIT = 3
ENUMERATE = 4
BROADCAST = 15

SLICE_ID = 0x00
CONTROL = 0x01
ROW_TILT = 0x02
ROW_ORIGIN = 0x03
COLUMN_TILT = 0x04
COLUMN_ORIGIN = 0x05
EXPOSURE_COUNT = 0x06
SCROLL = 0x07
ENABLE_ADDRESS = 0x08
ENABLE_LOW = 0x09
ENABLE_HIGH = 0x0A
COMMIT_TARGET = 0x0B
TRANSFER = 0x0C
FRAME_COUNT = 0x10
DROPPED_ROWS = 0x11
BLANKED_WORDS = 0x12
LATE_COMMITS = 0x13
STATUS = (FRAME_COUNT, DROPPED_ROWS, BLANKED_WORDS, LATE_COMMITS)
SCROLL_LIMIT = 8

# staged register: (field, width)
STAGED = {
    CONTROL: ("dose_clear", 1),
    ROW_TILT: ("row_tilt", 12),
    ROW_ORIGIN: ("row_origin", 20),
    COLUMN_TILT: ("column_tilt", 12),
    COLUMN_ORIGIN: ("column_origin", 22),
    EXPOSURE_COUNT: ("exposure_count", 12),
    SCROLL: ("scroll", 4),
}


@dataclass(frozen=True)
class Configuration:
    dose_clear: int = 0
    row_tilt: int = 0
    row_origin: int = 0
    column_tilt: int = 0
    column_origin: int = 0
    exposure_count: int = 4095
    scroll: int = 8

    def row_offsets(self):
        return [(self.row_origin + c * self.row_tilt) >> 20 for c in range(SLICE_COLUMNS)]

    def registers(self):
        return {address: getattr(self, field) for address, (field, _) in STAGED.items()}


RESET_CONFIGURATION = Configuration()


@dataclass(frozen=True)
class Word:
    data: int
    row: int
    block: int
    last: int

    def packed(self):
        return (self.last << 78) | (self.block << 74) | (self.row << 64) | self.data


# RUNNING SIGNATURE
SIGN_MULTIPLIER = 0x9E3779B97F4A7C15


def sign_word(signature, word):
    """Signature after one more output word: its data, then its tags (row, block and last).

    Each step is a bijection of the signature, so a single wrong word always changes it.
    """
    for lane in (word.data, word.packed() >> 64):
        product = ((signature ^ lane) * SIGN_MULTIPLIER) & WORD_MASK
        signature = product ^ (product >> 32)
    return signature


def frame_bits(command, slice_number, address, data):
    return (command << 44) | (slice_number << 40) | (address << 32) | (data & 0xFFFFFFFF)


class Core:
    """Core domain state: window rows, block contexts, dose, enables and status."""

    def __init__(self, phases=PHASES):
        self.phases = phases
        self.reset()

    def reset(self):
        self.rows = []
        self.bad = []
        self.first_row = [BLOCK_ROWS * b for b in range(BLOCKS)]
        self.dose = [[0] * self.phases for _ in range(BLOCKS)]
        self.frame_count = 0
        self.dropped_rows = 0
        self.blanked_words = 0
        self.late_commits = 0
        self.enables = [WORD_MASK] * ENABLE_WORDS
        self.configuration = None
        self.pending = None

    # raster rows
    def receive_row(self, beats):
        bad = len(beats) != ROW_BEATS
        pixels = 0
        for index, beat in enumerate(beats[:ROW_BEATS]):
            pixels |= (beat & WORD_MASK) << (64 * index)
        self.rows.append(pixels & ROW_MASK)
        self.bad.append(bad)
        if bad:
            self.dropped_rows = (self.dropped_rows + 1) & 0xFFFF

    def writer_limit(self):
        return min(self.first_row) + WINDOW_SLOTS - 1

    # configuration transfers
    def fresh(self, configuration):
        if self.configuration is None:
            self.apply(configuration)

    def take_commit(self, configuration, target):
        if self.configuration is None:
            self.apply(configuration)
        else:
            self.pending = (configuration, target & 0xFFFF)

    def apply(self, configuration):
        self.configuration = configuration
        if configuration.dose_clear:
            self.dose = [[0] * self.phases for _ in range(BLOCKS)]

    def write_enable(self, address, value):
        self.enables[address & 0x3F] = value & WORD_MASK

    # block pass
    def block_pass(self, block):
        if self.configuration is None:
            raise ValueError("pass without a configuration")
        if block == 0:
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            if self.pending is not None:
                configuration, target = self.pending
                ahead = (target - self.frame_count) & 0xFFFF
                if ahead == 0:
                    self.apply(configuration)
                    self.pending = None
                elif ahead >= 0x8000:
                    self.late_commits = (self.late_commits + 1) & 0xFFFF
                    self.pending = None
        base = self.first_row[block]
        if base + BLOCK_ROWS + 1 > self.writer_limit():
            raise ValueError(f"block {block} reads row {base + 49} beyond the window")
        if base + BLOCK_ROWS + 1 >= len(self.rows):
            raise ValueError(f"block {block} reads row {base + 49}, not yet sent")

        configuration = self.configuration
        offsets = configuration.row_offsets()
        words = []
        for r in range(BLOCK_ROWS):
            mirror_row = BLOCK_ROWS * block + r
            accumulator = (configuration.column_origin + mirror_row * configuration.column_tilt) % (1 << 22)
            shift = accumulator >> 16
            phase = ((accumulator & 0xFFFF) * self.phases) >> 16
            reached = self.dose[block][phase] >= configuration.exposure_count
            for k in range(ROW_WORDS):
                first = base + r + offsets[64 * k]
                select = 0
                for m in range(64):
                    if offsets[64 * k + m] > offsets[64 * k]:
                        select |= 1 << m
                column = 64 * k + shift
                lower = (self.rows[first] >> column) & WORD_MASK
                upper = (self.rows[first + 1] >> column) & WORD_MASK
                data = (lower & ~select) | (upper & select)
                if self.bad[first] or (select and self.bad[first + 1]):
                    data = 0
                    self.blanked_words = (self.blanked_words + 1) & 0xFFFF
                elif reached:
                    data = 0
                data &= self.enables[ROW_WORDS * block + k]
                last = int(r == BLOCK_ROWS - 1 and k == ROW_WORDS - 1)
                words.append(Word(data, mirror_row, block, last))
            if not reached:
                self.dose[block][phase] = (self.dose[block][phase] + 1) & 0xFFF
        self.first_row[block] = base + configuration.scroll
        return words

    def status(self, address):
        return {
            FRAME_COUNT: self.frame_count,
            DROPPED_ROWS: self.dropped_rows,
            BLANKED_WORDS: self.blanked_words,
            LATE_COMMITS: self.late_commits,
        }[address]


class Ring:
    """Ring domain state: segment registers, staged and committed sets."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.slice_id = 0
        self.staged = RESET_CONFIGURATION
        self.committed = RESET_CONFIGURATION
        self.commit_target = 0
        self.enable_address = 0
        self.enable_low = 0
        self.enable_high = 0

    def owns(self, slice_number, broadcast):
        if broadcast and slice_number == BROADCAST:
            return True
        return slice_number == self.slice_id and slice_number != BROADCAST


class Slice:
    """Whole slice at the level of ordered events: rows, passes, ring frames and resets."""

    def __init__(self, phases=PHASES):
        self.core = Core(phases)
        self.ring = Ring()
        self.core.fresh(self.ring.committed)

    def core_reset(self):
        self.core.reset()
        self.core.fresh(self.ring.committed)

    def ring_reset(self):
        self.ring.reset()
        self.core.fresh(self.ring.committed)

    def read_register(self, address):
        ring = self.ring
        if address == SLICE_ID:
            return ring.slice_id
        if address in STAGED:
            return ring.staged.registers()[address]
        if address == COMMIT_TARGET:
            return ring.commit_target
        if address == TRANSFER:
            return 0
        if address in STATUS:
            return self.core.status(address)
        if address in (ENABLE_ADDRESS, ENABLE_LOW, ENABLE_HIGH):
            raise ValueError("write-only enable registers have no defined read value")
        return 0

    def write_register(self, address, data):
        ring = self.ring
        if address in STAGED:
            field, width = STAGED[address]
            value = data & ((1 << width) - 1)
            if address == SCROLL:
                value = min(value, SCROLL_LIMIT)
            ring.staged = replace(ring.staged, **{field: value})
        elif address == ENABLE_ADDRESS:
            ring.enable_address = data & 0x3F
        elif address == ENABLE_LOW:
            ring.enable_low = data & 0xFFFFFFFF
        elif address == ENABLE_HIGH:
            ring.enable_high = data & 0xFFFFFFFF
            self.core.write_enable(ring.enable_address, (ring.enable_high << 32) | ring.enable_low)

    def frame(self, bits):
        """Acts on one 48-bit frame and returns the data field passed on."""
        command = (bits >> 44) & 0xF
        slice_number = (bits >> 40) & 0xF
        address = (bits >> 32) & 0xFF
        data = bits & 0xFFFFFFFF
        ring = self.ring
        if command == WRITE and ring.owns(slice_number, True):
            self.write_register(address, data)
        elif command == READ and ring.owns(slice_number, False):
            return self.read_register(address)
        elif command == COMMIT and ring.owns(slice_number, True):
            ring.committed = ring.staged
            ring.commit_target = data & 0xFFFF
            self.core.take_commit(ring.committed, ring.commit_target)
        elif command == ENUMERATE:
            ring.slice_id = data & 0xF
            return (data + 1) & 0xFFFFFFFF
        return data

    def fork(self):
        return copy.deepcopy(self)
