#!/usr/bin/env python3
"""Rate run: write the case, run it under Verilator, measure the rates."""
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_cases import sram_timing  # noqa: E402

# play: every tone plays 32 gates of 32 segments of 32 samples back to back,
# each segment at the frame phase or with its tone's phase step A or B
TONES = 16
SEGMENT_SAMPLES = 32
SEGMENTS_PER_TONE = 64
GATE_SEGMENTS = 32
GATE_OFFSETS = (0, 32, 16, 8)
STEP_CODES = (0, 1, 2)
GATE_SAMPLES = GATE_SEGMENTS * SEGMENT_SAMPLES
ENTRIES = 32
PLAY_SAMPLES = ENTRIES * GATE_SAMPLES

# The spread layout gives every tone segments of 32 to 47 samples instead,
# each gate's run of them ending exactly at the gate's end, with every length
# in every run, so that the tones' fetches fall at every offset to each other.
SPREAD_LENGTHS = range(32, 48)
SPREAD_STRIDE = 128
READ_WINDOW_WORDS = 64

# uploads of 12 segment blocks of 72 segments each, one during play and one after
UPLOAD_SEGMENTS = 864
PLAY_UPLOAD_AT = 1024
PLAY_UPLOAD_BASE = 0x10000
IDLE_UPLOAD_AT = PLAY_SAMPLES + 768
IDLE_UPLOAD_BASE = 0x20000
END_CHECK_AT = IDLE_UPLOAD_AT + 26000
LENGTH = END_CHECK_AT + 600

REG_ERRORS = 0x00005
REG_SEGMENTS_WRITTEN = 0x10042
REG_TONE_ERRORS = 0x20402
REG_UNDERRUN = 0x20403

SAMPLE_RATE = 30.0e6
SEGMENT_BITS = 144
SAMPLE_BITS = 16
SRAM_READ_NEED = 60.0e6
UPLOAD_NEED = 2.5e6
LINK_NEED_GBPS = 1.92
CLUSTER_GAP_NS = 256.0


PLAYED_CODES = {}


def segment_line(rng, address, samples):
    start = rng.randrange(4000, 30001, 50)
    slope = rng.randrange(-100, 101)
    curve = rng.choice((-0.5, -0.25, 0, 0.25, 0.5))
    code = rng.choice(STEP_CODES)
    PLAYED_CODES[code] = PLAYED_CODES.get(code, 0) + 1
    return f"segment {address} {samples} {start} {slope} {curve} 0 flags {code}"


def spread_run(rng):
    """Lengths of one gate's segments: all sixteen lengths, then more, GATE_SAMPLES in all."""
    shortest, longest = SPREAD_LENGTHS[0], SPREAD_LENGTHS[-1]

    # what is left must stay a sum of such lengths: two of them or three and more
    def fits(left):
        return 2 * shortest <= left <= 2 * longest or left >= 3 * shortest

    lengths = list(SPREAD_LENGTHS)
    left = GATE_SAMPLES - sum(lengths)
    while left > 2 * longest:
        length = rng.choice([n for n in SPREAD_LENGTHS if fits(left - n)])
        lengths.append(length)
        left -= length
    first = rng.randint(max(shortest, left - longest), min(longest, left - shortest))
    lengths += [first, left - first]
    rng.shuffle(lengths)
    return lengths


