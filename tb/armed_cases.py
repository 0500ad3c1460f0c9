#!/usr/bin/env python3
"""Write the start-after-armed cases into tests/cases/."""
import argparse
import os

CYCLES = range(13)
FAMILIES = {"four": 4, "sixteen": 16}
GATE_SAMPLES = 200
SEGMENT_SAMPLES = 64
LENGTH = 600
CHECK_AT = 300

REG_UNDERRUN = 0x20403
REG_FRAMES_STARTED = 0x20406


def case_text(name, tones, cycles):
    lines = [f"# written by tb/armed_cases.py: {name}",
             f"# Gate 0 gives one segment to each of tones 0 to {tones - 1}, and trigger 0",
             f"# rises {cycles} dsp cycles after armed_dsp. The testbench takes the",
             "# trigger's sample as sample 0 when it is accepted, and gives an",
             "# ordinary start after it when it is refused.",
             f"# sim: +start_after_armed={cycles}",
             f"length {LENGTH}",
             ""]
    for tone in range(tones):
        ftw = round((1.0 + 0.37 * tone) / 30.0 * 2 ** 48)
        phase = 2654435769 * (tone + 1) % 2 ** 32
        lines.append(f"tone {tone} ftw {ftw} phase {phase} sign 0")
    lines.append("update asap ftw")
    for tone in range(tones):
        lines.append(f"segment {tone} {SEGMENT_SAMPLES} {12000 + 1000 * tone} {40 - 5 * tone} 0 0")
    lines.append(f"gate 0 {GATE_SAMPLES} " + " ".join(f"{tone}:{tone}:1" for tone in range(tones)))
    lines += ["sequence 0 0 last", "arm", "",
              "at 0 start",
              f"at {CHECK_AT} read 0x{REG_UNDERRUN:05x} 0",
              f"at {CHECK_AT} read 0x{REG_FRAMES_STARTED:05x} 1"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                       "cases"))
    args = parser.parse_args()
    for family, tones in FAMILIES.items():
        for cycles in CYCLES:
            name = f"armed_start_{family}_{cycles:02d}"
            with open(os.path.join(args.out, name + ".case"), "w") as out:
                out.write(case_text(name, tones, cycles))


if __name__ == "__main__":
    main()
