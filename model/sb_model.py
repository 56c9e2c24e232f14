#!/usr/bin/env python3
"""Reference model of the Sylvanite-SB stream buffer."""

import argparse
import random
import sys
from collections import deque

ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
WORDS_PER_LINE = 8
PORTS = 8
BANKS = 8
RING_SLOTS = 32
WAYS = 4
SETS = 64
WRITE_BUFFER_WORDS = 4
REQUEST_LIMIT = 4
WINDOW_CYCLES = 4096

# Faults that --fault injects, so that the self-test can be seen to fail.
FAULTS = ("hash", "rotate", "schedule", "reserve", "step")
fault = None


# DESCRIPTORS

def element_addresses(base, stride, count):
    return [(base + i * stride) & ADDRESS_MASK for i in range(count)]


class LineRecord:
    __slots__ = ("line", "first", "last", "step", "rotate", "ends")

    def __init__(self, line, first, last, step, rotate, ends):
        self.line = line
        self.first = first
        self.last = last
        self.step = step
        self.rotate = rotate
        self.ends = ends

    def as_tuple(self):
        return (self.line, self.first, self.last, self.step, self.rotate, self.ends)

    def words(self):
        return [(self.first + j * self.step) % WORDS_PER_LINE for j in range(self.last + 1)]


def line_records(base, stride, count):
    if stride == 0 or stride % 8 or base % 8:
        raise ValueError("stride must be a non-zero multiple of 8 and base 8-byte aligned")
    rotate = 1 if abs(stride) >= 64 else 0
    step = (stride >> 3) & 7
    if fault == "step":
        step = (abs(stride) >> 3) & 7
    record = None
    for i, address in enumerate(element_addresses(base, stride, count)):
        line, word = address >> 6, (address >> 3) & 7
        if record is not None and (rotate or line != record.line):
            yield record
            record = None
        if record is None:
            record = LineRecord(line, word, 0, step, rotate, 0)
        else:
            record.last += 1
        if i == count - 1:
            record.ends = 1
    if record is not None:
        yield record


def record_addresses(records):
    addresses = []
    for record in records:
        for word in record.words():
            addresses.append((record.line << 6) | (word << 3))
    return addresses


# TAGS

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def set_index(line):
    low = line & 0x3F
    high = (line >> 6) & 0x3F
    if fault == "hash":
        return low ^ high
    return low ^ bit_reverse(high, 6)


def allocate_way(free_ways, ring_empty):
    """Lowest free way, keeping the last free way for a port whose ring is empty."""
    free = [way for way in range(WAYS) if free_ways & (1 << way)]
    needed = 1 if ring_empty or fault == "reserve" else 2
    if len(free) < needed:
        return None
    return free[0]


# BANKS

def bank_of(word, slot, rotate):
    if fault == "rotate":
        rotate = 1
    return (word + (slot >> 5) + rotate * (slot & 7)) % BANKS


def port_banks(port, base, stride, count, ring_start=0):
    """Bank of every element of a stream, in stream order."""
    for index, record in enumerate(line_records(base, stride, count)):
        slot = port * RING_SLOTS + (ring_start + index) % RING_SLOTS
        for word in record.words():
            yield bank_of(word, slot, record.rotate)


class Core:
    """Offers requests at a fixed rate and holds them until the port takes them."""

    def __init__(self, rate, phase=0.0, rng=None):
        self.rate = rate
        self.credit = phase
        self.rng = rng
        self.waiting = 0
        self.offered = 0
        self.backlog = 0

    def tick(self):
        if self.rng is not None:
            offer = self.rng.random() < self.rate
        else:
            self.credit += self.rate
            offer = self.credit >= 1.0 - 1e-9
            if offer:
                self.credit -= 1.0
        if offer:
            self.waiting += 1
            self.offered += 1
        self.backlog = max(self.backlog, self.waiting)


class Port:
    def __init__(self, banks, core):
        self.banks = banks
        self.core = core
        self.count = 0
        self.q_bank = None
        self.delivered = 0
        self.ready = True

    def load_q(self):
        if self.q_bank is None and self.count > 0:
            bank = next(self.banks, None)
            if bank is not None:
                self.q_bank = bank
                self.count -= 1


