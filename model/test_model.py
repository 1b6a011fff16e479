"""Scenarios of the top-level testbench, run on the reference model."""

import re
from pathlib import Path

import pytest

import sxb_model as m

BENCH = Path(__file__).resolve().parent.parent / "tb" / "sxb_tb.sv"


# Agents with the testbench's rules

class Initiator:
    def __init__(self, index, seed):
        self.index = index
        self.prng = m.Prng(m.agent_seed(seed, index))
        self.credits = 0
        self.seq = 0
        self.enabled = False
        self.load = 100
        self.dests = [index]

    def decide(self, cycle):
        if not self.enabled:
            return None
        draw = self.prng.next()
        if self.credits > 0 and draw % 100 < self.load:
            dest = self.dests[self.prng.next() % len(self.dests)]
            self.credits -= 1
            beat = m.traffic_beat(self.index, self.seq, dest, cycle)
            self.seq += 1
            return beat
        return None

    def credit(self, pulse):
        self.credits += pulse
        assert self.credits <= m.BUFFER_DEPTH, f"initiator {self.index} holds {self.credits} credits"


class Target:
    def __init__(self, index, seed, credits, turnaround, jitter=0):
        self.index = index
        self.prng = m.Prng(m.agent_seed(seed, 4 + index))
        self.initial = credits
        self.turnaround = turnaround
        self.jitter = jitter
        self.due = []
        self.given = 0
        self.received = 0
        self.hold = False

    def receive(self, cycle):
        self.received += 1
        delay = self.turnaround + (self.prng.next() % (self.jitter + 1) if self.jitter else 0)
        self.due.append(cycle + delay)

    def drive(self, cycle, ready):
        if not ready or self.hold:
            return 0
        if self.initial:
            self.initial -= 1
            self.given += 1
            return 1
        if self.due and min(self.due) <= cycle:
            self.due.remove(min(self.due))
            self.given += 1
            return 1
        return 0


class Harness:
    """The testbench's port process around the model: sample outputs, then drive the cycle's inputs."""

    def __init__(self, seed=1, targets=((16, 2, 0),) * 4, shadow_delay=m.SHADOW_DELAY):
        self.fabric = m.Fabric(shadow_delay)
        self.fabric.release()
        self.seed = seed
        self.initiators = [Initiator(i, seed) for i in range(m.INITIATORS)]
        self.targets = [Target(j, seed, *targets[j]) for j in range(m.TARGETS)]
        self.cycle = 0
        self.sent = {}
        self.arrivals = []
        self.order = {}
        self.faults = []
        self.check_routes = True

    def routes(self, table):
        for entry, word in table.items():
            self.fabric.write_route(entry, word)

    def step(self, overrun=None):
        fabric = self.fabric
        out = fabric._outputs()
        cycle = self.cycle
        for j in range(m.TARGETS):
            if out["tgt_valid"][j]:
                self._arrive(j, out["tgt_beat"][j], cycle)
        self.faults.append(out["fault_status"])
        valid, beats = [0] * m.INITIATORS, [None] * m.INITIATORS
        for i, initiator in enumerate(self.initiators):
            beat = initiator.decide(cycle)
            if overrun == i:
                beat = m.traffic_beat(i, initiator.seq, initiator.dests[0], cycle)
                initiator.seq += 1
            if beat is not None:
                valid[i], beats[i] = 1, beat
                self.sent[(i, beat.seq)] = beat
            initiator.credit(out["ini_credit"][i])
        credits = [target.drive(cycle, out["tgt_ready"][j]) for j, target in enumerate(self.targets)]
        fabric.step(valid, beats, credits)
        self.cycle += 1
        return out

    def _arrive(self, j, beat, cycle):
        target = self.targets[j]
        target.receive(cycle)
        assert target.received <= target.given, f"target {j} got a beat without a credit"
        for k in range(4):
            lane = beat.lane(k)
            decoded = m.decode_lane(lane & m.MASK64)
            assert decoded == (beat.initiator, beat.seq & 0x3FFF, k), "lanes of one beat disagree"
        sent = self.sent.pop((beat.initiator, beat.seq))
        assert (sent.data, sent.ecc, sent.hdr) == (beat.data, beat.ecc, beat.hdr)
        last = self.order.get((beat.initiator, j), -1)
        assert beat.seq > last, "per-initiator order broken at a target"
        self.order[(beat.initiator, j)] = beat.seq
        assert not self.check_routes or m.route_of(self.fabric.routes[beat.dest]) == j, "beat at the wrong target"
        self.arrivals.append((cycle, j, beat.initiator, beat.seq, cycle - sent.sent))

    def run(self, cycles, **keywords):
        for _ in range(cycles):
            self.step(**keywords)

    def link(self, inject=False, held_over=False):
        self.fabric.set_link(True, inject, held_over)

    def wait_credits(self, limit=200):
        for _ in range(limit):
            if all(initiator.credits == m.BUFFER_DEPTH for initiator in self.initiators) and \
                    all(target.initial == 0 for target in self.targets):
                return
            self.step()
        raise AssertionError("credits never came back")


