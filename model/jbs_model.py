# ============================================================================
# jbs_model.py : reference model of the jitter-buffer switch
# ============================================================================

import math
import os
import re
from collections import deque, namedtuple
from dataclasses import dataclass

# ---------------------------------------------------------------- constants
PORTS         = 4
TIME_MASK     = (1 << 28) - 1
HEADER_WORDS  = 5
PKT_TYPE_DATA = 0x1
CFG_STREAM_ID = 0xFFFF_FFFF
CFG_MAX_SIZE  = 133
ID_VALUE      = 0x4A42_5301
READ_QUEUE    = 8
REF_LATENCY   = 2
PLAY_LATENCY  = 10
TAKE_AHEAD    = 5
MSG_ACK       = 0x1
MSG_RDATA     = 0x2
WRITE         = 0b01
READ          = 0b10
RATE_LIMIT    = 1 << 20
ACC_LIMIT     = (1 << 25) - 1
STEP          = 1 << 24
FADE_STEPS    = 8
WEIGHTS       = (630, 5522, 14563, 26375, 39161, 50973, 60014, 64906)


def package_flows():
    """FLOWS as the RTL package sets it"""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "jbs_pkg.sv")
    with open(path) as package:
        match = re.search(r"localparam int FLOWS\s*=\s*(\d+);", package.read())
    if not match:
        raise RuntimeError("FLOWS not found in rtl/jbs_pkg.sv")
    return int(match.group(1))


DEFAULT_FLOWS = package_flows()

Beat = namedtuple("Beat", "low high keep last")


def ring_size(flows):
    return 128 if flows <= 8 else 64


def samples_per_second(flows):
    return 115_000_000 // flows


def window_weight(i):
    return math.floor(2**16 * math.sin(math.pi * (i + 0.5) / 16) ** 2 + 0.5)


assert tuple(window_weight(i) for i in range(FADE_STEPS)) == WEIGHTS


# ---------------------------------------------------------------- arithmetic
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def diff28(a, b):
    return signed(a - b, 28)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def timestamp(seconds, fraction, flows=None):
    flows = DEFAULT_FLOWS if flows is None else flows
    return (seconds * samples_per_second(flows) + fraction) & TIME_MASK


def pack(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))


def splice(old, new, step):
    return tuple(sat16(a + ((WEIGHTS[step] * (b - a) + (1 << 15)) >> 16)) for a, b in zip(old, new))


def apply_gain(sample, gain):
    return tuple(sat16((x * gain + (1 << 11)) >> 12) for x in sample)


# ---------------------------------------------------------------- packets
def data_packet(stream_id, seconds, fraction, samples):
    size = HEADER_WORDS + len(samples)
    header = [(PKT_TYPE_DATA << 28) | size, stream_id, seconds, 0, fraction]
    return header + [pack(sample) for sample in samples]


def config_packet(sequence, commands):
    size = HEADER_WORDS + 2 * len(commands)
    words = [(PKT_TYPE_DATA << 28) | size, CFG_STREAM_ID, sequence & 0xFFFF, 0, 0]
    for operation, address, data in commands:
        words += [(operation << 30) | (address & 0xFFFF), data]
    return words


def to_beats(words):
    beats = []
    for n in range(0, len(words), 2):
        last = n + 2 >= len(words)
        if n + 1 < len(words):
            beats.append(Beat(words[n], words[n + 1], 0xFF, last))
        else:
            beats.append(Beat(words[n], 0, 0x0F, last))
    return beats


def words_of(beats):
    words = []
    for beat in beats:
        words += [beat.low] if beat.keep == 0x0F else [beat.low, beat.high]
    return words


# ============================================================================
# Partition
# ============================================================================
@dataclass
class FlowState:
    target: int
    gain: int = 0x1000
    aligned: bool = False
    rp: int = 0
    head: int = 0
    cover_start: int = 0
    cover_end: int = 0
    pending: int = 0
    fade_kind: int = 0
    fade_step: int | None = None
    acc: int = 0
    integ: int = 0
    accepted: int = 0
    late: int = 0
    taken: int = 0
    overflow: int = 0
    error: int = 0
    underrun: int = 0
    drops: int = 0
    inserts: int = 0


