"""Cycle model of Coupeville-SXB as seen at the top ports.

One fabric copy stands for all four slices, because they make the same decisions from the same
header, valid and credit inputs, and the lanes travel together as one beat. Primary and shadow
are identical here, so the lockstep difference is exactly what the self-test flips make of the
compared word. Ring commands are not timed. Each one takes effect in the fabric on the cycle in
which the caller applies it. A command that node 0 accepted before a fabric reset ended is
applied by the caller after release() with held_over set, and then never sets link_enable.
"""

from collections import deque
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

# Pipeline and link figures
INITIATORS = 4
TARGETS = 4
BUFFER_DEPTH = 8
MAX_TARGET_CREDITS = 16
SLOT_LIMIT = 48
ROUTE_ENTRIES = 64
SHADOW_DELAY = 1
LATENCY = 6
LATENCY_BOUND = 7
TARGET_LOOP_BASE = 5
SELFTEST_TIMEOUT = 64
AUTO_MIN_INTERVAL = 8
LOG_RECORDS = 256
FEEDTHROUGH_STAGES = 2

# Configuration reaches the slices this many cycles after the fabric applies a command. Nothing
# at the ports depends on the figure beyond ordering.
CONFIG_STAGES = 2
# Injector command to test beat in the slice input register, as assumed for timing estimates.
TEST_ISSUE_STAGES = 4

# Compared word layout
LANE_BITS = 76
WORD_BITS = 337
ROUTE_ERROR_BIT = 336

# Fault status bits
FAULT_MISMATCH = 0
FAULT_SELFTEST = 1
FAULT_ROUTE = 2
FAULT_AGREE = 3
FAULT_CREDIT = 4

# Markers that tell traffic from test patterns on any lane
TRAFFIC_MARK = 0xA5
TEST_MARK = 0x7E57


def lane_bit(target, bit):
    return 78 * target + bit


def valid_bit(target):
    return 78 * target + 76


def tag_bit(target):
    return 78 * target + 77


def grant_bit(target, initiator):
    return 312 + 5 * target + initiator


def test_grant_bit(target):
    return 312 + 5 * target + 4


def credit_bit(initiator):
    return 332 + initiator


def field_of_bit(index):
    """('target', j) for bits 0..311, 'grant' for 312..331, 'credit' for 332..336."""
    if index < 312:
        return ("target", index // 78)
    if index < 332:
        return ("grant", None)
    return ("credit", None)


# Random numbers shared with the testbench

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state & MASK32


class Prng:
    def __init__(self, seed):
        self.state = (seed & MASK32) or 1

    def next(self):
        self.state = xorshift32(self.state)
        return self.state


def agent_seed(seed, agent):
    """Seed of one initiator or target agent (agent 0..3 initiators, 4..7 targets, 8 the feedthrough)."""
    value = (0x12345678 ^ ((seed * 0x9E3779B9) & MASK32) ^ (((agent + 1) * 0x85EBCA6B) & MASK32)) & MASK32
    return value or 1


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


# SEC-DED(13,8) of the route table

def _bit(value, index):
    return (value >> index) & 1


def secded_encode(data):
    d = [_bit(data, index) for index in range(8)]
    c0 = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6]
    c1 = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6]
    c2 = d[1] ^ d[2] ^ d[3] ^ d[7]
    c3 = d[4] ^ d[5] ^ d[6] ^ d[7]
    word = (data & 0xFF) | (c0 << 8) | (c1 << 9) | (c2 << 10) | (c3 << 11)
    parity = bin(word).count("1") & 1
    return word | (parity << 12)


# Hamming position of each codeword bit 0..11 (data bits then check bits)
_POSITION = [3, 5, 6, 7, 9, 10, 11, 12, 1, 2, 4, 8]
_BIT_AT_POSITION = {position: index for index, position in enumerate(_POSITION)}


