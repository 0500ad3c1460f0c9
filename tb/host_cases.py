#!/usr/bin/env python3
"""Run the host port cases on the host port testbench.

A protocol case (protocol_*.txt, format in "Host register protocol") is
translated into numbered steps for the testbench. A scenario case (*.host)
names one scenario of the testbench in a line "scenario NAME" and may carry
simulator plusargs in comment lines "# sim: +name=value ...".
"""
import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

STATUS_CODES = {"done": 0, "stale": 1, "gap": 2, "malformed": 3}
BUS_CODES = {"ok": 0, "not_ready": 1, "unknown": 2, "error": 3}


class CaseError(Exception):
    pass


def number(text):
    return int(text.replace("_", ""), 0)


def translate(path):
    """Steps of a protocol case, one per line, every number in hexadecimal."""
    steps = []
    names = {}
    current = None
    with open(path) as text:
        lines = text.read().splitlines()
    for line_number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        op, args = words[0], words[1:]
        where = f"{path}:{line_number}"

        def step(name, *values):
            steps.append(" ".join([name, "%x" % line_number] + ["%x" % v for v in values]))

        try:
            if op == "start" and len(args) == 2:
                step("start", number(args[0]), number(args[1]))
            elif op == "request" and len(args) == 3:
                if args[0] in names:
                    raise CaseError(f"request {args[0]} defined twice")
                names[args[0]] = len(names)
                current = args[0]
                learnt = args[1] == "S"
                steps.append("request %x %s %x %x %x %x" % (line_number, args[0], names[args[0]], learnt,
                                                           0 if learnt else number(args[1]), number(args[2])))
            elif op in ("write", "read") and current is not None and len(args) == (2 if op == "write" else 1):
                step("access", names[current], op == "write", number(args[0]),
                     number(args[1]) if op == "write" else 0)
            elif op in ("send", "lose") and len(args) == 1:
                step(op, names[args[0]])
            elif op == "lose" and len(args) == 2 and args[0] == "reply":
                step("lose_reply", names[args[1]])
            elif op == "expect" and len(args) >= 2 and len(args) % 2 == 0:
                options = dict(zip(args[2::2], args[3::2]))
                if set(options) - {"count", "last"}:
                    raise CaseError("unknown field in expect")
                step("expect", names[args[0]], STATUS_CODES[args[1]], "count" in options,
                     number(options.get("count", "0")), "last" in options, number(options.get("last", "0")))
            elif op == "result" and len(args) in (2, 3):
                step("result", number(args[0]), BUS_CODES[args[1]], len(args) == 3,
                     number(args[2]) if len(args) == 3 else 0)
            elif op in ("timeout", "acknowledge") and len(args) == 1:
                step(op, number(args[0]))
            elif op == "reset" and args == ["eth"]:
                step("reset_eth")
            elif op == "pause" and len(args) == 1:
                step("pause", number(args[0]))
            elif op in ("hello", "drain") and not args:
                step(op)
            elif op == "segment" and len(args) == 5:
                words36 = [number(w) for w in args[1:]]
                if any(w >> 36 for w in words36):
                    raise CaseError("segment word wider than 36 bits")
                halves = []
                for w in words36:
                    halves += [w >> 32, w & 0xFFFFFFFF]
                step("segment", number(args[0]), *halves)
            else:
                raise CaseError("cannot parse: " + raw.strip())
        except (KeyError, ValueError, CaseError) as problem:
            raise CaseError(f"{where}: {problem}")
    if not steps:
        raise CaseError(f"{path}: empty case")
    steps.append("end %x" % (len(lines) + 1))
    return "\n".join(steps) + "\n"


def scenario_args(path):
    scenario = None
    args = []
    with open(path) as text:
        for raw in text:
            match = re.match(r"\s*#\s*sim:\s*(.*)", raw)
            if match:
                args += match.group(1).split()
                continue
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) == 2 and words[0] == "scenario" and scenario is None:
                scenario = words[1]
            else:
                raise CaseError(f"{path}: cannot parse: {raw.strip()}")
    if scenario is None:
        raise CaseError(f"{path}: no scenario line")
    for arg in args:
        if not arg.startswith("+"):
            raise CaseError(f"{path}: sim argument {arg!r} does not start with +")
    return [f"+scenario={scenario}"] + args


def run(sim, case, logs, timeout, extra, cpu_limit=0):
    name = os.path.basename(case)
    log = os.path.join(logs, name + ".log")
    started = time.monotonic()
    reason = ""
    try:
        if name.startswith("protocol_"):
            steps = os.path.join(logs, name + ".steps")
            with open(steps, "w") as out:
                out.write(translate(case))
            command = [sim, f"+protocol={steps}"]
        else:
            command = [sim] + scenario_args(case)
        command += extra
        if cpu_limit:
            command = ["prlimit", f"--cpu={cpu_limit}:{cpu_limit + 10}", "--core=0", "--"] + command
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output = result.stdout
        code = result.returncode
        if cpu_limit and code in (-signal.SIGXCPU, -signal.SIGKILL):
            reason = f"CPU limit of {cpu_limit} s reached"
            output += f"\n{reason}\n"
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) \
            else (error.stdout or "")
        reason = f"wall-clock limit of {timeout} s reached"
        output += f"\n{reason}\n"
        code = -1
    except (CaseError, OSError) as error:
        output = f"{error}\n"
        code = -1
    with open(log, "w") as out:
        out.write(output)
    passed = code == 0 and re.search(r"^TB PASS ", output, re.M) is not None
    return name, passed, time.monotonic() - started, output, reason


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock seconds for each case")
    parser.add_argument("--cpu-limit", type=int, default=0, help="CPU seconds for each case, none when 0")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if not args.cases:
        print("host cases: no case given")
        return 1
    if not os.access(args.sim, os.X_OK):
        print(f"host cases: no simulator at {args.sim}")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, args.sim, case, args.logs, args.timeout, args.plusarg, args.cpu_limit)
                for case in args.cases]
        # Results are printed as the cases end, so that a planted fault's run
        # can stop at the first failure.
        for job in concurrent.futures.as_completed(jobs):
            name, passed, seconds, output, reason = job.result()
            print(f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.0f} s) {reason}".rstrip(), flush=True)
            if not passed:
                failed += 1
                lines = [line for line in output.splitlines() if "FAIL" in line or "ERROR" in line]
                for line in (lines or output.splitlines())[-12:]:
                    print("    " + line, flush=True)
    print(f"{len(args.cases) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
