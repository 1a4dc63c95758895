"""Testbench case generator

Writes tests/cases/NAME.stim and tests/cases/NAME.frames for every testbench run. The
case formats hold no comments, so this generator is the only record of how they were
made. Every case has a fixed seed, and a second run writes identical files.
"""

import argparse
import random
import sys
from pathlib import Path

from concentrator_model import (
    IDLE_CODE, ROOT, WORD_ZERO_EDGES, ModelAmbiguity, expected_frames, frame_words, frames_text, link_words,
    read_list_depth, signed4,
)
from front_end import CaseBuilder

CASES_DIR = ROOT / "tests" / "cases"


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def exact(frames):
    return [frame for frame in frames if not frame.optional and not frame.stopped]


def by_reference(frames):
    return {frame.reference: frame for frame in frames}


def old_tag_at_restart(stream, previous, current):
    # Find the old tag at the stream's restart crossing
    crossing = current[0] + current[1][stream]
    start = previous[0] + previous[1][stream]
    return (crossing - start) % 512


# 1. Sustained workload, then mixed traffic

FIRST_LATENCIES = [3, 8, 1, 6, 4, 7, 2, 5]
FIRST_LATE_TAGS = [1, 0, 3, 5, 0, 2, 7, 4]
WINDOW_NARROW = 0x3D
PASSING_BENDS = (-3, -2, -1, 0, 1, 2, 3)
FAILING_BENDS = (-8, -7, -6, -5, -4, 4, 5, 6, 7)

# Passing stubs per partition in each block of the narrow-window periods
COUNTS_2S = ([(count, 16 - count, 0, 0) for count in range(17)]
             + [(0, 0, count, 16 - count) for count in range(17)]
             + [(17, 0, 0, 0), (0, 20, 0, 0), (0, 0, 24, 0), (0, 0, 0, 30),
                (9, 8, 0, 0), (0, 0, 8, 9), (12, 12, 0, 0), (0, 0, 16, 16),
                (16, 16, 16, 16), (13, 15, 11, 16), (24, 24, 24, 24), (30, 2, 30, 2)])
COUNTS_PS = [(12, 0, 0, 0), (0, 13, 0, 0), (0, 0, 14, 0), (0, 0, 0, 15),
             (16, 0, 0, 0), (0, 16, 0, 0), (0, 0, 16, 0), (0, 0, 0, 16),
             (14, 2, 0, 0), (6, 6, 6, 6), (20, 20, 20, 20)]
TIED_BLOCKS = {42, 43, 44, 45}

# Batches of absolute bends per crossing, placed in one partition alone
BATCH_PATTERNS = [
    [[3] * 6, [2] * 6, [1, 1, 0, 0]],
    [[0] * 6, [1] * 6, [3, 3, 2, 2]],
    [[1] * 6, [1] * 6, [1, 1, 1, 1]],
    [[3] * 6, [3] * 6, [3, 1, 3, 1]],
    [[2, 2], [3, 3, 3], [1] * 6, [0, 2, 2, 3, 3]],
    [[3] * 6, [3] * 6, [0] * 6],
    [[2, 3], [1, 3], [0, 3], [1, 2], [0, 1], [2, 2], [3, 0], [1, 1]],
    [[1, 3, 1, 3, 1, 3], [1, 3, 1, 3, 1, 3], [2, 2, 0, 0]],
    [[1] * 6, [1] * 6, [1], [1, 1, 1]],
    [[0] * 6, [0, 0, 0, 0, 3, 3], [1] * 6],
    [[0, 0, 0, 0, 3, 3], [3] * 6, [1] * 6],
]

# Patterns that fit a PS frame, so that every z bit of the list shows
PS_PATTERNS = [
    [[3] * 6, [3] * 3, [2] * 5],
    [[3] * 6, [3] * 2, [1] * 6],
    [[3] * 4, [2] * 4, [1] * 6],
    [[3] * 6, [2] * 6, [0, 1]],
    [[0] * 6, [2] * 6, [3, 3]],
    [[2, 2, 2], [1] * 6, [3] * 5],
    [[3] * 6, [3] * 4, [0, 1, 0, 2]],
    [[3] * 6, [3] * 5, [0, 0, 1]],
    [[3] * 6, [3] * 6, [0, 1]],
    [[3] * 6, [3] * 6, [3], [0]],
]

# Lists of one absolute bend, so that crossing, stream and place decide
EQUAL_COUNTS = [(0, 0, 12, 12), (12, 12, 0, 0), (0, 0, 9, 14), (14, 9, 0, 0), (8, 8, 8, 8), (0, 0, 16, 16),
                (16, 0, 0, 0), (0, 16, 0, 0), (0, 0, 16, 0), (0, 0, 0, 16)]


def lock_late(case, resync, tags, kinds=("parity",)):
    # Spoil the first new words so that each stream locks at its tag. A tag
    # fault jumps out of block 0, or the receiver would lock on it.
    for stream, tag in enumerate(tags):
        start = resync + case.latencies[stream]
        for offset in range(tag):
            kind = kinds[(stream + offset) % len(kinds)]
            value = {"reserved": offset % 6, "tag": 40 + offset}.get(kind)
            case.fronts[stream].fault(start + offset, kind, value)


def signed_bend(layout, magnitude):
    return -magnitude if magnitude and layout.random() < 0.5 else magnitude


def narrow_blocks(layout, counts_list, tied=()):
    blocks = {}
    for block, counts in enumerate(counts_list, start=1):
        bends = (-1, 0, 1) if block - 1 in tied else PASSING_BENDS
        words = {}
        for partition, count in enumerate(counts):
            places = layout.sample([(side, crossing, position) for side in range(2)
                                    for crossing in range(8) for position in range(3)], count)
            for side, crossing, position in places:
                words.setdefault((2 * partition + side, crossing), {})[position] = layout.choice(bends)
        blocks[block] = words
    return blocks


