#!/usr/bin/env python3
"""Check the link side run: link clock fmax and the dsp-to-link ring path."""
import re
import sys

LINK_TARGET_MHZ = 200.0
# slot steady time before the link copy, less a setup allowance
RING_BOUND_NS = 17.78 - 1.0


def main(path):
    text = open(path).read()
    errors = []

    fmax = [float(value) for value in
            re.findall(r"Max frequency for clock\s+'\$glbnet\$link_clk': ([0-9.]+) MHz", text)]
    if not fmax:
        errors.append("no fmax line for link_clk")
    elif fmax[-1] < LINK_TARGET_MHZ:
        errors.append("link_clk %.2f MHz below %.0f MHz" % (fmax[-1], LINK_TARGET_MHZ))
    else:
        print("link_clk %.2f MHz" % fmax[-1])

    ring = [float(value) for value in re.findall(
        r"Max delay posedge \$glbnet\$dsp_clk\S*\s+-> posedge \$glbnet\$link_clk\s*: ([0-9.]+) ns", text)]
    if not ring:
        errors.append("no dsp to link_clk path, the ring storage may have become RAM")
    elif ring[-1] > RING_BOUND_NS:
        errors.append("ring path %.2f ns above %.2f ns" % (ring[-1], RING_BOUND_NS))
    else:
        print("ring path %.2f ns, bound %.2f ns" % (ring[-1], RING_BOUND_NS))

    for error in errors:
        print("FAIL: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_link.py NEXTPNR_LOG")
    sys.exit(main(sys.argv[1]))
