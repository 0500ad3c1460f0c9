#!/usr/bin/env python3
"""Checks the DP16KD and MULT18X18D netlist models against the RTL they are synthesized from."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST_TB = ROOT / "tb/netlist"
CHECKS = NETLIST_TB / "cells_check"
# the cell library and models of the netlist smoke test
MODELS = [NETLIST_TB / "cells.sv", NETLIST_TB / "DP16KD.sv", NETLIST_TB / "MULT18X18D.sv"]

# DP16KD settings and multiplier signedness that the checks as a whole must reach
REQUIRED_MEMORY = {
    "DATA_WIDTH 1", "DATA_WIDTH 2", "DATA_WIDTH 4", "DATA_WIDTH 9", "DATA_WIDTH 18",
    "DATA_WIDTH 36", "DATA_WIDTH 36 to 36", "DATA_WIDTH 36 to 9",
    "WRITEMODE NORMAL", "WRITEMODE WRITETHROUGH", "WRITEMODE READBEFOREWRITE",
    "RESETMODE SYNC", "RESETMODE ASYNC", "CLKMUX INV", "byte enables 18",
    "table width 1", "table width 2", "table width 4", "table width 9", "table width 18",
    "table width 36",
}
REQUIRED_MULTIPLIER = {"SIGNED 00", "SIGNED 11", "SIGNED 10", "SIGNED 01"}

OUTPUT_LINE = re.compile(
    r"CHECK (\w+) (PASS|FAIL) mismatches (\d+) changes (\d+)$|MISMATCH .*|CELLS DONE \d+$"
    r"|- \S+: Verilog \$finish$")


def fail(message):
    print(f"netlist-cells-check: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def tail(log, lines=30):
    return "\n".join(Path(log).read_text(errors="replace").splitlines()[-lines:])


def synthesize(name, build):
    netlist = build / f"{name}_netlist.v"
    log = build / f"{name}.yosys.log"
    # The large initial loops of the tables need more than the default unroll limit.
    script = (f"read_slang {CHECKS / name}.sv --top {name} --unroll-limit 65536; "
              f"synth_ecp5 -top {name} -nowidelut; "
              f"rename {name} {name}_netlist; "
              f"write_verilog -noattr {netlist}")
    error = run(["yosys", "-q", "-l", str(log), "-p", script], build / f"{name}.yosys.out", 900)
    if error:
        return f"synthesis of {name} failed ({error}):\n{tail(log)}"
    return None


def instances(text, cell):
    for match in re.finditer(rf"^\s*{cell}\s+(?:#\((.*?)\)\s*)?\S+\s*\((.*?)\);", text, re.S | re.M):
        parameters = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1) or ""))
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        yield parameters, pins


def coverage(name, text):
    reached = set()
    memories = list(instances(text, "DP16KD"))
    multipliers = list(instances(text, "MULT18X18D"))
    expected = multipliers if name.startswith("mul_") else memories
    if not expected:
        fail(f"the netlist of {name} has no {'MULT18X18D' if name.startswith('mul_') else 'DP16KD'}")

    for parameters, pins in memories:
        width_a = int(parameters["DATA_WIDTH_A"].split("'d")[-1])
        width_b = int(parameters["DATA_WIDTH_B"].split("'d")[-1])
        used = [width_a] if pins.get("CEB") == "1'h0" else [width_a, width_b]
        reached |= {f"DATA_WIDTH {width}" for width in used}
        if width_a == 36:
            reached.add(f"DATA_WIDTH 36 to {width_b}")

        # A table proves the INITVAL layout at its width.
        write_a = pins["WEA"] != "1'h0" and pins["CEA"] != "1'h0"
        write_b = pins["WEB"] != "1'h0" and pins["CEB"] != "1'h0"
        if not write_a and not write_b:
            reached |= {f"table width {width}" for width in ([width_b] if width_a == 36 else used)}
        for key in ("WRITEMODE_A", "WRITEMODE_B", "RESETMODE"):
            if key in parameters:
                reached.add(f"{key.split('_')[0]} {parameters[key].strip(chr(34))}")
        if '"INV"' in (parameters.get("CLKAMUX"), parameters.get("CLKBMUX")):
            reached.add("CLKMUX INV")
        if width_a == 18 and not pins["ADA0"].startswith("1'h"):
            reached.add("byte enables 18")

    for parameters, pins in multipliers:
        reached.add(f"SIGNED {pins['SIGNEDA'][-1]}{pins['SIGNEDB'][-1]}")
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    names = sorted(path.stem for path in CHECKS.glob("*.sv"))
    if not names:
        fail(f"no checks in {CHECKS}")
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # synthesis
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        errors = [error for error in pool.map(lambda name: synthesize(name, build), names) if error]
    if errors:
        fail("\n".join(errors))

    reached = set()
    for name in names:
        reached |= coverage(name, (build / f"{name}_netlist.v").read_text())
    missing = (REQUIRED_MEMORY | REQUIRED_MULTIPLIER) - reached
    if missing:
        fail(f"no netlist reaches {', '.join(sorted(missing))}")
    print(f"netlist-cells-check: {len(names)} netlists reach {', '.join(sorted(reached))}")

    # simulation build
    library = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip()) / "lattice"
    (build / "cells_checks.svh").write_text("".join(f"`CELLS_CHECK({name})\n" for name in names))
    simulation = build / "sim"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--top-module", "cells_tb", "-Mdir", str(simulation),
               f"-I{library}", f"-I{build}",
               *map(str, MODELS), *(str(CHECKS / f"{name}.sv") for name in names),
               *(str(build / f"{name}_netlist.v") for name in names), str(NETLIST_TB / "cells_tb.sv")]
    error = run(command, build / "verilator.log", 1800)
    if error:
        fail(f"the simulation build failed ({error}):\n{tail(build / 'verilator.log')}")

    # simulation run
    log = build / "sim.log"
    error = run([str(simulation / "Vcells_tb"), f"+cycles={arguments.cycles}",
                 f"+verilator+seed+{arguments.seed}", "+verilator+quiet"], log, 1800)
    output = log.read_text(errors="replace").splitlines()
    print("\n".join(output))
    if error:
        fail(f"the simulation failed ({error})")
    unparsed = [line for line in output if line.strip() and not OUTPUT_LINE.match(line)]
    if unparsed:
        fail(f"unexpected simulation output: {unparsed[0]}")
    if f"CELLS DONE {arguments.cycles}" not in output:
        fail("the simulation did not run to the end")

    results = {}
    for line in output:
        match = OUTPUT_LINE.match(line)
        if match and match.group(1):
            results[match.group(1)] = (match.group(2), int(match.group(4)))
    failed = [name for name in names if results.get(name, ("FAIL", 0))[0] != "PASS"]
    # an output that hardly moves shows nothing
    idle = [name for name in names if name in results and results[name][1] < 100]
    if failed:
        fail(f"mismatches or no result in {' '.join(failed)}")
    if idle:
        fail(f"outputs hardly change in {' '.join(idle)}")
    print(f"netlist-cells-check: all {len(names)} checks pass")


if __name__ == "__main__":
    main()
