# Capture entries, replies and commands

from dataclasses import dataclass, field

LANES = 4
FIELD_BITS = 30
COUNT_SHIFT = 120
REPLY_FLAG = 1 << 127

OP_NOP = 0
OP_WRITE_TOP = 1
OP_WRITE_LANE = 2
OP_READ_TOP = 3
OP_READ_LANE = 4

TOP_CONTROL = 0x00
TOP_FREQ_INIT = 0x01
TOP_KI = 0x02
TOP_LANE_MAP = 0x03
TOP_DESKEW0 = 0x04
TOP_PATTERN_LOW = 0x08
TOP_PATTERN_HIGH = 0x09
TOP_MASK_LOW = 0x0A
TOP_MASK_HIGH = 0x0B
TOP_PRE_TRIGGER = 0x0C
TOP_CAPTURE = 0x0D
TOP_STATUS = 0x10
TOP_FREQ_WORD = 0x11
TOP_TRIGGER_ADDRESS = 0x12
TOP_REALIGN = 0x13
TOP_ID = 0x1F

LANE_CONTROL = 0x0
LANE_THRESHOLD = 0x1
LANE_KP = 0x2
LANE_EYE_WINDOW = 0x3

LANE_STATUS = 0x0
LANE_SLIP_COUNT = 0x1
LANE_OVERFLOW_COUNT = 0x2
LANE_EYE_MARGIN = 0x3
LANE_WORD_COUNT = 0x4
LANE_PHASE = 0x5
LANE_CONFIG_THRESHOLD = 0x8
LANE_CONFIG_KP = 0x9
LANE_CONFIG_EYE_WINDOW = 0xA

CAPTURE_ARM = 0
CAPTURE_FORCE = 1
CAPTURE_ABORT = 2

TOP_RESET = {
    TOP_CONTROL: 0,
    TOP_FREQ_INIT: 0x0334_8348,
    TOP_KI: 16,
    TOP_LANE_MAP: 0xE4,
    TOP_DESKEW0: 0,
    TOP_DESKEW0 + 1: 0,
    TOP_DESKEW0 + 2: 0,
    TOP_DESKEW0 + 3: 0,
    TOP_PATTERN_LOW: 0,
    TOP_PATTERN_HIGH: 0,
    TOP_MASK_LOW: 0,
    TOP_MASK_HIGH: 0,
    TOP_PRE_TRIGGER: 512,
    TOP_REALIGN: 0,
}

LANE_RESET = {
    LANE_CONTROL: 0,
    LANE_THRESHOLD: 128,
    LANE_KP: 32,
    LANE_EYE_WINDOW: 10,
}


def design_id(decision_slots=10):
    return 0x4344_5200 | decision_slots


# Commands

def command(opcode, address=0, data=0, tag=0, lane=0):
    return ((opcode & 0xF) << 60 | (lane & 0x3) << 56 | (address & 0xFF) << 48
            | (tag & 0xFFFF) << 32 | (data & 0xFFFF_FFFF))


def decode_command(word):
    return {
        "opcode": (word >> 60) & 0xF,
        "lane": (word >> 56) & 0x3,
        "address": (word >> 48) & 0xFF,
        "lane_address": (word >> 48) & 0xF,
        "tag": (word >> 32) & 0xFFFF,
        "data": word & 0xFFFF_FFFF,
    }


def write_top(address, data, tag=0):
    return command(OP_WRITE_TOP, address, data, tag)


def read_top(address, tag=0):
    return command(OP_READ_TOP, address, 0, tag)


def write_lane(lane, address, data, tag=0):
    return command(OP_WRITE_LANE, address & 0xF, data, tag, lane)


def read_lane(lane, address, tag=0):
    return command(OP_READ_LANE, address & 0xF, 0, tag, lane)


# Replies

def pack_reply(command_word, value):
    return REPLY_FLAG | ((command_word >> 32) & 0xFFFF_FFFF) << 64 | (value & 0xFFFF_FFFF)


def unpack_reply(beat):
    if not beat >> 127:
        raise ValueError("not a reply")
    return {"header": (beat >> 64) & 0xFFFF_FFFF, "value": beat & 0xFFFF_FFFF}


def is_reply(beat):
    return bool(beat >> 127)


# Capture entries

@dataclass
class LaneField:
    bits: int = 0
    phase: int = 0
    offset: int = 0
    started: int = 0
    slip: int = 0
    joined: int = 0
    included: int = 0

    def pack(self):
        return ((self.bits & 0xFFF) | (self.phase & 0x3FF) << 12 | (self.offset & 0xF) << 22
                | (self.started & 1) << 26 | (self.slip & 1) << 27 | (self.joined & 1) << 28
                | (self.included & 1) << 29)

    @classmethod
    def unpack(cls, value):
        phase = (value >> 12) & 0x3FF
        if phase & 0x200:
            phase -= 0x400
        return cls(value & 0xFFF, phase, (value >> 22) & 0xF, (value >> 26) & 1,
                   (value >> 27) & 1, (value >> 28) & 1, (value >> 29) & 1)


@dataclass
class Entry:
    count: int = 0
    lanes: list = field(default_factory=lambda: [LaneField() for _ in range(LANES)])

    def pack(self):
        value = (self.count & 0xF) << COUNT_SHIFT
        for lane, content in enumerate(self.lanes):
            value |= content.pack() << (FIELD_BITS * lane)
        return value

    @classmethod
    def unpack(cls, value):
        if value >> 127:
            raise ValueError("a reply, not capture data")
        lanes = [LaneField.unpack((value >> (FIELD_BITS * lane)) & ((1 << FIELD_BITS) - 1))
                 for lane in range(LANES)]
        return cls((value >> COUNT_SHIFT) & 0xF, lanes)

    def lane_bits(self, lane):
        return [(self.lanes[lane].bits >> b) & 1 for b in range(self.count)]


def pack_entry(entry):
    return entry.pack()


def unpack_entry(value):
    return Entry.unpack(value)
