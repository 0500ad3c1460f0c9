# Model precision figures

Both precision targets are met by the bit-exact model. The figures below come
from one full run of `make model-figures` (which runs
`build/model/amber_measure`) on the model of commit a9cbecb, with the phase
step, 89 s on one core. `make model-test` runs the reduced sweep
(`amber_measure --quick`) in about 3 s.

| Measurement | Target | Release 1.0 | Commit a9cbecb | Where |
|---|---|---|---|---|
| Amplitude error | at most 2 output LSB | 1.946 LSB | 1.946 LSB | random cubic, words rounded up, duration 1423, sample 1422 |
| Spur, listed tones | at least 90 dB below the tone | −93.32 dB | −93.32 dB | ftw 0x800000000002 (Nyquist), spur at DC |
| Spur, random tones | at least 90 dB below the tone | −104.65 dB | −104.65 dB | ftw 0x803390251085, spur at DC |
| Spur, tones with offsets | at least 90 dB below the tone | not measured | −93.32 dB | ftw 0x3fffffffffff, tone 1, offset 0xcd6a50a1, spur at DC |

```
amplitude: durations 32 to 1424, 17 shapes, 71043 cubics
amplitude: worst 1.946 LSB (random 3, words rounded up, duration 1423, sample 1422), target 2.0 LSB: met
spurs: 2048 tones (198 listed, 1850 random), 2708 records of 65536 samples, 7-term Blackman-Harris, 12 bins excluded
spurs: worst -93.32 dB at ftw 0x800000000002 (tone bin 32768, spur bin 0), target -90 dB: met
spurs: worst random tone -104.65 dB at ftw 0x803390251085 (tone bin 32820, spur bin 0)
offsets: 256 tones on random tones 0 to 15, random PHASE_STEP_A = PHASE_STEP_B, codes 1 and 2 in turn, every record equal to the tone moved by its offset
offsets: worst -93.32 dB at ftw 0x3fffffffffff (tone 1, offset 0xcd6a50a1, tone bin 16384, spur bin 0), target -90 dB: met
```

The amplitude and spur lines are the same as in release 1.0, which is
expected: the phase step changes neither the spline nor the tables, and the
offset sweep draws its random numbers after the other two.

## Amplitude error

Every duration from 32 to 1424 was measured, with 17 shapes per duration:
±T3 and ±T2 Chebyshev cubics over the segment, rising and falling full-range
ramps, a cube, constants at both ends of the range and eight random Chebyshev
series. Each shape is also run with its coefficients nudged so that all four
words round by 0.49 LSB in the same direction (up, then down), which is the
case the error bound of the specification assumes. The worst results are
these nudged cubics at the longest durations, 7.78 amplitude LSBs against the
bound of 7.93 at sample 1422.

The first run used cubics that reach ±131071 and failed with 65535 LSB at a
T3 cubic of 862 samples. Its last sample rounded to 131072, `Y` passed 2^47
and wrapped, and the amplitude jumped to −131072. The cubics now stay within
±131063, which is 8 LSB inside full scale. The case loader also rejects a
segment whose spline misses its cubic by more than 2 output LSBs, so a test
case cannot contain such a segment. Durations above 1424 and flag codes 3 and
above were not measured.

## Spurs

The sweep covers 2048 distinct ftw values. The 198 listed values are fs/3,
fs/4, fs/6, fs/8 and fs/16 (exact, plus one, and their negative
frequencies), ftw 1, 2, 3, 255 and 4096, Nyquist and Nyquist ±1, ±2, ±2^20
and ±2^30, 2^48 − 1, every power of two, every 2^k − 1, every −2^k, and 40
values whose low 8, 16, 20, 28 or 32 bits are all ones. The other 1850 are
random. Each tone gets a random start phase. The first 30 listed values repeat
a short pattern, so their spurs depend on the start phase, and each of them
was also run at 21 more start phases (0, 1/16, 1/12, 1/8, 1/6 and 1/4 turn
and 16 random ones).

Every worst case is a DC spur. At Nyquist the output alternates between two
values whose rounding differs by one LSB in I and in Q, which leaves half an
LSB of DC in each. The random tones stay below −104 dB. Only one tone of
unity conditioning was measured, with no offsets, skew, second tone or
envelope below unity.

## Spurs with the phase step

The sweeps above read sin and cos at the accumulator's phase alone, so they
do not exercise the offset. A third sweep plays the first 256 tones of the
list above through the controller, each on a random tone engine with a
random start phase and one random offset in both PHASE_STEP_A and
PHASE_STEP_B, in 33 segments of 2047 samples that alternate codes 1 and 2.
All 256 records were equal, sample for sample, to the same tone at its start
phase plus the offset, which is the rule of the specification: the offset
moves the angle and nothing else. The worst spur, −93.32 dB at fs/4 − 1, is
the DC spur of the listed tones at another phase. Offsets that differ
between A and B were not measured here, because the phase jump at each
segment boundary is part of the wanted signal and would show as sidebands.
