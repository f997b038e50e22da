# Top units model

from collections import deque
from dataclasses import dataclass

from . import entry as fmt
from .entry import Entry, LaneField
from .lane import DECISION_SLOTS, FREQ_INIT_DEFAULT, Lane, wrap

LANES = 4
BUFFER_BITS = 128
FILLING_BITS = 116
DESKEW_MAX = 64
OVERFLOW_NEAR = 104
AHEAD_LEAD = 40
COUNT_MAX = 12
CAPTURE_DEPTH = 1024
F_MIN = 5 << 27
F_MAX = 1 << 30

IDLE = 0
ARMED = 1
TRIGGERED = 2
READOUT = 3


@dataclass
class Decision:
    dec_valid: int = 0
    dec_count: int = 0
    dec_bits: int = 0
    dec_phase: int = 0
    dec_slip: int = 0
    dec_running: int = 1
    perr_valid: int = 0
    perr_value: int = 0

    @classmethod
    def from_lane(cls, output, running=1):
        return cls(output.dec_valid, output.dec_count, output.dec_bits, output.dec_phase,
                   output.dec_slip, running, output.perr_valid, output.perr_value)


# Frequency integrator

class FrequencyIntegrator:

    def __init__(self, freq_init=FREQ_INIT_DEFAULT, ki=16):
        self.ki = ki
        self.hold = False
        self.F = freq_init << 4
        self.load = None
        self.registered = [Decision(dec_running=0) for _ in range(LANES)]
        self.near = list(self.registered)
        self.sigma = 0
        self.partial = 0
        self.product = 0
        self.freq_word = self.F >> 4

    def write_freq_init(self, value):
        self.load = value & 0xFFFF_FFFF

    def clock(self, decisions):
        """One edge. decisions are the partition port values before the edge;
        returns the freq_word register after it."""
        freq_word = self.F >> 4

        # integrate, or load
        if self.load is not None:
            F = self.load << 4
            self.load = None
        elif self.hold:
            F = self.F
        else:
            F = max(F_MIN, min(F_MAX, self.F + self.product))

        # product over two stages, lane sum
        product = self.partial
        partial = self.ki * self.sigma
        sigma = sum(d.perr_value for d in self.near if d.perr_valid and d.dec_running)
        self.sigma = wrap(sigma, 18)
        self.partial = partial
        self.product = product

        self.F = F
        self.near = self.registered
        self.registered = list(decisions)
        self.freq_word = freq_word
        return freq_word


# Lane crossbar

class BitBuffer:

    def __init__(self):
        self.bits = deque()
        self.base = 0
        self.starts = deque()
        self.included = False

    @property
    def fill(self):
        return len(self.bits)

    def empty(self):
        self.base += len(self.bits)
        self.bits.clear()
        self.starts.clear()
        self.included = False

    def write(self, count, bits, phase, slip):
        if count:
            self.starts.append((self.base + len(self.bits), phase, slip))
        for j in range(count):
            self.bits.append((bits >> j) & 1)

    def drop_oldest(self, count):
        for _ in range(count):
            self.bits.popleft()
        self.base += count
        while self.starts and self.starts[0][0] < self.base:
            self.starts.popleft()

    def read(self, count):
        content = LaneField(included=1)
        for j in range(count):
            content.bits |= self.bits.popleft() << j
        end = self.base + count
        while self.starts and self.starts[0][0] < end:
            index, phase, slip = self.starts.popleft()
            if not content.started:
                content.started = 1
                content.phase = phase
                content.offset = index - self.base
            content.slip |= slip
        self.base = end
        return content