def pattern_words(layout, partition, pattern):
    words = {}
    for crossing, magnitudes in enumerate(pattern):
        places = layout.sample([(side, position) for side in range(2) for position in range(3)], len(magnitudes))
        for (side, position), magnitude in zip(places, magnitudes):
            words.setdefault((2 * partition + side, crossing), {})[position] = signed_bend(layout, magnitude)
    return words


def batch_blocks(layout, patterns, equal_counts=()):
    blocks = {}

    # Place each pattern in every partition, the others empty
    for pattern in patterns:
        for partition in range(4):
            blocks[len(blocks) + 1] = pattern_words(layout, partition, pattern)

    # Give whole blocks one odd absolute bend
    for counts in equal_counts:
        for magnitude in (1, 3):
            words = {}
            for partition, count in enumerate(counts):
                places = layout.sample([(side, crossing, position) for side in range(2)
                                        for crossing in range(8) for position in range(3)], count)
                for side, crossing, position in places:
                    words.setdefault((2 * partition + side, crossing), {})[position] = signed_bend(layout, magnitude)
            blocks[len(blocks) + 1] = words
    return blocks


def workload(depth):
    case = CaseBuilder("workload", 3600, seed=101, density=1.0)
    layout = random.Random(102)
    narrow = {}

    # Keep every stub valid, so that the offered rate stays at 24 per crossing
    def plan(stream, segment, tag):
        if segment in narrow:
            chosen = narrow[segment].get(tag >> 3, {}).get((stream, tag & 7), {})
            return [chosen.get(position, FAILING_BENDS[(stream + tag + position) % len(FAILING_BENDS)])
                    for position in range(3)]
        # Fill block 0 with bend 0, so that an old word read from a skipped slot ranks first
        if segment and tag < 8:
            return [0, 0, 0]
        return None

    for front in case.fronts:
        front.plan = plan

    # Sustained period over three tag wraps, some streams locking late
    case.resync(10, FIRST_LATENCIES)
    lock_late(case, 10, FIRST_LATE_TAGS)

    # Resync at the wrap with the same latencies: every stream locks at r+8
    wrap = 10 + 3 * 512
    case.resync(wrap, FIRST_LATENCIES)

    # Every stream locks on tag 7, then at mixed tags, over old good words
    resync = wrap + 40
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    lock_late(case, resync, [7] * 8, ("parity", "reserved"))
    resync += 40
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    lock_late(case, resync, [4, 7, 6, 1, 2, 5, 3, 7], ("reserved", "parity", "tag"))

    # Old block-0 tags still in flight at a resync
    resync += 40
    case.resync(resync, [8] * 8)
    resync += 8
    case.resync(resync, [8] * 8)
    errors_start = resync

    # Single errors, seven bad words, then every stream lost in turn
    kinds = ("parity", "reserved", "tag")
    for stream, front in enumerate(case.fronts):
        for index, kind in enumerate(kinds):
            front.fault(errors_start + 20 + 8 * index + stream, kind, stream % 6)
        seven = errors_start + 50 + 9 * stream
        front.fault_range(seven, seven + 6, kinds[stream % 3], 5)
        lost = errors_start + 130 + 9 * stream
        front.fault_range(lost, lost + 7, kinds[(stream + 1) % 3], 3)
    resync = errors_start + 230
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    errors_end = resync

    # Resyncs at every phase of the slot grid
    for phase in range(8):
        resync = case.grid_start(resync) + 16 + phase
        case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])

    # Narrow windows in 2S, then PS, with planned passing counts
    crossing = resync + 4
    for stream in range(8):
        case.packet(crossing, stream, WINDOW_NARROW)
        crossing += 4
    resync = crossing + 4
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    narrow[len(case.resyncs)] = narrow_blocks(layout, COUNTS_2S, TIED_BLOCKS)
    resync = case.grid_start(resync) + 8 * len(COUNTS_2S) + 12
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    narrow[len(case.resyncs)] = batch_blocks(layout, BATCH_PATTERNS, EQUAL_COUNTS)
    batches = len(narrow[len(case.resyncs)])
    case.packet(resync + 30, 9, 1)
    resync = case.grid_start(resync) + 8 * batches + 12
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    narrow[len(case.resyncs)] = narrow_blocks(layout, COUNTS_PS)
    narrow[len(case.resyncs)].update({len(COUNTS_PS) + block: words
                                      for block, words in batch_blocks(layout, PS_PATTERNS).items()})
    return case, {"wrap": wrap, "errors": (errors_start, errors_end)}