def secded_decode(word):
    """(data byte, 'clean' | 'corrected' | 'uncorrectable')."""
    word &= 0x1FFF
    recomputed = secded_encode(word & 0xFF)
    syndrome = ((recomputed >> 8) ^ (word >> 8)) & 0xF
    parity = bin(word).count("1") & 1
    if syndrome == 0 and parity == 0:
        return word & 0xFF, "clean"
    if parity == 1:
        if syndrome == 0:
            return word & 0xFF, "corrected"
        if syndrome in _BIT_AT_POSITION:
            fixed = word ^ (1 << _BIT_AT_POSITION[syndrome])
            return fixed & 0xFF, "corrected"
        return word & 0xFF, "uncorrectable"
    return word & 0xFF, "uncorrectable"


def route_data(target, valid=True):
    return (0x80 if valid else 0) | (target & 3)


def route_codeword(target, valid=True):
    return secded_encode(route_data(target, valid))


def route_of(word):
    """Target of a route table entry, or None when the beat is dropped."""
    data, status = secded_decode(word)
    if status == "uncorrectable" or not data & 0x80:
        return None
    return data & 3


# Beats

@dataclass
class Beat:
    initiator: int
    seq: int
    dest: int
    data: int
    ecc: int
    hdr: int
    sent: int = 0
    test: bool = False
    test_lane: int = 0

    def lane(self, k):
        if self.test:
            return self.test_lane
        return (((self.hdr >> (4 * k)) & 0xF) << 72) | (((self.ecc >> (8 * k)) & 0xFF) << 64) | ((self.data >> (64 * k)) & MASK64)


MASK64 = (1 << 64) - 1


def lane_word(initiator, seq, k):
    """64-bit data of lane k: marker, initiator, sequence, lane number and a hash."""
    first = mix32((initiator << 24) ^ (seq << 4) ^ k ^ 0x5A5A0000)
    second = mix32(first ^ 0x3C6EF372)
    hashed = ((first << 32) | second) & ((1 << 38) - 1)
    return (TRAFFIC_MARK << 56) | ((initiator & 3) << 54) | ((seq & 0x3FFF) << 40) | ((k & 3) << 38) | hashed


def traffic_beat(initiator, seq, dest, sent=0):
    data = 0
    for k in range(4):
        data |= lane_word(initiator, seq, k) << (64 * k)
    spare = mix32((initiator << 20) ^ seq ^ 0x1B873593)
    ecc = mix32(spare)
    hdr = ((dest & 0x3F) << 10) | (spare & 0x3FF)
    return Beat(initiator, seq, dest, data, ecc, hdr, sent)


def decode_lane(word):
    """(initiator, seq, lane) from the data of one lane, or None for anything but traffic."""
    if (word >> 56) & 0xFF != TRAFFIC_MARK:
        return None
    return (word >> 54) & 3, (word >> 40) & 0x3FFF, (word >> 38) & 3


def test_lane(index):
    """76-bit lane of test pattern index: marker in data bits 63:48, so no target can take it for traffic."""
    data = (TEST_MARK << 48) | ((index & 0x3F) << 40) | (mix32(index ^ 0x7E570000) << 8) | (index & 0xFF)
    return (0x5 << 72) | (((index * 7) & 0xFF) << 64) | (data & MASK64)


def pattern_word(index, initiator, dest):
    return (initiator << 82) | ((dest & 0x3F) << 76) | test_lane(index)


def fold16(diff):
    folded = 0
    while diff:
        folded ^= diff & 0xFFFF
        diff >>= 16
    return folded


def syndrome_of(diff):
    """22-bit compare syndrome: {fold16, credit or route error differs, grant differs, target 3..0 differs}."""
    targets = 0
    for j in range(TARGETS):
        if (diff >> (78 * j)) & ((1 << 78) - 1):
            targets |= 1 << j
    grants = int(bool((diff >> 312) & ((1 << 20) - 1)))
    credits = int(bool((diff >> 332) & 0x1F))
    return (fold16(diff) << 6) | (credits << 5) | (grants << 4) | targets


def record_fields(record):
    """Fields of a 128-bit mismatch log record."""
    return {
        "cycle": (record >> 96) & MASK32,
        "real": (record >> 92) & 1,
        "tagged": (record >> 93) & 1,
        "slices": (record >> 88) & 0xF,
        "syndromes": [(record >> (22 * k)) & 0x3FFFFF for k in range(4)],
    }


