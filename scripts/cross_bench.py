#!/usr/bin/env python3
# ==================================================================
# cross_bench.py   One release's bench runs on a netlist
# ==================================================================
"""Runs every bench run of a design.json on a gate-level netlist and
holds each outcome to the expected one."""

import argparse
import json
import os
import subprocess
import sys

RESULT_LINES = ("label", "result")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--fail", default="", help="comma-separated test names that must fail")
    parser.add_argument("--period", default="0.943")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    # The simulator command and the design's package follow "--". The
    # bench files come next, since the SRAM models read the bench's package.
    simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not simulator:
        sys.exit(f"{args.label}: FAIL, no simulator command given")
    if not os.path.isfile(args.netlist):
        sys.exit(f"{args.label}: FAIL, no netlist at {args.netlist}")
    design = json.load(open(args.design))
    bench = design["bench"]
    must_fail = {name for name in args.fail.split(",") if name}
    os.makedirs(args.out, exist_ok=True)

    tests = set()
    faults = []
    for index, plusargs in enumerate(bench["plusargs"]):
        words = plusargs.split()
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), f"run{index}")
        tests.add(test)
        log_path = os.path.join(args.out, f"run{index:02d}_{test}.log")
        command = simulator + bench["files"] + args.models + [args.netlist] + words + [f"+period_ns={args.period}"]
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=args.timeout)
            output, status = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            output, status = (expired.stdout or ""), "timeout"
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n" + output)
        lines = output.splitlines()
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        failed_on_result = ("BENCH FAIL" in output and status != "timeout"
                            and any(word in line for line in lines for word in RESULT_LINES if "expected" in line))
        misses = [line.strip() for line in lines if "expected" in line][:8]
        if test in must_fail:
            verdict = "fails as expected" if failed_on_result else "does not fail on a result"
            if not failed_on_result:
                faults.append(f"{plusargs}: expected to fail on a result, status {status}")
        else:
            verdict = "passes" if passed else "does not pass"
            if not passed:
                faults.append(f"{plusargs}: expected to pass, status {status}, log {log_path}")
        print(f"{args.label}: {plusargs}: {verdict}")
        for line in misses:
            print(f"    {line}")

    for name in sorted(must_fail - tests):
        faults.append(f"no run named {name}")
    for fault in faults:
        print(f"{args.label}: {fault}")
    if faults:
        print(f"{args.label}: FAIL, {len(faults)} runs not as expected")
        sys.exit(1)
    print(f"{args.label}: PASS, {len(bench['plusargs'])} runs as expected, {len(must_fail)} failing on results")


if __name__ == "__main__":
    main()
