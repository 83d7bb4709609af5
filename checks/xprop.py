#!/usr/bin/env python3
"""Unknown control outputs and idle SRAM writes after reset, from checks/xprop_tb.sv or
checks/xprop_engine_tb.sv."""

import argparse
import re
import sys


def fail(message):
    print(f"xprop: {message}")
    sys.exit(1)


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not re.fullmatch(r"status \d+", lines[-1]):
        fail(f"{path} has no exit status, so the simulation did not finish")
    status = int(lines[-1].split()[1])
    if status == 124:
        fail("the simulation timed out")
    if status != 0:
        fail(f"the simulation ended with status {status}")
    return [line[len("XPROP "):] for line in lines if line.startswith("XPROP ")]


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--watched", type=int, required=True, help="control signals that the run must watch")
args = parser.parse_args()

lines = read_log(args.log)
counts = {}
for line in lines:
    words = line.split()
    if len(words) == 2 and words[1].isdigit():
        counts[words[0]] = int(words[1])
    elif words[0] == "unknown" or line.startswith("write while idle"):
        print(line)
    elif line != "end":
        fail(f"unparsed line: {line}")

if "end" not in lines or set(counts) != {"watched", "unknown_at_start", "unknown", "idle_writes"}:
    fail("the run did not complete")
if counts["watched"] != args.watched:
    fail(f"{counts['watched']} signals watched, expected {args.watched}")
if counts["unknown_at_start"] == 0:
    fail("no watched signal was unknown at the start, so the run did not start from X")

print(f"xprop_watched_controls {counts['watched']}")
print(f"xprop_unknown_controls {counts['unknown']}")
print(f"xprop_idle_writes {counts['idle_writes']}")
if counts["unknown"] or counts["idle_writes"]:
    fail("control outputs unknown or SRAMs written after reset")
