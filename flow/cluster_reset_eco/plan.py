"""Plan of the core reset's metal-only ECO, read from the routed top's DEF: the repeater path from
the reset pin to the synchronizer's first stage, and for each of its wires on M4 to M7 which
neighbouring tracks are free or taken (and by which nets), and how full the channel is around it."""
import argparse
import bisect
import collections
import fnmatch
import re
import sys

from def_wires import Layout, VERTICAL, fail
from climb_picture import straps

LAYERS = ["M4", "M5", "M6", "M7"]


def trace(layout, port, sync, sync_pin, repeaters):
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
    by_input = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            by_input.setdefault(inst, {})[pin] = net
    path = []
    net = port
    for _ in range(64):
        sinks = [(i, p) for i, p in layout.nets.get(net, []) if i != "PIN" and p != "Y"]
        path.append((net, sinks))
        if any(fnmatch.fnmatch(i, sync) and p == sync_pin for i, p in sinks):
            return path
        nxt = [i for i, p in sinks if re.fullmatch(repeaters, layout.cells.get(i, ("",))[0].split("_")[0])]
        if len(sinks) != 1 or not nxt:
            fail(f"net {net} has loads {sinks}, not one repeater or the synchronizer")
        outputs = [n for p, n in by_input[nxt[0]].items() if p == "Y"]
        if not outputs:
            fail(f"repeater {nxt[0]} has no output net")
        net = outputs[0]
    fail("no path within 64 nets")