class Bank:
    def __init__(self):
        self.buffer = deque()
        self.last_grant = PORTS - 1
        self.reads = 0
        self.writes = 0
        self.idle = 0

    def arbitrate(self, requesters):
        """Grant one reading port, or write the oldest buffered word."""
        full = len(self.buffer) >= 3 and fault != "schedule"
        if self.buffer and (full or not requesters):
            self.buffer.popleft()
            self.writes += 1
            return None
        if requesters:
            for offset in range(1, PORTS + 1):
                port = (self.last_grant + offset) % PORTS
                if port in requesters:
                    self.last_grant = port
                    self.reads += 1
                    return port
        self.idle += 1
        return None


class FillStream:
    """One line every two cycles, to the ports in turn, beat 0 then beat 1."""

    def __init__(self, rotate=0):
        self.rotate = rotate
        self.line = 0
        self.ring_index = [0] * PORTS

    def beat(self, cycle):
        if cycle % 2 == 0:
            port = (cycle // 2) % PORTS
            self.port = port
            self.slot = port * RING_SLOTS + self.ring_index[port]
            self.ring_index[port] = (self.ring_index[port] + 1) % RING_SLOTS
            self.line += 1
            words = range(0, 4)
        else:
            words = range(4, 8)
        return [(bank_of(word, self.slot, self.rotate), self.slot, self.line) for word in words]


class BankSchedule:
    """Cycle model of the ports' Q stage, the bank arbiters and write buffers."""

    def __init__(self, ports, fills=None):
        self.ports = ports
        self.fills = fills
        self.banks = [Bank() for _ in range(BANKS)]
        self.fill_register = []
        self.cycle = 0
        self.deepest = 0
        self.conflicts = 0

    def step(self):
        for port in self.ports:
            port.core.tick()
            if port.core.waiting and port.ready:
                port.core.waiting -= 1
                port.count += 1

        requests = [set() for _ in range(BANKS)]
        for index, port in enumerate(self.ports):
            if port.q_bank is not None:
                requests[port.q_bank].add(index)
        granted = set()
        for bank_index, bank in enumerate(self.banks):
            winner = bank.arbitrate(requests[bank_index])
            if winner is not None:
                granted.add(winner)
            self.conflicts += len(requests[bank_index]) - (winner is not None)

        for index, port in enumerate(self.ports):
            if index in granted:
                port.q_bank = None
                port.delivered += 1
            port.load_q()
            port.ready = port.count < REQUEST_LIMIT

        # beat words reach the write buffers one edge after the fill register
        for bank_index, slot, line in self.fill_register:
            self.banks[bank_index].buffer.append((slot, line))
        for bank in self.banks:
            if len(bank.buffer) > WRITE_BUFFER_WORDS:
                raise AssertionError("write buffer overflow at cycle %d" % self.cycle)
            self.deepest = max(self.deepest, len(bank.buffer))
        self.fill_register = self.fills.beat(self.cycle) if self.fills else []
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


class Window:
    def __init__(self, delivered, offered):
        self.delivered = delivered
        self.offered = offered
        self.total = sum(delivered)
        self.offered_total = sum(offered)


def measure(schedule, warmup, windows):
    """Elements per cycle that each port delivered and was offered, window by window."""
    schedule.run(warmup)
    results = []
    for _ in range(windows):
        delivered = [port.delivered for port in schedule.ports]
        offered = [port.core.offered for port in schedule.ports]
        schedule.run(WINDOW_CYCLES)
        results.append(Window(
            [(port.delivered - start) / WINDOW_CYCLES for port, start in zip(schedule.ports, delivered)],
            [(port.core.offered - start) / WINDOW_CYCLES for port, start in zip(schedule.ports, offered)]))
    return results


# WORKLOADS

def long_count(rate, warmup, windows):
    return int(rate * (warmup + windows * WINDOW_CYCLES)) + 64


def workload_with_fills(rng, offers, warmup=512, windows=4):
    ports = []
    for port in range(PORTS):
        base = 0x10_0000_0000 + port * 0x10_0000 + rng.randrange(8) * 8
        count = long_count(1.0, warmup, windows)
        core = Core(0.5, phase=offers[port], rng=None) if offers != "random" else \
            Core(0.5, rng=random.Random(rng.randrange(1 << 30)))
        ports.append(Port(port_banks(port, base, 8, count, rng.randrange(RING_SLOTS)), core))
    schedule = BankSchedule(ports, FillStream())
    rates = measure(schedule, warmup, windows)
    return schedule, rates


def workload_without_fills(rng, stride, warmup=512, windows=4):
    ports = []
    for port in range(PORTS):
        base = 0x20_0000_0000 + port * 0x40_0000 + rng.randrange(8) * 8
        count = long_count(1.0, warmup, windows)
        ports.append(Port(port_banks(port, base, stride, count, rng.randrange(RING_SLOTS)),
                          Core(1.0)))
    schedule = BankSchedule(ports)
    rates = measure(schedule, warmup, windows)
    return schedule, rates


def report_schedule(seeds):
    print("Bank schedule over windows of %d cycles after 512 cycles of warm-up, %d start seeds."
          % (WINDOW_CYCLES, len(seeds)))
    print("Rates are elements per cycle in the lowest window. A backlog is the most requests")
    print("that one core held because its port had four waiting.")
    print()
    print("(a) eight unit-stride ports offering 0.5 each, one fill every two cycles")
    print("    %-18s %9s %9s %8s" % ("offers", "offered", "delivered", "backlog"))
    lowest = None
    deepest = 0
    for offer_name in ("in phase", "alternate phase", "random"):
        delivered = []
        offered = []
        backlog = 0
        for seed in seeds:
            rng = random.Random(seed)
            if offer_name == "in phase":
                offers = [0.0] * PORTS
            elif offer_name == "alternate phase":
                offers = [0.5 * (port % 2) for port in range(PORTS)]
            else:
                offers = "random"
            schedule, windows = workload_with_fills(rng, offers)
            worst = min(windows, key=lambda window: window.total - window.offered_total)
            delivered.append(worst.total)
            offered.append(worst.offered_total)
            backlog = max(backlog, max(port.core.backlog for port in schedule.ports))
            deepest = max(deepest, schedule.deepest)
        index = min(range(len(seeds)), key=lambda i: delivered[i] - offered[i])
        print("    %-18s %9.4f %9.4f %8d" % (offer_name, offered[index], delivered[index], backlog))
        if offer_name != "random":
            lowest = delivered[index] if lowest is None else min(lowest, delivered[index])
    print("    deepest write buffer %d words of %d" % (deepest, WRITE_BUFFER_WORDS))
    print()
    print("(b) eight ports offering 1.0 each, no fills, misaligned starts")
    slowest_port = None
    for stride in (8, 64):
        slowest = []
        totals = []
        for seed in seeds:
            schedule, windows = workload_without_fills(random.Random(seed), stride)
            slowest.append(min(min(window.delivered) for window in windows))
            totals.append(min(window.total for window in windows))
        print("    stride %2d bytes: slowest port %.4f, all ports %.4f"
              % (stride, min(slowest), min(totals)))
        slowest_port = min(slowest) if slowest_port is None else min(slowest_port, min(slowest))
    print()
    print("stream_elements_per_cycle %.4f (steady offers, target 4.0)" % lowest)
    print("port_elements_per_cycle %.4f (target 1.0)" % slowest_port)
    print("deepest_write_buffer %d" % deepest)


# SELF-TEST

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, got, expected):
        if got == expected:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))


