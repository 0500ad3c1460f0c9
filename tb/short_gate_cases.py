#!/usr/bin/env python3
"""Write the cases of short gates without segments, alone and between gates with segments."""
import argparse
import os

UNDERRUN = 0x20403
DSP_STATUS = 0x20401
FRAMES_STARTED = 0x20406
ERRORS = 0x00005

TONES = 16
GATE_SAMPLES = 64
SHORT_RUNS = [16, 48, 600]
ARMED_CYCLES = [0, 3]
REPEAT_SHORT = 40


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


# Gate 0 gives one 64-sample segment to every tone, gate 1 is one sample
# without segments. Each tone has its own ftw, start phase and envelope, so
# a segment played late or from the wrong tone shows in the samples.
def gate_setup():
    lines = []
    for tone in range(TONES):
        ftw = round((0.8 + 0.41 * tone) / 30.0 * 2 ** 48)
        phase = 2246822519 * (tone + 3) % 2 ** 32
        lines.append(f"tone {tone} ftw {ftw} phase {phase} sign {tone % 2}")
    lines.append("update asap ftw")
    for tone in range(TONES):
        lines.append(f"segment {tone} {GATE_SAMPLES} {9000 + 700 * tone} {60 - 8 * tone} 0 0")
    lines.append(f"gate 0 {GATE_SAMPLES} " + " ".join(f"{tone}:{tone}:1" for tone in range(TONES)))
    lines.append("gate 1 1")
    return lines


def write_segment_case(path, comment, entries, starts=(0,), sim=None):
    durations = {0: GATE_SAMPLES, 1: 1}
    active = sum(durations[gate] for gate in entries)
    repeat = len(starts) > 1
    # the decision of a start after armed reads two registers first
    read_at = starts[-1] + active + (300 if sim else 100)
    lines = ["# written by tb/short_gate_cases.py"] + ["# " + line for line in comment]
    if sim:
        lines.append("# sim: " + sim)
    lines += [f"length {read_at + 100}", ""]
    lines += gate_setup()
    for index, gate in enumerate(entries):
        lines.append(f"sequence {index} {gate}" + (" last" if index == len(entries) - 1 else ""))
    lines += ["arm repeat" if repeat else "arm", ""]
    for start in starts:
        lines += [f"at {start} start", f"at {start} expect active {active}"]
    lines += [f"at {read_at} read 0x{UNDERRUN:05x} 0 mask 0xffff",
              f"at {read_at} read 0x{ERRORS:05x} 0 mask 0x10",
              f"at {read_at} read 0x{DSP_STATUS:05x} {1 if repeat else 0} mask 0x1f",
              f"at {read_at} read 0x{FRAMES_STARTED:05x} {len(starts)}"]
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

    # The second gate with segments must be latched and fetched while the
    # short gates ahead of it play, also when they are more than the
    # descriptor FIFO holds.
    for count in SHORT_RUNS:
        write_segment_case(
            os.path.join(args.out, f"segments_after_short_gates_{count}.case"),
            [f"Gate 0 with one segment on each of the sixteen tones, then {count} entries",
             "of a one-sample gate without segments, then gate 0 again as the last",
             f"entry. The gate-active flag is set for exactly {2 * GATE_SAMPLES + count} samples, every",
             "sample equals the model and nothing underruns, so the second gate 0",
             "was latched and its segments fetched while the short gates played."],
            [0] + [1] * count + [0])

    # Trigger 0 comes N dsp cycles after armed_dsp rises, so gate 0's caches
    # must be full at the arm, not only the first gate's.
    for cycles in ARMED_CYCLES:
        write_segment_case(
            os.path.join(args.out, f"first_gate_empty_armed_{cycles}.case"),
            ["Entry 0 is a one-sample gate without segments and entry 1 gate 0 with",
             "one segment on each of the sixteen tones. Trigger 0 rises",
             f"{cycles} dsp cycles after armed_dsp, and the trigger must be taken, gate 0",
             "must play from frame sample 1 equal to the model and nothing may",
             "underrun, because the pass is armed only once gate 0's caches are full."],
            [1, 0], sim=f"+start_after_armed={cycles}")

    # The second trigger is seen in the last sample of the first pass, the
    # earliest that the model takes, so the second pass is started as soon
    # as it can be.
    active = REPEAT_SHORT + GATE_SAMPLES
    starts = [0, active + 1]
    write_segment_case(
        os.path.join(args.out, "segments_after_short_gates_repeat.case"),
        [f"{REPEAT_SHORT} entries of a one-sample gate without segments, then gate 0 with one",
         "segment on each of the sixteen tones as the last entry, with the repeat",
         f"bit. The first pass is active for {active} samples, and the second starts",
         f"at sample {starts[1]} from a trigger seen in the last sample of the first.",
         "Both play equal to the model with no underrun, so the second pass too",
         "is armed only with gate 0's segments in the caches, and the controller",
         "is armed again after it."],
        [1] * REPEAT_SHORT + [0], starts=starts)


if __name__ == "__main__":
    main()
