#!/usr/bin/env python3
"""Write short_gates_run.case, one_sample_gates.case and one_sample_gates_repeat.case."""
import argparse
import os

UNDERRUN = 0x20403
DSP_STATUS = 0x20401
FRAMES_STARTED = 0x20406
ERRORS = 0x00005


def write_case(path, comment, gates, entries, tail):
    active = sum(gates[entry] for entry in entries)
    read_at = active + 100
    lines = ["# written by tb/short_gate_cases.py"] + ["# " + line for line in comment]
    lines += [f"length {active + tail}", ""]
    for gate, duration in enumerate(gates):
        lines.append(f"gate {gate} {duration}")
    for index, gate in enumerate(entries):
        lines.append(f"sequence {index} {gate}" + (" last" if index == len(entries) - 1 else ""))
    lines += ["arm", "",
              "at 0 start",
              f"at 0 expect active {active}",
              f"at {read_at} read 0x{UNDERRUN:05x} 0 mask 0xffff",
              f"at {read_at} read 0x{ERRORS:05x} 0 mask 0x10",
              f"at {read_at} read 0x{DSP_STATUS:05x} 0 mask 0x1f",
              f"at {read_at} read 0x{FRAMES_STARTED:05x} 1"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=cases)
    args = parser.parse_args()

    # gates of 2, 1 and 1 samples in turn, 134 * 2 + 266 = 534 samples
    gates = [2, 1, 1]
    entries = [index % 3 for index in range(400)]
    write_case(os.path.join(args.out, "short_gates_run.case"),
               ["Gates without segments of two, one and one samples, played by 400",
                "sequence entries without waits. Each entry starts on the sample after",
                "the gate before it ends, so the gate-active flag is set for exactly",
                "534 samples from the frame start and clear after them, nothing",
                "underruns, and the sequence ends after entry 399 with DSP_STATUS idle."],
               gates, entries, 400)

    write_case(os.path.join(args.out, "one_sample_gates.case"),
               ["One gate of one sample without segments, played by 200 sequence",
                "entries without waits. The gate-active flag is set for exactly 200",
                "samples from the frame start, nothing underruns, and the sequence",
                "ends after entry 199 with DSP_STATUS idle."],
               [1], [0] * 200, 400)

    # With the repeat bit the walk goes on into the next pass while the
    # descriptor FIFO is full, so this case pushes at the FIFO's highest fill.
    entries = [0] * 200
    starts = [0, 400, 800]
    lines = ["# written by tb/short_gate_cases.py"] + ["# " + line for line in
             ["One gate of one sample without segments, played by 200 sequence",
              "entries with the repeat bit, three passes started 400 samples apart.",
              "Each pass sets the gate-active flag for exactly 200 samples, nothing",
              "underruns, and after the third pass the controller is armed again."]]
    lines += ["length 1200", "", "gate 0 1"]
    for index, gate in enumerate(entries):
        lines.append(f"sequence {index} {gate}" + (" last" if index == len(entries) - 1 else ""))
    lines += ["arm repeat", ""]
    for start in starts:
        lines += [f"at {start} start", f"at {start} expect active {len(entries)}"]
    lines += [f"at 1100 read 0x{UNDERRUN:05x} 0 mask 0xffff",
              f"at 1100 read 0x{ERRORS:05x} 0 mask 0x10",
              f"at 1100 read 0x{DSP_STATUS:05x} 1 mask 0x1f",
              f"at 1100 read 0x{FRAMES_STARTED:05x} 3"]
    with open(os.path.join(args.out, "one_sample_gates_repeat.case"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