def arrival_signature(arrivals, start):
    """Hash of every arrival's cycle, target, initiator and sequence, in the testbench's order."""
    signature = 0
    for cycle, target, initiator, seq, _ in sorted(arrivals, key=lambda entry: (entry[0], entry[1])):
        signature = m.mix32(signature ^ ((cycle - start) & m.MASK32))
        signature = m.mix32(signature ^ ((seq << 4) | (target << 2) | initiator))
    return signature


def standard_routes(entries=8):
    return {entry: m.route_codeword(entry % 4) for entry in range(entries)}


def bench_parameter(name):
    """A localparam of the testbench, so that its expected values stay those of the model."""
    text = BENCH.read_text()
    found = re.search(rf"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+{name}\s*(?:\[\d+\])?\s*=\s*([^;]+);", text)
    assert found, f"{name} is not a localparam of the testbench"
    value = found[1].strip()
    braces = re.fullmatch(r"'\{(.*)\}", value, re.DOTALL)
    if braces:
        return [number(part) for part in braces[1].split(",")]
    return number(value)


def number(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized[2], {"h": 16, "d": 10, "b": 2}[sized[1]])
    return int(text, 0)


# SEC-DED

def test_secded_clean_and_single():
    for data in range(256):
        word = m.secded_encode(data)
        assert m.secded_decode(word) == (data, "clean")
        for bit in range(13):
            assert m.secded_decode(word ^ (1 << bit)) == (data, "corrected")


def test_secded_double():
    for data in range(256):
        word = m.secded_encode(data)
        for first in range(13):
            for second in range(first + 1, 13):
                assert m.secded_decode(word ^ (1 << first) ^ (1 << second))[1] == "uncorrectable"


def test_route_codewords_of_the_bench():
    assert bench_parameter("ROUTE_CODEWORD_T2") == m.route_codeword(2)
    assert m.route_of(m.route_codeword(2) ^ 0x2) == 2
    assert m.route_of(m.route_codeword(3) ^ 0x80) == 3
    assert m.route_of(m.secded_encode(0x03)) is None


