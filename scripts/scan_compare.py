#!/usr/bin/env python3
# ==================================================================
# scan_compare.py   Shifted chain lengths against the netlist trace
# ==================================================================

import re
import sys

CHAINS = 16

TRACE_REGISTERS = re.compile(r"netlist registers (\d+)$")
TRACE_SPARES = re.compile(r"spare flops (\d+)$")
TRACE_CHAIN_SPARES = re.compile(r"chain (\d+) spares (\d+)$")
TRACE_CHAIN = re.compile(r"chain (\d+) flops (\d+) inverters (\d+) end (\S+)$")
TRACE_CLASH = re.compile(r"clash (\S+)$")
SHIFT_CHAIN = re.compile(r"scan chain (\d+) (?:length (\d+) inverted ([01])|broken)$")
SHIFT_STATUS = re.compile(r"simulation exit status (\d+)$")


def stop(text):
    print(f"check-scan: ERROR, {text}")
    sys.exit(2)


def read_trace(path):
    registers = None
    spares = 0
    chains = {}
    spares_on_chains = 0
    clashes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read the trace ({error})")
    for line in lines:
        if match := TRACE_REGISTERS.match(line):
            registers = int(match[1])
        elif match := TRACE_SPARES.match(line):
            spares = int(match[1])
        elif match := TRACE_CHAIN_SPARES.match(line):
            spares_on_chains += int(match[2])
        elif match := TRACE_CHAIN.match(line):
            chain, flops, inverters, end = int(match[1]), int(match[2]), int(match[3]), match[4]
            chains[chain] = (flops, inverters, end)
        elif match := TRACE_CLASH.match(line):
            clashes.append(match[1])
        else:
            stop(f"unparsed trace line in {path}: {line!r}")
    if registers is None or sorted(chains) != list(range(CHAINS)):
        stop(f"{path} lacks the register count or a chain")
    return registers, spares, spares_on_chains, chains, clashes


def read_shift(path):
    shifted = {}
    status = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read the simulation log ({error})")
    for line in lines:
        if match := SHIFT_STATUS.match(line):
            status = int(match[1])
        if not line.startswith("scan chain"):
            continue
        match = SHIFT_CHAIN.match(line)
        if not match:
            stop(f"unparsed simulation line: {line!r}")
        chain = int(match[1])
        if chain in shifted:
            stop(f"chain {chain} reported twice in {path}")
        shifted[chain] = None if match[2] is None else (int(match[2]), int(match[3]))
    if sorted(shifted) != list(range(CHAINS)):
        stop(f"the simulation did not report every chain, see {path}")

    # A broken chain ends the run with an error, anything else must not
    if status is None or (status != 0 and None not in shifted.values()):
        stop(f"the simulation ended with status {status}, see {path}")
    return shifted


def main():
    if len(sys.argv) != 3:
        stop("usage: scan_compare.py CHAINS_TXT SIMULATION_LOG")
    registers, spares, spares_on_chains, chains, clashes = read_trace(sys.argv[1])
    shifted = read_shift(sys.argv[2])

    faults = []
    print(f"{'chain':>5}  {'netlist':>7}  {'shifted':>7}  {'inverted':>8}  result")
    for chain in range(CHAINS):
        flops, inverters, end = chains[chain]
        expected_inversion = (flops + inverters) % 2
        result = "ok"
        if end != f"scan_out[{chain}]":
            result = f"trace ends at {end}"
        elif shifted[chain] is None:
            result = "pattern not seen"
        elif shifted[chain][0] != flops:
            result = "length differs"
        elif shifted[chain][1] != expected_inversion:
            result = "polarity differs"
        if result != "ok":
            faults.append(f"chain {chain} {result}")
        length, inverted = shifted[chain] or ("-", "-")
        print(f"{chain:>5}  {flops:>7}  {length:>7}  {inverted:>8}  {result}")

    # Spare flops are kept out of both counts. One on a chain means its
    # scan input is no longer tied, which is a fault of its own.
    in_chains = sum(flops for flops, _, _ in chains.values()) - spares_on_chains
    print(f"registers in chains {in_chains}, in the netlist {registers}")
    if in_chains != registers:
        faults.append(f"{registers - in_chains} registers outside the chains")
    if spares:
        print(f"spare flops left out {spares}, {spares_on_chains} of them on the chains")
    if spares_on_chains:
        faults.append(f"{spares_on_chains} spare flops on the chains")
    if clashes:
        print(f"nets named like a port but not on it: {' '.join(clashes)}")
        faults.append(f"{len(clashes)} nets share a port's name")

    if faults:
        print(f"check-scan: FAIL, {'; '.join(faults)}")
        sys.exit(1)
    left_out = f", {spares} spare flops left out" if spares else ""
    print(f"check-scan: PASS, {CHAINS} chains, {registers} registers{left_out}")


if __name__ == "__main__":
    main()
