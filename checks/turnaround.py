#!/usr/bin/env python3
"""Turnaround and iteration cycles from the cluster simulation in checks/turnaround_tb.sv."""

import argparse
import re
import sys


def fail(message):
    print(f"turnaround: {message}")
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
    return [line[len("TURNAROUND "):] for line in lines if line.startswith("TURNAROUND ")]


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("--engines", type=int, required=True, help="engines that solve in the run")
args = parser.parse_args()

lines = read_log(args.log)
passes = {}
figures = {}
problems = []
for line in lines:
    words = line.split()
    match = re.fullmatch(r"\S*\.(u_engine\d+)\.u_turnaround_monitor (\d+)", line)
    if match:
        passes.setdefault(match.group(1), []).append(int(match.group(2)))
    elif len(words) == 2 and words[0] in ("run_cycles", "iterations") and words[1].isdigit():
        figures[words[0]] = int(words[1])
    elif line != "end":
        problems.append(line)

if problems:
    fail("the simulation reported: " + "; ".join(problems[:4]))
if "end" not in lines or set(figures) != {"run_cycles", "iterations"}:
    fail("the run did not complete")
if "u_engine0" not in passes or len(passes) != args.engines:
    fail(f"turnarounds seen in {sorted(passes)}, expected u_engine0 and {args.engines} engines in all")
for engine, cycles in sorted(passes.items()):
    if len(cycles) != figures["iterations"]:
        fail(f"{engine} shows {len(cycles)} turnarounds in {figures['iterations']} iterations")

worst = max(max(cycles) for cycles in passes.values())
print(f"turnaround_cycles {worst}")
print(f"turnaround_passes {sum(len(cycles) for cycles in passes.values())}")
print(f"iteration_cycles {figures['run_cycles'] // figures['iterations']}")
if worst > args.limit:
    fail(f"{worst} cycles exceed the limit of {args.limit}")
