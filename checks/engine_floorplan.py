#!/usr/bin/env python3
"""Holds the placed engine and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION_PCT = (51.0, 53.0)
ASPECT = (0.85, 1.15)
CHANNEL_TOLERANCE_UM = 0.5
MAX_ROUTING_LAYER = "M6"
SRAM_COUNT = 19
BAND_SRAMS = 18
SCAN_CHAINS = 2


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = [item.strip() for item in match.group(1).split(";")] if match else []
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return units, die, rows, found


def components(items, units, sizes):
    placed = {}
    for item in items:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed[name] = (master, int(x) / units, int(y) / units, width, height, orient)
        elif item.startswith("-"):
            name, master = item.split()[1:3]
            placed[name] = (master, None, None, 0, 0, None)
    return placed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = dict(re.findall(r"^set (\w+) \{?([^}\n]*)\}?$", open(args.settings).read(), re.M))
    sizes, directions = read_lef(args.lef)
    misses = []

    def figure(key, value, good):
        print(key, value)
        if not good:
            misses.append(key)

    # utilization at the floorplan, before taps
    units, die, rows, found = sections(args.floorplan)
    cells = components(found["COMPONENTS"], units, sizes)
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in cells.values())
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = 100.0 * area / (width * height)
    figure("floorplan_utilization_pct", "%.2f" % utilization, UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1])
    figure("core_width_um", "%.3f" % width, True)
    figure("core_height_um", "%.3f" % height, True)
    figure("core_aspect", "%.3f" % (height / width), ASPECT[0] <= height / width <= ASPECT[1])

    # macros, keep-outs and channels in the placed engine
    units, die, rows, found = sections(args.placed)
    cells = components(found["COMPONENTS"], units, sizes)
    macros = {name: c for name, c in cells.items() if c[0] in ("fakeram_256x128", "fakeram7_256x32")}
    figure("sram_macros", len(macros), len(macros) == SRAM_COUNT)
    figure("sram_macros_rotated", sum(c[5] not in ("N", "FN") for c in macros.values()),
           all(c[5] in ("N", "FN") for c in macros.values()))
    halo = float(settings["macro_halo"]) - 1e-3
    keepouts = [(x - halo, y - halo, x + w + halo, y + h + halo) for _, x, y, w, h, _ in macros.values()]
    in_rows = sum(any(overlaps((x, y, x + length, y + 0.27), box) for box in keepouts) for x, y, length in rows)
    figure("rows_in_keepouts", in_rows, in_rows == 0)
    in_keepouts = sum(1 for name, (master, x, y, w, h, _) in cells.items() if name not in macros and x is not None
                      and any(overlaps((x, y, x + w, y + h), box) for box in keepouts))
    figure("cells_in_keepouts", in_keepouts, in_keepouts == 0)
    unplaced = sum(1 for c in cells.values() if c[1] is None)
    figure("unplaced_cells", unplaced, unplaced == 0)

    channel = float(settings["macro_channel"])
    gaps = []
    for name, (master, x, y, w, h, orient) in macros.items():
        if master != "fakeram_256x128":
            continue
        facing = -1 if orient == "N" else 1
        edge = x if orient == "N" else x + w
        across = [(other_x + other_w) if facing < 0 else other_x
                  for other, (_, other_x, other_y, other_w, other_h, _) in macros.items()
                  if other != name and other_y < y + h and y < other_y + other_h
                  and ((other_x + other_w <= edge) if facing < 0 else (other_x >= edge))]
        if across:
            gaps.append(abs(edge - (max(across) if facing < 0 else min(across))))
    figure("pin_channels", len(gaps), len(gaps) == BAND_SRAMS)
    figure("pin_channel_min_um", "%.3f" % min(gaps, default=0), gaps and min(gaps) >= channel - CHANNEL_TOLERANCE_UM)
    figure("pin_channel_max_um", "%.3f" % max(gaps, default=0), gaps and max(gaps) <= channel + CHANNEL_TOLERANCE_UM)

    # pins on the north edge, and no layer above the routing limit
    layers = ["M%d" % n for n in range(1, 10)]
    limit = layers.index(MAX_ROUTING_LAYER)
    figure("max_routing_layer", settings["max_routing_layer"], settings["max_routing_layer"] == MAX_ROUTING_LAYER)
    off_north = high_pins = 0
    for item in found["PINS"]:
        if "+ USE POWER" in item or "+ USE GROUND" in item or not item.startswith("-"):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            off_north += 1
            continue
        top = (int(place.group(2)) + int(layer.group(5))) / units
        off_north += abs(top - die[3]) > 1e-3
        high_pins += layers.index(layer.group(1)) > limit
    figure("pins_off_north_edge", off_north, off_north == 0)
    figure("pins_above_routing_limit", high_pins, high_pins == 0)
    supply_layers = set(re.findall(r"\b(M\d)\b", " ".join(found["SPECIALNETS"])))
    high_supply = sorted(l for l in supply_layers if layers.index(l) > limit)
    figure("supply_layers_above_limit", len(high_supply), not high_supply)

    # scan chains, traced from scan_in through buffers and inverters
    nets, pin_net = {}, {}
    for item in found["NETS"]:
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", item)
        nets[name] = members
        for member in members:
            pin_net[member] = name
    scan = {name for name, c in cells.items() if c[0].startswith("SDF")}
    figure("plain_flops", sum(c[0].startswith("DFF") for c in cells.values()),
           not any(c[0].startswith("DFF") for c in cells.values()))

    def reached(net):
        flops, ports, todo, seen = [], [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in nets.get(net, []):
                if comp == "PIN":
                    ports.append(pin)
                elif comp in scan and pin == "SI":
                    flops.append(comp)
                elif re.match(r"(BUF|INV|HB)", cells[comp][0]) and directions[cells[comp][0]].get(pin) == "INPUT":
                    out = [p for p, d in directions[cells[comp][0]].items() if d == "OUTPUT"]
                    todo += [pin_net[(comp, p)] for p in out if (comp, p) in pin_net]
        return flops, ports

    sync_pattern = re.compile(settings["sync_first_stage"].replace("\\", "").replace(".", r"\.")
                              .replace("[", r"\[").replace("]", r"\]").replace("*", ".*") + "$")
    on_chains, chains, sync_ends = set(), 0, 0
    for k in range(SCAN_CHAINS):
        net, length, end = pin_net.get(("PIN", "scan_in[%d]" % k)), 0, None
        while net:
            flops, ports = reached(net)
            if "scan_out[%d]" % k in ports and not flops:
                end = "scan_out"
            if len(flops) != 1 or flops[0] in on_chains:
                break
            on_chains.add(flops[0])
            length += 1
            last = flops[0]
            net = pin_net.get((flops[0], "QN"))
        complete = end == "scan_out" and length > 0
        chains += complete
        figure("scan_chain_%d_length" % k, length, complete)
        if complete and sync_pattern.match(last.replace("\\", "")):
            sync_ends += 1
    figure("scan_chains", chains, chains == SCAN_CHAINS)
    figure("scan_flops_off_chains", len(scan - on_chains), not scan - on_chains)
    figure("chains_ending_on_synchronizer", sync_ends, sync_ends == 0)

    if misses:
        print("missed", " ".join(misses))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
