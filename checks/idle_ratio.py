#!/usr/bin/env python3
"""Standard-cell power at SS with the engines idle and with one colour solving, against all eight solving."""

import argparse
import json
import re
import sys
from collections import defaultdict

WINDOWS = ("solve", "idle", "colour")


def fail(message):
    print(f"idle_ratio: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def cell_power_mw(path):
    """Total less macros and pads, in mW, from the timer's JSON report."""
    try:
        groups = json.loads(read_text(path))
        return 1000.0 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]), groups
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is no power report: {error}")


def instance_powers(path):
    """[(watts, instance)] of the standard cells in a per-instance report."""
    rows = re.findall(r"^\s*\S+\s+\S+\s+\S+\s+([-0-9.e+]+)\s+(\S+)$", read_text(path), re.M)
    if not rows:
        fail(f"{path} lists no instances")
    return [(float(total), name) for total, name in rows if ".u_macro" not in name]


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the power session")
parser.add_argument("--reports", required=True, help="folder of the session's reports")
parser.add_argument("--mapping", nargs=3, required=True, help="the activity mapping of each window")
parser.add_argument("--limit", type=float, required=True, help="idle ratio, %%")
parser.add_argument("--least-registers", type=float, required=True,
                    help="share of the flops that must take simulated activity, %%")
args = parser.parse_args()

log = read_text(args.log)
if not re.search(r"^seconds_total \d+$", log, re.M):
    fail(f"{args.log} has no end mark, so its session did not finish")
figures = dict(re.findall(r"^([a-z][a-z0-9_]*) (-?[0-9.]+)$", log, re.M))
if figures.get("unannotated_loaded_drivers_power") != "0":
    fail(f"the power session has {figures.get('unannotated_loaded_drivers_power', 'no count of')} loaded drivers without parasitics")

for window, path in zip(WINDOWS, args.mapping):
    mapping = dict(re.findall(r"^([a-z_]+) ([0-9.]+)$", read_text(path), re.M))
    for key in ("flops", "flops_matched", "flops_matched_pct", "annotated_pins"):
        if key not in mapping:
            fail(f"{path} gives no {key}")
    print(f"registers_simulated_pct_{window} {mapping['flops_matched_pct']}")
    if float(mapping["flops_matched_pct"]) < args.least_registers:
        fail(f"only {mapping['flops_matched_pct']}% of the flops found their RTL register in the {window} window")
    annotated = int(figures.get(f"pins_saif_{window}", 0))
    unannotated = figures.get(f"pins_unannotated_{window}")
    if unannotated is None or annotated != int(mapping["annotated_pins"]):
        fail(f"the {window} window annotated {annotated} pins of {mapping['annotated_pins']} mapped")
    print(f"pins_simulated_pct_{window} {100.0 * annotated / (annotated + int(unannotated)):.1f}")

power = {}
for window in WINDOWS:
    power[window], groups = cell_power_mw(f"{args.reports}/power_{window}.json")
    leakage = 1000.0 * (groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"])
    print(f"{window}_leakage_mw {leakage:.2f}")
    print(f"{window}_clock_mw {1000.0 * groups['Clock']['total']:.2f}")
if power["solve"] <= 0:
    fail("no power with all engines solving")

ratio = 100.0 * power["idle"] / power["solve"]
colour_ratio = 100.0 * power["colour"] / power["solve"]
print(f"full_power_mw {power['solve']:.2f}")
print(f"idle_power_mw {power['idle']:.2f}")
print(f"one_colour_power_mw {power['colour']:.2f}")
print(f"idle_ratio_pct {ratio:.1f}")
print(f"one_colour_ratio_pct {colour_ratio:.1f}")
print("basis estimate, with simulated activity on the registers, ports, RTL clock gates and SRAM outputs, "
      "and propagated activity on every other net")

# where the idle power goes, by level and block, and its largest cells
idle = instance_powers(f"{args.reports}/instances_idle.rpt")
blocks = defaultdict(float)
for watts, name in idle:
    level, _, rest = name.partition("/") if name.startswith("u_engine") else ("top", "", name)
    if rest.startswith(("clkbuf", "clkload")):
        block = "(clock tree)"
    elif rest.startswith("clockgate$"):
        block = "(inferred clock gates)"
    elif "." in rest:
        block = rest.split(".", 1)[0]
    else:
        block = "(unnamed logic)"
    blocks[(level, block)] += watts
for (level, block), watts in sorted(blocks.items(), key=lambda item: -item[1])[:20]:
    print(f"idle_block {level} {block} {1000.0 * watts:.3f} mW")
for watts, name in sorted(idle, reverse=True)[:20]:
    print(f"idle_instance {name} {1000.0 * watts:.4f} mW")

if ratio > args.limit:
    print("misses idle_ratio_pct")
    sys.exit(1)
print("misses none")
