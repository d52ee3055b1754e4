import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import karpathos_model as model

# Quarter-wave table typed in by hand
TABLE = [
    2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32, 35, 38, 41, 44, 47,
    50, 53, 56, 58, 61, 64, 67, 69, 72, 74, 77, 79, 82, 84, 86, 89,
    91, 93, 95, 97, 99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127,
]


def sample_half(real, imag):
    return ((imag & 0xFF) << 8) | (real & 0xFF)


def frame_beats(samples, channel):
    beats = []
    for b in range(16):
        tdata = sample_half(*samples[2 * b]) | (sample_half(*samples[2 * b + 1]) << 16)
        beats.append(("beat", tdata, channel, b == 15))
    return beats


def flat_settings(length, phase=0, rate=0):
    return model.Settings([phase] * 32, [rate] * 32, length - 1)


def word_parts(word):
    return model.signed(word, 16), model.signed(word >> 16, 16)


class TableAndRotation(unittest.TestCase):
    def test_table_matches_specification(self):
        self.assertEqual(model.QUARTER, TABLE)

    def test_phasor_symmetry(self):
        # Half-step offset makes phase 255 - p the mirror of p
        for p in range(256):
            cos, sin = model.phasor(p)
            self.assertEqual(model.phasor(255 - p), (cos, -sin))
            self.assertEqual(model.phasor((p + 64) % 256), (-sin, cos))
            self.assertLessEqual(abs(cos * cos + sin * sin - 127 * 127), 260)

    def test_quarter_turn(self):
        # cos = -Q[0] = -2, sin = Q[63] = 127: yr = -128, yi = -8128
        self.assertEqual(model.phasor(64), (-2, 127))
        self.assertEqual(model.rotate((64, 0), 64), (0, -4))
        self.assertEqual(model.rotate((0, 64), 64), (4, 0))

    def test_rounding_and_clamp(self):
        self.assertEqual(model.requantize(1023), 0)
        self.assertEqual(model.requantize(1024), 1)
        self.assertEqual(model.requantize(-1024), 0)
        self.assertEqual(model.requantize(-1025), -1)
        self.assertEqual(model.requantize(32512), 7)
        self.assertEqual(model.requantize(-32512), -7)
        self.assertEqual(model.rotate((127, 127), 0), (7, 7))
        self.assertEqual(model.rotate((-128, -128), 0), (-7, -7))


class Products(unittest.TestCase):
    def test_autocorrelation_is_real(self):
        for real in range(-7, 8):
            for imag in range(-7, 8):
                power, zero = model.product((real, imag), (real, imag))
                self.assertEqual(zero, 0)
                self.assertEqual(power, real * real + imag * imag)

    def test_conjugate_side(self):
        self.assertEqual(model.product((0, 1), (1, 0)), (0, 1))
        self.assertEqual(model.product((1, 0), (0, 1)), (0, -1))

    def test_baseline_order(self):
        self.assertEqual(model.PAIRS[0], (0, 0))
        self.assertEqual(model.PAIRS[8], (1, 1))
        self.assertEqual(model.PAIRS[35], (7, 7))
        for index, (a, b) in enumerate(model.PAIRS):
            self.assertEqual(model.baseline_index(a, b), index)


class DumpOrder(unittest.TestCase):
    def test_addresses(self):
        self.assertEqual(model.dump_address(0), (0, 0, 0))
        self.assertEqual(model.dump_address(1), (0, 0, 18))
        self.assertEqual(model.dump_address(9), (0, 0, 19))
        self.assertEqual(model.dump_address(290), (2, 1, 0))
        self.assertEqual(model.dump_address(575), (3, 3, 35))

    def test_single_station_lands_in_one_word(self):
        # Station 0 of beam 1 alone gives baseline (0,0) of beam 1: bank 2, slot 0
        samples = [(0, 0)] * 32
        samples[8] = (127, 127)
        dumps, _ = model.run([("commit", flat_settings(1))]
                             + frame_beats(samples, 2)
                             + frame_beats([(0, 0)] * 32, 0)
                             + frame_beats([(0, 0)] * 32, 1)
                             + frame_beats([(0, 0)] * 32, 3))
        self.assertEqual(len(dumps), 1)
        nonzero = {n: word for n, word in enumerate(dumps[0]) if word}
        self.assertEqual(nonzero, {290: 98})