def generate(path, layout):
    """Write the case; return the words of every uploaded segment, the library size and the played words."""
    rng = random.Random(1)
    lines = [f"# rate run, {layout} layout, written by tb/rate_run.py", f"length {LENGTH}", ""]
    for tone in range(TONES):
        ftw = round((1.0 + 0.37 * tone) / 30.0 * 2 ** 48)
        phase = 2654435769 * (tone + 1) % 2 ** 32
        lines.append(f"tone {tone} ftw {ftw} phase {phase} sign 0")
        lines.append(f"steps {tone} {rng.getrandbits(32)} {rng.getrandbits(32)}")
    lines.append("update asap ftw")

    # library and gates: per gate and tone, the first segment and the count
    runs = {}
    library = 0
    if layout == "fixed":
        for tone in range(TONES):
            for k in range(SEGMENTS_PER_TONE):
                lines.append(segment_line(rng, tone * SEGMENTS_PER_TONE + k, SEGMENT_SAMPLES))
        library = TONES * SEGMENTS_PER_TONE
        for gate, offset in enumerate(GATE_OFFSETS):
            for tone in range(TONES):
                runs[(gate, tone)] = (tone * SEGMENTS_PER_TONE + offset, GATE_SEGMENTS)
    else:
        for tone in range(TONES):
            address = tone * SPREAD_STRIDE
            for gate in range(len(GATE_OFFSETS)):
                lengths = spread_run(rng)
                runs[(gate, tone)] = (address, len(lengths))
                for samples in lengths:
                    lines.append(segment_line(rng, address, samples))
                    address += 1
                    library += 1
            if address > (tone + 1) * SPREAD_STRIDE:
                raise ValueError(f"tone {tone}: {address - tone * SPREAD_STRIDE} segments, more than {SPREAD_STRIDE}")
    for gate in range(len(GATE_OFFSETS)):
        tones = " ".join(f"{tone}:{runs[(gate, tone)][0]}:{runs[(gate, tone)][1]}" for tone in range(TONES))
        lines.append(f"gate {gate} {GATE_SAMPLES} {tones}")
    order = list(range(len(GATE_OFFSETS))) + [rng.randrange(len(GATE_OFFSETS))
                                              for _ in range(ENTRIES - len(GATE_OFFSETS))]
    for entry, gate in enumerate(order):
        lines.append(f"sequence {entry} {gate}" + (" last" if entry == ENTRIES - 1 else ""))
    lines += ["arm", "", "at 0 start"]
    played = sum(4 * runs[(gate, tone)][1] for gate in order for tone in range(TONES))

    uploads = {}
    for at, base in ((PLAY_UPLOAD_AT, PLAY_UPLOAD_BASE), (IDLE_UPLOAD_AT, IDLE_UPLOAD_BASE)):
        for address in range(base, base + UPLOAD_SEGMENTS):
            words = [rng.getrandbits(36) for _ in range(4)]
            uploads[address] = words
            lines.append(f"at {at} segraw {address} " + " ".join(f"0x{w:09x}" for w in words))
        checks = [(REG_UNDERRUN, 0, None), (REG_TONE_ERRORS, 0, None), (REG_ERRORS, 0, 0x10)]
        if base == IDLE_UPLOAD_BASE:
            checks.append((REG_SEGMENTS_WRITTEN, library + 2 * UPLOAD_SEGMENTS, None))
        check_at = PLAY_SAMPLES + 256 if base == PLAY_UPLOAD_BASE else END_CHECK_AT
        for address, value, mask in checks:
            lines.append(f"at {check_at} read 0x{address:05x} {value}" + (f" mask 0x{mask:x}" if mask else ""))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return uploads, library, played


def read_log(path):
    reads, writes, links, memory = [], [], {}, {}
    start = gate = None
    complete = None
    with open(path) as text:
        for line in text:
            field = line.split()
            if not field:
                continue
            try:
                if field[0] == "R":
                    reads.append((float(field[1]), int(field[2], 16)))
                elif field[0] == "W":
                    writes.append((float(field[1]), int(field[2], 16)))
                elif field[0] == "S":
                    start = float(field[1])
                elif field[0] == "L":
                    links[(int(field[1]), int(field[2]))] = [float(x) for x in field[3:]]
                elif field[0] == "G":
                    gate = [float(x) for x in field[1:]]
                elif field[0] == "M":
                    memory[int(field[1], 16)] = int(field[2], 16)
                elif field[0] == "E":
                    complete = float(field[1])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise ValueError(f"{path}: cannot read the line {line.strip()!r}") from None
    return reads, writes, start, links, gate, memory, complete


