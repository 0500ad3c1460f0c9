"""Segment encoder against the C++ model's encode_cubic and pack_segment."""
import math
import os
import random
import subprocess
import unittest

from amber_host.segments import (
    FRAME_PHASE, OFFSET_A, OFFSET_B, Cubic, EncodingError, amplitude_error, amplitudes, checked_segment, data_words,
    encode_cubic, pack_segment, _round_half_away, unpack_segment, words_from_data,
)

HERE = os.path.dirname(os.path.abspath(__file__))
ENCODER = os.environ.get("AMBER_ENCODE", os.path.join(HERE, "..", "..", "build", "model", "amber_encode"))


def edge_cases():
    cases = []

    # y0 = round((c0 + 0.5) * 8) at and past 21 bits, halves included
    for y0 in (2**20 - 1, 2**20, -2**20, -2**20 - 1, 0, 1, -1):
        for nudge in (-0.5, -0.25, 0.0, 0.25, 0.5):
            cases.append((128, 0, (y0 + nudge) / 8 - 0.5, 0.0, 0.0, 0.0))
    # d3 = round(6 c3 2^25) at 36 bits
    for d3 in (2**35 - 1, 2**35, -2**35, -2**35 - 1):
        for nudge in (-0.5, -0.49, 0.0, 0.49, 0.5):
            cases.append((32, 0, 0.0, 0.0, 0.0, (d3 + nudge) / 6 / 2**25))
    # d1 and d2 at 36 bits, the cubic term held at zero
    for word in (2**35 - 1, 2**35, -2**35, -2**35 - 1):
        for nudge in (-0.5, 0.0, 0.5):
            cases.append((32, 0, 0.0, (word + nudge) / 2**18, 0.0, 0.0))
            cases.append((32, 0, 0.0, 0.0, (word + nudge) / 2**21 / 2, 0.0))
    # halves of every word near zero
    for k in range(-6, 7):
        cases.append((100, 0, k / 16 - 0.5, k / 2**19, k / 2**23, k / 6 / 2**26))
    # the largest cubic on the shortest segment, and full-scale ramps
    cases.append((32, 0, 0.0, 73728.0, -12288.0 / 2, 768.0 / 6))
    cases.append((1424, 0, -131063.0, 262126.0 / 1423, 0.0, 0.0))
    cases.append((1424, 0, 131063.0, -262126.0 / 1423, 0.0, 0.0))
    # durations and flags at their limits
    for duration in (-1, 0, 1, 31, 32, 1424, 1425, 2047, 2048, 4096):
        cases.append((duration, 0, 1000.0, 1.0, 0.01, 0.0001))
    for flags in (-1, 0, 1, 2, 3, 15, 16):
        cases.append((64, flags, 1000.0, 1.0, 0.01, 0.0001))
    # not numbers, signed zeros and tiny values
    for value in (math.nan, math.inf, -math.inf, -0.0, 5e-324, 1e300, -1e300):
        cases.append((64, 0, value, 0.0, 0.0, 0.0))
        cases.append((64, 0, 0.0, 0.0, 0.0, value))
    return cases


def random_cases(count, seed):
    generator = random.Random(seed)
    cases = []
    for _ in range(count):
        duration = generator.randint(32, 1424)
        style = generator.random()
        if style < 0.5:
            # random cubic inside full scale over the segment, through its Chebyshev-like extremes
            peak = generator.uniform(0, 131063)
            roots = sorted(generator.uniform(0, duration - 1) for _ in range(3))
            scale = peak / max(1.0, max(abs((n - roots[0]) * (n - roots[1]) * (n - roots[2]))
                                        for n in (0, duration - 1, *roots)))
            c3 = scale * generator.choice((1, -1))
            c2 = -c3 * sum(roots)
            c1 = c3 * (roots[0] * roots[1] + roots[0] * roots[2] + roots[1] * roots[2])
            c0 = -c3 * roots[0] * roots[1] * roots[2]
        elif style < 0.8:
            c0 = generator.uniform(-131063, 131063)
            c1 = generator.uniform(-1, 1) * 262126 / duration
            c2 = generator.uniform(-1, 1) * 1e-2
            c3 = generator.uniform(-1, 1) * 1e-5
        else:
            # unconstrained, many of them refused
            exponent = generator.uniform(-30, 45)
            c0, c1, c2, c3 = (generator.uniform(-1, 1) * 2.0**exponent for _ in range(4))
        flags = generator.choice((0, 0, 0, 1, 2, 3, 15))
        cases.append((duration, flags, c0, c1, c2, c3))
    return cases


def python_line(case):
    duration, flags, *coefficients = case
    cubic = Cubic(*coefficients)
    try:
        segment = encode_cubic(cubic, duration, flags)
    except EncodingError:
        return "refused"
    words = pack_segment(segment)
    error, _ = amplitude_error(cubic, duration)
    return " ".join(["%09x" % word for word in words] + ["%08x" % word for word in data_words(words)]
                    + [float.hex(error)])


