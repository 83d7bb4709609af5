#!/usr/bin/env python3
"""Slack across both levels in each mode and corner, and the core skew of clk over the registers of both levels."""

import argparse
import re
import sys


def fail(message):
    print(f"flat_check: {message}")
    sys.exit(1)


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {}
    for key, value in re.findall(r"^([a-z][a-z0-9_]*) (-?[0-9.]+)$", text, re.M):
        figures[key] = float(value)
    if "seconds_total" not in figures:
        fail(f"{path} has no end mark, so its session did not finish")
    return figures, figures["seconds_total"]


parser = argparse.ArgumentParser()
parser.add_argument("--log", action="append", required=True, help="one session, of one mode at one corner")
parser.add_argument("--skew-limit", type=float, required=True, help="ps")
parser.add_argument("--source", action="append", default=[], help="level and netlist, for the record")
args = parser.parse_args()

for source in args.source:
    print(f"source {source}")

# every corner of sign-off: setup at the slow and typical ones, hold at all three
CORNERS = ("slow", "typical", "fast")
SETUP_CORNERS = ("slow", "typical")

figures = {}
modes = []
sessions = set()
for path in args.log:
    found, seconds = read_log(path)
    tags = {re.match(r"flat_hold_slack_ns_(\w+)_(slow|typical|fast)$", key).groups() for key in found
            if re.match(r"flat_hold_slack_ns_(\w+)_(slow|typical|fast)$", key)}
    if len(tags) != 1:
        fail(f"{path} gives hold slack for {sorted(tags) or 'no mode and corner'}")
    mode, corner = tags.pop()
    if (mode, corner) in sessions:
        fail(f"{path} repeats the session of mode {mode} at the {corner} corner")
    sessions.add((mode, corner))
    if mode not in modes:
        modes.append(mode)
    figures.update(found)
    print(f"flat_seconds_{mode}_{corner} {seconds:.0f}")
for mode in modes:
    for corner in CORNERS:
        if (mode, corner) not in sessions:
            fail(f"no session of mode {mode} at the {corner} corner")

setup = []
hold = []
misses = []
for mode in modes:
    setup_keys = [f"flat_setup_slack_ns_{mode}_{corner}" for corner in SETUP_CORNERS]
    hold_keys = [f"flat_hold_slack_ns_{mode}_{corner}" for corner in CORNERS]
    keys = setup_keys + hold_keys
    for direction in ("in", "out", "scan"):
        keys += [f"flat_boundary_{direction}_setup_slack_ns_{mode}_{corner}" for corner in SETUP_CORNERS]
        keys += [f"flat_boundary_{direction}_hold_slack_ns_{mode}_{corner}" for corner in CORNERS]
    annotation = [f"unannotated_loaded_drivers_{mode}_{corner}" for corner in CORNERS]
    excepted = f"flat_boundary_scan_setup_excepted_{mode}"
    if figures.get(excepted) == 1:
        print(f"{excepted} 1")
        for corner in SETUP_CORNERS:
            keys.remove(f"flat_boundary_scan_setup_slack_ns_{mode}_{corner}")
    for key in keys + annotation:
        if key not in figures:
            fail(f"no {key} in the {mode} sessions")
        print(f"{key} {figures[key]:g}")
    setup += [figures[key] for key in setup_keys]
    hold += [figures[key] for key in hold_keys]
    for key in keys:
        if figures[key] < 0:
            misses.append(key)
    for key in annotation:
        if figures[key] > 0:
            misses.append(key)

if "func" not in modes:
    fail("no session in the func mode, which gives the skew")
skews = []
for corner in CORNERS:
    for key in (f"clock_skew_ps_{corner}", f"registers_latency_min_ps_{corner}", f"registers_latency_max_ps_{corner}",
                f"srams_latency_min_ps_{corner}", f"srams_latency_max_ps_{corner}"):
        if key not in figures:
            fail(f"no {key} in the func sessions")
        print(f"{key} {figures[key]:g}")
    skews.append(figures[f"clock_skew_ps_{corner}"])
    if figures[f"clock_skew_ps_{corner}"] > args.skew_limit:
        misses.append(f"clock_skew_ps_{corner}")

print("basis estimate where a path passes an SRAM, whose typical-only view is derated by 10%")
print(f"flat_setup_slack_ns {min(setup):.4f}")
print(f"flat_hold_slack_ns {min(hold):.4f}")
print(f"clock_skew_ps {max(skews):.1f}")
if misses:
    print(f"misses {' '.join(misses)}")
    sys.exit(1)
print("misses none")
