from dataclasses import dataclass, field

POLYNOMIAL = 0x11D
LANES = 16
GROUPS = 4
SLOTS = 4
WINDOWS = 2
OFFSETS = 256
BLOCK_ROWS = 8
PROFILES = 48
PROFILE_WORDS = 256

OPCODE_UPDATE = 0
OPCODE_FLUSH = 1

ERROR_BITS = {
    "profile": 0,
    "range": 1,
    "opcode": 2,
    "parity_set": 3,
    "tlast": 4,
    "commit": 5,
}

REG_ID = 0x00
REG_STATUS = 0x01
REG_ERROR = 0x02
REG_BEATS = 0x04
REG_ROWS = 0x05
REG_CONTROL = 0x07
REG_PROF_ADDR = 0x08
REG_PROF_PART0 = 0x09
REG_PROF_COMMIT = 0x0D
REG_PROF_DATA0 = 0x10

MASK32 = 0xFFFFFFFF


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLYNOMIAL
    return product


def gf_mul16(coefficient, value):
    low = gf_mul(coefficient, value & 0xFF)
    high = gf_mul(coefficient, value >> 8)
    return (high << 8) | low


def slot_and_set(engines, pass_number, engine):
    if engines not in (2, 3, 4):
        raise ValueError(f"ENGINES must be 2, 3 or 4, not {engines}")
    if engines == 3:
        return engine, pass_number
    parity = engines * pass_number + engine
    return parity % SLOTS, (engines * pass_number) // SLOTS


def parity_set(engines, pass_number):
    return slot_and_set(engines, pass_number, 0)[1]


@dataclass
class Descriptor:
    opcode: int
    window: int = 0
    profile: int = 0
    pass_number: int = 0
    offset: int = 0
    count: int = 0

    @property
    def beats(self):
        return self.count + 1

    def encode(self):
        return (
            (self.opcode & 0x3)
            | (self.window & 0x1) << 2
            | (self.profile & 0x3F) << 3
            | (self.pass_number & 0x3) << 9
            | (self.offset & 0xFF) << 11
            | (self.count & 0xFF) << 19
        )

    @classmethod
    def decode(cls, value):
        return cls(
            opcode=value & 0x3,
            window=(value >> 2) & 0x1,
            profile=(value >> 3) & 0x3F,
            pass_number=(value >> 9) & 0x3,
            offset=(value >> 11) & 0xFF,
            count=(value >> 19) & 0xFF,
        )


def update(window, profile, pass_number, offset, beats):
    return Descriptor(OPCODE_UPDATE, window, profile, pass_number, offset, beats - 1)


def flush(window):
    return Descriptor(OPCODE_FLUSH, window)


@dataclass
class Beat:
    new: list
    old: list
    lane_mask: int = 0xFFFF
    last: bool = False

    @property
    def tdata(self):
        value = 0
        for lane in range(LANES):
            value |= (self.new[lane] & 0xFFFF) << (32 * lane)
            value |= (self.old[lane] & 0xFFFF) << (32 * lane + 16)
        return value

    @classmethod
    def from_tdata(cls, tdata, lane_mask, last):
        new = [(tdata >> (32 * lane)) & 0xFFFF for lane in range(LANES)]
        old = [(tdata >> (32 * lane + 16)) & 0xFFFF for lane in range(LANES)]
        return cls(new, old, lane_mask, last)

    def delta(self, lane):
        if not (self.lane_mask >> lane) & 1:
            return 0
        return (self.new[lane] ^ self.old[lane]) & 0xFFFF


@dataclass
class Profile:
    coefficients: list
    member: list
    group: list
    engine_mask: int = 0xF

    def words(self):
        rows = []
        for row in self.coefficients:
            word = 0
            for lane in range(LANES):
                word |= (row[lane] & 0xFF) << (8 * lane)
            rows.append(word)
        mapping = 0
        for lane in range(LANES):
            mapping |= (int(self.member[lane]) << 2 | (self.group[lane] & 0x3)) << (3 * lane)
        mapping |= (self.engine_mask & 0xF) << 48
        return rows + [mapping]

    @classmethod
    def from_words(cls, words):
        coefficients = [[(words[row] >> (8 * lane)) & 0xFF for lane in range(LANES)] for row in range(4)]
        member = [bool((words[4] >> (3 * lane + 2)) & 1) for lane in range(LANES)]
        group = [(words[4] >> (3 * lane)) & 0x3 for lane in range(LANES)]
        return cls(coefficients, member, group, (words[4] >> 48) & 0xF)