def selftest():
    test = SelfTest()

    # element addresses
    test.check("unit stride addresses", element_addresses(0x1000, 8, 3), [0x1000, 0x1008, 0x1010])
    test.check("negative stride wraps", element_addresses(0x8, -16, 2), [0x8, (1 << 40) - 8])

    # line records
    records = [r.as_tuple() for r in line_records(0x1038, 8, 10)]
    test.check("unit stride records", records,
               [(0x40, 7, 0, 1, 0, 0), (0x41, 0, 7, 1, 0, 0), (0x42, 0, 0, 1, 0, 1)])
    records = [r.as_tuple() for r in line_records(0, 24, 6)]
    test.check("24-byte stride records", records, [(0, 0, 2, 3, 0, 0), (1, 1, 2, 3, 0, 1)])
    records = [r.as_tuple() for r in line_records(0x50, -8, 4)]
    test.check("negative unit stride records", records, [(1, 2, 2, 7, 0, 0), (0, 7, 0, 7, 0, 1)])
    records = [r.as_tuple() for r in line_records(0x48, 64, 3)]
    test.check("64-byte stride records", records,
               [(1, 1, 0, 0, 1, 0), (2, 1, 0, 0, 1, 0), (3, 1, 0, 0, 1, 1)])
    records = [r.as_tuple() for r in line_records(0x1000, -4096, 2)]
    test.check("negative 4 KB stride records", records, [(0x40, 0, 0, 0, 1, 0), (0, 0, 0, 0, 1, 1)])
    rng = random.Random(1)
    round_trip = True
    for _ in range(300):
        stride = rng.choice([8, 16, 24, 40, 56, -8, -24, -56, 64, 72, -64, 4096, -520]) \
            * rng.choice([1, 1, 1, 3])
        base = rng.randrange(1 << 37) * 8
        count = rng.randrange(1, 40)
        records = list(line_records(base, stride, count))
        if record_addresses(records) != element_addresses(base, stride, count):
            round_trip = False
        if sum(r.ends for r in records) != 1 or not records[-1].ends:
            round_trip = False
    test.check("records give back every element", round_trip, True)

    # set index
    test.check("set of line 0x41", set_index(0x41), 33)
    test.check("set of line 0x7c0", set_index(0x7C0), 0 ^ bit_reverse(0x1F, 6))
    per_set = [0] * SETS
    for stream in range(8):
        for line in range(32):
            per_set[set_index(0x4_0000 + stream * 64 + line)] += 1
    test.check("eight streams on 4 KB strides spread four lines a set", set(per_set), {4})
    sets = {set_index(0x10_0000 + stream * 4096) for stream in range(8)}
    test.check("eight streams on one 256 KB stride share a set", len(sets), 1)

    # allocation
    test.check("empty ring takes the last way", allocate_way(0b0100, True), 2)
    test.check("look-ahead leaves the last way", allocate_way(0b0100, False), None)
    test.check("look-ahead takes the lowest of two", allocate_way(0b0110, False), 1)
    test.check("full set", allocate_way(0, True), None)

    # bank mapping
    test.check("bank without rotation", bank_of(3, 37, 0), 4)
    test.check("bank with rotation", bank_of(3, 37, 1), 1)
    banks = list(port_banks(5, 0x28, 8, 40, ring_start=30))
    test.check("unit stride steps one bank an element",
               {(b - a) % BANKS for a, b in zip(banks, banks[1:])}, {1})
    banks = list(port_banks(2, 0x18, 64, 70, ring_start=29))
    test.check("64-byte stride steps one bank an element",
               {(b - a) % BANKS for a, b in zip(banks, banks[1:])}, {1})
    beats_distinct = all(len({bank_of(w, s, r) for w in beat}) == 4
                         for s in range(256) for r in (0, 1) for beat in (range(4), range(4, 8)))
    test.check("each beat goes to four banks", beats_distinct, True)

    # bank schedule
    ports = [Port(port_banks(0, 0, 8, 200), Core(1.0))]
    schedule = BankSchedule(ports)
    schedule.run(100)
    test.check("one port takes an element a cycle", ports[0].delivered, 99)
    ports = [Port(port_banks(0, 0, 8, 300), Core(1.0)), Port(port_banks(1, 0x38, 8, 300), Core(1.0))]
    schedule = BankSchedule(ports)
    schedule.run(200)
    test.check("two ports on one bank meet once", schedule.conflicts, 1)
    test.check("and then both run at full rate", [p.delivered for p in ports], [199, 198])
    bank = Bank()
    bank.buffer.extend([(0, 0)] * 3)
    test.check("three buffered words take the bank", (bank.arbitrate({1}), len(bank.buffer)), (None, 2))
    test.check("two buffered words leave it to the read", (bank.arbitrate({1}), len(bank.buffer)), (1, 2))
    schedule, _ = workload_with_fills(random.Random(3), [0.0] * PORTS, warmup=64, windows=1)
    test.check("the sustained workload keeps up", max(p.core.backlog for p in schedule.ports) <= 2, True)
    test.check("write buffers stay within four words", schedule.deepest <= WRITE_BUFFER_WORDS, True)
    test.check("every bank busy under the sustained workload",
               sum(bank.idle for bank in schedule.banks) * 100 < schedule.cycle * BANKS, True)

    print("%d passed, %d failed" % (test.passed, test.failed))
    return test.failed == 0


def main():
    global fault
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the model on small cases")
    parser.add_argument("--schedule", action="store_true", help="sustained rates of the bank schedule")
    parser.add_argument("--seeds", type=int, default=4, help="start offsets tried per workload")
    parser.add_argument("--fault", choices=FAULTS, help="break one rule on purpose")
    args = parser.parse_args()
    fault = args.fault
    if not (args.selftest or args.schedule):
        parser.error("give --selftest or --schedule")
    ok = True
    if args.selftest:
        try:
            ok = selftest()
        except AssertionError as error:
            print("FAIL %s" % error)
            print("0 passed, 1 failed")
            ok = False
    if args.schedule and ok:
        report_schedule(range(1, args.seeds + 1))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
