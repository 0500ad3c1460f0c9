#!/usr/bin/env python3
"""Write sram_reset_step_K.case, sram_reset_ramp_exact with a forced reset."""
import argparse
import os

CYCLES = range(6)


def main():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=cases)
    args = parser.parse_args()
    with open(os.path.join(cases, "sram_reset_ramp_exact.case")) as text:
        body = [line for line in text.read().splitlines() if not line.startswith("#")]
    for cycle in CYCLES:
        name = f"sram_reset_step_{cycle}"
        header = [f"# written by tb/reset_step_cases.py from sram_reset_ramp_exact: {name}",
                  f"# The sram reset request is forced after sram edge {cycle} of its sample, so",
                  "# that over the six cases dsp sees the reset in every dsp cycle of a sample.",
                  f"# sim: +sram_reset_cycle={cycle}"]
        with open(os.path.join(args.out, name + ".case"), "w") as out:
            out.write("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