@dataclass
class EgressBeat:
    tdata: int
    tuser: int
    tlast: bool

    @property
    def offset(self):
        return self.tuser & 0xFF

    @property
    def window(self):
        return (self.tuser >> 8) & 0x1

    @property
    def parity_set(self):
        return (self.tuser >> 9) & 0x3

    @property
    def empty(self):
        return bool((self.tuser >> 11) & 1)

    @property
    def lanes(self):
        return (self.tuser >> 12) & 0xFFFF

    @property
    def groups(self):
        return (self.tuser >> 28) & 0xF

    def slot(self, index):
        return (self.tdata >> (16 * index)) & 0xFFFF

    def local(self, group):
        return (self.tdata >> (64 + 16 * group)) & 0xFFFF


@dataclass
class Window:
    rows: list = field(default_factory=lambda: [0] * OFFSETS)
    dirty: list = field(default_factory=lambda: [False] * OFFSETS)
    lanes: list = field(default_factory=lambda: [0] * (OFFSETS // BLOCK_ROWS))
    groups: list = field(default_factory=lambda: [0] * (OFFSETS // BLOCK_ROWS))
    latch: object = None


class LrcUpdater:
    def __init__(self, engines=4):
        if engines not in (2, 3, 4):
            raise ValueError(f"ENGINES must be 2, 3 or 4, not {engines}")
        self.engines = engines
        self.profile_store = [0] * PROFILE_WORDS
        self.core_reset()

    # core reset keeps the profile store
    def core_reset(self):
        self.windows = [Window() for _ in range(WINDOWS)]
        self.errors = 0
        self.beat_count = 0
        self.row_count = 0
        self.prof_addr = 0
        self.prof_parts = [0] * 4
        self.prof_written = 0

    def set_error(self, name):
        self.errors |= 1 << ERROR_BITS[name]

    def error_set(self, name):
        return bool((self.errors >> ERROR_BITS[name]) & 1)

    def load_profile(self, number, profile):
        for index, word in enumerate(profile.words()):
            self.profile_store[5 * number + index] = word

    def profile(self, number):
        return Profile.from_words(self.profile_store[5 * number:5 * number + 5])

    def run(self, descriptors, beats):
        stream = iter(beats)
        egress = []
        for descriptor in descriptors:
            if descriptor.opcode == OPCODE_UPDATE:
                taken = [next(stream) for _ in range(descriptor.beats)]
                self.update(descriptor, taken)
            else:
                egress.extend(self.descriptor(descriptor))
        return egress

    def descriptor(self, descriptor, beats=()):
        if descriptor.opcode == OPCODE_UPDATE:
            self.update(descriptor, beats)
            return []
        if descriptor.opcode == OPCODE_FLUSH:
            return self.flush(descriptor.window)
        self.set_error("opcode")
        return []

    def refusals(self, descriptor):
        window = self.windows[descriptor.window]
        failed = []
        if descriptor.profile >= PROFILES:
            failed.append("profile")
        if descriptor.offset + descriptor.beats > OFFSETS:
            failed.append("range")
        if window.latch is not None and window.latch != parity_set(self.engines, descriptor.pass_number):
            failed.append("parity_set")
        return failed

    def update(self, descriptor, beats):
        if len(beats) != descriptor.beats:
            raise ValueError(f"update takes {descriptor.beats} beats, got {len(beats)}")
        self.beat_count = (self.beat_count + len(beats)) & MASK32

        for index, beat in enumerate(beats):
            if beat.last != (index == len(beats) - 1):
                self.set_error("tlast")

        failed = self.refusals(descriptor)
        for name in failed:
            self.set_error(name)
        if failed:
            return False

        window = self.windows[descriptor.window]
        profile = self.profile(descriptor.profile)
        if window.latch is None:
            window.latch = parity_set(self.engines, descriptor.pass_number)

        for index, beat in enumerate(beats):
            offset = descriptor.offset + index
            contribution, lanes, groups = self.beat_row(profile, descriptor.pass_number, beat)
            window.rows[offset] ^= contribution
            window.dirty[offset] = True
            window.lanes[offset // BLOCK_ROWS] |= lanes
            window.groups[offset // BLOCK_ROWS] |= groups
        return True

    def beat_row(self, profile, pass_number, beat):
        row = 0
        for engine in range(self.engines):
            if not (profile.engine_mask >> engine) & 1:
                continue
            slot, _ = slot_and_set(self.engines, pass_number, engine)
            value = 0
            for lane in range(LANES):
                value ^= gf_mul16(profile.coefficients[engine][lane], beat.delta(lane))
            row ^= value << (16 * slot)

        groups = 0
        if pass_number == 0:
            for lane in range(LANES):
                if profile.member[lane] and (beat.lane_mask >> lane) & 1:
                    group = profile.group[lane]
                    groups |= 1 << group
                    row ^= beat.delta(lane) << (64 + 16 * group)
        return row, beat.lane_mask & 0xFFFF, groups

    def flush(self, window_number):
        window = self.windows[window_number]
        label = window.latch if window.latch is not None else 0
        window.latch = None

        egress = []
        for offset in range(OFFSETS):
            if not window.dirty[offset]:
                continue
            block = offset // BLOCK_ROWS
            tuser = (
                offset
                | window_number << 8
                | label << 9
                | window.lanes[block] << 12
                | window.groups[block] << 28
            )
            egress.append(EgressBeat(window.rows[offset], tuser, False))
            window.rows[offset] = 0
            window.dirty[offset] = False

        window.lanes = [0] * (OFFSETS // BLOCK_ROWS)
        window.groups = [0] * (OFFSETS // BLOCK_ROWS)

        if egress:
            egress[-1].tlast = True
        else:
            egress.append(EgressBeat(0, window_number << 8 | label << 9 | 1 << 11, True))
        self.row_count = (self.row_count + len(egress)) & MASK32
        return egress

    # register port, as seen after each access completes
    def register_write(self, address, data):
        data &= MASK32
        if address == REG_ERROR:
            self.errors &= ~data
        elif address == REG_CONTROL:
            if data & 1:
                self.beat_count = 0
                self.row_count = 0
        elif address == REG_PROF_ADDR:
            self.prof_addr = data & 0xFF
            self.prof_written |= 1
        elif REG_PROF_PART0 <= address < REG_PROF_PART0 + 4:
            part = address - REG_PROF_PART0
            self.prof_parts[part] = data
            self.prof_written |= 1 << (part + 1)
        elif address == REG_PROF_COMMIT:
            if self.prof_written == 0x1F:
                word = 0
                for part in range(4):
                    word |= self.prof_parts[part] << (32 * part)
                self.profile_store[self.prof_addr] = word
            else:
                self.set_error("commit")
            self.prof_written = 0

    def register_read(self, address):
        if address == REG_ID:
            return 0x4C524300 + self.engines
        if address == REG_STATUS:
            return 0x9
        if address == REG_ERROR:
            return self.errors
        if address == REG_BEATS:
            return self.beat_count
        if address == REG_ROWS:
            return self.row_count
        if address == REG_PROF_ADDR:
            return self.prof_addr
        if REG_PROF_PART0 <= address < REG_PROF_PART0 + 4:
            return self.prof_parts[address - REG_PROF_PART0]
        if address == REG_PROF_COMMIT:
            return self.prof_written
        if REG_PROF_DATA0 <= address < REG_PROF_DATA0 + 4:
            part = address - REG_PROF_DATA0
            return (self.profile_store[self.prof_addr] >> (32 * part)) & MASK32
        return 0