def clusters(times, gap):
    """Split sorted times into runs that are no more than gap apart."""
    runs = []
    for t in times:
        if runs and t - runs[-1][-1] <= gap:
            runs[-1].append(t)
        else:
            runs.append([t])
    return runs


def upload_figures(name, base, writes, memory, uploads, problems):
    """Segments per second from the first to the last segment's first word."""
    first_word = {}
    seen = {}
    for t, address in writes:
        segment, word = address >> 2, address & 3
        if base <= segment < base + UPLOAD_SEGMENTS:
            seen[address] = seen.get(address, 0) + 1
            if word == 0:
                first_word[segment] = t
    missing = sum(1 for s in range(base, base + UPLOAD_SEGMENTS) for w in range(4) if seen.get(4 * s + w) != 1)
    wrong = sum(1 for s in range(base, base + UPLOAD_SEGMENTS) for w in range(4)
                if memory.get(4 * s + w) != uploads[s][w])
    if missing or wrong:
        problems.append(f"{name}: {missing} words not written exactly once, {wrong} words wrong in the SRAM model")
    if len(first_word) < 2:
        return None
    times = sorted(first_word.values())
    rate = (len(times) - 1) / ((times[-1] - times[0]) * 1e-9)
    return {"segments": len(times), "first": times[0], "last": times[-1], "rate": rate,
            "mbps": rate * SEGMENT_BITS / 1e6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sram-timing", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--layout", choices=("fixed", "spread"), default="fixed")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    case = os.path.join(args.out, "rate.case")
    sim_log = os.path.join(args.out, "sim.log")
    rate_log = os.path.join(args.out, "rate.log")
    figures_path = os.path.join(args.out, "figures.txt")
    for stale in (sim_log, rate_log, figures_path):
        if os.path.exists(stale):
            os.remove(stale)
    if not os.access(args.sim, os.X_OK):
        print(f"RATE FAIL simulator {args.sim} not found")
        return 1
    try:
        windows = sram_timing(args.sram_timing)
    except (OSError, ValueError) as error:
        print(f"RATE FAIL cannot take the SRAM windows: {error}")
        return 1
    try:
        uploads, library, played_words = generate(case, args.layout)
    except ValueError as error:
        print(f"RATE FAIL cannot write the case: {error}")
        return 1
    extent = TONES * (SEGMENTS_PER_TONE if args.layout == "fixed" else SPREAD_STRIDE)
    # the uploads are posted in bulk, so their accesses are not timed against the write slack
    command = [args.sim, f"+case={case}", f"+rate_log={rate_log}", "+bulk_accesses"] + windows + args.plusarg

    # run
    began = time.time()
    problems = []
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
        problems.append(f"time-out after {args.timeout} s of wall time")
    wall = time.time() - began
    with open(sim_log, "w") as out:
        out.write(" ".join(command) + "\n" + output)
    if code is not None and (code != 0 or not re.search(r"^TB PASS ", output, re.M)):
        failures = re.findall(r"FAIL: (.*)", output) or output.strip().splitlines()[-1:]
        problems += [f"testbench: {text}" for text in failures[:8]] or ["testbench failed without a message"]
    compared = re.search(r"^compared (\d+) samples of 8 ions in \d+ windows, (\d+) mismatches", output, re.M)
    paths = re.search(r"^uploads: (\d+) segments in (\d+) segment blocks, (\d+) by SEG_DATA writes; "
                      r"(\d+) requests sent beside another", output, re.M)

    # SRAM reads
    report = {}
    try:
        reads, writes, start, links, gate, memory, complete = read_log(rate_log)
    except (OSError, ValueError) as error:
        reads, writes, start, links, gate, memory, complete = [], [], None, {}, None, {}, None
        problems.append(f"rate log: {error}")
    if not complete:
        problems.append("the rate log ends before the link totals")
    if reads:
        outside = sum(1 for _, a in reads if a >= 4 * extent)
        if len(reads) != played_words or outside:
            problems.append(f"{len(reads)} SRAM reads, {outside} outside the played segments, "
                            f"expected {played_words} reads of played segments")
    read_rate = None
    fastest = None
    play_span = None
    if start is not None and args.layout == "spread":
        # No rounds here: the play's own rate over its span, and the fastest
        # run of READ_WINDOW_WORDS reads, where the SRAM fetched as fast as it could.
        prefill = sum(1 for t, _ in reads if t < start)
        played = sorted(t for t, _ in reads if t >= start)
        if len(played) > READ_WINDOW_WORDS:
            span = played[-1] - played[0]
            read_rate = (len(played) - 1) / (span * 1e-9)
            play_span = (played[0], played[-1])
            shortest = min(played[k + READ_WINDOW_WORDS - 1] - played[k]
                           for k in range(len(played) - READ_WINDOW_WORDS + 1))
            fastest = (READ_WINDOW_WORDS - 1) / (shortest * 1e-9)
            need = played_words / (PLAY_SAMPLES / SAMPLE_RATE)
            report["read_detail"] = (f"{len(played)} words over {span / 1000:.3f} us, {prefill} words before the "
                                     f"start, the play needs {need / 1e6:.3f} M words/s, the fastest "
                                     f"{READ_WINDOW_WORDS} words in {shortest:.1f} ns")
        else:
            problems.append(f"fewer than {READ_WINDOW_WORDS + 1} SRAM reads after the start")
    elif start is not None:
        prefill = sum(1 for t, _ in reads if t < start)
        played = sorted(t for t, _ in reads if t >= start)
        runs = clusters(played, CLUSTER_GAP_NS)
        if len(runs) >= 3:
            span = runs[-1][0] - runs[0][0]
            words = sum(len(run) for run in runs[:-1])
            how = f"{len(runs) - 1} fetch rounds"
        elif len(played) >= 2:
            # no rounds to align on, as when the caches underrun
            span = played[-1] - played[0]
            words = len(played) - 1
            how = "one span without rounds"
        else:
            span = 0.0
        if span > 0.0:
            read_rate = words / (span * 1e-9)
            play_span = (played[0], played[-1])
            written = sum(1 for t, _ in writes if played[0] <= t < played[0] + span)
            sizes = [len(run) for run in runs]
            report["read_detail"] = (f"{words} words in {how} over {span / 1000:.3f} us, "
                                     f"{prefill} words before the start, {min(sizes)} to {max(sizes)} words a round, "
                                     f"{written / (span * 1e-9) / 1e6:.2f} M writes/s in the same span")
        else:
            problems.append("fewer than two SRAM reads after the start")

    # uploads
    upload = {}
    for name, base in (("playing", PLAY_UPLOAD_BASE), ("idle", IDLE_UPLOAD_BASE)):
        upload[name] = upload_figures(name, base, writes, memory, uploads, problems)
    if upload["playing"] and play_span and not (play_span[0] < upload["playing"]["first"]
                                                and upload["playing"]["last"] < play_span[1]):
        problems.append("the upload while playing reached the SRAM outside the play's fetch rounds")
    if upload["idle"] and play_span and gate and upload["idle"]["first"] < max(play_span[1], gate[3]):
        problems.append("the idle upload began before the play ended")

    # links
    link_rate = {}
    for link in range(4):
        lanes = [links.get((link, lane)) for lane in range(4)]
        if any(lane is None or len(lane) < 5 for lane in lanes):
            continue
        words, first, last, t_first, t_last = lanes[0]
        if any(lane != lanes[0] for lane in lanes) or words != last - first + 1:
            problems.append(f"link {link}: lanes differ or slots are missing ({words} words in slots {first:.0f} "
                            f"to {last:.0f})")
        per_lane = (words - 1) / ((t_last - t_first) * 1e-9)
        link_rate[link] = (4 * per_lane, 4 * per_lane * SAMPLE_BITS / 1e9, int(words))

    # figures and verdicts
    lines = []

    def figure(text, value, scale, digits, need=None):
        if value is None:
            problems.append(f"figure missing: {text}")
            lines.append(f"{text:40s} missing")
            return
        verdict = ""
        if need is not None:
            met = value >= need * (1 - 1e-6)
            verdict = "  met" if met else "  MISS"
            if not met:
                problems.append(f"miss: {text} {value / scale:.{digits}f}, below {need / scale:g}")
        lines.append(f"{text:40s} {value / scale:.{digits}f}{verdict}")

    if args.layout == "fixed":
        figure("SRAM reads while playing, M words/s", read_rate, 1e6, 3, SRAM_READ_NEED)
    else:
        figure("SRAM reads while playing, M words/s", read_rate, 1e6, 3)
        figure(f"SRAM reads, fastest {READ_WINDOW_WORDS} words, M words/s", fastest, 1e6, 3, SRAM_READ_NEED)
    for name in ("playing", "idle"):
        figures = upload[name] or {}
        figure(f"upload {name}, M segments/s", figures.get("rate"), 1e6, 4,
               UPLOAD_NEED if name == "playing" else None)
        figure(f"upload {name}, payload Mb/s", figures.get("mbps"), 1, 1)
    for link in range(4):
        rate = link_rate.get(link)
        figure(f"link {link}, M words/s", rate and rate[0], 1e6, 4)
        figure(f"link {link}, payload Gb/s", rate and rate[1] * 1e9, 1e9, 6, LINK_NEED_GBPS * 1e9)

    shape = (f"{ENTRIES * GATE_SEGMENTS} segments of {SEGMENT_SAMPLES} samples" if args.layout == "fixed" else
             f"{ENTRIES} gates of {GATE_SAMPLES} samples in segments of {SPREAD_LENGTHS[0]} to "
             f"{SPREAD_LENGTHS[-1]} samples, {played_words // 4} played, {library} in the library")
    header = [f"case {case}: {LENGTH} samples, {TONES} tones x {shape}, uploads of {UPLOAD_SEGMENTS} segments "
              "while playing and idle",
              "library segments by flag code: " + ", ".join(f"code {c} {PLAYED_CODES.get(c, 0)}" for c in STEP_CODES)
              + ", every tone with random PHASE_STEP_A and PHASE_STEP_B",
              f"plusargs: {' '.join(args.plusarg) or 'none'}",
              f"simulated {complete / 1e3 if complete else 0:.0f} us to the end of the case, wall {wall:.0f} s"]
    if compared:
        header.append(f"compared {compared.group(1)} samples of 8 ions with the model, {compared.group(2)} mismatches")
    else:
        problems.append("the testbench compared no samples")
    if paths:
        header.append(f"uploads: {paths.group(1)} segments in {paths.group(2)} segment blocks, {paths.group(3)} by "
                      f"SEG_DATA writes, {paths.group(4)} requests sent with another in flight")
    else:
        problems.append("the testbench did not report how the segments went")
    if "read_detail" in report:
        header.append("SRAM reads: " + report["read_detail"])
    for name in ("playing", "idle"):
        if upload[name]:
            header.append(f"upload {name}: {upload[name]['segments']} segments from {upload[name]['first']:.0f} "
                          f"to {upload[name]['last']:.0f} ns")
    for link, rate in sorted(link_rate.items()):
        header.append(f"link {link}: {rate[2]} words on each lane")
    if gate:
        header.append(f"gate active on link 0 from sample {gate[0]:.0f} to {gate[1]:.0f}")

    text = "\n".join(header + [""] + lines + [""] + [f"problem: {p}" for p in problems]
                     + ["RATE FAIL" if problems else "RATE PASS"]) + "\n"
    with open(figures_path, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
