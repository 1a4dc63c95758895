"""Reference model self-test"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from concentrator_model import (
    IDLE_CODE, SEEK, LOCKED, Receiver, Stimulus, expected_frames, frame_words, link_words,
    make_stub, make_word, pack_frame, parse_frames, frames_text, rank_key, record_bits,
)
from front_end import CaseBuilder

DEPTH = 16


def entry(bend, crossing, stream, position, strip=0, z=0):
    return {"bend": bend, "crossing": crossing, "stream": stream, "position": position,
            "strip": strip, "z": z, "valid": 1}


def frames_by_reference(case):
    frames, notes = expected_frames(case.build(), DEPTH)
    return {frame.reference: frame for frame in frames}, notes


class FrameLayout(unittest.TestCase):
    def test_2s_two_records(self):
        first = entry(-2, 3, 5, 0, strip=0xA7)
        second = entry(0, 0, 0, 1, strip=0x01)
        records = [record_bits(first, 0), record_bits(second, 0)]
        self.assertEqual(records, [0x2BA7E, 0x00010])
        frame = pack_frame(9, records, False, 0, True, False, True)
        self.assertEqual(f"{frame:080x}", "2445ae9f80010" + "0" * 67)

    def test_ps_one_record(self):
        first = entry(-2, 3, 5, 0, strip=0xA7, z=5)
        record = record_bits(first, 1)
        self.assertEqual(record, 0x15D3F5)
        frame = pack_frame(73, [record], False, 1, True, False, True)
        self.assertEqual(f"{frame:080x}", "242dae9fa8" + "0" * 70)

    def test_header_fields(self):
        frame = pack_frame(63, [0] * 16, True, 0, False, True, False)
        self.assertEqual(frame >> 304, 63 << 10 | 16 << 5 | 1 << 4 | 1 << 1)


class Ranking(unittest.TestCase):
    def test_ties(self):
        stubs = {
            "a": entry(3, 2, 1, 0),
            "b": entry(-3, 2, 0, 2),
            "c": entry(-3, 1, 7, 0),
            "d": entry(0, 7, 7, 2),
            "e": entry(-8, 0, 0, 0),
            "f": entry(7, 0, 0, 1),
            "g": entry(3, 2, 1, 1),
        }
        order = sorted(stubs, key=lambda name: rank_key(stubs[name]))
        self.assertEqual(order, ["d", "c", "b", "a", "g", "f", "e"])


class Seek(unittest.TestCase):
    def run_words(self, tags, resync, bad=()):
        receiver = Receiver(0)
        notes = []
        for crossing, tag in tags:
            if crossing == resync + 1:
                receiver.resync(resync)
            word = make_word(tag, [make_stub(crossing, 1)])
            if crossing in bad:
                word ^= 1 << 63
            receiver.sample(word, crossing, notes)
            if receiver.state == LOCKED and receiver.first_tag is not None:
                return receiver, crossing, notes
        return receiver, None, notes

    def test_jump(self):
        tags = [(crossing, 300 + crossing) for crossing in range(12)] + [(12, 0), (13, 1)]
        receiver, locked_at, _ = self.run_words(tags, resync=9)
        self.assertEqual((locked_at, receiver.first_tag), (12, 0))

    def test_old_block_zero_in_flight(self):
        tags = [(crossing, (crossing + 501) % 512) for crossing in range(13)] + [(13, 0), (14, 1)]
        receiver, locked_at, _ = self.run_words(tags, resync=9)
        self.assertEqual((locked_at, receiver.first_tag), (13, 0))

    def test_wrap_locks_at_r_plus_8(self):
        tags = [(crossing, (crossing + 500) % 512) for crossing in range(20)]
        receiver, locked_at, _ = self.run_words(tags, resync=9)
        self.assertEqual((locked_at, receiver.first_tag), (17, 5))

    def test_jumped_tag_before_resync(self):
        tags = [(crossing, (crossing - 3) % 512) for crossing in range(9)] + [(9, 100), (10, 7), (11, 8)]
        receiver, locked_at, _ = self.run_words(tags, resync=9)
        self.assertEqual((locked_at, receiver.first_tag), (10, 7))

    def test_bad_first_word(self):
        tags = [(crossing, 300 + crossing) for crossing in range(12)] + [(12, 0), (13, 1), (14, 2)]
        receiver, locked_at, _ = self.run_words(tags, resync=9, bad={12})
        self.assertEqual((locked_at, receiver.first_tag), (13, 1))

    def test_bad_word_in_seek_is_dropped(self):
        tags = [(crossing, 300 + crossing) for crossing in range(11)]
        receiver, locked_at, _ = self.run_words(tags, resync=9, bad={10})
        self.assertEqual((locked_at, receiver.state), (None, SEEK))


class DropRule(unittest.TestCase):
    def build(self, offset):
        case = CaseBuilder("drop", 120, seed=7)
        case.resync(10, [1] * 8)
        reference = case.grid_start(10) + 16
        case.resync(reference + offset, [1] * 8)
        return case, reference

    def test_r_minus_8_is_sent(self):
        case, reference = self.build(8)
        frames, _ = frames_by_reference(case)
        self.assertEqual(reference, 10 + 1 + 7 + 16)
        self.assertIn(reference, frames)
        self.assertFalse(frames[reference].optional)
        self.assertNotIn(reference + 8, frames)

    def test_r_minus_7_is_dropped(self):
        case, reference = self.build(7)
        frames, _ = frames_by_reference(case)
        self.assertNotIn(reference, frames)
        self.assertIn(reference - 8, frames)
        self.assertIn(reference + 7 + 8, frames)


class Timeout(unittest.TestCase):
    def build(self, timeout=None):
        case = CaseBuilder("timeout", 100, seed=11)
        if timeout is not None:
            case.packet(20, 10, timeout)
        case.resync(30, list(range(1, 9)))
        case.fronts[7].fault_range(0, 99, "garbage")
        return case

    def test_default_timeout(self):
        frames, notes = frames_by_reference(self.build())
        first = min(frames)
        self.assertEqual(first, 30 + 7 + 15)
        self.assertEqual(frames[first].details["block"], 1)
        self.assertEqual(frames[first].details["mask"], list(range(7)))
        self.assertTrue(frames[first].details["missing"])
        self.assertEqual(notes, [])

    def test_zero_timeout(self):
        frames, notes = frames_by_reference(self.build(0))
        first = min(frames)
        self.assertEqual(first, 30 + 1 + 15)
        self.assertEqual(frames[first].details["mask"], [0])
        self.assertEqual(len(notes), 1)


class KeptLost(unittest.TestCase):
    # A stream kept at the skew timeout and lost before the grid is set is
    # dropped after the crossing at which it goes lost
    def test_lost_between_timeout_and_next_completion(self):
        case = CaseBuilder("kept_lost", 120, seed=13)
        case.packet(20, 10, 8)
        case.resync(30, [2] * 8)
        case.fronts[6].fault_range(31, 119, "parity")
        case.fronts[5].fault_range(30 + 9 + 5, 119, "parity")
        frames, _ = frames_by_reference(case)
        first = min(frames)
        self.assertEqual(first, 30 + 9 + 16)
        self.assertEqual(frames[first].details["block"], 2)
        self.assertEqual(frames[first].details["mask"], [0, 1, 2, 3, 4, 7])
        self.assertTrue(frames[first].details["missing"])
        self.assertIn(first + 8, frames)


class StepGroups(unittest.TestCase):
    class Count:
        def __init__(self, block):
            self.done_valid = block is not None
            self.done_block = block

    def kept(self, blocks):
        from concentrator_model import Scheduler
        receivers = [self.Count(block) for block in blocks]
        return Scheduler.kept(receivers, list(range(len(blocks))))

    def test_one_stream_an_epoch_late(self):
        self.assertEqual(self.kept([65, 65, 65, 65, 65, 65, 65, 1]), list(range(7)))

    def test_late_streams_lowest_numbered(self):
        self.assertEqual(self.kept([1, 0, 64, 65, 64, 65, 64, 65]), [2, 3, 4, 5, 6, 7])

    def test_tie_keeps_the_group_of_the_lowest_numbered(self):
        self.assertEqual(self.kept([1, 1, 65, 65, 1, 65, 1, 65]), [0, 1, 4, 6])

    def test_in_step_across_the_epoch_wrap(self):
        self.assertEqual(self.kept([127, 0, 0, None, 127, 0, 63, 0]), [0, 1, 2, 4, 5, 7])


class LinkWords(unittest.TestCase):
    def build(self, link_pulse=None):
        case = CaseBuilder("link", 120, seed=5)
        case.resync(10, [1] * 8)
        case.resync(50, [8] * 8)
        if link_pulse is not None:
            case.pulse("link", link_pulse, link_pulse + 1, 2, 1)
        stimulus = case.build()
        frames, _ = expected_frames(stimulus, DEPTH)
        return {frame.reference: frame for frame in frames}, link_words(frames, stimulus)

    def test_frame_words(self):
        words = frame_words(pack_frame(9, [0x2BA7E, 0x00010], False, 0, True, False, True))
        self.assertEqual(words[:3], [0x2445A, 0xE9F80, 0x01000])
        self.assertEqual(words[3:], [0] * 13)

    def test_idle_code_between_frames(self):
        frames, words = self.build()
        first = 10 + 1 + 7
        self.assertEqual(min(frames), first)
        self.assertEqual(words[2 * (first + 1) + 20], (IDLE_CODE, 0))
        self.assertEqual(words[2 * (first + 1) + 21], (frame_words(frames[first].frame)[0], 1))
        self.assertEqual(words[2 * (first + 1) + 36], (frame_words(frames[first].frame)[15], 0))

        # Idle from the last frame before the second resync to the first after it
        old = max(reference for reference in frames if reference < 50)
        new = min(reference for reference in frames if reference > 50)
        self.assertEqual((old, new), (42, 65))
        self.assertEqual(words[2 * 43 + 36], (frame_words(frames[old].frame)[15], 0))
        self.assertTrue(all(words[edge] == (IDLE_CODE, 0) for edge in range(2 * 43 + 37, 2 * 66 + 21)))
        self.assertEqual(words[2 * 66 + 21], (frame_words(frames[new].frame)[0], 1))

    def test_link_reset_edges(self):
        frames, words = self.build(link_pulse=64)
        self.assertEqual(words[:2], [None, None])
        self.assertTrue(all(words[edge] == (0, 0) for edge in range(2, 11)))
        self.assertEqual(words[11], (IDLE_CODE, 0))

        # Pin low at edge 132 alone: 0 at the next two edges and the idle code from the third
        self.assertEqual(words[132], (IDLE_CODE, 0))
        self.assertEqual(words[133:135], [(0, 0)] * 2)
        self.assertTrue(all(words[edge] == (IDLE_CODE, 0) for edge in range(135, 2 * 66 + 21)))
        self.assertFalse(frames[65].optional or frames[65].stopped)
        self.assertEqual(words[2 * 66 + 21], (frame_words(frames[65].frame)[0], 1))

    def test_sample_at_first_edge_after_reset(self):
        # Pin low at edge 148 alone, so that the sample at edge 151 is the first after the reset
        frames, words = self.build(link_pulse=72)
        self.assertEqual(words[149:151], [(0, 0)] * 2)
        self.assertEqual(words[151:153], [(IDLE_CODE, 0)] * 2)
        self.assertFalse(frames[65].optional or frames[65].stopped)
        self.assertEqual(words[153], (frame_words(frames[65].frame)[0], 1))

    def test_reset_between_sample_and_copy(self):
        # Pin falls between the sample at edge 151 and the copy at edge 152
        frames, words = self.build(link_pulse=74)
        self.assertEqual(words[151:153], [(IDLE_CODE, 0)] * 2)
        self.assertEqual(words[153:155], [(0, 0)] * 2)
        self.assertTrue(frames[65].stopped)
        self.assertTrue(all(words[edge] == (IDLE_CODE, 0) for edge in range(155, 2 * 74 + 21)))


class Files(unittest.TestCase):
    def test_round_trip(self):
        case = CaseBuilder("files", 40, seed=3)
        case.resync(8)
        stimulus = case.build()
        again = Stimulus.parse(stimulus.text())
        self.assertEqual(again.text(), stimulus.text())
        frames, _ = expected_frames(stimulus, DEPTH)
        listed = parse_frames(frames_text(frames))
        self.assertEqual([item[0] for item in listed], [frame.reference for frame in frames])


if __name__ == "__main__":
    unittest.main()