class Crossbar:

    def __init__(self, lane_map=0xE4, deskew=(0, 0, 0, 0)):
        self.lane_map = [(lane_map >> (2 * lane)) & 3 for lane in range(LANES)]
        self.deskew = [min(DESKEW_MAX, d) for d in deskew]
        self.buffers = [BitBuffer() for _ in range(LANES)]
        self.realign = 0
        self.overwrites = 0
        self.running = 0
        self.fed = [False] * LANES
        self.fed_before = [False] * LANES
        # cycle of each lane's last join, and the included lanes emptied by a write since the
        # last cycle, which still count as included in the cycle that follows
        self.cycle = 0
        self.joined_at = [0] * LANES
        # the physical lane whose bits carry the reference count of the joins, and that count
        self.reference_lane = None
        self.reference_count = 0
        # set once the reference has passed to another lane; joins then take the middle of
        # the counts in step, found in the cycle before
        self.reference_passed = False
        self.middle = None

    def available(self, lane):
        return self.buffers[lane].fill - self.deskew[lane]

    @property
    def included(self):
        return sum(1 << lane for lane in range(LANES) if self.buffers[lane].included)

    def set_lane_map(self, value):
        for lane in range(LANES):
            physical = (value >> (2 * lane)) & 3
            if physical != self.lane_map[lane]:
                self.lane_map[lane] = physical
                self.leave(lane)

    def set_deskew(self, lane, value):
        value = min(DESKEW_MAX, value & 0x7F)
        if value != self.deskew[lane]:
            self.deskew[lane] = value
            self.leave(lane)

    def leave(self, lane):
        self.buffers[lane].empty()

    def clear_realign(self, mask):
        self.realign &= ~mask & 0xF

    def clock(self, decisions):
        """One cycle on the decisions registered beside the partitions, indexed by
        physical lane. Returns the capture entry of the cycle."""
        buffers = self.buffers
        left_out = [False] * LANES
        running = [decisions[self.lane_map[lane]].dec_running for lane in range(LANES)]
        self.running = sum(1 << p for p in range(LANES) if decisions[p].dec_running)

        # leave out lanes that are not running
        for lane in range(LANES):
            if not running[lane]:
                buffers[lane].empty()
                left_out[lane] = True

        # lanes that get decided bits in this cycle
        landing = []
        for lane in range(LANES):
            decision = decisions[self.lane_map[lane]]
            landing.append(bool(running[lane] and decision.dec_valid and decision.dec_count))

        # When an overflow is near, leave out the starving lanes, however many, and of the
        # supplied lanes the lanes ahead or the others.
        included = [lane for lane in range(LANES) if buffers[lane].included]
        near = any(buffers[lane].fill > OVERFLOW_NEAR for lane in included)
        if near:
            starving = [lane for lane in included
                        if not self.fed[lane] and not (landing[lane] and self.fed_before[lane])]
            supplied = [lane for lane in included if lane not in starving]
            if not supplied:
                removed = starving
            else:
                smallest = min(self.available(lane) for lane in supplied)
                ahead = [lane for lane in supplied if self.available(lane) - smallest > AHEAD_LEAD]
                others = [lane for lane in supplied if lane not in ahead]
                removed = starving + (others if len(ahead) >= len(others) else ahead)
            for lane in removed:
                buffers[lane].empty()
                left_out[lane] = True
        self.fed_before = self.fed
        self.fed = landing

        # The reference count follows its physical lane's bits, included or not, and holds
        # while that lane runs and the count stays within 40 of the oldest kept lane's.
        # While it holds and no overflow is near, the reference lane counts in the common
        # count as an included lane would, its count taken as 0 when below.
        included = [lane for lane in range(LANES) if buffers[lane].included]
        oldest = min(included, key=lambda lane: (self.joined_at[lane], lane), default=None)
        reference = self.reference_count
        holds = (self.reference_lane is not None and oldest is not None
                 and decisions[self.reference_lane].dec_running
                 and abs(reference - self.available(oldest)) <= AHEAD_LEAD)
        counts = [self.available(lane) for lane in included]
        if holds and not near:
            counts.append(max(0, reference))
        count = min(COUNT_MAX, min(counts, default=0))

        # Join filling lanes at their target while the reference holds and the target is at
        # least the common count, if the target with the joining lane's deskew is at most
        # 104; with no lane included, at 0. The target is the reference count, or once the
        # reference has passed, the middle of the counts in step for a lane that is not on
        # the reference lane's physical lane.
        joined = [False] * LANES
        for lane in range(LANES):
            buffer = buffers[lane]
            if buffer.included or left_out[lane]:
                continue
            if not included:
                target = 0
            else:
                on_reference = (not self.reference_passed or self.middle is None
                                or self.lane_map[lane] == self.reference_lane)
                target = reference if on_reference else self.middle
                if not holds or target < count or target + self.deskew[lane] > OVERFLOW_NEAR:
                    continue
            if buffer.fill > 0 and self.available(lane) >= target:
                buffer.drop_oldest(self.available(lane) - target)
                buffer.included = True
                joined[lane] = True
                self.joined_at[lane] = self.cycle
                self.realign |= 1 << lane
        self.cycle += 1

        # Carry the reference count on its lane's bits; when it does not hold it passes to
        # the oldest kept lane, and with no lane included to the first lane that joins.
        def landed(physical):
            decision = decisions[physical]
            return decision.dec_count if decision.dec_running and decision.dec_valid else 0
        if not included:
            first = next((lane for lane in range(LANES) if joined[lane]), None)
            self.reference_lane = None if first is None else self.lane_map[first]
            self.reference_count = 0 if first is None else landed(self.lane_map[first])
            self.reference_passed = False
        elif holds:
            self.reference_count += landed(self.reference_lane) - count
        else:
            self.reference_lane = self.lane_map[oldest]
            self.reference_count = self.available(oldest) + landed(self.reference_lane) - count
            self.reference_passed = True

        # the middle of the next counts of the kept lanes and, while it holds, of m
        members = [self.available(lane) + landed(self.lane_map[lane]) - count for lane in included]
        if holds:
            members.append(self.reference_count)
        self.middle = (min(members) + max(members)) // 2 if members else None

        # advance the included lanes by the common count
        included = [lane for lane in range(LANES) if buffers[lane].included]
        result = Entry(count)
        for lane in included:
            result.lanes[lane] = buffers[lane].read(count)
            result.lanes[lane].joined = int(joined[lane])

        # write the new decisions
        for lane in range(LANES):
            if not running[lane]:
                continue
            decision = decisions[self.lane_map[lane]]
            if not decision.dec_valid:
                continue
            buffer = buffers[lane]
            buffer.write(decision.dec_count, decision.dec_bits, decision.dec_phase,
                         decision.dec_slip)
            if buffer.included and buffer.fill > BUFFER_BITS:
                self.overwrites += 1
                buffer.drop_oldest(buffer.fill - BUFFER_BITS)
            if not buffer.included and buffer.fill > FILLING_BITS:
                buffer.drop_oldest(buffer.fill - FILLING_BITS)
        return result