def check_workload(case, frames, depth, wrap, errors):
    errors_start, errors_end = errors
    first_period = [frame for frame in frames if frame.reference < wrap]
    sustained = first_period[1:]
    require(first_period[0].details["error"], "late locks not flagged in the first block")
    require(not [frame.reference for frame in sustained if frame.details["error"] or frame.details["check"]],
            "flagged frames in the sustained period")
    require(all(not frame.details["missing"] for frame in first_period), "a stream missing")
    require(all(frame.details["truncated"] and frame.details["records"] == 16 for frame in first_period),
            "a frame not full")
    require(first_period[-1].reference - first_period[0].reference > 1024, "first period shorter than two tag wraps")
    blocks = [frame.details["block"] for frame in first_period]
    require(blocks.count(0) >= 2 and 127 in blocks, "block numbers do not wrap")
    require(all(not frame.optional for frame in frames), "optional frame")

    # Every stream outlasts seven bad words and goes lost on eight
    for stream in range(8):
        lost = errors_start + 130 + 9 * stream + 8
        gone = [frame for frame in frames if lost + 8 <= frame.reference < errors_end]
        require(gone and all(stream not in frame.details["mask"] for frame in gone), f"stream {stream} not lost")
        seven = errors_start + 50 + 9 * stream + 16
        require(any(stream in frame.details["mask"] for frame in frames if seven <= frame.reference < lost),
                f"stream {stream} lost after seven bad words")

    # Planned counts show in the narrow-window periods
    narrow_2s = [frame for frame in frames if frame.reference > case.resyncs[-3][0] and not frame.details["module"]]
    counts = {tuple(frame.details["lists"]) for frame in narrow_2s}
    require(all(tuple(min(count, depth) for count in counts_) in counts for counts_ in COUNTS_2S),
            "a planned 2S block is missing")
    lower_only = [frame for frame in narrow_2s if frame.details["lists"][:2] == [0, 0]
                  and frame.details["merged"] == 16 and frame.details["truncated"]]
    upper_only = [frame for frame in narrow_2s if frame.details["lists"][2:] == [0, 0]
                  and frame.details["merged"] == 16 and frame.details["truncated"]]
    require(lower_only and upper_only, "no block dropped by one first-level merge alone")
    narrow_ps = [frame for frame in frames if frame.reference > case.resyncs[-1][0]]
    require(len(narrow_ps) > len(COUNTS_PS) + 4 * len(PS_PATTERNS)
            and all(frame.details["module"] for frame in narrow_ps), "PS blocks missing")


# 2. Resync at every restart phase

def resync_phase(depth):
    case = CaseBuilder("resync_phase", 345, seed=202)
    resync = 10
    case.resync(resync)
    for position in range(8):
        resync += 32 + position if position else 40
        case.resync(resync)
    return case, {}


def check_resync_phase(case, frames, depth):
    references = by_reference(frames)
    positions = []
    for previous, current in zip(case.resyncs, case.resyncs[1:]):
        late = max(range(8), key=lambda stream: current[1][stream])
        positions.append(old_tag_at_restart(late, previous, current) % 8)
        first = case.grid_start(current[0], current[1])
        require(first in references and not references[first].optional, f"no frame at {first}")
    require(positions == list(range(8)), f"restart positions {positions}")


# 3. Resync against bursts in flight

def resync_burst(depth):
    case = CaseBuilder("resync_burst", 330, seed=303)
    resync = 10
    case.resync(resync)
    targets = []
    for offset in (8, 7, 0, 3, 8, 7, 5, 1, 6):
        reference = case.grid_start(resync) + 8 * case.rng.randint(1, 2)
        resync = reference + offset
        targets.append((reference, offset))
        case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    return case, {"targets": targets}


def check_resync_burst(case, frames, depth, targets):
    references = by_reference(frames)
    for reference, offset in targets:
        if offset == 8:
            require(reference in references and not references[reference].optional,
                    f"frame {reference} at r-8 missing")
        else:
            require(reference not in references, f"frame {reference} at r-{offset} sent")
        require(reference - 8 in references, f"frame {reference - 8} missing")


# 4. Resync at the tag wrap

def resync_wrap(depth):
    rng = random.Random(404)
    latencies = list(range(1, 9))
    rng.shuffle(latencies)
    first = 10
    start_tags = [(-(first + latency)) % 512 for latency in latencies]
    case = CaseBuilder("resync_wrap", 260, seed=404, start_tags=start_tags)
    case.resync(first, latencies)
    second = first + 110
    case.resync(second, [case.rng.randint(1, 8) for _ in range(8)])
    case.resync(second + 8, [case.rng.randint(1, 8) for _ in range(8)])
    case.resync(second + 78, [case.rng.randint(1, 8) for _ in range(8)])
    return case, {}


def check_resync_wrap(case, frames, depth):
    references = by_reference(frames)
    wrap, latencies = case.resyncs[0]
    block_zero = references.get(wrap + 15)
    require(block_zero is not None and block_zero.details["block"] == 0, "no block 0 after the wrap resync")
    require(block_zero.details["error"] and len(block_zero.details["mask"]) == 8, "block 0 not flagged")
    require(not references[wrap + 23].details["error"], "block 1 flagged")
    for stream, latency in enumerate(latencies):
        crossings = {entry["crossing"] for entry in block_zero.details["kept"] if entry["stream"] == stream}
        require(all(crossing >= 8 - latency for crossing in crossings), f"stream {stream} early crossing kept")

    # Old words with tags 0 to 7 are still arriving at the third resync
    third, later = case.resyncs[2]
    second, earlier = case.resyncs[1]
    in_flight = [third + 1 - second - latency for latency in earlier]
    require(any(0 <= tag <= 7 for tag in in_flight), "no old block-0 tag in flight")
    first = case.grid_start(third, later)
    require(first in references and not references[first].details["error"], "third period does not lock")


# 5. rst_fe_n alone

def reset_fe(depth):
    case = CaseBuilder("reset_fe", 330, seed=505)
    case.resync(10)
    grid = case.grid_start(10)

    # Short reset with a resync in the first crossing that the decoder takes
    start = grid + 8 * 6 + 4
    release = start + 4
    case.pulse("fe", start, release, case.rng.randint(0, 2), case.rng.randint(0, 2))
    first_access = release + 3
    case.resync(first_access, [case.rng.randint(1, 8) for _ in range(8)])
    grid = case.grid_start(first_access)

    # Long reset, then empty frames until a later resync
    start = grid + 8 * 5 + 4
    release = start + 14
    case.pulse("fe", start, release, case.rng.randint(0, 2), case.rng.randint(0, 2))
    case.resync(release + 40, [case.rng.randint(1, 8) for _ in range(8)])

    # Reset while the link is idle after a resync, so that no grid is set until the next one
    resync = release + 96
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
    case.pulse("fe", resync + 2, resync + 4, 2, 1)
    restart = resync + 24
    case.resync(restart, [case.rng.randint(1, 8) for _ in range(8)])
    return case, {"first_access": first_access, "long_release": release, "idle_reset": (resync, restart)}


