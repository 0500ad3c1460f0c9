#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage info file."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--minimum", type=float, default=90.0)
    args = parser.parse_args()

    lines = collections.defaultdict(dict)
    current = None
    with open(args.info) as text:
        for line in text:
            line = line.strip()
            if line.startswith("SF:"):
                path = line[3:]
                index = path.find(args.prefix)
                current = path[index:] if index >= 0 else None
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                lines[current][number] = max(lines[current].get(number, 0), int(hits))

    if not lines:
        print(f"no coverage data for files under {args.prefix}")
        return 1
    total = hit = 0
    for path in sorted(lines):
        counts = lines[path].values()
        covered = sum(1 for count in counts if count > 0)
        total += len(counts)
        hit += covered
        print(f"{100.0 * covered / len(counts):6.1f} %  {covered:5d} / {len(counts):5d}  {path}")
    percent = 100.0 * hit / total
    print(f"RTL line coverage {percent:.1f} % ({hit} of {total} lines), minimum {args.minimum:.0f} %")
    return 0 if percent >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
