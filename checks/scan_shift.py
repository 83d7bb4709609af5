#!/usr/bin/env python3
"""Chain lengths and shift errors from checks/scan_shift_engine_tb.sv or
checks/scan_shift_cluster_tb.sv, against the lengths in the flow's stitch reports."""

import argparse
import re
import sys

MIN_COMPARED = 512


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_log(path):
    lines = read(path)
    if not lines or not re.fullmatch(r"status \d+", lines[-1]):
        fail(f"{path} has no exit status, so the simulation did not finish")
    status = int(lines[-1].split()[1])
    if status == 124:
        fail("the simulation timed out")
    if status != 0:
        fail(f"the simulation ended with status {status}")
    return [line[len("SCAN "):] for line in lines if line.startswith("SCAN ")]


def engine_lengths(path):
    lengths = {}
    for line in read(path):
        match = re.fullmatch(r"chain_(\d+)_length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != [0, 1]:
        fail(f"{path} does not give the lengths of chains 0 and 1")
    return lengths


def cluster_lengths(path):
    lengths = {}
    for line in read(path):
        match = re.match(r"chain (\d+) clock \S+ flops (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != [16, 17]:
        fail(f"{path} does not give the lengths of chains 16 and 17")
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("engine", "cluster"), required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--engine-report", required=True)
parser.add_argument("--cluster-report", help="needed for the cluster, whose chains 0 to 15 run through the engines")
args = parser.parse_args()

expected = engine_lengths(args.engine_report)
if args.level == "cluster":
    if not args.cluster_report:
        fail("the cluster needs its stitch report")
    engine = expected
    expected = {2 * k + j: engine[j] for k in range(8) for j in (0, 1)}
    expected.update(cluster_lengths(args.cluster_report))

measured = {}
lines = read_log(args.log)
for line in lines:
    match = re.fullmatch(r"chain (\d+) length (-?\d+) compared (\d+) errors (\d+)", line)
    if match:
        measured[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    elif not line.startswith("chain ") and line != "end":
        fail(f"unparsed line: {line}")
if "end" not in lines:
    fail("the run did not complete")
if sorted(measured) != sorted(expected):
    fail(f"chains {sorted(measured)} simulated, expected {sorted(expected)}")

misses = []
errors = 0
print(f"scan_chains {len(measured)}")
for chain in sorted(measured):
    length, compared, chain_errors = measured[chain]
    print(f"scan_chain_length_{chain} {length}")
    errors += chain_errors
    if length != expected[chain]:
        misses.append(f"chain {chain} shifts in {length} cycles, the stitch report gives {expected[chain]}")
    if compared < MIN_COMPARED:
        misses.append(f"chain {chain} compared only {compared} bits")
print(f"scan_shift_errors {errors}")
if errors:
    misses.append(f"{errors} bits arrived wrong")
if misses:
    fail("; ".join(misses))
