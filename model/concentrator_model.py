"""Concentrator reference model"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "concentrator_pkg.sv"

STREAMS = 8
PARTITIONS = 4
TAGS = 512
BLOCKS = 128
FRAME_BITS = 320
HEADER_BITS = 16
RECORDS_2S = 16
RECORDS_PS = 14
MERGE_DEPTH = 16
LOST_RUN = 8

# Link words. With no frame to send the link presents the idle code with
# link_strobe low, and 0 while its reset is asserted.
WORD_BITS = 20
FRAME_WORDS = FRAME_BITS // WORD_BITS
IDLE_CODE = 0xA5A5A

# Core cycles from a grid crossing's clk_fe edge
SLOT_CYCLE = 5
READY_CYCLE = 28

# clk_link edges from the clk_fe edge that samples a grid crossing to word 0
# (31.5 core cycles), and from the frame_ready sample to word 0
WORD_ZERO_EDGES = 21
SAMPLE_EDGES = 2

# Crossings after a grid crossing that a frame's processing and transmission span
TRANSMIT_SPAN = 19
RESET_MARGIN = 2

IDLE, SEEK, LOCKED, LOST = "idle", "seek", "locked", "lost"

RESYNC = 0xA1
HEADER = 0xA2
IDLE_BYTE = 0xA0

WINDOW_RESET = 0x78
ENABLE_RESET = 0xFF
MODULE_RESET = 0
TIMEOUT_RESET = 8

PIN_FE, PIN_CORE, PIN_LINK = 0, 1, 2
PIN_NAMES = ("rst_fe_n", "rst_core_n", "rst_link_n")

# Edges from a reset pin change to the first edge that acts on it. The core is also run
# one edge early and one edge late, and every frame that any of the three runs gives is
# listed, so that a frame near an rst_core_n edge is never missing from the list.
FE_DELAY = 3
CORE_DELAY = 3
CORE_DELAYS = (2, 3, 4)


class ModelAmbiguity(Exception):
    pass


def read_list_depth(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LIST_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"LIST_DEPTH not found in {path}")
    depth = int(match.group(1))
    if not 10 <= depth <= 16:
        raise ValueError(f"LIST_DEPTH {depth} outside 10 to 16")
    return depth


# Stream words

def parity_ok(word):
    return bin(word).count("1") % 2 == 0


def word_tag(word):
    return (word >> 48) & 0x1FF


def word_reserved(word):
    return (word >> 57) & 0x3F


def is_good(word):
    return parity_ok(word) and word_reserved(word) == 0


def word_stubs(word):
    return [(word >> (16 * position)) & 0xFFFF for position in range(3)]


def make_word(tag, stubs, reserved=0):
    word = (reserved & 0x3F) << 57 | (tag & 0x1FF) << 48
    for position, stub in enumerate(stubs):
        word |= (stub & 0xFFFF) << (16 * position)
    if not parity_ok(word):
        word |= 1 << 63
    return word


def make_stub(strip, bend, z=0, valid=1):
    return (valid & 1) << 15 | (z & 7) << 12 | (bend & 15) << 8 | (strip & 0xFF)


def signed4(value):
    return value - 16 if value & 8 else value


def stub_fields(stub):
    return {
        "valid": stub >> 15 & 1,
        "z": stub >> 12 & 7,
        "bend": signed4(stub >> 8 & 15),
        "strip": stub & 0xFF,
    }


# Stimulus file

class Stimulus:
    def __init__(self, commands, controls, words):
        if not len(commands) == len(controls) == len(words):
            raise ValueError("stimulus lists differ in length")
        self.commands = list(commands)
        self.controls = list(controls)
        self.words = [list(row) for row in words]

    def __len__(self):
        return len(self.commands)

    def held(self, crossing):
        index = min(crossing, len(self) - 1)
        return self.commands[index], self.controls[index], self.words[index]

    def text(self):
        lines = [f"{len(self):x}"]
        for command, control, row in zip(self.commands, self.controls, self.words):
            fields = [f"{command:02x}", f"{control:02x}"] + [f"{word:016x}" for word in row]
            lines.append(" ".join(fields))
        return "\n".join(lines) + "\n"

    @classmethod
    def parse(cls, text):
        tokens = [int(token, 16) for token in text.split()]
        count = tokens[0]
        if len(tokens) != 1 + 10 * count:
            raise ValueError(f"stimulus holds {len(tokens)} tokens, expected {1 + 10 * count}")
        commands, controls, words = [], [], []
        for index in range(count):
            row = tokens[1 + 10 * index:11 + 10 * index]
            commands.append(row[0])
            controls.append(row[1])
            words.append(row[2:])
        return cls(commands, controls, words)


# Reset pins

class ResetPins:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.changes = []
        for crossing, control in enumerate(stimulus.controls):
            phase = control >> 4 & 3
            if phase > 2:
                raise ValueError(f"crossing {crossing}: CTRL phase {phase}")
            self.changes.append(3 * crossing + phase + 0.25)

    def level(self, pin, crossing):
        if crossing < 0:
            return 0
        _, control, _ = self.stimulus.held(crossing)
        return control >> pin & 1

    def fe_in_reset(self, edge):
        # Delay the pin by the two synchronizer stages and the register behind them
        source = edge - FE_DELAY
        return self.level(PIN_FE, source) == 0

    def core_level(self, cycle):
        index = min((cycle - 1) // 3, len(self.changes) - 1)
        if index >= 0 and self.changes[index] >= cycle:
            index -= 1
        if index < 0:
            return 0
        return self.level(PIN_CORE, index)

    def core_in_reset(self, cycle, delay):
        return self.core_level(cycle - (delay - 1)) == 0

    def pulses(self, pin, crossings):
        found = []
        start = -1
        previous = 0
        for crossing in range(crossings):
            level = self.level(pin, crossing)
            if previous == 1 and level == 0:
                start = crossing
            if previous == 0 and level == 1:
                found.append((start, crossing))
            previous = level
        if previous == 0:
            found.append((start, crossings + 8))
        return found


# Configuration and fast commands

class Configuration:
    def __init__(self):
        self.reset()

    def reset(self):
        self.written = self.defaults()
        self.working = self.defaults()

    @staticmethod
    def defaults():
        return {
            "window": [WINDOW_RESET] * STREAMS,
            "enable": ENABLE_RESET,
            "module": MODULE_RESET,
            "timeout": TIMEOUT_RESET,
        }

    def write(self, address, value):
        if address < STREAMS:
            self.written["window"][address] = value
        elif address == 8:
            self.written["enable"] = value
        elif address == 9:
            self.written["module"] = value & 1
        elif address == 10:
            self.written["timeout"] = value

    def load(self):
        self.working = {
            "window": list(self.written["window"]),
            "enable": self.written["enable"],
            "module": self.written["module"],
            "timeout": self.written["timeout"],
        }

    def snapshot(self):
        return (tuple(self.working["window"]), self.working["enable"],
                self.working["module"], self.working["timeout"])


class Decoder:
    def __init__(self, configuration):
        self.configuration = configuration
        self.reset()

    def reset(self):
        self.position = None
        self.address = 0
        self.high = 0

    def take(self, byte):
        if self.position is not None:
            if byte >> 4 == 0x5:
                nibble = byte & 15
                if self.position == 0:
                    self.address = nibble
                    self.position = 1
                elif self.position == 1:
                    self.high = nibble
                    self.position = 2
                else:
                    self.configuration.write(self.address, self.high << 4 | nibble)
                    self.position = None
                return None

            # End the packet and take the byte as it stands
            self.position = None

        if byte == RESYNC:
            return "resync"
        if byte == HEADER:
            self.position = 0
        return None


# Receiver and its two SRAMs

class StoredWord:
    def __init__(self, period, position, stubs, error, crossing):
        self.period = period
        self.position = position
        self.stubs = stubs
        self.error = error
        self.crossing = crossing


class Receiver:
    def __init__(self, stream):
        self.stream = stream
        self.memory = {}
        self.period = 0
        self.reset()

    def reset(self):
        self.state = IDLE
        self.last_good = None
        self.resync_crossing = None
        self.clear_lock()

    def clear_lock(self):
        self.position = None
        self.first_tag = None
        self.bad_run = 0
        self.done_position = None
        self.completed = False
        self.block_start = {}

    def resync(self, crossing):
        self.state = SEEK
        self.resync_crossing = crossing
        self.clear_lock()

    @property
    def done_valid(self):
        return self.state == LOCKED and self.done_position is not None

    @property
    def done_block(self):
        return self.done_position % BLOCKS

    def expected_tag(self, crossing):
        if self.last_good is None:
            return None
        tag, seen = self.last_good
        return (tag + crossing - seen) % TAGS

    def sample(self, word, crossing, notes):
        self.completed = False
        if word is None:
            self.last_good = None
            return

        good = is_good(word)
        tag = word_tag(word)
        expected = self.expected_tag(crossing)

        if self.state == SEEK:
            if good and tag < 8:
                late = crossing >= self.resync_crossing + 8
                if expected is None and not late:
                    notes.append(f"stream {self.stream} crossing {crossing}: seek with no tracked tag")
                if late or expected is None or tag != expected:
                    self.lock(word, crossing)
        elif self.state == LOCKED:
            self.write_locked(word, good, tag, crossing)

        if good:
            self.last_good = (tag, crossing)

    def lock(self, word, crossing):
        self.state = LOCKED
        self.period += 1
        self.position = word_tag(word)
        self.first_tag = self.position
        self.bad_run = 0
        self.store(word_stubs(word), False, crossing)

    def write_locked(self, word, good, tag, crossing):
        address = self.position % TAGS
        if good and tag == address:
            self.bad_run = 0
            self.store(word_stubs(word), False, crossing)
            return

        self.bad_run += 1
        if self.bad_run == LOST_RUN:
            self.state = LOST
            return
        self.store([0, 0, 0], True, crossing)

    def store(self, stubs, error, crossing):
        position = self.position
        self.memory[position % TAGS] = StoredWord(self.period, position, stubs, error, crossing)
        self.block_start.setdefault(position >> 3, crossing)
        self.position += 1
        if position % 8 == 7:
            self.done_position = position >> 3
            self.completed = True

    def read_block(self, block):
        # Map the seven-bit block onto this lock period's own block count
        if self.done_block == block:
            unwrapped = self.done_position
        elif (self.done_block - 1) % BLOCKS == block:
            unwrapped = self.done_position - 1
        else:
            raise AssertionError(f"stream {self.stream}: block {block} not in reach")
        if unwrapped < 0:
            raise AssertionError(f"stream {self.stream}: block {block} before the lock")

        epoch = block >> 6
        crossings = []
        for crossing in range(8):
            position = 8 * unwrapped + crossing
            if unwrapped == 0 and crossing < self.first_tag:
                crossings.append(([0, 0, 0], "error"))
                continue
            entry = self.memory.get(position % TAGS)
            if entry is None or entry.period != self.period or entry.position != position:
                raise AssertionError(f"stream {self.stream}: slot {position % TAGS} read before it was written")
            if (entry.position >> 9) & 1 != epoch:
                crossings.append(([0, 0, 0], "check"))
            elif entry.error:
                crossings.append(([0, 0, 0], "error"))
            else:
                crossings.append((entry.stubs, None))
        start = self.block_start.get(unwrapped)
        return crossings, start


# Scheduler

class Scheduler:
    def __init__(self):
        self.clear()

    def clear(self):
        self.started = False
        self.grid = None
        self.candidates = []
        self.first_completion = None
        self.dropped = False

    def start(self, configuration):
        self.started = True
        enable = configuration.working["enable"]
        self.candidates = [stream for stream in range(STREAMS) if enable >> stream & 1]
        self.timeout = configuration.working["timeout"]

    @staticmethod
    def same_block(receivers, streams):
        if not streams or not all(receivers[stream].done_valid for stream in streams):
            return None
        blocks = {receivers[stream].done_block for stream in streams}
        return blocks.pop() if len(blocks) == 1 else None

    @staticmethod
    def in_step(block, other):
        return (block - other + 1) % BLOCKS <= 2

    @classmethod
    def kept(cls, receivers, candidates):
        """Candidates kept at the skew timeout: those reporting a block in step
        with that of the lowest-numbered reporting candidate, or, when they
        are more, those reporting a block out of step with it."""
        reporting = [stream for stream in candidates if receivers[stream].done_valid]
        if not reporting:
            return []
        reference = receivers[reporting[0]].done_block
        group_in = [stream for stream in reporting
                    if cls.in_step(receivers[stream].done_block, reference)]
        group_out = [stream for stream in reporting if stream not in group_in]
        return group_out if len(group_out) > len(group_in) else group_in

    def sample(self, crossing, receivers, configuration, notes):
        if not self.started:
            self.start(configuration)
        if self.grid is not None:
            return

        events = [stream for stream in self.candidates if receivers[stream].completed]
        if events and self.first_completion is None:
            self.first_completion = crossing

        block = self.same_block(receivers, self.candidates)
        if events and block is not None:
            self.grid = (crossing, block)
            return

        # After the timeout, drop each candidate that stops reporting a block,
        # in time for the next crossing's completions
        if self.dropped:
            self.candidates = [stream for stream in self.candidates if receivers[stream].done_valid]
            return

        # Drop the late candidates once the timeout has run out
        if self.first_completion is None:
            return
        if crossing < self.first_completion + self.timeout:
            return
        self.dropped = True
        self.candidates = self.kept(receivers, self.candidates)
        remaining = [stream for stream in self.candidates if receivers[stream].completed]
        if remaining and self.same_block(receivers, self.candidates) is not None:
            notes.append(f"crossing {crossing}: timeout drop and a completion in one crossing")

    def slot_block(self, crossing):
        if self.grid is None:
            return None
        grid_crossing, block = self.grid
        offset = crossing - grid_crossing
        if offset < 0 or offset % 8:
            return None
        return (block + offset // 8) % BLOCKS


# Frame building

def rank_key(entry):
    return (abs(entry["bend"]), entry["crossing"], entry["stream"], entry["position"])


def window_passes(window, bend):
    upper = signed4(window >> 4 & 15)
    lower = signed4(window & 15)
    return lower <= bend <= upper


def record_bits(entry, module_type):
    record = entry["stream"] << 15 | entry["crossing"] << 12 | entry["strip"] << 4 | (entry["bend"] & 15)
    if module_type:
        record = record << 3 | entry["z"]
    return record


def pack_frame(block, records, truncated, module_type, missing, error, check):
    header = ((block & 63) << 10 | len(records) << 5 | int(truncated) << 4
              | module_type << 3 | int(missing) << 2 | int(error) << 1 | int(check))
    width = 21 if module_type else 18
    frame = header << (FRAME_BITS - HEADER_BITS)
    position = FRAME_BITS - HEADER_BITS
    for record in records:
        position -= width
        frame |= record << position
    return frame


def build_frame(block, mask, receivers, configuration, list_depth):
    working = configuration.working
    module_type = working["module"]
    capacity = RECORDS_PS if module_type else RECORDS_2S
    error = False
    check = False
    starts = []
    passing = [[] for _ in range(PARTITIONS)]

    # Read, check and window every stream in the mask
    for stream in mask:
        crossings, start = receivers[stream].read_block(block)
        if start is not None:
            starts.append(start)
        window = working["window"][stream]
        for crossing, (stubs, flag) in enumerate(crossings):
            error |= flag == "error"
            check |= flag == "check"
            for position, stub in enumerate(stubs):
                fields = stub_fields(stub)
                if not fields["valid"] or not window_passes(window, fields["bend"]):
                    continue
                fields.update(crossing=crossing, stream=stream, position=position)
                passing[stream // 2].append(fields)

    # Rank inside each partition, then merge the four lists
    lists = [sorted(entries, key=rank_key)[:list_depth] for entries in passing]
    merged = sorted((entry for entries in lists for entry in entries), key=rank_key)[:MERGE_DEPTH]
    kept = merged[:capacity]
    total = sum(len(entries) for entries in passing)
    truncated = total > len(kept)

    enabled = [stream for stream in range(STREAMS) if working["enable"] >> stream & 1]
    missing = any(stream not in mask for stream in enabled)
    records = [record_bits(entry, module_type) for entry in kept]
    frame = pack_frame(block, records, truncated, module_type, missing, error, check)

    details = {
        "block": block,
        "mask": list(mask),
        "passing": [len(entries) for entries in passing],
        "lists": [len(entries) for entries in lists],
        "merged": len(merged),
        "records": len(kept),
        "truncated": truncated,
        "module": module_type,
        "missing": missing,
        "error": error,
        "check": check,
        "kept": kept,
        "passed": sorted((entry for entries in passing for entry in entries), key=rank_key),
    }
    return frame, (min(starts) if starts else None), details


class Frame:
    def __init__(self, reference, frame, block_start, details, configuration):
        self.reference = reference
        self.frame = frame
        self.block_start = block_start if block_start is not None else reference - 7
        self.details = details
        self.configuration = configuration
        self.optional = False
        self.stopped = False

    @property
    def flags(self):
        return int(self.optional) | int(self.stopped) << 1

    @property
    def slot_cycle(self):
        return 3 * self.reference + SLOT_CYCLE

    @property
    def ready_cycle(self):
        return 3 * self.reference + READY_CYCLE


# Whole design, one reset timing

def simulate(stimulus, list_depth, core_delay=CORE_DELAY, extra=10):
    pins = ResetPins(stimulus)
    total = len(stimulus) + extra
    fe_starts = [edge for edge in range(1, total + 1)
                 if pins.fe_in_reset(edge) and not pins.fe_in_reset(edge - 1)]
    configuration = Configuration()
    decoder = Decoder(configuration)
    receivers = [Receiver(stream) for stream in range(STREAMS)]
    scheduler = Scheduler()
    notes = []
    pending = {}
    in_flight = []
    frames = {}
    events = []

    def drop_in_flight(cycle, reason):
        for frame in list(in_flight):
            if frame.slot_cycle <= cycle <= frame.ready_cycle:
                in_flight.remove(frame)
                events.append((frame.reference, reason))

    for crossing in range(total):
        command, _, words = stimulus.held(crossing)
        edge = crossing + 1
        resync_crossing = None

        # Clock the fe domain at the edge that writes this crossing's words
        if pins.fe_in_reset(edge):
            for receiver in receivers:
                receiver.reset()
            decoder.reset()
            configuration.reset()
            pending.pop(edge, None)
            for frame in in_flight:
                changed = frame.configuration != configuration.snapshot()
                if changed and frame.slot_cycle <= 3 * edge <= frame.ready_cycle:
                    notes.append(f"frame {frame.reference}: rst_fe_n changes its configuration in flight")
        else:
            resync_crossing = pending.pop(edge, None)
            if resync_crossing is not None:
                for receiver in receivers:
                    receiver.resync(resync_crossing)
                configuration.load()

            captured = not pins.fe_in_reset(crossing)
            for stream, receiver in enumerate(receivers):
                receiver.sample(words[stream] if captured else None, crossing, notes)

            if captured:
                if decoder.take(command) == "resync":
                    pending[crossing + 2] = crossing

        # Clock the core domain: resync clear, count sample, slot
        for cycle in (3 * edge, 3 * edge + 1, 3 * edge + 2):
            if pins.core_in_reset(cycle, core_delay):
                scheduler.clear()
                drop_in_flight(cycle, "rst_core_n")
                continue

            if cycle == 3 * edge and resync_crossing is not None:
                scheduler.clear()
                drop_in_flight(cycle, "resync")
            elif cycle == 3 * edge + 1:
                scheduler.sample(crossing, receivers, configuration, notes)
            elif cycle == 3 * edge + 2:
                block = scheduler.slot_block(crossing)
                if block is None:
                    continue
                # A slot this close to an rst_fe_n assertion reads a mask that depends on the edge
                if any(start - 2 <= crossing <= start for start in fe_starts):
                    notes.append(f"slot {crossing}: mask sampled as rst_fe_n is asserted")
                mask = [stream for stream in scheduler.candidates
                        if receivers[stream].done_valid
                        and receivers[stream].done_block in (block, (block + 1) % BLOCKS)]
                frame, start, details = build_frame(block, mask, receivers, configuration, list_depth)
                entry = Frame(crossing, frame, start, details, configuration.snapshot())
                in_flight.append(entry)
                frames[crossing] = entry

        # Retire frames whose frame_ready has passed
        for frame in list(in_flight):
            if frame.ready_cycle < 3 * edge + 3:
                in_flight.remove(frame)

    for reference, _ in events:
        frames.pop(reference, None)
    return frames, notes, events


# Reset windows and timing variants

def reset_windows(stimulus):
    pins = ResetPins(stimulus)
    windows = []
    for pin in (PIN_FE, PIN_CORE):
        for start, release in pins.pulses(pin, len(stimulus)):
            windows.append((PIN_NAMES[pin], start - RESET_MARGIN, release + 2 + RESET_MARGIN))
    return windows


def link_reset_edges(stimulus):
    # Mark the clk_link edges, numbered from time 0, at which the serializer
    # is held in reset: the synchronizer acts on the pin's level at an edge
    # at each of the next two edges. Edge e lies at 1.5 e - 3 core cycles of
    # the model's time, where crossing n starts at 3 n. None marks the two
    # power-up edges before the reset has reached the outputs.
    pins = ResetPins(stimulus)
    levels = []
    row = -1
    for edge in range(2 * len(stimulus)):
        time = 1.5 * edge - 3
        while row + 1 < len(pins.changes) and pins.changes[row + 1] < time:
            row += 1
        levels.append(pins.level(PIN_LINK, row))
    held = [None, None]
    for edge in range(2, len(levels)):
        held.append(levels[edge - 1] == 0 or levels[edge - 2] == 0)
    return held


def frame_edges(reference):
    # Give the frame_ready sample edge and the last word's edge of a frame
    first = 2 * (reference + 1) + WORD_ZERO_EDGES
    return first - SAMPLE_EDGES, first + FRAME_WORDS - 1


def affected(frame, windows):
    first = frame.block_start
    last = frame.reference + TRANSMIT_SPAN
    return [name for name, low, high in windows if first <= high and last >= low]


def expected_frames(stimulus, list_depth=None):
    if list_depth is None:
        list_depth = read_list_depth()
    windows = reset_windows(stimulus)
    held = link_reset_edges(stimulus)
    runs = {delay: simulate(stimulus, list_depth, delay) for delay in CORE_DELAYS}
    notes = sorted({note for _, run_notes, _ in runs.values() for note in run_notes})

    references = sorted({reference for frames, _, _ in runs.values() for reference in frames})
    result = []
    for reference in references:
        if reference >= len(stimulus):
            continue
        versions = [frames.get(reference) for frames, _, _ in runs.values()]
        present = [version for version in versions if version is not None]
        contents = {version.frame for version in present}
        if len(contents) > 1:
            raise ModelAmbiguity(f"frame {reference}: content depends on rst_core_n timing")
        frame = runs[CORE_DELAY][0].get(reference, present[0])
        frame.optional = len(present) < len(versions) or bool(affected(frame, windows))
        if len(present) < len(versions) and not affected(frame, windows):
            raise ModelAmbiguity(f"frame {reference}: timing-dependent outside every reset window")

        # A link reset at any edge from the frame_ready sample to the last word stops the frame
        sample, last = frame_edges(reference)
        frame.stopped = any(held[edge] for edge in range(sample, min(last + 1, len(held))))
        result.append(frame)
    return result, notes


# Link words at the pins

def frame_words(frame_bits):
    mask = (1 << WORD_BITS) - 1
    return [frame_bits >> (FRAME_BITS - WORD_BITS * (index + 1)) & mask for index in range(FRAME_WORDS)]


def link_words(frames, stimulus):
    # Give the word and strobe after every clk_link edge, two edges a crossing
    # from time 0, or None where an optional frame decides
    held = link_reset_edges(stimulus)
    words = [(IDLE_CODE, 0)] * len(held)
    for frame in frames:
        sample, last = frame_edges(frame.reference)
        first = sample + SAMPLE_EDGES

        # Send the words up to the first edge in reset, if that comes after word 0
        end = min(last + 1, len(words))
        cut = next((edge for edge in range(sample, end) if held[edge]), end)
        for index, word in enumerate(frame_words(frame.frame)):
            if first <= first + index < cut:
                words[first + index] = None if frame.optional else (word, int(index == 0))

    # Clear the words while the serializer is in reset, which also cuts a frame
    for edge, state in enumerate(held):
        if state is None:
            words[edge] = None
        elif state:
            words[edge] = (0, 0)
    return words


def frames_text(frames):
    lines = [f"{len(frames):x}"]
    for frame in frames:
        lines.append(f"{frame.reference:x} {frame.flags:x} {frame.frame:080x}")
    return "\n".join(lines) + "\n"


def parse_frames(text):
    tokens = [int(token, 16) for token in text.split()]
    count = tokens[0]
    if len(tokens) != 1 + 3 * count:
        raise ValueError(f"frame file holds {len(tokens)} tokens, expected {1 + 3 * count}")
    return [tuple(tokens[1 + 3 * index:4 + 3 * index]) for index in range(count)]


def describe(frame_bits):
    header = frame_bits >> (FRAME_BITS - HEADER_BITS)
    return (f"block {header >> 10:2d} count {header >> 5 & 31:2d} trunc {header >> 4 & 1} "
            f"type {header >> 3 & 1} missing {header >> 2 & 1} error {header >> 1 & 1} check {header & 1}")


def main(arguments):
    if not arguments:
        print("usage: concentrator_model.py CASE.stim [CASE.frames]")
        return 2
    stimulus = Stimulus.parse(Path(arguments[0]).read_text())
    frames, notes = expected_frames(stimulus)
    for note in notes:
        print(f"note: {note}")
    if len(arguments) == 1:
        for frame in frames:
            flag = "stopped" if frame.stopped else "optional" if frame.optional else "exact"
            print(f"{frame.reference:5d} {flag:8s} {describe(frame.frame)}")
        return 0

    # Compare with a frame file
    listed = parse_frames(Path(arguments[1]).read_text())
    derived = [(frame.reference, frame.flags, frame.frame) for frame in frames]
    if listed != derived:
        print(f"FAIL: {arguments[1]} differs from the model ({len(listed)} listed, {len(derived)} derived)")
        return 1
    print(f"PASS: {arguments[1]} matches the model, {len(derived)} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