def make_record(cycle, real, tagged, slices, syndromes):
    record = (cycle & MASK32) << 96 | (int(tagged) << 93) | (int(real) << 92) | ((slices & 0xF) << 88)
    for k, value in enumerate(syndromes):
        record |= (value & 0x3FFFFF) << (22 * k)
    return record


# The fabric

@dataclass
class Flips:
    enable: bool = False
    index: int = 0
    extra_enable: bool = False
    extra_index: int = 0


@dataclass
class Injector:
    patterns: dict = field(default_factory=dict)
    flips: Flips = field(default_factory=Flips)
    in_flight: bool = False
    waited: int = 0
    issued: int = 0
    proven_count: int = 0
    failures: int = 0
    proven: int = 0
    auto: bool = False
    interval: int = AUTO_MIN_INTERVAL
    auto_index: int = 0
    since_issue: int = 0


@dataclass
class MismatchLog:
    buffers: list = field(default_factory=lambda: [[], []])
    active: int = 0
    overflow: bool = False
    dropped: int = 0

    def add(self, record):
        if len(self.buffers[self.active]) >= LOG_RECORDS:
            self.overflow = True
            self.dropped += 1
        else:
            self.buffers[self.active].append(record)

    def swap(self):
        self.active ^= 1
        self.buffers[self.active] = []
        self.overflow = False

    def read(self, index):
        inactive = self.buffers[self.active ^ 1]
        return inactive[index] if index < len(inactive) else None

    def status(self):
        return (self.active, len(self.buffers[0]), len(self.buffers[1]), self.overflow)


@dataclass
class SliceStatus:
    """Counters of a slice's STATUS register, all wrapping at 256."""
    corrected: int = 0
    route_errors: int = 0
    compare_flags: int = 0
    credit_errors: int = 0



