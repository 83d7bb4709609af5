#!/usr/bin/env python3
"""Channel widths between the engines of the cluster, and the cells that stand in the channels, from a DEF.

Repeaters may stand anywhere in a channel. Taps and fillers may stand only on the rows that lie within a channel, the
rows of the repeater bands.
"""

import argparse
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(def_file):
    text = open(def_file).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{def_file} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not head:
            raise ValueError(f"unparsed component: {entry[:80]}")
        if not place:
            components.append((head.group(1), head.group(2), None))
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        components.append((head.group(1), head.group(2), (x, y, place.group(3))))
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS says {section.group(1)}, found {len(components)}")
    return components


def read_site_heights(lef_files):
    heights = {}
    for path in lef_files:
        for name, height in re.findall(r"^SITE\s+(\S+).*?^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)\s*;", open(path).read(), re.M | re.S):
            heights[name] = float(height)
    return heights


def read_rows(def_file, scale, heights):
    rows = []
    for name, site, x, y, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
            open(def_file).read(), re.M):
        if site not in heights:
            raise ValueError(f"row {name} stands on site {site}, which no LEF file gives")
        left, bottom = int(x) / scale, int(y) / scale
        rows.append((left, bottom, left + int(count) * int(step) / scale, bottom + heights[site]))
    if not rows:
        raise ValueError(f"{def_file} has no ROW statement")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine", default="ksap_engine")
    parser.add_argument("--engines", type=int, default=8)
    parser.add_argument("--limit", type=float, required=True, help="widest channel in um")
    parser.add_argument("--repeaters", default=r"(BUF|INV|HB)\w*", help="masters that may stand in a channel")
    parser.add_argument("--band-cells", default=r"(TAPCELL|FILLER)\w*", help="masters that may stand on channel rows")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.def_file)
        scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", open(args.def_file).read(), re.M).group(1))
        rows_all = read_rows(args.def_file, scale, read_site_heights(args.lef))
    except (OSError, ValueError) as error:
        print(f"error {error}")
        return 2
    if args.engine not in sizes:
        print(f"error no SIZE for {args.engine} in the LEF files")
        return 2

    misses = []
    width, height = sizes[args.engine]
    engines = [(name, place) for name, master, place in components if master == args.engine]
    unplaced = [name for name, place in engines if place is None]
    if len(engines) != args.engines or unplaced:
        misses.append(f"{len(engines)} engines, {len(unplaced)} unplaced")
    rows = {}
    for name, place in engines:
        if place is not None:
            rows.setdefault(round(place[1], 3), []).append((place[0], name))

    # A channel runs between two neighbours of one row, over the height of the row.
    channels = []
    for row, (bottom, members) in enumerate(sorted(rows.items())):
        members.sort()
        for (left_x, left), (right_x, right) in zip(members, members[1:]):
            channels.append((f"{left}_{right}", left_x + width, right_x, bottom, bottom + height))
    if len(channels) != args.engines - len(rows):
        misses.append(f"{len(channels)} channels in {len(rows)} rows")

    bands = [row for row in rows_all
             if any(row[0] >= low - 1e-6 and row[2] <= high + 1e-6 and row[1] >= bottom - 1e-6 and row[3] <= upper + 1e-6
                    for label, low, high, bottom, upper in channels)]

    repeater = re.compile(args.repeaters)
    inside = {channel[0]: [] for channel in channels}
    for name, master, place in components:
        if place is None or master == args.engine:
            continue
        if master not in sizes:
            print(f"error no SIZE for {master} in the LEF files")
            return 2
        cell_width, cell_height = sizes[master]
        if place[2] in ("N", "S", "FN", "FS"):
            right, top = place[0] + cell_width, place[1] + cell_height
        else:
            right, top = place[0] + cell_height, place[1] + cell_width
        for label, low, high, bottom, upper in channels:
            if place[0] < high and right > low and place[1] < upper and top > bottom:
                in_band = any(place[0] >= x0 - 1e-6 and right <= x1 + 1e-6 and place[1] >= y0 - 1e-6 and top <= y1 + 1e-6
                              for x0, y0, x1, y1 in bands)
                inside[label].append((name, master, in_band))

    widest = 0.0
    repeaters = 0
    band_cells = 0
    others = []
    band_cell = re.compile(args.band_cells)
    for label, low, high, bottom, upper in channels:
        channel_width = high - low
        widest = max(widest, channel_width)
        print(f"channel_{label}_um {channel_width:.3f}")
        if channel_width > args.limit + 1e-6:
            misses.append(f"channel {label} is {channel_width:.3f} um")
        for name, master, in_band in inside[label]:
            if repeater.fullmatch(master):
                repeaters += 1
            elif in_band and band_cell.fullmatch(master):
                band_cells += 1
            else:
                others.append(f"{name} ({master}) in {label}")

    print(f"engines {len(engines)}")
    print(f"channels {len(channels)}")
    print(f"channel_max_um {widest:.3f}")
    print(f"channel_limit_um {args.limit:.3f}")
    print(f"channel_repeaters {repeaters}")
    print(f"channel_rows {len(bands)}")
    print(f"channel_band_cells {band_cells}")
    print(f"channel_other_cells {len(others)}")
    for other in others[:20]:
        print(f"other_cell {other}")
    misses += [f"{len(others)} cells other than repeaters, or band cells off the channel rows, in the channels"] if others else []
    for miss in misses:
        print(f"miss {miss}")
    print("result " + ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