# Pattern trigger

class PatternTrigger:

    def __init__(self, pattern=0, mask=0):
        self.pattern = pattern
        self.mask = mask
        self.windows = [0] * LANES

    def clock(self, result):
        fired = False
        for b in range(result.count):
            for lane in range(LANES):
                bit = (result.lanes[lane].bits >> b) & 1
                self.windows[lane] = (self.windows[lane] >> 1) | (bit << 15)
            match = True
            for lane in range(LANES):
                pattern = (self.pattern >> (16 * lane)) & 0xFFFF
                mask = (self.mask >> (16 * lane)) & 0xFFFF
                if (self.windows[lane] ^ pattern) & mask:
                    match = False
            fired |= match
        return fired


# Capture ring

class CaptureRing:

    def __init__(self, pre_trigger=512):
        self.pre_trigger = pre_trigger
        self.memory = [0] * CAPTURE_DEPTH
        self.state = IDLE
        self.address = 0
        self.written = 0
        self.remaining = 0
        self.forced = False
        self.trigger_address = 0
        self.active_pre_trigger = pre_trigger

    def arm(self):
        if self.state == READOUT:
            return
        self.state = ARMED
        self.address = 0
        self.written = 0
        self.forced = False
        self.active_pre_trigger = self.pre_trigger

    def force(self):
        if self.state == ARMED:
            self.forced = True

    def abort(self):
        self.state = IDLE
        self.forced = False

    def clock(self, value, fired):
        """Writes the entry of one cycle while capturing. Returns True for the
        trigger entry."""
        if self.state not in (ARMED, TRIGGERED):
            return False
        self.memory[self.address] = value
        taken = False
        if self.state == ARMED:
            if (fired or self.forced) and self.written >= self.active_pre_trigger:
                taken = True
                self.forced = False
                self.trigger_address = self.address
                self.remaining = CAPTURE_DEPTH - 1 - self.active_pre_trigger
                self.state = TRIGGERED if self.remaining else READOUT
        else:
            self.remaining -= 1
            if not self.remaining:
                self.state = READOUT
        self.address = (self.address + 1) % CAPTURE_DEPTH
        self.written += 1
        return taken

    def readout(self):
        first = self.trigger_address - self.active_pre_trigger
        return [self.memory[(first + i) % CAPTURE_DEPTH] for i in range(CAPTURE_DEPTH)]

    def finish_readout(self):
        if self.state == READOUT:
            self.state = IDLE


# Top