class Fabric:
    """Fabric clock domain of sxb_top. step() takes the pins of one cycle and gives the pins of that cycle."""

    def __init__(self, shadow_delay=SHADOW_DELAY):
        self.shadow_delay = shadow_delay
        self.cycle = 0
        self.npu = deque([0] * FEEDTHROUGH_STAGES)
        self.reset()

    # Fabric reset: everything but the pattern SRAMs, the log SRAMs' contents and the feedthrough
    def reset(self):
        self.in_reset = True
        self.counter = 0
        self.b1 = self._empty_stage()
        self.s_in = self._empty_stage()
        self.buffers = [deque() for _ in range(INITIATORS)]
        self.test_slot = None
        self.slot_age = 0
        self.pop = [None] * TARGETS
        self.egress = [None] * TARGETS
        self.out = [None] * TARGETS
        self.credit_reg = [0] * INITIATORS
        self.out_credit = [0] * INITIATORS
        self.owed = [0] * INITIATORS
        self.target_credits = [0] * TARGETS
        self.pointer = [0] * TARGETS
        self.routes = [0] * ROUTE_ENTRIES
        self.link = False
        self.link_slice = False
        self.ready = False
        self.inject_enable = False
        self.scrub_pointer = 0
        self.scrub_read = None
        self.scrub_checked = None
        self.scrub_fix = None
        self.status = 0
        self.mask = 0
        self.fault_out = 0
        self.alarm_out = 0
        self.slice = SliceStatus()
        kept = getattr(self, "injector", None)
        self.injector = Injector(patterns=kept.patterns if kept else {})
        self.log = MismatchLog()
        self.events = {}
        self.config = deque()
        self.test_arrival = None

    @staticmethod
    def _empty_stage():
        return {"beats": [None] * INITIATORS, "credits": [0] * TARGETS, "test": None}

    def release(self):
        self.in_reset = False

    def _at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    # Commands from the ring, applied in the fabric on the current cycle

    def write_route(self, entry, word):
        self.config.append((self.cycle + CONFIG_STAGES, "route", entry, word & 0x1FFF))

    def set_link(self, link_enable, inject_enable, held_over=False):
        self.config.append((self.cycle + CONFIG_STAGES, "link", link_enable and not held_over, inject_enable))

    def write_pattern(self, index, word):
        self.injector.patterns[index] = word

    def inject(self, index, flip_enable=False, flip_index=0, extra_enable=False, extra_index=0):
        """One test beat from pattern index, with the flip settings that stay until the next INJECT."""
        self.injector.flips = Flips(flip_enable, flip_index, extra_enable, extra_index)
        self._issue(index)

    def inject_auto(self, enable, interval=AUTO_MIN_INTERVAL):
        self.injector.auto = enable
        self.injector.interval = max(interval, AUTO_MIN_INTERVAL)

    def clear_faults(self, bits):
        self.status &= ~bits

    def set_mask(self, bits):
        self.mask = bits & 0x1F

    def swap_log(self):
        self.log.swap()

    def _issue(self, index):
        injector = self.injector
        word = injector.patterns.get(index & 0x3F, 0)
        injector.in_flight = True
        injector.waited = 0
        injector.since_issue = 0
        injector.issued += 1
        injector.auto_index = (index + 1) & 0x3F
        self.test_arrival = (self.cycle + TEST_ISSUE_STAGES, {
            "initiator": (word >> 82) & 3, "dest": (word >> 76) & 0x3F, "lane": word & ((1 << LANE_BITS) - 1)})

    # One cycle

    def step(self, valid=(0,) * INITIATORS, beats=(None,) * INITIATORS, credits=(0,) * TARGETS, npu=0):
        outputs = self._outputs()
        self.npu.append(npu)
        self.npu.popleft()
        if self.in_reset:
            self.cycle += 1
            return outputs
        self._edge(valid, beats, credits)
        self.cycle += 1
        self.counter += 1
        return outputs

    def _outputs(self):
        if self.in_reset:
            return {"tgt_valid": [0] * TARGETS, "tgt_beat": [None] * TARGETS, "ini_credit": [0] * INITIATORS,
                    "tgt_ready": [0] * TARGETS, "fault_status": 0, "fault_alarm": 0, "npu": self.npu[0]}
        return {
            "tgt_valid": [int(entry is not None and not entry.test) for entry in self.out],
            "tgt_beat": [entry if entry is not None and not entry.test else None for entry in self.out],
            "ini_credit": list(self.out_credit),
            "tgt_ready": [int(self.ready)] * TARGETS,
            "fault_status": self.fault_out,
            "fault_alarm": self.alarm_out,
            "npu": self.npu[0],
        }

    def _edge(self, valid, beats, credits):
        now = self.cycle

        # Fault output register follows the collector by one cycle
        self.fault_out = self.status
        self.alarm_out = int(bool(self.status & ~self.mask & 0x1F))
        for action in self.events.pop(now, []):
            action()

        # Configuration broadcast
        while self.config and self.config[0][0] <= now:
            _, kind, first, second = self.config.popleft()
            if kind == "route":
                self.routes[first] = second
                if self.scrub_fix is not None and self.scrub_fix[0] == first:
                    self.scrub_fix = None
                if self.scrub_read is not None and self.scrub_read[0] == first:
                    self.scrub_read = None
                if self.scrub_checked is not None and self.scrub_checked[0] == first:
                    self.scrub_checked = None
            else:
                rising = first and not self.link
                self.link = self.link or bool(first)
                self.inject_enable = bool(second)
                if rising:
                    self._at(now + 1, self._link_rise)

        empty = [not queue for queue in self.buffers]
        slot_free = self.test_slot is None and self.s_in["test"] is None

        # Output register (edge 6) and initiator credit output
        self.out = list(self.egress)
        self.out_credit = list(self.credit_reg)

        # Egress register (edge 5)
        self._compare(self.pop)
        self.egress = list(self.pop)

        # Grant (edge 4), with the target credit of the slice input register bypassed
        incoming = self.s_in["credits"]
        granted = [None] * TARGETS
        popped = [0] * INITIATORS
        heads = [queue[0][1] if queue else None for queue in self.buffers]
        for j in range(TARGETS):
            requests = [heads[i] == j for i in range(INITIATORS)]
            available = self.target_credits[j] + incoming[j]
            if any(requests) and available > 0:
                for offset in range(INITIATORS):
                    i = (self.pointer[j] + offset) % INITIATORS
                    if requests[i]:
                        break
                beat, _ = self.buffers[i].popleft()
                granted[j] = beat
                popped[i] += 1
                self.pointer[j] = (i + 1) % INITIATORS
                available -= 1
            elif not any(requests) and self.test_slot is not None and self.test_slot[1] == j:
                granted[j] = self.test_slot[0]
                self.test_slot = None
            if available > MAX_TARGET_CREDITS:
                available = MAX_TARGET_CREDITS
                self._credit_error()
            self.target_credits[j] = available
        self.pop = granted

        # A test beat left waiting SLOT_LIMIT cycles is discarded
        if self.test_slot is not None:
            if self.slot_age == SLOT_LIMIT - 1:
                self.test_slot = None
            else:
                self.slot_age += 1

        # Route lookup and buffer write (edge 3)
        drops = [0] * INITIATORS
        for i, beat in enumerate(self.s_in["beats"]):
            if beat is None:
                continue
            if len(self.buffers[i]) >= BUFFER_DEPTH:
                self._credit_error()
                continue
            target = route_of(self.routes[beat.dest])
            if target is None:
                drops[i] += 1
                self._route_error()
                continue
            self.buffers[i].append((beat, target))
        test = self.s_in["test"]
        if test is not None:
            target = route_of(self.routes[test["dest"]])
            if target is not None:
                self.test_slot = (Beat(test["initiator"], 0, test["dest"], 0, 0, 0, now, True, test["lane"]), target)
                self.slot_age = 0

        # Initiator credits owed
        for i in range(INITIATORS):
            pulse = int(self.owed[i] > 0)
            self.credit_reg[i] = pulse
            self.owed[i] += popped[i] + drops[i] - pulse

        # Slice input register (edge 2), where a test beat may take an idle initiator's slot
        arriving = None
        if self.test_arrival is not None and self.test_arrival[0] <= now:
            arriving = self.test_arrival[1]
            self.test_arrival = None
        stage = {"beats": list(self.b1["beats"]), "credits": list(self.b1["credits"]), "test": None}
        if arriving is not None:
            i = arriving["initiator"]
            if self.inject_enable and stage["beats"][i] is None and empty[i] and slot_free:
                stage["test"] = arriving
        self.s_in = stage

        # Boundary input register (edge 1)
        self.b1 = {"beats": [beats[i] if valid[i] else None for i in range(INITIATORS)],
                   "credits": [int(bool(credits[j])) for j in range(TARGETS)], "test": None}

        self._scrub()
        self._injector_step()

    # Ready goes high one edge after link_enable reaches the slice, and the initial credits
    # start three edges after ready (specification, Link start)
    def _link_rise(self):
        self.link_slice = True
        self.ready = True
        self._at(self.cycle + 2, self._initial_credits)

    def _initial_credits(self):
        for i in range(INITIATORS):
            self.owed[i] += BUFFER_DEPTH

    def _scrub(self):
        # Four steps, latest first: write-back of a corrected word, the registered
        # correction, the check of the word read one edge earlier, and the read
        if self.scrub_fix is not None:
            entry, word = self.scrub_fix
            self.routes[entry] = word
            self.slice.corrected += 1
            self.scrub_fix = None
        if self.scrub_checked is not None:
            self.scrub_fix = self.scrub_checked
            self.scrub_checked = None
        if self.scrub_read is not None:
            entry, codeword = self.scrub_read
            data, status = secded_decode(codeword)
            if status == "corrected":
                self.scrub_checked = (entry, secded_encode(data))
            self.scrub_read = None
        entry = self.scrub_pointer
        self.scrub_read = (entry, self.routes[entry])
        self.scrub_pointer = (entry + 1) % ROUTE_ENTRIES

    # Lockstep compare of the egress word that the primary registers on this edge

    def _compare(self, word):
        flips = self.injector.flips
        tagged = any(entry is not None and entry.test for entry in word)
        announced = flips.enable and tagged
        applied = 0
        if announced:
            applied ^= 1 << flips.index
        # Both flips act only in a test beat's compare cycle; the extra one alone leaves the cycle untagged
        if flips.extra_enable and tagged:
            applied ^= 1 << flips.extra_index
        applied &= (1 << WORD_BITS) - 1
        diff = 0
        for bit in range(WORD_BITS):
            if not (applied >> bit) & 1:
                continue
            kind, target = field_of_bit(bit)
            if kind == "target" and bit % 78 < LANE_BITS:
                # Lane bits count while either copy shows the target valid, the shadow's after its flips
                shadow_valid = (word[target] is not None) ^ bool((applied >> valid_bit(target)) & 1)
                if word[target] is None and not shadow_valid:
                    continue
            diff |= 1 << bit
        flag = diff != 0
        exact = announced and diff == (1 << flips.index)
        if not (flag or announced):
            return
        result = {"flag": flag, "exact": exact, "test": announced, "syndrome": syndrome_of(diff)}
        # The egress register holds the word from cycle t = now + 1. Flag at t+D+1, exact, test and
        # syndrome at t+D+2, safety edge register t+D+2 and the flag's second one t+D+3, collector
        # t+D+4 (set on the edge that ends cycle t+D+3), fault output t+D+5.
        self._at(self.cycle + self.shadow_delay + 4, lambda: self._collect(result))

    def _collect(self, result):
        injector = self.injector
        if result["flag"]:
            self.slice.compare_flags += 1
        real = result["flag"] and not (result["test"] and result["exact"])
        if real:
            self.status |= 1 << FAULT_MISMATCH
            self.log.add(make_record(self.counter, True, result["test"], 0xF, [result["syndrome"]] * 4))
        if result["test"] and injector.in_flight:
            injector.in_flight = False
            if result["flag"] and result["exact"]:
                injector.proven |= 1 << injector.flips.index
                injector.proven_count += 1
            elif not result["flag"]:
                injector.failures += 1
                self.status |= 1 << FAULT_SELFTEST

    def _injector_step(self):
        injector = self.injector
        injector.since_issue += 1
        if injector.in_flight:
            injector.waited += 1
            if injector.waited >= SELFTEST_TIMEOUT:
                # No tagged cycle in the window: the beat was refused or starved in every slice
                # alike, so it counts as not delivered and raises no fault
                injector.in_flight = False
        elif injector.auto and injector.since_issue >= injector.interval:
            self._issue(injector.auto_index)

    def _route_error(self):
        self.slice.route_errors += 1
        self._at(self.cycle + 2, lambda: self._raise(FAULT_ROUTE))

    def _credit_error(self):
        self.slice.credit_errors += 1
        self._at(self.cycle + 2, lambda: self._raise(FAULT_CREDIT))

    def _raise(self, bit):
        self.status |= 1 << bit

    # Snapshots as the ring reads them

    def inject_status(self):
        injector = self.injector
        return (injector.issued & 0xFF) | ((injector.proven_count & 0xFF) << 8) | \
               ((injector.failures & 0xFF) << 16) | (int(injector.in_flight) << 24)

    def log_status(self):
        active, first, second, overflow = self.log.status()
        return active | (first << 4) | (second << 16) | (int(overflow) << 31)


# Parts outside the fabric loop

def sensor_reading(config, count):
    """(voltage, temperature) codes of the reading taken when count readings came before it."""
    return 600 + ((config >> 4) & 0xF) + (count & 0xF), 300 + ((config >> 8) & 0xF) + ((count >> 4) & 0xF)


def full_rate_credits(turnaround):
    """Fewest target credits that keep one beat per cycle with turnaround T."""
    return TARGET_LOOP_BASE + turnaround


def mismatch_latency(shadow_delay=SHADOW_DELAY):
    """Cycles from the primary beat leaving its slice to fault_* on the pins."""
    return shadow_delay + 5
