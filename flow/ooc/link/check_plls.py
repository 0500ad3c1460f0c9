#!/usr/bin/env python3
"""Check PLL placement and derived clocks in a nextpnr-ecp5 log of clock_ooc_top."""
import re
import sys

PLACEMENT = {
    "u_clocking.u_pll_a": "X1/Y4/EHXPLL_UL",
    "u_clocking.u_pll_b": "X2/Y94/EHXPLL_LL",
    "u_clocking.u_pll_c": "X124/Y94/EHXPLL_LR",
    "u_clocking.u_pll_d": "X125/Y4/EHXPLL_UR",
}

# The wrapper renames most clock nets, so outputs are matched by frequency
# and only the feedback and holdover nets by name.
DERIVED = sorted([90.0, 120.0, 120.0, 10.0, 300.0, 10.0, 150.0, 300.0, 10.0, 150.0,
                  125.0, 125.0, 50.0, 10.0])
NAMED = {"epoch_a": 10.0, "epoch_b": 10.0, "epoch_c": 10.0, "u_clocking.holdover_clk": 10.0}


def main(path):
    text = open(path).read()
    errors = []

    # BEL-fixed cells are not reported as placed, so a placement line for a
    # PLL means its BEL attribute was lost.
    for cell in PLACEMENT:
        if re.search(r"placed PLL '%s'" % re.escape(cell), text):
            errors.append("%s was placed by the tool, not fixed" % cell)

    bels = dict(re.findall(r"constraining PLL '([^']+)' to bel '([^']+)'", text))
    for cell, bel in PLACEMENT.items():
        if cell in bels and bels[cell] != bel:
            errors.append("%s at %s, expected %s" % (cell, bels[cell], bel))

    derived = {net: float(mhz) for mhz, net in
               re.findall(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text)}
    found = sorted(round(mhz, 1) for mhz in derived.values())
    if found != DERIVED:
        errors.append("derived clocks %s, expected %s" % (found, DERIVED))
    for net, mhz in NAMED.items():
        if net not in derived:
            errors.append("no derived constraint for %s" % net)
        elif abs(derived[net] - mhz) > 0.05:
            errors.append("%s derived at %.2f MHz, expected %.2f" % (net, derived[net], mhz))

    for name, mhz in re.findall(r"Input frequency of PLL '([^']+)' is constrained to ([0-9.]+) MHz", text):
        print("input of %s: %s MHz" % (name, mhz))
    if not re.search(r"Info: Program finished normally\.|Info: Routing complete", text):
        errors.append("log does not show a finished run")

    for error in errors:
        print("FAIL: " + error)
    if errors:
        return 1
    print("PASS: %d PLLs fixed, %d derived clocks as planned" % (len(PLACEMENT), len(DERIVED)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_plls.py NEXTPNR_LOG")
    sys.exit(main(sys.argv[1]))
