#!/usr/bin/env python3
"""Holds the engine's share of SLVT cells to the specification's limit."""

import argparse
import re
import sys

SLVT_PCT_MAX = 35.0
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"{args.def_file}: no COMPONENTS section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(items) != int(match.group(1)):
        sys.exit(f"{args.def_file}: {len(items)} components, the header says {match.group(1)}")

    counts = {"L": 0, "SL": 0, "R": 0, "SRAM": 0}
    macros = 0
    for item in items:
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"unparsed component: {item[:80]}")
        master = words[2]
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif master.startswith("fakeram"):
            macros += 1
        else:
            sys.exit(f"no threshold flavour in {master}")

    cells = sum(counts.values())
    if not cells:
        sys.exit("no standard cells found")
    share = 100.0 * counts["SL"] / cells
    print("cells", cells)
    for flavour, count in counts.items():
        print(f"cells_{flavour.lower()}", count)
    print("macros", macros)
    print("slvt_pct %.2f" % share)
    print("slvt_pct_max %.1f" % SLVT_PCT_MAX)
    if share > SLVT_PCT_MAX:
        print("misses slvt_pct")
        return 1
    print("misses none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