class Accumulation(unittest.TestCase):
    def full_scale(self, frames, length):
        events = [("commit", flat_settings(length))]
        for _ in range(frames):
            events += frame_beats([(127, 127)] * 32, 0)
        return model.run(events)

    def test_256_frames_do_not_overflow(self):
        dumps, counters = self.full_scale(256, 64)
        self.assertEqual(len(dumps), 1)
        self.assertEqual(dumps[0][:144], [256 * 98] * 144)
        self.assertEqual(dumps[0][144:], [0] * 432)
        self.assertEqual(counters["DISCARDED_FRAMES"], 0)

    def test_frames_past_256_are_discarded_but_counted(self):
        dumps, counters = self.full_scale(260, 65)
        self.assertEqual(len(dumps), 1)
        self.assertEqual(dumps[0][0], 256 * 98)
        self.assertEqual(counters["DISCARDED_FRAMES"], 4)

    def test_negative_sum_is_twos_complement(self):
        samples = [(127, 127)] * 32
        samples[1] = (-128, -128)
        events = [("commit", flat_settings(1))]
        for channel in range(4):
            events += frame_beats(samples, channel)
        dumps, _ = model.run(events)
        # Baseline (0,1) of beam 0 is bank 0, slot 1
        for channel in range(4):
            self.assertEqual(word_parts(dumps[0][144 * channel + 8]), (-98, 0))


class Frames(unittest.TestCase):
    def test_dropped_frame_advances_phase_only(self):
        correlator = model.Correlator()
        correlator.commit(flat_settings(1, rate=0x100))
        for b in range(10):
            correlator.beat(0x7F7F7F7F, 0, b == 9)
        self.assertEqual(correlator.dropped_frames, 1)
        self.assertEqual(correlator.phase, [0x100] * 32)
        self.assertEqual(correlator.dumps, [])

    def test_tuser_change_drops_frame(self):
        correlator = model.Correlator()
        correlator.commit(flat_settings(1))
        for b in range(16):
            correlator.beat(0, 1 if b == 7 else 0, b == 15)
        self.assertEqual(correlator.dropped_frames, 1)
        self.assertEqual(correlator.well_formed, 0)

    def test_negative_rate_wraps(self):
        correlator = model.Correlator()
        correlator.commit(flat_settings(1, phase=0x10, rate=-0x20))
        for b in range(16):
            correlator.beat(0, 0, b == 15)
        self.assertEqual(correlator.phase, [0xFFFFF0] * 32)

    def test_restart_closes_partial_integration(self):
        correlator = model.Correlator()
        correlator.commit(flat_settings(4))
        for b in range(16):
            correlator.beat(0, 0, b == 15)
        correlator.beat(0, 1, False)
        self.assertTrue(correlator.commit(flat_settings(2), restart=True))
        self.assertEqual(correlator.dumps, [])
        for b in range(1, 16):
            correlator.beat(0, 1, b == 15)
        self.assertEqual(len(correlator.dumps), 1)
        self.assertEqual(correlator.length, 1)

    def test_second_commit_is_refused(self):
        correlator = model.Correlator()
        correlator.commit(flat_settings(4))
        correlator.beat(0, 0, False)
        self.assertTrue(correlator.commit(flat_settings(2)))
        self.assertFalse(correlator.commit(flat_settings(3)))
        self.assertEqual(correlator.counters()["REFUSED"], 1)

    def test_beat_before_first_commit_is_an_error(self):
        with self.assertRaises(model.ModelError):
            model.Correlator().beat(0, 0, False)


class ReadSideCounter(unittest.TestCase):
    def test_padded_words_saturate(self):
        read_side = model.ReadSide()
        for _ in range(113):
            read_side.pad(575)
        self.assertEqual(read_side.padded_words, 64975)
        read_side.pad(559)
        self.assertEqual(read_side.padded_words, 65534)
        read_side.pad(1)
        self.assertEqual(read_side.padded_words, 65535)
        read_side.pad(300)
        self.assertEqual(read_side.padded_words, 65535)

    def test_rd_reset_clears(self):
        read_side = model.ReadSide()
        read_side.pad(70000)
        read_side.reset()
        self.assertEqual(read_side.padded_words, 0)


if __name__ == "__main__":
    unittest.main()