class Top:

    def __init__(self, decision_slots=DECISION_SLOTS):
        self.decision_slots = decision_slots
        self.registers = dict(fmt.TOP_RESET)
        self.integrator = FrequencyIntegrator(self.registers[fmt.TOP_FREQ_INIT],
                                              self.registers[fmt.TOP_KI])
        self.crossbar = Crossbar(self.registers[fmt.TOP_LANE_MAP])
        self.trigger = PatternTrigger()
        self.capture = CaptureRing(self.registers[fmt.TOP_PRE_TRIGGER])
        self.registered = [Decision(dec_running=0) for _ in range(LANES)]
        self.entries = []
        self.triggers = []

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == fmt.TOP_CONTROL:
            self.registers[address] = data
            self.integrator.hold = bool(data & 1)
        elif address == fmt.TOP_FREQ_INIT:
            self.registers[address] = data
            self.integrator.write_freq_init(data)
        elif address == fmt.TOP_KI:
            self.registers[address] = data & 0xFF
            self.integrator.ki = data & 0xFF
        elif address == fmt.TOP_LANE_MAP:
            self.registers[address] = data & 0xFF
            self.crossbar.set_lane_map(data & 0xFF)
        elif fmt.TOP_DESKEW0 <= address < fmt.TOP_DESKEW0 + LANES:
            value = min(DESKEW_MAX, data & 0x7F)
            self.registers[address] = value
            self.crossbar.set_deskew(address - fmt.TOP_DESKEW0, value)
        elif address in (fmt.TOP_PATTERN_LOW, fmt.TOP_PATTERN_HIGH, fmt.TOP_MASK_LOW,
                         fmt.TOP_MASK_HIGH):
            self.registers[address] = data
            self.trigger.pattern = (self.registers[fmt.TOP_PATTERN_HIGH] << 32
                                    | self.registers[fmt.TOP_PATTERN_LOW])
            self.trigger.mask = (self.registers[fmt.TOP_MASK_HIGH] << 32
                                 | self.registers[fmt.TOP_MASK_LOW])
        elif address == fmt.TOP_PRE_TRIGGER:
            self.registers[address] = data & 0x3FF
            self.capture.pre_trigger = data & 0x3FF
        elif address == fmt.TOP_CAPTURE:
            action = {fmt.CAPTURE_ARM: self.capture.arm, fmt.CAPTURE_FORCE: self.capture.force,
                      fmt.CAPTURE_ABORT: self.capture.abort}.get(data)
            if action:
                action()
        elif address == fmt.TOP_REALIGN:
            self.crossbar.clear_realign(data & 0xF)

    def read(self, address):
        if address in self.registers and address != fmt.TOP_REALIGN:
            return self.registers[address]
        if address == fmt.TOP_STATUS:
            return (self.capture.state | self.crossbar.running << 4
                    | self.crossbar.included << 8 | self.crossbar.realign << 12)
        if address == fmt.TOP_FREQ_WORD:
            return self.integrator.freq_word
        if address == fmt.TOP_TRIGGER_ADDRESS:
            return self.capture.trigger_address
        if address == fmt.TOP_REALIGN:
            return self.crossbar.realign
        if address == fmt.TOP_ID:
            return fmt.design_id(self.decision_slots)
        return 0

    def clock(self, decisions):
        """One edge. decisions are the partition port values before the edge, by
        physical lane; returns freq_word after the edge."""
        result = self.crossbar.clock(self.registered)
        fired = self.trigger.clock(result)
        value = result.pack()
        self.entries.append(result)
        if self.capture.clock(value, fired):
            self.triggers.append(len(self.entries) - 1)
        self.registered = list(decisions)
        return self.integrator.clock(decisions)


# Four lanes and the top

class System:

    def __init__(self, decision_slots=DECISION_SLOTS):
        self.top = Top(decision_slots)
        freq_word = self.top.integrator.freq_word
        self.lanes = [Lane(decision_slots, freq_word) for _ in range(LANES)]
        self.outputs = [Decision(dec_running=0) for _ in range(LANES)]
        self.freq_word = freq_word

    def clock(self, words, running=(1, 1, 1, 1), halted=(0, 0, 0, 0)):
        outputs = [Decision.from_lane(lane.clock(word, self.freq_word, bool(halt)), run)
                   for lane, word, run, halt in zip(self.lanes, words, running, halted)]
        self.freq_word = self.top.clock(self.outputs)
        self.outputs = outputs
        return self.top.entries[-1]