class Index:
    """Wires of each layer, by track coordinate."""

    def __init__(self, layout):
        self.by_layer = collections.defaultdict(list)
        for net, segments in layout.wires.items():
            for layer, x1, y1, x2, y2 in segments:
                if layer not in LAYERS:
                    continue
                if layer in VERTICAL:
                    if x1 != x2:
                        continue
                    self.by_layer[layer].append((x1, min(y1, y2), max(y1, y2), net))
                else:
                    if y1 != y2:
                        continue
                    self.by_layer[layer].append((y1, min(x1, x2), max(x1, x2), net))
        for layer in self.by_layer:
            self.by_layer[layer].sort()
        self.keys = {layer: [w[0] for w in wires] for layer, wires in self.by_layer.items()}

    def near(self, layer, coordinate, low, high, reach):
        wires = self.by_layer[layer]
        keys = self.keys[layer]
        start = bisect.bisect_left(keys, coordinate - reach)
        end = bisect.bisect_right(keys, coordinate + reach)
        for c, a, b, net in wires[start:end]:
            overlap = min(b, high) - max(a, low)
            if overlap > 0:
                yield c, overlap, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", default="rst_n")
    parser.add_argument("--sync", default="u_core_reset.u_sync.stage1*")
    parser.add_argument("--sync-pin", default="D")
    parser.add_argument("--repeaters", default=r"(BUF|HB)\w+")
    parser.add_argument("--stream", default=r"(ld_|st_|climb)", help="names of the stream nets")
    parser.add_argument("--min-um", type=float, default=2.0, help="wires shorter than this are not listed")
    parser.add_argument("--channel", nargs=2, default=["u_engine1", "u_engine2"], help="engines on either side")
    parser.add_argument("--engine-size", nargs=2, type=float, default=[259.2, 239.76], help="engine outline in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    unit = layout.units
    path = trace(layout, args.port, args.sync, args.sync_pin, args.repeaters)
    index = Index(layout)
    lines = []
    say = lines.append
    say(f"reset path from {args.port} to {args.sync}/{args.sync_pin}: {len(path)} nets")
    for net, sinks in path:
        driver = [i for i, p in layout.nets[net] if p == "Y"]
        cell = layout.cells.get(driver[0], ("PIN",))[0] if driver else "PIN"
        total = collections.Counter()
        for layer, x1, y1, x2, y2 in layout.wires.get(net, []):
            total[layer] += (abs(x2 - x1) + abs(y2 - y1)) / unit
        lengths = ", ".join(f"{layer} {total[layer]:.1f}" for layer in sorted(total))
        say(f"  {net}: driver {driver[0] if driver else 'pin'} ({cell}), load {sinks[0][0]}/{sinks[0][1]}; um by layer: {lengths}")

    say("")
    say("neighbours of each wire on M4 to M7 (offset in tracks, net, um of parallel run)")
    summary = []
    for net, _ in path:
        for layer, x1, y1, x2, y2 in layout.wires.get(net, []):
            if layer not in LAYERS:
                continue
            length = (abs(x2 - x1) + abs(y2 - y1)) / unit
            if length < args.min_um:
                continue
            pitch = layout.pitch(layer)
            vertical = layer in VERTICAL
            coordinate, low, high = (x1, min(y1, y2), max(y1, y2)) if vertical else (y1, min(x1, x2), max(x1, x2))
            taken = collections.defaultdict(float)
            names = collections.defaultdict(list)
            for c, overlap, other in index.near(layer, coordinate, low, high, 2.5 * pitch):
                if other == net:
                    continue
                offset = round((c - coordinate) / pitch)
                if offset == 0:
                    continue
                taken[offset] += overlap / unit
                names[offset].append((other, overlap / unit))
            where = f"x = {coordinate / unit:.3f}, y {low / unit:.1f} to {high / unit:.1f}" if vertical else \
                f"y = {coordinate / unit:.3f}, x {low / unit:.1f} to {high / unit:.1f}"
            say(f"  {net} {layer} {where} ({length:.1f} um)")
            for offset in (-2, -1, 1, 2):
                run = min(taken[offset], length)
                listed = ", ".join(f"{n} {u:.1f}" for n, u in sorted(names[offset], key=lambda t: -t[1])[:4])
                say(f"    {offset:+d}: {run:6.1f} um taken ({100 * run / length:5.1f}%) {listed}")
            summary.append((net, layer, where, length, taken[-1], taken[1], taken[-2], taken[2]))

    say("")
    say("channel fullness beside the long wires: tracks within 10 um either side, share with a wire, by 10 um bin")
    for net, layer, where, length, *_ in summary:
        if length < 20:
            continue
        segment = [s for s in layout.wires[net] if s[0] == layer and
                   (abs(s[3] - s[1]) + abs(s[4] - s[2])) / unit == length][0]
        _, x1, y1, x2, y2 = segment
        vertical = layer in VERTICAL
        coordinate, low, high = (x1, min(y1, y2), max(y1, y2)) if vertical else (y1, min(x1, x2), max(x1, x2))
        pitch = layout.pitch(layer)
        span = 10 * unit
        tracks = int(2 * span / pitch)
        bins = []
        for start in range(low, high, 10 * unit):
            stop = min(high, start + 10 * unit)
            used = set()
            stream = set()
            for c, overlap, other in index.near(layer, coordinate, start, stop, span):
                if overlap > 0.5 * (stop - start):
                    used.add(c)
                    if re.search(args.stream, other):
                        stream.add(c)
            bins.append(f"{100 * len(used) / tracks:.0f}/{100 * len(stream) / tracks:.0f}")
        say(f"  {net} {layer} {where}: {tracks} tracks; used/stream % per bin: {' '.join(bins)}")
    say("")
    say("middle channel between " + " and ".join(args.channel) + ", by height: tracks, tracks under a supply strap, "
        "tracks with a wire, and free lanes (a free track with two free tracks on each side)")
    left = layout.cells[args.channel[0]]
    right = layout.cells[args.channel[1]]
    width = int(args.engine_size[0] * unit)
    height = int(args.engine_size[1] * unit)
    x_low, x_high = left[1] + width, right[1]
    y_low, y_high = max(left[2], right[2]), min(left[2], right[2]) + height
    say(f"  x {x_low / unit:.3f} to {x_high / unit:.3f} um, y {y_low / unit:.3f} to {y_high / unit:.3f} um")
    for layer in ("M5", "M7"):
        pitch = layout.pitch(layer)
        start = layout.tracks[layer]["X"][0]
        first = start + -(-(x_low - start) // pitch) * pitch
        columns = list(range(first, x_high, pitch))
        boxes = [b for b in straps(args.def_file, layer) if b[2] > x_low and b[0] < x_high]
        rows = []
        for y in range(y_low + 5 * unit, y_high, 20 * unit):
            strap = {c for c in columns if any(b[0] - pitch / 2 < c < b[2] + pitch / 2 and b[1] <= y <= b[3] for b in boxes)}
            wired = {c for c, overlap, other in index.near(layer, (x_low + x_high) // 2, y, y + 1, (x_high - x_low) // 2)}
            taken = strap | wired
            lanes = [c for c in columns if all(c + k * pitch not in taken for k in range(-2, 3))]
            rows.append((y, len(columns), len(strap), len(wired & set(columns)), len(lanes)))
        say(f"  {layer}: " + "; ".join(f"y {y / unit:.0f}: {n} tracks, {s} strap, {w} wired, {f} lanes" for y, n, s, w, f in rows))
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text)


if __name__ == "__main__":
    main()