def model_lines(cases):
    if not os.path.isfile(ENCODER):
        raise AssertionError("the model's encoder %s is missing; make model-test builds it" % ENCODER)
    text = "".join("%d %d %s\n" % (case[0], case[1], " ".join(float.hex(float(c)) for c in case[2:]))
                   for case in cases)
    run = subprocess.run([ENCODER], input=text, capture_output=True, text=True, timeout=120)
    if run.returncode != 0:
        raise AssertionError("amber_encode failed: %s" % run.stderr.strip())
    lines = run.stdout.splitlines()
    if len(lines) != len(cases):
        raise AssertionError("amber_encode gave %d lines for %d cubics" % (len(lines), len(cases)))
    return lines


def hex_error(line):
    # %a of C and float.hex spell the same double differently, so compare values
    if line == "refused":
        return line, None
    fields = line.split()
    return " ".join(fields[:-1]), float.fromhex(fields[-1])


class EncoderAgainstModel(unittest.TestCase):
    def compare(self, cases):
        mismatches = []
        ours = [python_line(case) for case in cases]
        for case, line, model in zip(cases, ours, model_lines(cases)):
            if hex_error(line) != hex_error(model):
                mismatches.append("%r: python %s, model %s" % (case, line, model))
        self.assertEqual(mismatches, [], "\n".join(mismatches[:10]))
        return ours.count("refused")

    def test_edge_cases(self):
        cases = edge_cases()
        refused = self.compare(cases)
        self.assertGreater(refused, 40)
        self.assertGreater(len(cases) - refused, 60)

    def test_random_cubics(self):
        cases = random_cases(2000, seed=20261221)
        refused = self.compare(cases)
        self.assertGreater(refused, 100)
        self.assertGreater(len(cases) - refused, 1400)

    def test_codes(self):
        # each cubic with the three codes that play, differing only in bits 35:32 of word 0
        cases = [(case[0], code, *case[2:]) for case in random_cases(300, seed=1101)
                 for code in (FRAME_PHASE, OFFSET_A, OFFSET_B)]
        refused = self.compare(cases)
        self.assertGreater(len(cases) - refused, 600)
        for index in range(0, len(cases), 3):
            lines = [python_line(case).split() for case in cases[index:index + 3]]
            if lines[0] == ["refused"]:
                self.assertEqual(lines, [["refused"]] * 3)
                continue
            words = [int(line[0], 16) for line in lines]
            self.assertEqual([word >> 32 for word in words], [FRAME_PHASE, OFFSET_A, OFFSET_B])
            self.assertEqual({word & 0xFFFFFFFF for word in words}, {words[0]})
            # the code is in bits 3:0 of SEG_DATA1, and nothing else moves
            self.assertEqual([int(line[5], 16) & 0xF for line in lines], [FRAME_PHASE, OFFSET_A, OFFSET_B])
            self.assertEqual(len({tuple(line[1:5] + line[6:]) for line in lines}), 1)


class Words(unittest.TestCase):
    def test_round_trip(self):
        generator = random.Random(5)
        for _ in range(500):
            words = tuple(generator.getrandbits(36) for _ in range(4))
            self.assertEqual(words_from_data(data_words(words)), words)
            self.assertEqual(pack_segment(unpack_segment(words)), words)
        self.assertEqual(data_words((0x123456789, 0x0AAAA5555, 0x000000001, 0xFEDCBA987)),
                         (0x23456789, 0xAAA55551, 0x0000010A, 0xBA987000, 0x0000FEDC))

    def test_half_rounds_away_from_zero(self):
        self.assertEqual(encode_cubic(Cubic(0.5 / 8 - 0.5), 32).y0, 1)
        self.assertEqual(encode_cubic(Cubic(-0.5 / 8 - 0.5), 32).y0, -1)
        self.assertEqual(_round_half_away(0.49999999999999994), 0.0)
        self.assertEqual(_round_half_away(-2.5), -3.0)

    def test_spline_follows_the_cubic(self):
        cubic = Cubic(4000, 30, -0.2, 0)
        played = amplitudes(encode_cubic(cubic, 128))
        self.assertEqual(len(played), 128)
        self.assertLessEqual(max(abs(a - cubic.at(n)) for n, a in enumerate(played)), 1.0)

    def test_wrap_past_full_scale_is_refused(self):
        for code in (FRAME_PHASE, OFFSET_A, OFFSET_B):
            with self.assertRaises(EncodingError):
                checked_segment(Cubic(0.0, 140000.0 / 63, 0, 0), 64, code)
            self.assertEqual(checked_segment(Cubic(0.0, 131000.0 / 63, 0, 0), 64, code).flags, code)


if __name__ == "__main__":
    unittest.main()
