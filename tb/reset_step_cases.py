#!/usr/bin/env python3
"""Write sram_reset_steps.case."""
import argparse
import os

TONES = 16
ROUNDS = 6
ROUND_SAMPLES = 2300
GATE_SAMPLES = 1200
FIRST_SAMPLES = 306
SEGMENT_SAMPLES = 32
RESET_AT = 301
RESET_SAMPLES = 100
READ_AT = 1000
ARM_AT = 1800
TAIL = 500


def main():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=cases)
    args = parser.parse_args()

    lines = ["# written by tb/reset_step_cases.py",
             "# Sixteen tones play a first segment that ends two samples after the one",
             "# of the tone before, from sample 306 on, and then 32-sample segments. The",
             "# caches are full and the SRAM idle when sram is reset at sample 301, so",
             "# the reset is applied one sram cycle after its request. The play runs",
             f"# {ROUNDS} times, and the reset of round i is forced after sram edge i of its",
             "# sample, so dsp sees the resets in every dsp cycle of a sample. Each tone",
             "# whose next segment is due before the ramp's zero underruns there.",
             "# sim: +sram_reset_cycle=0",
             f"length {ROUNDS * ROUND_SAMPLES + TAIL}", ""]
    for tone in range(TONES):
        ftw = round((1.3 + 0.25 * tone) / 30.0 * 2 ** 48)
        phase = 2654435769 * (tone + 1) % 2 ** 32
        lines.append(f"tone {tone} ftw {ftw} phase {phase} sign 0")
    lines.append("update asap ftw")

    gate = []
    address = 0
    for tone in range(TONES):
        first = FIRST_SAMPLES + 2 * tone
        count = 1 + (GATE_SAMPLES - first) // SEGMENT_SAMPLES
        lines.append(f"segment {address} {first} {20000 + 400 * tone} 0 0 0")
        for k in range(1, count):
            lines.append(f"segment {address + k} {SEGMENT_SAMPLES} {26000 + 200 * ((tone + k) % 16)} 0 0 0")
        gate.append(f"{tone}:{address}:{count}")
        address += count
    lines += [f"gate 0 {GATE_SAMPLES} " + " ".join(gate), "sequence 0 0 last", "arm", ""]

    for index in range(ROUNDS):
        base = index * ROUND_SAMPLES
        lines += [f"at {base} start",
                  f"at {base + RESET_AT} reset sram {RESET_SAMPLES}",
                  f"at {base + READ_AT} read 0x20403 model",
                  f"at {base + ARM_AT} rearm",
                  f"at {base + ARM_AT} arm"]
    lines.append(f"at {ROUNDS * ROUND_SAMPLES} start")
    with open(os.path.join(args.out, "sram_reset_steps.case"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