class Partition:
    def __init__(self, flows=None):
        flows = DEFAULT_FLOWS if flows is None else flows
        self.flows = flows
        self.ring_size = ring_size(flows)
        self.descs = self.ring_size // 4
        self.ring = [[(0, 0)] * self.ring_size for _ in range(flows)]
        self.desc = [[(0, 0)] * self.descs for _ in range(flows)]
        self.valid = [[False] * self.descs for _ in range(flows)]
        self.state = [FlowState(self.ring_size // 2) for _ in range(flows)]
        self.loop = 0x108

    def slot(self, t):
        return (t % self.ring_size) >> 2

    def fill(self, st):
        return clamp(diff28(st.head, st.rp), 0, self.ring_size) if st.aligned else 0

    # ------------------------------------------------------------ ingress
    def header(self, f, start, length):
        st = self.state[f]
        if st.aligned and diff28(start, st.rp) < 0:
            st.late += 1
            return False
        # One position stays free behind rp for the crossfade neighbour. An
        # aligning packet is tested against the rp that it sets.
        if st.aligned and diff28(start + length, st.rp) > self.ring_size - 1:
            st.overflow += 1
            return False
        if not st.aligned and length + st.target > self.ring_size - 1:
            st.overflow += 1
            return False
        slot = self.slot(start)
        if self.valid[f][slot]:
            st.taken += 1
            return False

        # The coverage is emptied too, so that a restart never plays ring data of the old stream.
        if not st.aligned:
            st.aligned = True
            st.rp = (start - st.target) & TIME_MASK
            st.head = start
            st.cover_start = st.cover_end = st.rp
            st.acc = 0
            st.pending = 0
            st.fade_step = None
        self.desc[f][slot] = (start & 0xFFFF, length & 0xFF)
        return True

    def write(self, f, start, samples):
        for n, sample in enumerate(samples):
            self.ring[f][(start + n) % self.ring_size] = sample

    def end(self, f, start, length, error=False):
        st = self.state[f]
        if error:
            st.error += 1
        elif not st.aligned or diff28(start, st.rp) < 0:
            st.late += 1
        else:
            self.valid[f][self.slot(start)] = True
            if diff28(start + length, st.head) > 0:
                st.head = (start + length) & TIME_MASK
            st.accepted += 1

    def receive(self, f, start, samples, length=None, error=False):
        length = len(samples) if length is None else length
        if not self.header(f, start, length):
            return False
        self.write(f, start, samples)
        self.end(f, start, length, error)
        return True

    # ------------------------------------------------------------ visit
    def visit(self, f):
        st = self.state[f]
        if st.aligned and diff28(st.head, st.rp) <= 0:
            st.aligned = False
        if not st.aligned:
            return (0, 0)

        # correction and crossfade step
        visit_rp = st.rp
        fill = self.fill(st)
        if st.pending:
            st.fade_kind, st.fade_step = st.pending, 0
            st.rp = (st.rp + st.pending) & TIME_MASK
            if st.pending > 0:
                st.drops += 1
            else:
                st.inserts += 1
        elif st.fade_step is not None:
            st.fade_step = st.fade_step + 1 if st.fade_step < FADE_STEPS - 1 else None
        st.pending = self.rate_loop(st, fill)

        # coverage
        rp = st.rp
        slot = self.slot(rp)
        if self.valid[f][slot]:
            stored, length = self.desc[f][slot]
            start = (rp + signed(stored - rp, 16)) & TIME_MASK
            end = (start + length) & TIME_MASK
            if diff28(start, rp) <= 1 and diff28(end, st.cover_end) > 0:
                if diff28(start, st.cover_end) > 0:
                    st.cover_start = start
                st.cover_end = end
        covered = diff28(rp, st.cover_start) >= 0 and diff28(rp, st.cover_end) < 0

        # ring read and splice
        ring = self.ring[f]
        sample = ring[rp % self.ring_size]
        if st.fade_step is not None:
            neighbour = (rp - st.fade_kind) & TIME_MASK
            old = sample
            if diff28(neighbour, st.cover_start) >= 0 and diff28(neighbour, st.cover_end) < 0:
                old = ring[neighbour % self.ring_size]
            sample = splice(old, sample, st.fade_step)

        # A drop can move rp across a slot edge before the read, so the slot left behind is taken
        # from rp at the start of the visit.
        st.rp = (rp + 1) & TIME_MASK
        if self.slot(st.rp) == (self.slot(visit_rp) + 1) % self.descs:
            self.valid[f][self.slot(visit_rp)] = False

        if not covered:
            st.underrun += 1
            return (0, 0)
        return apply_gain(sample, st.gain)

    def rate_loop(self, st, fill):
        kp = self.loop & 0xF
        ki = (self.loop >> 4) & 0xF
        enabled = (self.loop >> 8) & 1
        error = fill - st.target
        u = (error << kp) + (st.integ >> 8)
        st.acc = clamp(st.acc + clamp(u, -RATE_LIMIT, RATE_LIMIT), -ACC_LIMIT, ACC_LIMIT)
        frozen = abs(u) >= RATE_LIMIT or fill in (0, self.ring_size) or not enabled
        if not frozen:
            st.integ = clamp(st.integ + (error << ki), -(1 << 31), (1 << 31) - 1)

        if not enabled or st.fade_step not in (None, FADE_STEPS - 1):
            return 0
        if st.acc >= STEP:
            st.acc -= STEP
            return 1
        if st.acc <= -STEP:
            st.acc += STEP
            return -1
        return 0

    # ------------------------------------------------------------ registers
    def read(self, offset):
        if offset == 0x400:
            return self.loop
        f, register = offset >> 5, offset & 0x1C
        if offset > 0x400 or f >= self.flows:
            return 0
        st = self.state[f]
        if register == 0x00:
            return st.gain
        if register == 0x04:
            return st.target
        if register == 0x08:
            return st.accepted & 0xFFFF
        if register == 0x0C:
            fields = (st.late, st.taken, st.overflow, st.error)
            return sum((count & 0xFF) << (8 * n) for n, count in enumerate(fields))
        if register == 0x10:
            return st.underrun & 0xFFFF
        if register == 0x14:
            return (st.drops & 0xFF) | ((st.inserts & 0xFF) << 8)
        if register == 0x18:
            return self.fill(st) | (sum(self.valid[f]) << 8) | (int(st.aligned) << 16)
        return 0

    def write_register(self, offset, value):
        f, register = offset >> 5, offset & 0x1C
        if offset == 0x400:
            self.loop = value & 0x1FF
        elif offset < 0x400 and f < self.flows and register == 0x00:
            self.state[f].gain = value & 0xFFFF
        elif offset < 0x400 and f < self.flows and register == 0x04:
            self.state[f].target = value & 0xFF


# ============================================================================
# Configuration and status
# ============================================================================
class Config:
    def __init__(self, switch):
        self.switch = switch
        flows = switch.flows
        self.stream_en = [0] * PORTS
        self.stream_id = [[0] * flows for _ in range(PORTS)]
        self.route = [[1 if k == s else 0 for s in range(flows)] for k in range(PORTS)]
        self.pkt_count = [0] * PORTS
        self.drop_unknown = [0] * PORTS
        self.drop_format = [0] * PORTS
        self.read_drops = 0
        self.commands = deque()
        self.responses = deque()
        self.ack = None
        self.message = deque()
        self.stat_ready = True
        self.status = []

    def lookup(self, port, stream_id):
        for f in range(self.switch.flows):
            if (self.stream_en[port] >> f) & 1 and self.stream_id[port][f] == stream_id:
                return f
        return None

    # ------------------------------------------------------------ address map
    def decode(self, address):
        address &= 0x7FFC
        index, entry = (address >> 6) & 3, (address >> 2) & 0xF
        if address < 0x10:
            return ("top", address)
        if address < 0x20:
            return ("ref_loop", (address >> 2) & 3)
        if address < 0x30:
            return ("stream_en", (address >> 2) & 3)
        if 0x100 <= address < 0x200 and entry < self.switch.flows:
            return ("stream_id", index, entry)
        if 0x200 <= address < 0x300 and entry < self.switch.flows:
            return ("route", index, entry)
        if 0x300 <= address < 0x340 and address & 0xF != 0xC:
            return ("counter", (address >> 4) & 3, (address >> 2) & 3)
        return None

    def read(self, address):
        if address & 0x8000:
            return self.switch.partitions[(address >> 13) & 3].read(address & 0x1FFC)
        field = self.decode(address)
        if field is None:
            return 0
        kind, index, *rest = field
        if kind == "top":
            values = {0x0: ID_VALUE, 0x4: self.switch.flows, 0x8: self.switch.ref_time(),
                      0xC: self.read_drops & 0xFFFF}
            return values[index]
        if kind == "ref_loop":
            return 2 * REF_LATENCY
        if kind == "stream_en":
            return self.stream_en[index]
        if kind == "stream_id":
            return self.stream_id[index][rest[0]]
        if kind == "route":
            return self.route[index][rest[0]]
        counters = (self.pkt_count, self.drop_unknown, self.drop_format)
        return counters[rest[0]][index] & 0xFFFF

    def write(self, address, value):
        value &= 0xFFFF_FFFF
        if address & 0x8000:
            self.switch.partitions[(address >> 13) & 3].write_register(address & 0x1FFC, value)
            return
        field = self.decode(address)
        if field is None:
            return
        kind, index, *rest = field
        if kind == "top" and index == 0x8:
            self.switch.load_ref(value)
        elif kind == "stream_en":
            self.stream_en[index] = value & ((1 << self.switch.flows) - 1)
        elif kind == "stream_id":
            self.stream_id[index][rest[0]] = value
        elif kind == "route":
            self.route[index][rest[0]] = value & 0xF

    # ------------------------------------------------------------ commands
    def receive(self, words, acknowledge):
        for n in range(HEADER_WORDS, len(words) - 1, 2):
            self.commands.append(("command", words[n] >> 30, words[n] & 0xFFFF, words[n + 1]))
        if acknowledge:
            self.commands.append(("ack", words[2] & 0xFFFF))

    def step(self, cycle):
        # one command a cycle
        while self.commands and self.commands[0][0] == "ack":
            self.ack = self.commands.popleft()[1]
        if self.commands:
            _, operation, address, data = self.commands.popleft()
            if operation == WRITE:
                self.write(address, data)
            elif operation == READ and len(self.responses) >= READ_QUEUE:
                self.read_drops += 1
            elif operation == READ:
                value = None if address & 0xFFFC == 0x0008 else self.read(address)
                self.responses.append((address, value))
            while self.commands and self.commands[0][0] == "ack":
                self.ack = self.commands.popleft()[1]

        # next message, read responses first
        if not self.message and self.responses:
            address, value = self.responses[0]
            self.message = deque([[(MSG_RDATA << 28) | address, False], [value, True, address]])
        elif not self.message and self.ack is not None:
            self.message = deque([[(MSG_ACK << 28) | self.ack, True]])
            self.ack = None

        # REF_TIME is sampled in the first cycle its data beat is presented
        if not self.message:
            return
        beat = self.message[0]
        if beat[0] is None:
            beat[0] = self.read(beat[2])
        if self.stat_ready:
            self.message.popleft()
            self.status.append((cycle, beat[0], beat[1]))
            if beat[1] and len(beat) == 3:
                self.responses.popleft()

    def messages(self):
        result, current = [], []
        for _, data, last in self.status:
            current.append(data)
            if last:
                result.append(tuple(current))
                current = []
        return result


# ============================================================================
# Front end
# ============================================================================
class FrontEnd:
    def __init__(self, port, switch):
        self.port = port
        self.switch = switch

    def receive(self, beats):
        group = []
        for beat in beats:
            group.append(beat)
            if beat.last:
                self.packet(group)
                group = []

    # A group runs up to tlast, so a packet whose tlast is missing carries the discarded beats.
    def packet(self, beats):
        config = self.switch.config
        words = words_of(beats)
        size = words[0] & 0xFFFF
        stream_id = words[1] if len(words) > 1 else None
        is_config = self.port == 0 and stream_id == CFG_STREAM_ID
        if is_config:
            size_ok = size % 2 == 1 and HEADER_WORDS <= size <= CFG_MAX_SIZE
        else:
            size_ok = 9 <= size <= ring_size(self.switch.flows) + HEADER_WORDS
        if words[0] >> 28 != PKT_TYPE_DATA or not size_ok:
            config.drop_format[self.port] += 1
            return

        # length against tlast
        implied = (size + 1) // 2
        fault = len(beats) != implied
        count = min(len(beats), implied)
        words = words_of(beats[:count])[:size]
        if is_config:
            if fault:
                config.drop_format[self.port] += 1
                words = words_of(beats[:count - 1])
            config.receive(words, acknowledge=not fault)
            return

        # stream table
        if stream_id is None:
            config.drop_format[self.port] += 1
            return
        flow = config.lookup(self.port, stream_id)
        if flow is None:
            config.drop_unknown[self.port] += 1
            return
        if fault:
            config.drop_format[self.port] += 1
        if count < 3:
            return

        # hand over to the partition
        config.pkt_count[self.port] += 1
        start = timestamp(words[2], words[4], self.switch.flows)
        samples = [unpack(word) for word in words[HEADER_WORDS:]]
        partition = self.switch.partitions[self.port]
        partition.receive(flow, start, samples, size - HEADER_WORDS, error=fault)


# ============================================================================
# Crossbar
# ============================================================================
class Crossbar:
    @staticmethod
    def mix(route, slot, samples):
        outputs = []
        for k in range(PORTS):
            chosen = [sample for p, sample in enumerate(samples) if (route[k][slot] >> p) & 1]
            outputs.append((sat16(sum(s[0] for s in chosen)), sat16(sum(s[1] for s in chosen))))
        return outputs


# ============================================================================
# Switch
# ============================================================================
class Switch:
    def __init__(self, flows=None):
        flows = DEFAULT_FLOWS if flows is None else flows
        self.flows = flows
        self.partitions = [Partition(flows) for _ in range(PORTS)]
        self.config = Config(self)
        self.front = [FrontEnd(port, self) for port in range(PORTS)]
        self.crossbar = Crossbar()
        self.cycle = 0
        self.counter = (0, 0)
        self.loaded = None
        self.band = deque([None] * REF_LATENCY)
        self.taken = deque([None] * TAKE_AHEAD)
        self.grants = []
        self.arrivals = {}
        self.outputs = []
        self.played = {}

    def ref_time(self):
        rotation, slot = self.counter
        return (rotation << 4) | slot

    def load_ref(self, value):
        slot = value & 0xF
        self.loaded = ((value >> 4) & TIME_MASK, slot if slot < self.flows else 0)

    def send(self, port, words, cycle=None):
        self.send_beats(port, to_beats(words), cycle)

    def send_beats(self, port, beats, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.arrivals.setdefault(cycle, []).append((port, list(beats)))

    def step(self):
        # A visit is taken up TAKE_AHEAD cycles ahead of its grant, for the
        # reference time advanced by as many slots. One taken up within
        # TAKE_AHEAD cycles of a visit of its flow that was carried out is void.
        held = self.band[0]
        taking = None
        if held is not None and held[1] < self.flows:
            rotation, slot = held
            slot += TAKE_AHEAD
            if slot >= self.flows:
                rotation, slot = rotation + 1, slot - self.flows
            void = any(entry is not None and not entry[2] and entry[1] == slot for entry in self.taken)
            taking = (rotation, slot, void)
        granted = self.taken.popleft()
        self.taken.append(taking)

        # visits granted in this cycle
        if granted is not None:
            rotation, slot, void = granted
            self.grants.append((self.cycle, rotation, slot, void))
            if void:
                played = [(0, 0)] * PORTS
            else:
                played = [partition.visit(slot) for partition in self.partitions]
            for p, sample in enumerate(played):
                self.played.setdefault((p, slot), []).append(sample)
            tag = ((rotation & 0xF) << 4) | slot
            mixed = self.crossbar.mix(self.config.route, slot, played)
            self.outputs.append((self.cycle + PLAY_LATENCY + 1, tag, mixed))

        # ingress, configuration and status
        for port, beats in self.arrivals.pop(self.cycle, []):
            self.front[port].receive(beats)
        self.config.step(self.cycle)

        # reference counter
        self.band.append(self.counter)
        self.band.popleft()
        if self.loaded is not None:
            self.counter, self.loaded = self.loaded, None
        elif self.counter[1] == self.flows - 1:
            self.counter = ((self.counter[0] + 1) & TIME_MASK, 0)
        else:
            self.counter = (self.counter[0], self.counter[1] + 1)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def audible(self, p, f):
        return [sample for sample in self.played.get((p, f), []) if sample != (0, 0)]
