#!/usr/bin/env python3
"""Summarize an out-of-context run and fail on a missing section or a timing miss."""
import argparse
import json
import sys


def fail(message):
    print(f"ooc_check: FAIL: {message}")
    sys.exit(1)


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the {what} {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--unit", required=True)
parser.add_argument("--stat", required=True, help="yosys stat -json output")
parser.add_argument("--report", help="nextpnr --report output")
parser.add_argument("--clock", default="clk")
parser.add_argument("--target", type=float, default=120.0)
parser.add_argument("--summary", help="file that takes the summary line")
args = parser.parse_args()

stat = load(args.stat, "synthesis statistics")
design = stat.get("design")
if not design or "num_cells_by_type" not in design:
    fail(f"{args.stat} has no design cell counts")
cells = design["num_cells_by_type"]
for cell in ("LUT4", "TRELLIS_FF"):
    if cell not in cells:
        fail(f"{args.stat} has no {cell} count")

line = (f"{args.unit}: LUT4 {cells.get('LUT4', 0)}, CCU2C {cells.get('CCU2C', 0)}, "
        f"FF {cells.get('TRELLIS_FF', 0)}, DP16KD {cells.get('DP16KD', 0)}, "
        f"MULT18X18D {cells.get('MULT18X18D', 0)}")

if args.report:
    report = load(args.report, "nextpnr report")
    fmax = report.get("fmax", {}).get(args.clock)
    if not fmax or "achieved" not in fmax:
        fail(f"{args.report} has no fmax for clock {args.clock}")
    utilization = report.get("utilization")
    if not utilization or "TRELLIS_COMB" not in utilization:
        fail(f"{args.report} has no utilization section")
    achieved = fmax["achieved"]
    comb = utilization["TRELLIS_COMB"]["used"]
    line += f", TRELLIS_COMB {comb}, fmax {achieved:.2f} MHz (target {args.target:.0f} MHz)"

print(line)
if args.summary:
    with open(args.summary, "w") as handle:
        handle.write(line + "\n")
if args.report and achieved < args.target:
    fail(f"{args.unit} reaches {achieved:.2f} MHz, below {args.target:.0f} MHz")

print(f"ooc_check: PASS: {args.unit}")