def check_reset_fe(case, frames, depth, first_access, long_release, idle_reset):
    references = by_reference(frames)
    first = case.grid_start(first_access, case.resyncs[1][1])
    later = [frame for frame in exact(frames) if frame.reference > first]
    require(later and later[0].details["mask"], "no frames after the resync at the first access")
    empty = [frame for frame in exact(frames)
             if long_release < frame.reference < case.resyncs[2][0] and not frame.details["mask"]]
    require(len(empty) >= 2, "no exact empty frames after the long reset")
    require(all(frame.details["missing"] and frame.details["records"] == 0 for frame in empty),
            "empty frame not marked missing")
    require(any(frame.optional for frame in frames), "no optional frame")

    # Nothing is sent from the blocks dropped at the idle reset's resync to the next grid
    resync, restart = idle_reset
    grid = case.grid_start(restart, case.resyncs[-1][1])
    quiet = [frame for frame in frames if resync - 8 < frame.reference < grid]
    require(not quiet, "frame while the receivers are idle")
    require(grid in references and not references[grid].optional, f"no exact frame at {grid}")


# 6. rst_core_n alone

def reset_core(depth):
    case = CaseBuilder("reset_core", 760, seed=606)
    case.resync(10)
    grid = case.grid_start(10)

    # Assert between frame_ready and the copy
    ready = grid + 8 * 3
    case.pulse("core", ready + 9, ready + 13, 1, 2)

    # Assert in mid-burst, release with traffic running
    burst = ready + 8 * 8
    case.pulse("core", burst + 3, burst + 9, 0, 1)

    # Resync while the core is in reset
    resync = burst + 8 * 8
    case.pulse("core", resync - 1, resync + 2, 2, 0)
    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])

    # Long reset
    grid = case.grid_start(resync)
    case.pulse("core", grid + 8 * 4 + 5, grid + 8 * 4 + 35, 2, 1)

    # Short resets at every crossing of the grid and every core cycle of a crossing
    base = grid + 8 * 15
    for offset in range(8):
        start = base + 57 * offset
        case.pulse("core", start, start + 2 + offset % 5, offset % 3, (offset + offset // 3) % 3)
    return case, {"phase": ready % 8, "resync": resync}


def check_reset_core(case, frames, depth, phase, resync):
    before = [frame.reference for frame in frames if frame.reference < resync]
    require(all(reference % 8 == phase for reference in before), "grid moved after rst_core_n")
    require_exact_between(case, frames, 1)
    require(any(frame.optional for frame in frames), "no optional frame")


def pin_pulses(case, bit):
    pulses = []
    start = None
    for crossing, control in enumerate(case.controls):
        low = not control >> bit & 1
        if low and start is None:
            start = crossing
        if not low and start is not None:
            pulses.append((start, crossing))
            start = None
    return pulses


def require_exact_between(case, frames, bit):
    # Every release is followed by exact frames before the next assertion
    pulses = pin_pulses(case, bit)[1:]
    for index, (start, release) in enumerate(pulses):
        following = pulses[index + 1][0] if index + 1 < len(pulses) else len(case.controls)
        between = [frame for frame in exact(frames) if release < frame.reference < following]
        require(between, f"no exact frame between the release at {release} and {following}")


# 7. rst_link_n alone

def reset_link(depth):
    case = CaseBuilder("reset_link", 290, seed=707)
    case.resync(10)
    grid = case.grid_start(10)

    # Reset while the link is idle before the first frame, asserted late in a crossing
    case.pulse("link", 4, 6, 2, 2)

    # Cut a frame in mid-transmission, with the next one due right after the release
    frame = grid + 8 * 3
    case.pulse("link", frame + 13, frame + 16, 0, 1)

    # Long reset
    frame += 8 * 8
    case.pulse("link", frame + 5, frame + 25, 1, 2)

    # Short reset over a frame_ready sample
    frame += 8 * 10
    case.pulse("link", frame + 9, frame + 10, 0, 0)

    # Assert between a frame_ready sample and the copy edge
    between = frame + 8 * 3
    case.pulse("link", between + 9, between + 10, 2, 0)

    # Release so that the next frame_ready is sampled at the first edge after the reset
    first_sample = between + 8 * 2
    case.pulse("link", first_sample + 5, first_sample + 8, 0, 1)

    # Release one edge later, so that the sample falls in the reset
    late_sample = first_sample + 8 * 4
    case.pulse("link", late_sample + 5, late_sample + 8, 0, 2)
    return case, {"phase": grid % 8, "between": between, "first_sample": first_sample, "late_sample": late_sample}


def check_reset_link(case, frames, depth, phase, between, first_sample, late_sample):
    require(not frames[0].optional and not frames[0].stopped, "first frame not exact after the idle reset")
    require(all(frame.reference % 8 == phase for frame in frames), "grid moved")
    references = [frame.reference for frame in frames]
    require(all(later - earlier == 8 for earlier, later in zip(references, references[1:])),
            "a slot gave no frame")
    require_exact_between(case, frames, 2)
    require(not any(frame.optional for frame in frames), "optional frame, although rst_link_n alone leaves none open")
    require(sum(frame.stopped for frame in frames) >= 6, "fewer than six frames stopped")

    # Check the pins around the three new resets against the model's words
    frames_by_reference = by_reference(frames)
    words = link_words(frames, case.build())
    for reference, stopped in ((between, True), (first_sample, False), (late_sample, True)):
        require(frames_by_reference[reference].stopped == stopped, f"frame {reference} stopped is not {stopped}")
    require(not frames_by_reference[late_sample + 8].stopped, "frame after the late release stopped")
    sample = 2 * (between + 1) + WORD_ZERO_EDGES - 2
    require(words[sample + 2:sample + 4] == [(0, 0)] * 2 and words[sample + 4] == (IDLE_CODE, 0),
            "link not reset from the word 0 edge")
    sample = 2 * (first_sample + 1) + WORD_ZERO_EDGES - 2
    word_zero = frame_words(frames_by_reference[first_sample].frame)[0]
    require(words[sample - 1:sample + 3] == [(0, 0), (IDLE_CODE, 0), (IDLE_CODE, 0), (word_zero, 1)],
            "frame not started at the third edge after the release")
    sample = 2 * (late_sample + 1) + WORD_ZERO_EDGES - 2
    require(words[sample] == (0, 0) and words[sample + 1:sample + 3] == [(IDLE_CODE, 0)] * 2,
            "sample not in the reset")


# 8. Word errors

def errors(depth):
    case = CaseBuilder("errors", 300, seed=808)
    latencies = [case.rng.randint(1, 7) for _ in range(8)]
    case.resync(10, latencies)

    # Give stream 5 full slots at tags 0 and 1 of the first period
    def plan(stream, segment, tag):
        if stream == 5 and segment == 1 and tag < 2:
            return [0, 1, -1]
        return None
    case.fronts[5].plan = plan

    # Isolated errors while locked
    fronts = case.fronts
    for crossing in (40, 57, 58):
        fronts[0].fault(crossing, "parity")
    fronts[1].fault(45, "reserved", 0)
    fronts[1].fault(70, "reserved", 5)
    fronts[2].fault(50, "tag", 37)
    fronts[2].fault(51, "tag", 1)
    fronts[3].fault_range(60, 66, "parity")

    # Bad first words after a resync, with old words in flight
    resync = 110
    latencies = [case.rng.randint(2, 6) for _ in range(8)]
    latencies[6] = 8
    case.resync(resync, latencies)
    fronts[6].fault(resync + 3, "parity")
    fronts[4].fault(resync + latencies[4], "parity")
    fronts[5].fault(resync + latencies[5], "parity")
    fronts[5].fault(resync + latencies[5] + 1, "parity")

    # Eight bad words in a row
    lost_from = 150
    fronts[3].fault_range(lost_from, lost_from + 7, "parity")
    fronts[7].fault_range(170, 171, "reserved")

    case.resync(200, [case.rng.randint(1, 8) for _ in range(8)])
    fronts[1].fault_range(230, 232, "parity")
    fronts[1].fault(233, "tag", 3)
    fronts[1].fault_range(234, 236, "parity")
    return case, {"lost_from": lost_from}


def check_errors(case, frames, depth, lost_from):
    references = by_reference(frames)
    first, _ = case.resyncs[0]
    second, latencies = case.resyncs[1]
    third, _ = case.resyncs[2]

    # Old stubs of stream 5 at tags 0 and 1 reached the first period's block 0
    block_zero = references[case.grid_start(first, case.resyncs[0][1])]
    old = [entry for entry in block_zero.details["kept"] if entry["stream"] == 5 and entry["crossing"] < 2]
    require(old, "stream 5 holds no stubs at tags 0 and 1")

    block_zero = references[case.grid_start(second, latencies)]
    require(block_zero.details["error"], "block 0 after the second resync not flagged")
    kept = block_zero.details["kept"]
    require(not [entry for entry in kept if entry["stream"] == 5 and entry["crossing"] < 2], "old stubs reappear")
    require(not [entry for entry in kept if entry["stream"] == 4 and entry["crossing"] < 1], "stream 4 crossing 0 kept")

    flagged = [frame.reference for frame in frames if frame.details["error"] and frame.reference < second]
    require(len(flagged) >= 4, "isolated errors not flagged")
    lost = [frame for frame in frames if lost_from + 8 < frame.reference < third]
    require(lost and all(3 not in frame.details["mask"] and frame.details["missing"] for frame in lost),
            "stream 3 not missing after eight bad words")
    before = [frame for frame in frames if second < frame.reference < lost_from]
    require(all(3 in frame.details["mask"] for frame in before), "stream 3 lost after seven bad words")
    after = [frame for frame in frames if frame.reference > third + 20]
    require(all(not frame.details["missing"] for frame in after), "stream 3 not back after the resync")


# 9. Dead streams

def dead_stream(depth):
    case = CaseBuilder("dead_stream", 300, seed=909)
    case.fronts[4].fault_range(0, 299, "garbage")
    case.resync(10, [3, 5, 6, 2, 8, 4, 7, 1])

    # One stream turns to garbage and another to zeros in mid-traffic
    case.fronts[1].fault_range(120, 299, "garbage")
    case.fronts[6].fault_range(150, 299, "zero")
    case.resync(200, [4, 6, 2, 7, 3, 5, 8, 2])
    return case, {}


def check_dead_stream(case, frames, depth):
    require(all(4 not in frame.details["mask"] and frame.details["missing"] for frame in frames),
            "stream 4 seen")
    references = by_reference(frames)
    first = case.resyncs[0][0]
    require(min(references) == first + 7 + 15 and references[first + 22].details["block"] == 1,
            "timeout grid not at block 1")
    garbage = [frame for frame in frames if 130 < frame.reference < 200]
    require(garbage and all(1 not in frame.details["mask"] for frame in garbage), "stream 1 not lost")
    zeros = [frame for frame in frames if 165 < frame.reference < 200]
    require(zeros and all(6 not in frame.details["mask"] and frame.details["missing"] for frame in zeros),
            "stream 6 not lost after eight zero words")


# 10. Configuration

def config(depth):
    case = CaseBuilder("config", 280, seed=1010)
    latencies = [2, 5, 3, 7, 4, 1, 6, 8]
    case.resync(10, latencies)

    # Windows and PS, loaded at the resync right after the last packet
    windows = {0: 0x3E, 1: 0x70, 2: 0x08, 3: 0x1F, 5: 0x52, 6: 0xFD, 7: 0xF1}
    crossing = 30
    for stream, value in windows.items():
        case.packet(crossing, stream, value)
        crossing += 4
    case.packet(crossing, 9, 1)
    case.resync(crossing + 4)

    # Change a window, disable the late stream, back to 2S, stray data bytes
    case.packet(90, 0, 0x78)
    case.packet(94, 8, 0x7F)
    case.packet(98, 9, 0)
    for offset, byte in enumerate((0x59, 0x50, 0x51)):
        case.command(102 + offset, byte)
    case.resync(120)

    # Enable every stream again, then cut a packet with the resync
    case.packet(140, 8, 0xFF)
    for offset, byte in enumerate((0xA2, 0x59, 0x50)):
        case.command(160 + offset, byte)
    case.resync(163)

    # An idle byte ends a packet, a header restarts one
    for offset, byte in enumerate((0xA2, 0x59, 0xA0, 0x50, 0x51)):
        case.command(180 + offset, byte)
    for offset, byte in enumerate((0xA2, 0x59, 0xA2, 0x59, 0x50, 0x51)):
        case.command(190 + offset, byte)
    case.packet(200, 12, 0x00)
    case.resync(220)
    return case, {"windows": windows}


def check_config(case, frames, depth, windows):
    resyncs = [crossing for crossing, _ in case.resyncs]
    expected_type = [0, 1, 0, 0, 1]
    for index, start in enumerate(resyncs):
        end = resyncs[index + 1] if index + 1 < len(resyncs) else 10 ** 6
        period = [frame for frame in frames if start < frame.reference < end]
        require(period, f"no frames after resync {start}")
        types = {frame.details["module"] for frame in period}
        require(types == {expected_type[index]}, f"module type {types} after resync {start}")

    # Windows hold in the PS period, and stream 0 opens only at the next resync
    for frame in frames:
        if not resyncs[1] < frame.reference < resyncs[2]:
            continue
        for entry in frame.details["passed"]:
            window = windows.get(entry["stream"], 0x78)
            require(signed4(window & 15) <= entry["bend"] <= signed4(window >> 4), "window broken")
    open_zero = [entry for frame in frames if resyncs[2] < frame.reference < resyncs[3]
                 for entry in frame.details["passed"] if entry["stream"] == 0 and not -2 <= entry["bend"] <= 3]
    require(open_zero, "window 0 change not seen after the next resync")

    # The late stream is disabled for the third period only
    third = [frame for frame in frames if resyncs[2] < frame.reference < resyncs[3]]
    require(len(third) >= 3, "third period too short")
    require(all(7 not in frame.details["mask"] and not frame.details["missing"] for frame in third),
            "stream 7 in the third period")
    require(min(frame.reference for frame in third) == resyncs[2] + 7 + 7, "grid not set by the remaining streams")


# 11. Skew timeout

def skew_timeout(depth):
    case = CaseBuilder("skew_timeout", 330, seed=1111)
    case.resync(10)

    # Zero timeout: only the earliest streams remain
    case.packet(30, 10, 0)
    case.resync(40, [3, 5, 2, 3, 6, 7, 4, 8])
    case.fronts[2].fault_range(41, 90, "garbage")

    # Small timeout: a stream stuck on one tag
    case.packet(80, 10, 3)
    case.resync(90, [1, 2, 3, 5, 6, 4, 7, 8])
    case.fronts[5].fault_range(91, 150, "stuck", 100)

    # Large timeout
    case.packet(140, 10, 40)
    case.resync(150, [case.rng.randint(2, 8) for _ in range(8)])
    case.fronts[0].fault_range(151, 259, "garbage")

    # A good word with a jumped tag just before the resync lets stream 5
    # lock on the old tag 7 in the first crossing after it
    case.packet(255, 10, 2)
    case.resync(270, [4, 6, 3, 5, 7, 2, 8, 6])
    early = 270 + 2 + 6
    case.fronts[5].fault(early, "tag", 100)
    case.resync(early, [3, 4, 2, 6, 5, 8, 7, 4])
    return case, {"early": early}


def check_skew_timeout(case, frames, depth, early):
    references = by_reference(frames)

    # Stream 5 completes block 0 at r+1 and alone outlasts a timeout of two
    first = min(frame.reference for frame in frames if frame.reference > early)
    require(first == early + 9 and references[first].details["mask"] == [5]
            and references[first].details["block"] == 1, f"early lock period starts at {first}")
    expectations = [
        (case.resyncs[1][0], 3 + 7 + 8, {0, 3}, 1),
        (case.resyncs[2][0], 3 + 7 + 8, {0, 1, 2}, 1),
    ]
    latencies = case.resyncs[3][1]
    alive = [stream for stream in range(8) if stream != 0]
    late = max(latencies[stream] for stream in alive)
    expectations.append((case.resyncs[3][0], late + 7 + 40, set(alive), 5))
    for resync, offset, mask, block in expectations:
        frame = references.get(resync + offset)
        require(frame is not None, f"no first frame at {resync + offset}")
        require(set(frame.details["mask"]) == mask, f"mask {frame.details['mask']} after {resync}")
        require(frame.details["block"] == block, f"first block {frame.details['block']} after {resync}")
        earlier = [other for other in frames if resync < other.reference < resync + offset]
        require(not earlier, f"frame before the timeout grid after {resync}")


# 12. Stubs bunched in one partition

def bunched(depth):
    case = CaseBuilder("bunched", 250, seed=1212, density=0.04)
    layout = random.Random(1213)

    def spread(counts, bends=None):
        stubs = {}
        for stream, count in counts.items():
            places = layout.sample([(crossing, position) for crossing in range(8) for position in range(3)], count)
            for crossing, position in places:
                value = layout.choice(bends) if bends else True
                stubs.setdefault((stream, crossing), [None, None, None])[position] = value
        return stubs

    per_partition = lambda counts: {2 * partition + stream: count
                                    for partition, total in enumerate(counts)
                                    for stream, count in enumerate((total - total // 2, total // 2))}
    blocks = {
        (1, 1): spread({0: 10, 1: 10}),
        (1, 2): spread(per_partition((5, 5, 5, 5))),
        (1, 3): spread(per_partition((4, 4, 4, 4))),
        (1, 4): spread(per_partition((3, 3, 3, 3)), bends=(3, -3)),
        (1, 5): spread({4: (depth + 2) // 2, 5: (depth + 1) // 2}),
        (1, 6): spread(per_partition((5, 4, 4, 4))),
        (1, 7): {},
        (2, 1): spread(per_partition((4, 4, 4, 3))),
        (2, 2): spread(per_partition((4, 4, 3, 3))),
        (2, 3): spread({6: 10, 7: 10}),
        (2, 4): spread({3: 1}),
        (2, 5): spread(per_partition((3, 3, 3, 3)), bends=(7, -7, -8)),
        (3, 1): spread({0: 20, 2: 3}, bends=(-5, 5)),
        (3, 2): spread({0: 3}, bends=(0, 1)),
    }

    def plan(stream, segment, tag):
        key = (segment, tag >> 3)
        if key not in blocks:
            return None
        return blocks[key].get((stream, tag & 7), [None, None, None])

    for front in case.fronts:
        front.plan = plan
    case.resync(10)
    case.packet(84, 9, 1)
    case.resync(90)
    case.packet(152, 9, 0)
    case.packet(156, 0, 0x10)
    case.resync(165)
    return case, {}


def check_bunched(case, frames, depth):
    details = [frame.details for frame in frames]
    require(any(any(passing > kept for passing, kept in zip(item["passing"], item["lists"])) for item in details),
            "no partition list loss")
    require(any(sum(item["lists"]) > item["merged"] for item in details), "no merge loss")
    require(any(item["module"] and item["merged"] > item["records"] for item in details), "no PS capacity loss")
    require(any(not item["module"] and item["records"] == 16 and not item["truncated"] for item in details),
            "no full 2S frame")
    require(any(item["module"] and item["records"] == 14 and not item["truncated"] for item in details),
            "no full PS frame")
    require(any(not item["records"] for item in details), "no empty frame")
    rejected = [item for item in details if item["passing"][0] == 0 and not item["module"]
                and item["records"] and not item["truncated"]]
    require(rejected, "window rejection not seen")


# 13. rst_core_n alone with a stream locked a lap late

def lap_late(case, resync, streams):
    # Spoil block 0 of the new sequence on the given streams, so that they
    # lock on tag 0 of the next lap, in epoch 0 while the others are in epoch 1
    for stream in streams:
        start = resync + case.latencies[stream]
        case.fronts[stream].fault_range(start, start + 7, "parity")


def reset_core_lap_late(depth):
    # Stream 7 locks a lap late, is dropped at the skew timeout, and then
    # rst_core_n alone is pulsed for four core cycles
    case = CaseBuilder("reset_core_lap_late", 1110, seed=1313)
    resync = 10
    case.resync(resync, [2] * 8)
    lap_late(case, resync, [7])
    release = resync + 524
    case.pulse("core", resync + 523, release, 0, 1)
    return case, {"resync": resync, "release": release, "late": [7]}


def reset_core_long_lap_late(depth):
    # Streams 0 and 1 lock a lap late while rst_core_n is held low across
    # their lock, with skew between the streams; after the release every
    # enabled stream is a candidate again
    case = CaseBuilder("reset_core_long_lap_late", 1110, seed=1414)
    resync = 10
    case.resync(resync, [2, 5, 3, 8, 1, 4, 6, 7])
    lap_late(case, resync, [0, 1])
    release = resync + 540
    case.pulse("core", resync + 490, release, 1, 2)
    return case, {"resync": resync, "release": release, "late": [0, 1]}


def check_lap_late(case, frames, depth, resync, release, late):
    # Frames come back after the release, one a block, with the late streams
    # left out of the mask and marked missing
    after = sorted((frame for frame in exact(frames) if frame.reference > release),
                   key=lambda frame: frame.reference)
    require(len(after) >= 60, f"{len(after)} frames after the release")
    steps = {b.reference - a.reference for a, b in zip(after, after[1:])}
    require(steps == {8}, f"frame spacing {steps} after the release")
    kept = [stream for stream in range(8) if stream not in late]
    for frame in after:
        require(frame.details["mask"] == kept and frame.details["missing"],
                f"frame {frame.reference}: mask {frame.details['mask']}")
    before = [frame for frame in exact(frames) if frame.reference < release]
    require(before and all(frame.details["mask"] == kept for frame in before), "late streams not dropped before the reset")


# 14. A candidate kept at the skew timeout and lost before the grid is set

def timeout_kept_lost(depth):
    case = CaseBuilder("timeout_kept_lost", 300, seed=1515)

    # Timeout 8 without skew: stream 6 never locks, and stream 5 stops after
    # block 0, is kept at the timeout and goes lost before block 2
    first = 30
    case.packet(20, 10, 8)
    case.resync(first, [2] * 8)
    done = first + 2 + 7
    case.fronts[6].fault_range(first + 1, 159, "parity")
    case.fronts[5].fault_range(done + 5, 159, "parity")

    # Timeout 2 below a skew of four: streams 4 to 7 are dropped before their
    # first block, and stream 1, kept, goes lost before the next completion
    second = 160
    case.packet(150, 10, 2)
    case.resync(second, [2, 2, 2, 2, 6, 6, 6, 6])
    case.fronts[1].fault_range(second + 6, 299, "parity")
    return case, {"first": first, "second": second}


def check_timeout_kept_lost(case, frames, depth, first, second):
    # Frames from the next completion of the streams that still report
    # blocks, one a block, with the lost streams out of the mask
    expectations = [
        (first, first + 2 + 7 + 16, 2, [0, 1, 2, 3, 4, 7], second),
        (second, second + 2 + 7 + 8, 1, [0, 2, 3], case.crossings),
    ]
    for resync, reference, block, mask, end in expectations:
        period = sorted((frame for frame in exact(frames) if resync < frame.reference < end),
                        key=lambda frame: frame.reference)
        require(len(period) >= 10, f"{len(period)} frames after the resync at {resync}")
        require(period[0].reference == reference, f"first frame at {period[0].reference}, not {reference}")
        require(period[0].details["block"] == block, f"first block {period[0].details['block']} after {resync}")
        steps = {b.reference - a.reference for a, b in zip(period, period[1:])}
        require(steps == {8}, f"frame spacing {steps} after the resync at {resync}")
        for frame in period:
            require(frame.details["mask"] == mask and frame.details["missing"],
                    f"frame {frame.reference}: mask {frame.details['mask']}")


def reset_core_lap_late_lost(depth):
    # Stream 7 locks a lap late and rst_core_n alone is pulsed. After the
    # release, with a timeout of 4, the timeout drops stream 7 and keeps
    # stream 3, which goes lost before the next completion of the others.
    case = CaseBuilder("reset_core_lap_late_lost", 1110, seed=1616)
    resync = 10
    case.packet(6, 10, 4)
    case.resync(resync, [2] * 8)
    lap_late(case, resync, [7])
    release = resync + 524
    case.pulse("core", resync + 523, release, 0, 1)
    done = release + 5
    case.fronts[3].fault_range(done + 6 - 7, 1109, "parity")
    return case, {"release": release, "done": done}


def check_reset_core_lap_late_lost(case, frames, depth, release, done):
    # The grid is set by the second completion after the release, one block
    # after the first, with streams 3 and 7 out of the mask
    after = sorted((frame for frame in exact(frames) if frame.reference > release),
                   key=lambda frame: frame.reference)
    require(len(after) >= 60, f"{len(after)} frames after the release")
    require(after[0].reference == done + 8, f"first frame after the release at {after[0].reference}")
    steps = {b.reference - a.reference for a, b in zip(after, after[1:])}
    require(steps == {8}, f"frame spacing {steps} after the release")
    for frame in after:
        require(frame.details["mask"] == [0, 1, 2, 4, 5, 6] and frame.details["missing"],
                f"frame {frame.reference}: mask {frame.details['mask']}")
    before = [frame for frame in exact(frames) if frame.reference < release]
    require(before and all(frame.details["mask"] == list(range(7)) for frame in before),
            "stream 7 not dropped before the reset")


CASES = [
    ("workload", workload, check_workload),
    ("resync_phase", resync_phase, check_resync_phase),
    ("resync_burst", resync_burst, check_resync_burst),
    ("resync_wrap", resync_wrap, check_resync_wrap),
    ("reset_fe", reset_fe, check_reset_fe),
    ("reset_core", reset_core, check_reset_core),
    ("reset_link", reset_link, check_reset_link),
    ("errors", errors, check_errors),
    ("dead_stream", dead_stream, check_dead_stream),
    ("config", config, check_config),
    ("skew_timeout", skew_timeout, check_skew_timeout),
    ("bunched", bunched, check_bunched),
    ("reset_core_lap_late", reset_core_lap_late, check_lap_late),
    ("reset_core_long_lap_late", reset_core_long_lap_late, check_lap_late),
    ("timeout_kept_lost", timeout_kept_lost, check_timeout_kept_lost),
    ("reset_core_lap_late_lost", reset_core_lap_late_lost, check_reset_core_lap_late_lost),
]

# Model notes that a case is built to meet
ALLOWED_NOTES = {
    "skew_timeout": ("timeout drop and a completion in one crossing",),
    "reset_core_lap_late": ("timeout drop and a completion in one crossing",),
    "timeout_kept_lost": ("timeout drop and a completion in one crossing",),
}


def generate(name, build, check, depth):
    case, extra = build(depth)
    stimulus = case.build()
    frames, notes = expected_frames(stimulus, depth)
    allowed = ALLOWED_NOTES.get(name, ())
    unexpected = [note for note in notes if not any(text in note for text in allowed)]
    require(not unexpected, f"{name}: model notes {unexpected}")
    check(case, frames, depth, **extra)
    return stimulus.text(), frames_text(frames), frames, stimulus


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args(arguments)

    depth = read_list_depth()
    print(f"LIST_DEPTH {depth}")
    options.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for name, build, check in CASES:
        if options.names and name not in options.names:
            continue
        try:
            stim_text, frames_text_, frames, stimulus = generate(name, build, check, depth)
        except (CaseError, ModelAmbiguity, AssertionError) as error:
            print(f"{name}: FAIL {error}")
            failures += 1
            continue

        optional = sum(frame.optional for frame in frames)
        stopped = sum(frame.stopped for frame in frames)
        summary = f"{name}: {len(stimulus)} crossings, {len(frames)} frames, {optional} optional, {stopped} stopped"
        stim_path = options.out / f"{name}.stim"
        frames_path = options.out / f"{name}.frames"
        if options.check:
            same = (stim_path.exists() and stim_path.read_text() == stim_text
                    and frames_path.exists() and frames_path.read_text() == frames_text_)
            print(f"{summary}, {'unchanged' if same else 'DIFFERS'}")
            failures += not same
        else:
            stim_path.write_text(stim_text)
            frames_path.write_text(frames_text_)
            print(f"{summary}, written")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
