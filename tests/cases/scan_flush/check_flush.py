#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_flush.py  Scan chain lengths and inversions from a flush
# ------------------------------------------------------------------
"""Compare a flush trace of tb_scan_flush with the stitched chain list.

A chain's expected length is its flop count, because the lockup latch is
open while its clock is low and so adds half a cycle, never a whole one.
Its expected inversion is the parity of the cells in it that drive the
next scan input from an inverting output. The measured length and
inversion are the only shift and polarity at which scan_out repeats the
chain's own scan_in stream. Any X or Z at scan_out once the chain is full,
a cell the netlist does not hold, an unparsed line or a short trace fails.
"""

import argparse
import re
import sys

CHAINS = 8
# Compared cycles at the least, more than the testbench's 160-cycle pattern
MIN_WINDOW = 192

# Master prefix, role in a chain, inverting scan output. The lockup after
# rising-edge flops must be open while its clock is low, so only DLL passes.
CELL_KINDS = (
    (re.compile(r"^SDFHx\d"), "flop",   True),
    (re.compile(r"^DLLx\d"),  "lockup", False),
)

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
HEADER = re.compile(r"^chain (\d+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) (\d+)$")
CELL = re.compile(r"^  (flop|lockup) (\S+)$")


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list ({error})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        cell = CELL.match(line)
        if header:
            index = int(header.group(1))
            if int(header.group(3)) != index or int(header.group(5)) != index or index in chains:
                fail(f"{path}:{number}: chain {index} is listed with other ports or twice")
            current = {"index": index, "scan_in": header.group(2), "scan_out": header.group(4),
                       "flops": int(header.group(6)), "cells": []}
            chains[index] = current
        elif cell and current is not None:
            current["cells"].append((cell.group(1), cell.group(2)))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")
    for chain in chains.values():
        listed = sum(1 for role, _ in chain["cells"] if role == "flop")
        if listed != chain["flops"]:
            fail(f"{path}: chain {chain['index']} gives {chain['flops']} flops and lists {listed}")
    return [chains[index] for index in range(CHAINS)]


def read_masters(path):
    masters = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the netlist ({error})")
    with handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        fail(f"{path}: no cell instances")
    return masters


def expected_inversion(chain, masters):
    inversion = False
    for role, name in chain["cells"]:
        master = masters.get(name)
        if master is None:
            fail(f"chain {chain['index']}: {role} {name} is not in the netlist")
        for pattern, kind, inverts in CELL_KINDS:
            if pattern.match(master):
                break
        else:
            fail(f"chain {chain['index']}: {name} is a {master}, no known scan cell")
        if kind != role:
            fail(f"chain {chain['index']}: {name} is listed as {role} but is a {master}")
        inversion ^= inverts
    return inversion


def read_trace(path):
    scan_in = [[] for _ in range(CHAINS)]
    scan_out = [[] for _ in range(CHAINS)]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the trace ({error})")
    for number, line in enumerate(lines):
        fields = line.split()
        if (len(fields) != 3 or fields[0] != str(number)
                or not re.fullmatch(r"[01]{%d}" % CHAINS, fields[1])
                or not re.fullmatch(r"[01xzXZ]{%d}" % CHAINS, fields[2])):
            fail(f"{path}:{number + 1}: unparsed line '{line}'")
        for chain in range(CHAINS):
            scan_in[chain].append(fields[1][CHAINS - 1 - chain])
            scan_out[chain].append(fields[2][CHAINS - 1 - chain].lower())
    return ["".join(bits) for bits in scan_in], ["".join(bits) for bits in scan_out]


def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


# Every shift and polarity at which output repeats stream
def alignments(stream, output):
    found = []
    for shift in range(0, len(output) - MIN_WINDOW + 1):
        window = len(output) - shift
        if output[shift:] == stream[:window]:
            found.append((shift, False))
        elif output[shift:] == complement(stream[:window]):
            found.append((shift, True))
    return found


def polarity(inverted):
    return "inverted" if inverted else "true"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    masters = read_masters(args.netlist)
    scan_in, scan_out = read_trace(args.trace)
    cycles = len(scan_in[0])

    failures = 0
    for chain in chains:
        index = chain["index"]
        length = chain["flops"]
        inversion = expected_inversion(chain, masters)
        lockups = sum(1 for role, _ in chain["cells"] if role == "lockup")
        label = (f"chain {index}  {chain['scan_in']:>11} -> {chain['scan_out']:<12}"
                 f" flops {length:5d}  lockups {lockups}")
        if cycles < length + MIN_WINDOW:
            fail(f"{cycles} shift cycles traced, chain {index} needs {length + MIN_WINDOW}")

        unknown = sum(1 for bit in scan_out[index][length:] if bit not in "01")
        found = alignments(scan_in[index], scan_out[index])
        if unknown:
            verdict = f"FAIL  {unknown} unknown bits at {chain['scan_out']} once full"
        elif len(found) != 1:
            others = [f"{chain_in['scan_in']} at {shift}"
                      for chain_in in chains if chain_in["index"] != index
                      for shift, _ in alignments(scan_in[chain_in["index"]], scan_out[index])]
            seen = ", shows " + ", ".join(others) if others else ""
            verdict = (f"FAIL  {len(found)} alignments with its own scan_in"
                       f" (expected {length}, {polarity(inversion)}){seen}")
        elif found[0] != (length, inversion):
            verdict = (f"FAIL  length {found[0][0]}, {polarity(found[0][1])}"
                       f" (expected {length}, {polarity(inversion)})")
        else:
            verdict = f"ok    length {length}, {polarity(inversion)}"
        if not verdict.startswith("ok"):
            failures += 1
        print(f"{label}  {verdict}")

    total = sum(chain["flops"] for chain in chains)
    if failures:
        print(f"SCAN FLUSH FAIL: {failures} of {CHAINS} chains, {cycles} shift cycles")
        sys.exit(1)
    print(f"SCAN FLUSH PASS: {CHAINS} chains, {total} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
