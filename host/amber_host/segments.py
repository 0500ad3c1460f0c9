"""Spline segment encoder, bit for bit the model's encode_cubic and pack_segment."""
import math
from dataclasses import dataclass

DURATION_MIN = 32
DURATION_MAX = 1424
WORD_BITS = 36

# flag codes of word 0: the frame phase, or the tone's PHASE_STEP_A or PHASE_STEP_B added to it
FRAME_PHASE = 0
OFFSET_A = 1
OFFSET_B = 2
WORD_MASK = (1 << WORD_BITS) - 1


class EncodingError(ValueError):
    pass


@dataclass(frozen=True)
class Cubic:
    """A(n) = c0 + c1 n + c2 n^2 + c3 n^3 in amplitude LSBs (2^17 is full scale)."""

    c0: float = 0.0
    c1: float = 0.0
    c2: float = 0.0
    c3: float = 0.0

    def at(self, n):
        return self.c0 + n * (self.c1 + n * (self.c2 + n * self.c3))


@dataclass(frozen=True)
class Segment:
    duration: int
    y0: int
    d1: int
    d2: int
    d3: int
    flags: int = 0


def _round_half_away(value):
    # std::round: halves go away from zero; x - trunc(x) is exact in doubles
    whole = float(math.trunc(value))
    if abs(value - whole) >= 0.5:
        whole += math.copysign(1.0, value)
    return whole


def _fits(value, bits):
    limit = math.ldexp(1.0, bits - 1)
    return -limit <= value < limit


def encode_cubic(cubic, duration, flags=FRAME_PHASE):
    """The segment of a cubic, or EncodingError when a word does not fit.

    flags is the code of word 0, FRAME_PHASE, OFFSET_A or OFFSET_B for a segment that plays.
    """
    c0, c1, c2, c3 = (float(c) for c in (cubic.c0, cubic.c1, cubic.c2, cubic.c3))
    scaled = (
        (c0 + 0.5) * 8.0,
        (c1 + c2 + c3) * math.ldexp(1.0, 18),
        (2 * c2 + 6 * c3) * math.ldexp(1.0, 21),
        6 * c3 * math.ldexp(1.0, 25),
    )
    for name, value, bits in zip(("y0", "d1", "d2", "d3"), scaled, (21, 36, 36, 36)):
        if not math.isfinite(value) or not _fits(_round_half_away(value), bits):
            raise EncodingError("%s = %r does not fit %d bits" % (name, value, bits))
    if not 0 <= duration < 2048:
        raise EncodingError("duration %d is not 0 to 2047" % duration)
    if not 0 <= flags < 16:
        raise EncodingError("flags %d are not 0 to 15" % flags)
    y0, d1, d2, d3 = (int(_round_half_away(value)) for value in scaled)
    return Segment(duration, y0, d1, d2, d3, flags)


def _wrap(value, bits):
    return value & ((1 << bits) - 1)


def _sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_segment(segment):
    """The four 36-bit SRAM words of a segment."""
    return (
        ((segment.flags & 0xF) << 32) | ((segment.duration & 0x7FF) << 21) | _wrap(segment.y0, 21),
        _wrap(segment.d1, 36),
        _wrap(segment.d2, 36),
        _wrap(segment.d3, 36),
    )


def unpack_segment(words):
    return Segment(
        duration=(words[0] >> 21) & 0x7FF,
        y0=_sign_extend(words[0], 21),
        d1=_sign_extend(words[1], 36),
        d2=_sign_extend(words[2], 36),
        d3=_sign_extend(words[3], 36),
        flags=(words[0] >> 32) & 0xF,
    )


def data_words(words):
    """SEG_DATA0 to SEG_DATA4: the 144-bit segment with word 0 in bits 35:0."""
    value = 0
    for index, word in enumerate(words):
        value |= (word & WORD_MASK) << (WORD_BITS * index)
    return tuple((value >> (32 * index)) & 0xFFFFFFFF for index in range(5))


def words_from_data(data):
    value = 0
    for index, word in enumerate(data):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    return tuple((value >> (WORD_BITS * index)) & WORD_MASK for index in range(4))


def amplitudes(segment, samples=None):
    """The 18-bit amplitudes the spline evaluator plays for a segment."""

    half, mask = 1 << 47, (1 << 48) - 1
    y = ((segment.y0 << 27) + half & mask) - half
    d1 = ((segment.d1 << 12) + half & mask) - half
    d2 = ((segment.d2 << 9) + half & mask) - half
    d3 = ((segment.d3 << 5) + half & mask) - half
    result = []
    for _ in range(segment.duration if samples is None else samples):
        result.append(y >> 30)
        y, d1, d2 = (y + d1 + half & mask) - half, (d1 + d2 + half & mask) - half, (d2 + d3 + half & mask) - half
    return result


def amplitude_error(cubic, duration):
    """Worst |A - A_ideal| / 4 in output LSBs over the segment, and its sample."""
    segment = encode_cubic(cubic, duration)
    worst, worst_sample = 0.0, 0
    for n, amplitude in enumerate(amplitudes(segment)):
        error = abs(float(amplitude) - cubic.at(n)) / 4
        if error > worst:
            worst, worst_sample = error, n
    return worst, worst_sample


def checked_segment(cubic, duration, flags=FRAME_PHASE, limit=2.0):
    """encode_cubic, also refusing a segment that misses its cubic by more than limit output LSBs."""
    segment = encode_cubic(cubic, duration, flags)
    if flags <= 2 and DURATION_MIN <= duration <= DURATION_MAX:
        error, sample = amplitude_error(cubic, duration)
        if error > limit:
            raise EncodingError("the segment misses its cubic by %.1f output LSBs at sample %d" % (error, sample))
    return segment