def test_lookup_errors_of_the_bench():
    # The bench's single errors on the lookup ports: every entry once, each decoded back to its
    # target, and every codeword bit 0 in some entry of each initiator whose error is elsewhere
    def entry(phase, initiator):
        group = (phase + 2 * initiator) % 8
        return 8 * group + (group + initiator + 4 * (phase // 8)) % 8

    def data(phase, initiator):
        return 0x80 | (((3 * phase + initiator + 1) % 32) << 2) | ((phase + initiator) % 4)

    def flip(phase, initiator):
        return (8 * initiator + phase) % 13

    entries = [entry(phase, initiator) for phase in range(16) for initiator in range(4)]
    assert sorted(entries) == list(range(64))
    for initiator in range(4):
        zero_elsewhere = set()
        for phase in range(16):
            clean = m.secded_encode(data(phase, initiator))
            word = clean ^ (1 << flip(phase, initiator))
            assert m.secded_decode(word) == (data(phase, initiator), "corrected")
            assert m.route_of(word) == (phase + initiator) % 4
            zero_elsewhere |= {bit for bit in range(13) if not clean >> bit & 1 and bit != flip(phase, initiator)}
        assert zero_elsewhere == set(range(13)) - {7}
        # The valid bit cleared on top of the single error: dropped
        assert m.route_of(m.secded_encode(data(0, initiator)) ^ 0x80 ^ (1 << flip(0, initiator))) is None


# Workload

def run_workload(cycles):
    harness = Harness(seed=1, targets=[(16, 2, 0)] * 4)
    harness.routes(standard_routes())
    harness.link()
    harness.run(10)
    harness.wait_credits()
    rotate = bench_parameter("WORKLOAD_ROTATE")
    start = harness.cycle
    for initiator in harness.initiators:
        initiator.enabled = True
    while harness.cycle < start + cycles:
        rotation = (harness.cycle - start) // rotate
        for initiator in harness.initiators:
            target = (initiator.index + rotation) % 4
            initiator.dests = [target, target + 4]
        harness.step()
    for initiator in harness.initiators:
        initiator.enabled = False
    harness.run(40)
    return harness, start


def test_workload_full_rate():
    warmup, window = bench_parameter("WORKLOAD_WARMUP"), bench_parameter("WORKLOAD_WINDOW")
    harness, start = run_workload(warmup + window + 20)
    first, last = start + warmup, start + warmup + window
    for j in range(4):
        beats = sum(1 for cycle, target, *_ in harness.arrivals if target == j and first <= cycle < last)
        assert beats / window >= 0.99
        assert beats == window
    assert {latency for *_, latency in harness.arrivals} == {m.LATENCY}
    assert not harness.sent
    assert not any(harness.faults)


# Random traffic with contention and backpressure

RANDOM_SETUPS = {
    1: {"loads": [60, 60, 60, 60], "dests": list(range(8)),
        "targets": [(16, 1, 0), (8, 3, 4), (6, 2, 6), (12, 5, 10)]},
    2: {"loads": [90, 90, 90, 90], "dests": [0, 0, 0, 4, 1, 2, 3, 5, 6, 7, 0, 4],
        "targets": [(4, 1, 2), (16, 2, 0), (7, 4, 3), (10, 1, 12)]},
}


def run_random(seed):
    setup = RANDOM_SETUPS[seed]
    harness = Harness(seed=seed, targets=setup["targets"])
    harness.routes(standard_routes())
    harness.link()
    harness.run(10)
    harness.wait_credits()
    harness.run(bench_parameter("SETTLE_CYCLES"))
    start = harness.cycle
    for initiator, load in zip(harness.initiators, setup["loads"]):
        initiator.enabled, initiator.load, initiator.dests = True, load, setup["dests"]
    harness.run(bench_parameter("RANDOM_CYCLES"))
    for initiator in harness.initiators:
        initiator.enabled = False
    harness.run(400)
    return harness, start


@pytest.mark.parametrize("seed", [1, 2])
def test_random_traffic(seed):
    harness, start = run_random(seed)
    assert arrival_signature(harness.arrivals, start) == bench_parameter("RANDOM_SIGNATURE")[seed - 1]
    assert not harness.sent, f"{len(harness.sent)} beats lost"
    assert all(initiator.credits == m.BUFFER_DEPTH for initiator in harness.initiators)
    for cycle, target, initiator, seq, latency in harness.arrivals:
        assert latency >= m.LATENCY
    assert len({target for _, target, *_ in harness.arrivals}) == 4
    assert not any(harness.faults)


# Credit limits

def test_full_rate_credits_is_five_plus_turnaround():
    for turnaround in range(1, 12):
        fewest = None
        for credits in range(1, 17):
            if measured_rate(credits, turnaround) >= 0.99:
                fewest = credits
                break
        assert fewest == m.full_rate_credits(turnaround)


def measured_rate(credits, turnaround, window=200):
    harness = Harness(targets=[(credits, turnaround, 0)] + [(16, 1, 0)] * 3)
    harness.routes(standard_routes())
    harness.link()
    harness.run(10)
    harness.wait_credits()
    harness.initiators[0].enabled = True
    harness.run(60)
    first = harness.cycle
    harness.run(window)
    return sum(1 for cycle, target, *_ in harness.arrivals if target == 0 and cycle >= first) / window


def test_credit_cases_of_the_bench():
    credits = bench_parameter("CREDIT_ADVERTISED")
    turnarounds = bench_parameter("CREDIT_TURNAROUND")
    rates = bench_parameter("CREDIT_RATE_PERMILLE")
    assert credits[0] == m.MAX_TARGET_CREDITS and turnarounds[0] + m.TARGET_LOOP_BASE == 16
    assert credits[1] == m.full_rate_credits(turnarounds[1])
    assert credits[2] == m.full_rate_credits(turnarounds[2]) - 1
    for j in range(3):
        expected = min(1.0, credits[j] / (m.TARGET_LOOP_BASE + turnarounds[j]))
        assert rates[j] == round(1000 * expected)
        assert abs(measured_rate(credits[j], turnarounds[j]) - expected) <= 0.01


def test_seventeenth_credit_is_an_error():
    harness = Harness(targets=[(16, 1, 0)] * 3 + [(17, 1, 0)])
    harness.routes(standard_routes())
    harness.link()
    harness.run(60)
    assert harness.fabric.slice.credit_errors == 1
    assert harness.faults[-1] == 1 << m.FAULT_CREDIT


def test_buffer_overrun_drops_one_beat_and_owes_nothing():
    harness = Harness(targets=[(16, 1, 0)] * 4)
    harness.routes(standard_routes())
    harness.link()
    harness.run(10)
    harness.wait_credits()
    harness.targets[2].hold = True
    harness.targets[2].initial = 0
    # Drain target 2's credits at the crossbar, then fill initiator 2's buffer
    initiator = harness.initiators[2]
    initiator.enabled, initiator.dests = True, [2]
    harness.run(60)
    initiator.enabled = False
    harness.run(20)
    assert initiator.credits == 0
    harness.step(overrun=2)
    harness.run(20)
    assert harness.fabric.slice.credit_errors == 1
    assert harness.faults[-1] == 1 << m.FAULT_CREDIT
    harness.targets[2].hold = False
    harness.run(200)
    assert initiator.credits == m.BUFFER_DEPTH
    lost = [key for key in harness.sent]
    assert len(lost) == 1 and lost[0][0] == 2


# Resets

def test_link_command_held_over_a_fabric_reset_leaves_the_link_stopped():
    harness = Harness(targets=[(16, 2, 0)] * 4)
    harness.routes({entry: m.route_codeword(entry % 4) for entry in range(m.ROUTE_ENTRIES)})
    harness.run(10)
    fabric = harness.fabric
    fabric.reset()
    for _ in range(20):
        harness.step()
    fabric.release()

    # The LINK write from before the reset completes after it, with the initiators still in reset
    harness.link(held_over=True)
    for _ in range(40):
        out = harness.step()
        assert not any(out["ini_credit"] + out["tgt_ready"])
    assert not fabric.link
    for initiator in harness.initiators:
        assert initiator.credits == 0

    harness.link()
    ready = None
    first_credit = [None] * m.INITIATORS
    for _ in range(40):
        out = harness.step()
        if ready is None and all(out["tgt_ready"]):
            ready = harness.cycle - 1
        for i, pulse in enumerate(out["ini_credit"]):
            if pulse and first_credit[i] is None:
                first_credit[i] = harness.cycle - 1
    assert ready is not None and first_credit == [ready + 3] * m.INITIATORS
    assert [initiator.credits for initiator in harness.initiators] == [m.BUFFER_DEPTH] * m.INITIATORS


def test_link_start_credits_pulse_eight_cycles_from_three_after_ready():
    harness = Harness(targets=[(16, 2, 0)] * 4)
    harness.routes(standard_routes())
    harness.run(10)
    harness.link()
    ready = None
    pulses = [[] for _ in range(m.INITIATORS)]
    for _ in range(40):
        out = harness.step()
        cycle = harness.cycle - 1
        if ready is None and all(out["tgt_ready"]):
            ready = cycle
        for i, pulse in enumerate(out["ini_credit"]):
            if pulse:
                pulses[i].append(cycle)
    assert ready is not None
    assert pulses == [list(range(ready + 3, ready + 3 + m.BUFFER_DEPTH))] * m.INITIATORS


def test_fabric_reset_ignores_inputs_and_holds_outputs_low():
    harness = Harness(targets=[(16, 2, 0)] * 4)
    harness.routes(standard_routes())
    harness.link()
    harness.run(10)
    harness.wait_credits()
    for initiator in harness.initiators:
        initiator.enabled, initiator.load, initiator.dests = True, 70, list(range(8))
    harness.run(100)
    fabric = harness.fabric
    fabric.reset()
    garbage = m.traffic_beat(0, 0x3FFF, 0)
    for _ in range(20):
        out = fabric.step([1] * 4, [garbage] * 4, [1] * 4)
        assert not any(out["tgt_valid"] + out["ini_credit"] + out["tgt_ready"])
    fabric.release()
    for initiator in harness.initiators:
        initiator.credits, initiator.enabled = 0, False
    harness.sent.clear()
    harness.arrivals.clear()
    harness.order.clear()
    for j, target in enumerate(harness.targets):
        harness.targets[j] = Target(j, 1, 16, 2)
    harness.run(20)
    assert not any(harness.fabric._outputs()["ini_credit"])
    harness.routes({20: m.route_codeword(3)} | standard_routes())
    harness.link()
    first = None
    harness.initiators[0].enabled, harness.initiators[0].dests = True, [20]
    for _ in range(40):
        out = harness.step()
        if first is None and out["ini_credit"][0]:
            first = harness.cycle - 1
    arrival = [entry for entry in harness.arrivals if entry[2] == 0 and entry[1] == 3]
    assert arrival and arrival[0][0] == first + 1 + m.LATENCY
    assert not any(harness.faults[-40:])


# Route table rewrite under load

def test_route_rewrite_under_load():
    harness = Harness(targets=[(16, 1, 0)] * 4)
    harness.check_routes = False
    entry = bench_parameter("REROUTE_ENTRY")
    harness.routes(standard_routes() | {entry: m.route_codeword(1)})
    harness.link()
    harness.run(10)
    harness.wait_credits()
    for initiator in harness.initiators:
        initiator.enabled = True
        initiator.dests = [entry] if initiator.index == 0 else [initiator.index, initiator.index + 4]
    switches = []
    for target in [2, 3, 0, 1]:
        harness.run(bench_parameter("REROUTE_GAP"))
        switches.append((harness.cycle, target))
        harness.fabric.write_route(entry, m.route_codeword(target))
    harness.run(100)
    for initiator in harness.initiators:
        initiator.enabled = False
    harness.run(100)
    assert not harness.sent
    mine = [(cycle, target, seq) for cycle, target, initiator, seq, _ in harness.arrivals if initiator == 0]
    targets = [target for _, target, _ in sorted(mine, key=lambda entry: entry[2])]
    changes = [targets[0]] + [b for a, b in zip(targets, targets[1:]) if a != b]
    assert changes == [1, 2, 3, 0, 1]
    assert not any(harness.faults)


# Route table errors

def test_route_errors():
    harness = Harness(targets=[(16, 1, 0)] * 4)
    fabric = harness.fabric
    harness.routes(standard_routes() | {8: m.route_codeword(2), 11: m.route_codeword(3)})
    harness.link()
    harness.run(10)
    harness.wait_credits()
    for index, dest in [(0, 8), (1, 11)]:
        harness.initiators[index].enabled, harness.initiators[index].dests = True, [dest]
    harness.run(20)
    base = fabric.slice.corrected
    singles = bench_parameter("SINGLE_ERROR_WORDS")
    for entry, word in zip([8, 9, 10, 11], singles):
        fabric.write_route(entry, word)
        harness.run(2)
    harness.run(200)
    assert fabric.slice.corrected - base == 4
    for cycle, target, initiator, *_ in harness.arrivals:
        assert target == {0: 2, 1: 3}[initiator]
    harness.run(200)
    assert fabric.slice.corrected - base == 4
    for initiator in harness.initiators:
        initiator.enabled = False
    harness.run(40)
    assert not harness.sent

    fabric.write_route(12, bench_parameter("DOUBLE_ERROR_WORD"))
    harness.run(5)
    harness.initiators[3].dests = [12]
    harness.initiators[3].enabled = True
    beats = bench_parameter("DOUBLE_ERROR_BEATS")
    while harness.initiators[3].seq < beats:
        harness.step()
    harness.initiators[3].enabled = False
    harness.run(40)
    assert fabric.slice.route_errors == beats
    assert harness.faults[-1] == 1 << m.FAULT_ROUTE
    assert harness.initiators[3].credits == m.BUFFER_DEPTH
    assert fabric.slice.corrected - base == 4
    assert len(harness.sent) == beats

    # Masked source: status set, alarm quiet
    fabric.clear_faults(1 << m.FAULT_ROUTE)
    fabric.set_mask(1 << m.FAULT_ROUTE)
    fabric.write_route(13, bench_parameter("INVALID_WORD"))
    harness.run(5)
    harness.initiators[3].dests = [13]
    harness.initiators[3].enabled = True
    while harness.initiators[3].seq < beats + bench_parameter("MASKED_ERROR_BEATS"):
        harness.step()
    harness.initiators[3].enabled = False
    harness.run(40)
    assert fabric.slice.route_errors == beats + bench_parameter("MASKED_ERROR_BEATS")
    assert harness.faults[-1] == 1 << m.FAULT_ROUTE and fabric.alarm_out == 0


# Self-test

def selftest_harness(inject=True, routes=None, targets=(16, 1, 0)):
    harness = Harness(targets=[targets] * 4)
    fabric = harness.fabric
    for index in range(64):
        fabric.write_pattern(index, m.pattern_word(index, 3, 60 + index % 4))
    harness.routes(standard_routes() | (routes or {60 + j: m.route_codeword(j) for j in range(4)}))
    harness.link(inject)
    harness.run(10)
    harness.wait_credits()
    return harness


def test_proofs_of_the_bench():
    harness = selftest_harness()
    fabric = harness.fabric
    patterns = bench_parameter("PROOF_PATTERN")
    indices = bench_parameter("PROOF_INDEX")
    assert indices == [m.lane_bit(2, 0), m.lane_bit(0, 75), m.valid_bit(1), m.tag_bit(3), m.test_grant_bit(2),
                       m.credit_bit(1), m.ROUTE_ERROR_BIT]
    for pattern, index in zip(patterns, indices):
        kind, target = m.field_of_bit(index)
        assert kind != "target" or target == pattern % 4, "a lane flip must land on the test beat's own target"
        fabric.inject(pattern, True, index)
        harness.run(40)
        assert not fabric.injector.in_flight
    assert fabric.injector.proven == sum(1 << index for index in indices)
    assert fabric.inject_status() == len(indices) | (len(indices) << 8)
    assert fabric.log.status() == (0, 0, 0, False)
    assert not any(harness.faults)
    assert not harness.arrivals


def test_second_difference_in_a_tagged_cycle_is_a_real_mismatch():
    harness = selftest_harness()
    fabric = harness.fabric
    fabric.inject(2, True, bench_parameter("EXTRA_FLIP_INDEX"), True, bench_parameter("EXTRA_SECOND_INDEX"))
    harness.run(40)
    assert fabric.injector.proven_count == 0 and fabric.injector.failures == 0
    assert harness.faults[-1] == 1 << m.FAULT_MISMATCH
    assert fabric.log.status()[1] == 1
    record = m.record_fields(fabric.log.buffers[0][0])
    assert record["real"] and record["tagged"] and record["slices"] == 0xF


@pytest.mark.parametrize("delay", [1, 2, 3])
def test_tagged_mismatch_latency(delay):
    """Traffic to the test beat's target holds it in its slot, so it leaves right after the last traffic beat."""
    harness = Harness(targets=[(16, 1, 0)] * 4, shadow_delay=delay)
    fabric = harness.fabric
    fabric.write_pattern(2, m.pattern_word(2, 3, 62))
    harness.routes(standard_routes() | {62: m.route_codeword(2)})
    harness.link(True)
    harness.run(10)
    harness.wait_credits()
    initiator = harness.initiators[0]
    initiator.dests, initiator.enabled = [2], True
    harness.run(30)
    fabric.inject(2, True, bench_parameter("EXTRA_FLIP_INDEX"), True, bench_parameter("EXTRA_SECOND_INDEX"))
    harness.run(30)
    assert not any(harness.faults)
    initiator.enabled = False
    harness.run(30)
    last = max(cycle for cycle, target, *_ in harness.arrivals if target == 2)
    rise = next(cycle for cycle, status in enumerate(harness.faults) if status)
    assert harness.faults[rise] == 1 << m.FAULT_MISMATCH
    assert rise - last == m.mismatch_latency(delay) <= delay + 5
    assert fabric.injector.failures == 0 and fabric.injector.proven_count == 0


@pytest.mark.parametrize("delay", [1, 2, 3])
def test_extra_flip_alone_latency(delay):
    """The extra flip on a test beat without the announced flip is a real mismatch outside a tagged cycle."""
    harness = Harness(targets=[(16, 1, 0)] * 4, shadow_delay=delay)
    fabric = harness.fabric
    fabric.write_pattern(3, m.pattern_word(3, 3, 63))
    harness.routes(standard_routes() | {63: m.route_codeword(3)})
    harness.link(True)
    harness.run(10)
    harness.wait_credits()
    initiator = harness.initiators[0]
    initiator.dests, initiator.enabled = [3], True
    harness.run(30)
    fabric.inject(3, False, 0, True, bench_parameter("LATENCY_EXTRA_INDEX"))
    harness.run(30)
    assert not any(harness.faults)
    initiator.enabled = False
    harness.run(30)
    last = max(cycle for cycle, target, *_ in harness.arrivals if target == 3)
    rise = next(cycle for cycle, status in enumerate(harness.faults) if status)
    assert harness.faults[rise] == 1 << m.FAULT_MISMATCH
    assert rise - last == m.mismatch_latency(delay) <= delay + 5
    assert fabric.injector.failures == 0 and fabric.injector.proven_count == 0


def test_flip_settings_leave_traffic_alone():
    """Flip settings stay on between test beats, but traffic beats are never flipped."""
    harness = Harness(targets=[(16, 1, 0)] * 4, shadow_delay=1)
    fabric = harness.fabric
    harness.routes(standard_routes())
    harness.link(True)
    harness.run(10)
    harness.wait_credits()
    fabric.inject(0, False, 0, True, bench_parameter("LATENCY_EXTRA_INDEX"))
    harness.run(40)
    harness.faults.clear()
    initiator = harness.initiators[0]
    initiator.dests, initiator.enabled = [3], True
    harness.run(40)
    initiator.enabled = False
    harness.run(30)
    assert any(target == 3 for cycle, target, *_ in harness.arrivals)
    assert not any(harness.faults)


def run_phase(harness, inject):
    """Contention traffic from initiators 0 to 2 while initiator 3 stays idle for the test beats."""
    load, cycles = bench_parameter("PHASE_LOAD"), bench_parameter("PHASE_CYCLES")
    if inject:
        harness.fabric.inject(0, True, m.tag_bit(0))
        harness.run(40)
        harness.fabric.inject_auto(True, 8)
    harness.run(bench_parameter("SETTLE_CYCLES"))
    for initiator in harness.initiators:
        initiator.prng = m.Prng(m.agent_seed(harness.seed, initiator.index))
        initiator.seq = 0
    for target in harness.targets:
        target.prng = m.Prng(m.agent_seed(harness.seed, 4 + target.index))
    harness.arrivals.clear()
    start = harness.cycle
    issued = harness.fabric.injector.issued
    for initiator in harness.initiators[:3]:
        initiator.enabled, initiator.load, initiator.dests = True, load, list(range(8))
    harness.run(cycles)
    for initiator in harness.initiators:
        initiator.enabled = False
    harness.run(300)
    harness.fabric.inject_auto(False)
    harness.run(80)
    trace = [(cycle - start, target, initiator, seq) for cycle, target, initiator, seq, _ in harness.arrivals]
    return trace, harness.fabric.injector.issued - issued, arrival_signature(harness.arrivals, start)


def test_selftest_under_contention_keeps_every_beat_on_time():
    quiet = selftest_harness(routes={60 + j: m.route_codeword(j) for j in range(4)}, targets=(8, 2, 3))
    plain, _, signature = run_phase(quiet, inject=False)
    busy = selftest_harness(routes={60 + j: m.route_codeword(j) for j in range(4)}, targets=(8, 2, 3))
    tested, injected, _ = run_phase(busy, inject=True)
    assert plain == tested
    assert injected >= bench_parameter("PHASE_CYCLES") // 40
    injector = busy.fabric.injector
    assert injector.failures == 0 and injector.proven_count == injector.issued
    assert not any(busy.faults)
    assert signature == bench_parameter("PHASE_SIGNATURE")


# Mismatch log

def test_log_fill_swap_and_records():
    harness = selftest_harness(routes={60 + j: m.route_codeword(2) for j in range(4)})
    fabric = harness.fabric
    first, second = bench_parameter("LOG_FLIP_INDEX"), bench_parameter("LOG_EXTRA_INDEX")
    fabric.inject(0, True, first, True, second)
    harness.run(30)
    fabric.inject_auto(True, 8)
    for _ in range(6000):
        harness.step()
        if fabric.log.overflow:
            break
    fabric.inject_auto(False)
    harness.run(60)
    assert fabric.log_status() == (256 << 4) | (1 << 31)
    assert fabric.injector.failures == 0 and fabric.injector.proven_count == 0
    fabric.swap_log()
    assert fabric.log.status() == (1, 256, 0, False)
    syndrome = m.syndrome_of((1 << first) | (1 << second))
    assert syndrome == bench_parameter("LOG_SYNDROME")
    cycles = []
    for index in (0, 1, 255):
        record = m.record_fields(fabric.log.read(index))
        assert record["real"] and record["tagged"] and record["slices"] == 0xF
        assert record["syndromes"] == [syndrome] * 4
        cycles.append(record["cycle"])
    assert cycles == sorted(cycles) and cycles[1] - cycles[0] >= m.AUTO_MIN_INTERVAL
    assert harness.faults[-1] == 1 << m.FAULT_MISMATCH
    assert not harness.arrivals


# Feedthrough and sensor

def test_feedthrough_two_cycles():
    fabric = m.Fabric()
    values = [1 << bit for bit in range(288)]
    outputs = [fabric.step(npu=value)["npu"] for value in values + [0, 0]]
    assert outputs[2:] == values
    assert bench_parameter("FEEDTHROUGH_STAGES") == m.FEEDTHROUGH_STAGES


def test_sensor_readings_advance_together():
    config = bench_parameter("SENSOR_CONFIG")
    for count in range(40):
        volt, temp = m.sensor_reading(config, count)
        after = m.sensor_reading(config, count + 1)[0]
        assert (after - volt) % 16 == 1 or (count & 0xF) == 0xF
        assert 600 + ((config >> 4) & 0xF) <= volt <= 615 + ((config >> 4) & 0xF)
        assert temp >= 300 + ((config >> 8) & 0xF)


def test_latency_bounds_of_the_bench():
    assert bench_parameter("LATENCY_BOUND") == m.LATENCY_BOUND
    assert bench_parameter("SHADOW_DELAY") == m.SHADOW_DELAY
    assert bench_parameter("MISMATCH_LATENCY") == m.mismatch_latency()
    assert m.mismatch_latency() == m.SHADOW_DELAY + 5 <= m.LATENCY_BOUND


# Whole route table

def table_byte(entry, inverted):
    route = (((entry % 31) + 1) << 2) | ((entry + entry // 16) % 4)
    return 0x80 | ((~route & 0x7F) if inverted else route)


def test_whole_table_of_the_bench():
    """Reserved bits are ignored, and every planted single error is corrected and scrubbed once."""
    for inverted in (False, True):
        for entry in range(64):
            data = table_byte(entry, inverted)
            assert data & 0x7C or inverted, "the first fill sets reserved bits in every entry"
            assert m.route_of(m.secded_encode(data)) == data & 3
    harness = Harness(targets=[(16, 1, 0)] * 4)
    fabric = harness.fabric
    harness.routes({entry: m.secded_encode(table_byte(entry, True)) for entry in range(64)})
    harness.link()
    harness.run(10)
    harness.wait_credits()
    for initiator in harness.initiators:
        initiator.enabled, initiator.dests = True, list(range(64))
    harness.run(bench_parameter("TABLE_TRAFFIC"))
    assert fabric.slice.corrected == 0
    first, plants = bench_parameter("TABLE_FIRST_PLANT"), bench_parameter("TABLE_PLANTS")
    for k in range(plants):
        entry = first + 3 * k
        word = m.secded_encode(table_byte(entry, True)) ^ (1 << (k % 13))
        assert m.route_of(word) == table_byte(entry, True) & 3
        fabric.write_route(entry, word)
        harness.run(20)
    harness.run(2 * bench_parameter("TABLE_SETTLE"))
    assert fabric.slice.corrected == plants
    assert fabric.slice.route_errors == 0
    for initiator in harness.initiators:
        initiator.enabled = False
    harness.run(100)
    assert not harness.sent
    assert not any(harness.faults)


# Comparator sweep, admission and logged cases

def layout_harness(layout, targets=(16, 1, 0)):
    """Patterns as the testbench writes them: layout 1 from initiator n % 4 to entry 60 + n % 4,
    layout 2 from initiator n / 4 % 4 to entry n % 8. Both reach target n % 4."""
    harness = Harness(targets=[targets] * 4)
    fabric = harness.fabric
    for index in range(64):
        if layout == 1:
            fabric.write_pattern(index, m.pattern_word(index, index % 4, 60 + index % 4))
        else:
            fabric.write_pattern(index, m.pattern_word(index, index // 4 % 4, index % 8))
    harness.routes(standard_routes() | {60 + j: m.route_codeword(j) for j in range(4)})
    harness.link(True)
    harness.run(10)
    harness.wait_credits()
    return harness


def test_sweep_of_the_bench():
    harness = layout_harness(2)
    fabric = harness.fabric
    indices = bench_parameter("SWEEP_INDEX")
    assert len(indices) == bench_parameter("SWEEP_COUNT") and len(set(indices)) == len(indices)
    for k, index in enumerate(indices):
        kind, target = m.field_of_bit(index)
        pattern = 4 * (k % 4) + (target if kind == "target" else k % 4)
        fabric.inject(pattern, True, index, False, (28 + 41 * k) % 337)
        harness.run(40)
        assert not fabric.injector.in_flight
        # The parked settings leave traffic to every target alone
        for initiator in harness.initiators:
            initiator.enabled, initiator.dests = True, [initiator.index, initiator.index + 4]
        harness.run(bench_parameter("TRAFFIC_BURST"))
        for initiator in harness.initiators:
            initiator.enabled = False
        harness.run(30)
    assert fabric.injector.proven == sum(1 << index for index in indices)
    assert fabric.injector.failures == 0
    assert not any(harness.faults)
    assert not harness.sent


@pytest.mark.parametrize("busy", [False, True])
def test_test_beat_takes_only_an_idle_slot(busy):
    for n in range(4):
        harness = layout_harness(2)
        fabric = harness.fabric
        held = (n + 3) % 4
        harness.targets[held].hold = True
        for initiator in harness.initiators:
            if (initiator.index == n) == busy:
                initiator.enabled, initiator.dests = True, [held]
        harness.run(bench_parameter("HOLD_FILL"))
        for initiator in harness.initiators:
            initiator.enabled = False
            if (initiator.index == n) == busy:
                assert initiator.credits == 0
        pattern = 4 * n + (n + 1) % 4
        fabric.inject(pattern, True, m.tag_bit(pattern % 4))
        harness.run(80)
        assert fabric.injector.issued == 1 and fabric.injector.failures == 0
        assert fabric.injector.proven_count == (0 if busy else 1)
        assert not any(harness.faults)


def test_log_cases_of_the_bench():
    count = bench_parameter("LOG_CASES")
    patterns = bench_parameter("LOG_CASE_PATTERN")
    announced = bench_parameter("LOG_CASE_ANNOUNCED")
    flips = bench_parameter("LOG_CASE_FLIP")
    extras = bench_parameter("LOG_CASE_EXTRA")
    syndromes = bench_parameter("LOG_CASE_SYNDROME")
    assert len(patterns) == len(announced) == len(flips) == len(extras) == len(syndromes) == count
    covered = 0
    harness = layout_harness(1)
    fabric = harness.fabric
    for c in range(count):
        difference = 1 << extras[c]
        if announced[c]:
            difference |= 1 << flips[c]
        for index in ([flips[c]] if announced[c] else []) + [extras[c]]:
            kind, target = m.field_of_bit(index)
            assert kind != "target" or target == patterns[c] % 4, "a lane flip must land on the test beat's own target"
        assert m.syndrome_of(difference) == syndromes[c]
        covered |= syndromes[c]
        fabric.inject(patterns[c], bool(announced[c]), flips[c], True, extras[c])
        harness.run(80)
    assert covered == (1 << 22) - 1, "every syndrome bit is set in some record"
    assert fabric.injector.proven_count == 0 and fabric.injector.failures == 0
    assert harness.faults[-1] == 1 << m.FAULT_MISMATCH
    fabric.swap_log()
    for c in range(count):
        record = m.record_fields(fabric.log.read(c))
        assert record["real"] and record["tagged"] == bool(announced[c]) and record["slices"] == 0xF
        assert record["syndromes"] == [syndromes[c]] * 4


def test_flips_in_idle_lanes():
    """Lane bits of a target without a valid are not compared."""
    harness = layout_harness(1)
    fabric = harness.fabric
    lane = bench_parameter("IDLE_LANE_BIT")
    for j in range(4):
        fabric.inject(4 * j + (j + 1) % 4, False, 0, True, m.lane_bit(j, lane + 9 * j))
        harness.run(80)
    assert not any(harness.faults)
    fabric.inject(1, True, m.lane_bit(3, lane))
    harness.run(80)
    assert fabric.injector.failures == 1 and fabric.injector.proven_count == 0
    assert harness.faults[-1] == 1 << m.FAULT_SELFTEST
