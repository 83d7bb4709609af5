#!/usr/bin/env python3
"""Compare a hand-off SDC with the constraints that a parent reads back from it."""
import argparse
import collections
import re
import sys

KINDS = ("create_clock", "set_input_delay", "set_output_delay", "set_false_path", "set_multicycle_path",
         "set_max_delay", "set_min_delay", "set_case_analysis", "set_clock_groups", "set_clock_uncertainty",
         "set_timing_derate", "set_load", "set_driving_cell", "set_max_transition")


def commands(path):
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        if line.split()[0] in ("current_design", "set_units", "set", "set_propagated_clock"):
            found.append(line)
            continue
        if line.split()[0] not in KINDS:
            sys.exit(f"{path}:{number}: unparsed line: {line[:120]}")
        found.append(line)
    return found


def count(lines):
    return collections.Counter(line.split()[0] for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off SDC")
    parser.add_argument("--handoff-back", required=True, help="written after reading the hand-off SDC on the views")
    parser.add_argument("--project-back", required=True, help="written after reading the project's SDC on the views")
    args = parser.parse_args()

    raw = "\n".join(line for line in open(args.handoff) if not line.lstrip().startswith("#"))
    for word in ("source", "at_mean_arrival", "mean_clock_arrival"):
        if re.search(rf"\b{word}\b", raw):
            sys.exit(f"{args.handoff}: still names {word}")

    handoff = commands(args.handoff)
    handoff_back = commands(args.handoff_back)
    project_back = commands(args.project_back)
    ports = sum(1 for line in handoff if line.split()[0] in ("set_input_delay", "set_output_delay"))
    if not ports:
        sys.exit(f"{args.handoff}: no port delay")

    failed = False
    for name, other in (("read back from the hand-off SDC", handoff_back), ("read back from the project's SDC", project_back)):
        missing = collections.Counter(handoff) - collections.Counter(other)
        extra = collections.Counter(other) - collections.Counter(handoff)
        if missing or extra:
            failed = True
            print(f"differs from the constraints {name}: {sum(missing.values())} lines missing, {sum(extra.values())} extra")
            for line in list(missing)[:5]:
                print(f"  missing: {line[:160]}")
            for line in list(extra)[:5]:
                print(f"  extra:   {line[:160]}")

    for kind, number in sorted(count(handoff).items()):
        print(f"{kind} {number}")
    if failed:
        sys.exit(1)
    print(f"same as both read-backs: {len(handoff)} lines")


if __name__ == "__main__":
    main()
