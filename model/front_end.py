"""Front-end stream emulator"""

import random

from concentrator_model import (
    HEADER, IDLE_BYTE, PIN_CORE, PIN_FE, PIN_LINK, RESYNC, STREAMS, TAGS,
    Stimulus, make_stub, make_word, parity_ok,
)

PINS = {"fe": PIN_FE, "core": PIN_CORE, "link": PIN_LINK}


class FrontEnd:
    def __init__(self, stream, seed, start_tag, density=0.5):
        self.stream = stream
        self.seed = seed
        self.rng = random.Random(seed)
        self.starts = [(0, start_tag)]
        self.density = density
        self.plan = None
        self.faults = {}

    def resync(self, crossing, latency):
        if not 1 <= latency <= 8:
            raise ValueError(f"stream {self.stream}: resync latency {latency}")

        # Forget a restart that this resync overtakes
        self.starts = [start for start in self.starts if start[0] <= crossing]
        self.starts.append((crossing + latency, 0))

    def segment(self, crossing):
        index = 0
        for position, (start, _) in enumerate(self.starts):
            if start <= crossing:
                index = position
        return index

    def tag(self, crossing):
        start, tag = self.starts[self.segment(crossing)]
        return (tag + crossing - start) % TAGS

    def fault(self, crossing, kind, value=None):
        self.faults[crossing] = (kind, value)

    def fault_range(self, first, last, kind, value=None):
        for crossing in range(first, last + 1):
            self.fault(crossing, kind, value)

    def stubs(self, crossing, tag):
        drawn = []
        for _ in range(3):
            drawn.append((self.rng.random(), self.rng.randrange(256),
                          self.rng.randrange(16), self.rng.randrange(8)))

        wanted = self.plan(self.stream, self.segment(crossing), tag) if self.plan else None
        stubs = []
        for position, (chance, strip, bend, z) in enumerate(drawn):
            if wanted is None:
                valid = chance < self.density
            else:
                valid = wanted[position] is not None
                if isinstance(wanted[position], int) and not isinstance(wanted[position], bool):
                    bend = wanted[position] & 15
            stubs.append(make_stub(strip, bend, z, int(valid)))
        return stubs

    def word(self, crossing):
        tag = self.tag(crossing)
        word = make_word(tag, self.stubs(crossing, tag))
        if crossing not in self.faults:
            return word

        kind, value = self.faults[crossing]
        local = random.Random(self.seed * 100003 + crossing)
        if kind == "parity":
            return word ^ 1 << 63
        if kind == "reserved":
            bit = 57 + (value if value is not None else local.randrange(6))
            return word ^ 1 << bit ^ 1 << 63
        if kind == "tag":
            jumped = word & ~(0x1FF << 48) | ((tag + (value or 37)) % TAGS) << 48
            return jumped ^ 1 << 63 if not parity_ok(jumped) else jumped
        if kind == "stuck":
            return make_word(value, [0, 0, 0])
        if kind == "zero":
            return 0
        if kind == "garbage":
            garbage = local.getrandbits(64)
            return garbage if not parity_ok(garbage) else garbage ^ 1 << 63
        raise ValueError(f"unknown fault {kind}")

    def words(self, count):
        return [self.word(crossing) for crossing in range(count)]


class CaseBuilder:
    def __init__(self, name, crossings, seed, release=3, density=0.5, start_tags=None):
        self.name = name
        self.crossings = crossings
        self.rng = random.Random(seed)
        self.commands = [IDLE_BYTE] * crossings
        self.controls = [0x00] * release + [0x07] * (crossings - release)
        self.release = release
        self.resyncs = []
        self.latencies = [self.rng.randint(1, 8) for _ in range(STREAMS)]
        if start_tags is None:
            start_tags = [self.rng.randrange(64, 448) for _ in range(STREAMS)]
        self.fronts = [FrontEnd(stream, seed * 16 + stream, start_tags[stream], density)
                       for stream in range(STREAMS)]

    def command(self, crossing, byte):
        self.commands[crossing] = byte

    def resync(self, crossing, latencies=None):
        if latencies is not None:
            self.latencies = list(latencies)
        self.commands[crossing] = RESYNC
        self.resyncs.append((crossing, list(self.latencies)))
        for front, latency in zip(self.fronts, self.latencies):
            front.resync(crossing, latency)

    def packet(self, crossing, address, value):
        self.commands[crossing:crossing + 4] = [HEADER, 0x50 | address, 0x50 | value >> 4, 0x50 | value & 15]

    def pulse(self, pin, start, release, start_phase=0, release_phase=0):
        bit = PINS[pin]
        for crossing in range(start, release):
            self.controls[crossing] &= ~(1 << bit) & 0x07
        self.controls[start] = self.controls[start] & 0x07 | start_phase << 4
        self.controls[release] = self.controls[release] & 0x07 | release_phase << 4

    def grid_start(self, resync_crossing, latencies=None):
        latencies = latencies if latencies is not None else self.latencies
        return resync_crossing + max(latencies) + 7

    def build(self):
        if self.commands[-1] != IDLE_BYTE or self.controls[-1] & 0x07 != 0x07:
            raise ValueError(f"{self.name}: the last crossing must be idle with every reset high")
        columns = [front.words(self.crossings) for front in self.fronts]
        words = [[columns[stream][crossing] for stream in range(STREAMS)]
                 for crossing in range(self.crossings)]
        return Stimulus(self.commands, self.controls, words)
