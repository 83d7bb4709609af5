#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import math
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    sys.exit(f"rst_noise: FAIL: {message}")


def unescape(name):
    return name.replace("\\", "")


# parasitics

class Spef:
    def __init__(self, path):
        text = open(path).read()
        cap_unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
        res_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\w+)", text, re.M)
        if not cap_unit or not res_unit:
            fail(f"{path} has no *C_UNIT or *R_UNIT line")
        self.to_ff = float(cap_unit.group(1)) * {"PF": 1e3, "FF": 1.0}[cap_unit.group(2).upper()]
        self.to_ohm = float(res_unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3}[res_unit.group(2).upper()]

        start = text.find("*NAME_MAP")
        first_net = text.find("\n*D_NET ")
        if start < 0 or first_net < 0:
            fail(f"{path} has no *NAME_MAP or *D_NET section")
        self.names = {}
        for line in text[start:first_net].splitlines()[1:]:
            parts = line.split()
            if len(parts) == 2 and parts[0].startswith("*"):
                self.names[parts[0]] = unescape(parts[1])

        # every section by net, with each pin's net and each instance's driven net
        self.sections = {}
        self.net_of_pin = {}
        self.driven_by = {}
        self.conn = {}
        for section in text[first_net + 1:].split("\n*D_NET "):
            section = section.removeprefix("*D_NET ")
            head, _, body = section.partition("\n")
            key = head.split()[0]
            net = self.names.get(key, unescape(key))
            self.sections[net] = (key, float(head.split()[1]), body)
            pins = []
            for line in body.split("*CAP", 1)[0].splitlines():
                parts = line.split()
                if len(parts) >= 3 and parts[0] in ("*P", "*I"):
                    pin = self.pin_name(parts[1])
                    cell = parts[parts.index("*D") + 1] if "*D" in parts else ""
                    pins.append((parts[0], pin, parts[2], cell))
                    self.net_of_pin[pin] = net
                    if parts[0] == "*I" and parts[2] == "O":
                        self.driven_by[pin.rsplit(":", 1)[0]] = net
            self.conn[net] = pins
        self.net_of_key = {key: net for net, (key, _, _) in self.sections.items()}

    def pin_name(self, token):
        if ":" not in token:
            return self.names.get(token, unescape(token))
        instance, pin = token.rsplit(":", 1)
        return self.names.get(instance, unescape(instance)) + ":" + pin

    def node_net(self, token):
        if ":" in token:
            key = token.rsplit(":", 1)[0]
            if key in self.net_of_key:
                return self.net_of_key[key]
        pin = self.pin_name(token)
        if pin in self.net_of_pin:
            return self.net_of_pin[pin]
        fail(f"parasitic node {token} belongs to no net")

    def elements(self, net):
        _, total, body = self.sections[net]
        if "*CAP" not in body or "*RES" not in body or "*END" not in body:
            fail(f"net {net} lacks a *CAP, *RES or *END section")
        caps = body.split("*CAP", 1)[1].split("*RES", 1)[0]
        resistors = body.split("*RES", 1)[1].split("*END", 1)[0]
        ground, coupling, wires = [], [], []
        for line in caps.strip().splitlines():
            parts = line.split()
            if len(parts) == 3:
                ground.append((parts[1], float(parts[2]) * self.to_ff))
            elif len(parts) == 4:
                first, second = self.node_net(parts[1]), self.node_net(parts[2])
                if net not in (first, second) or first == second:
                    fail(f"coupling line of {net} does not join it to another net: {line}")
                own, other = (parts[1], second) if first == net else (parts[2], first)
                coupling.append((own, other, float(parts[3]) * self.to_ff))
            else:
                fail(f"unparsed *CAP line of {net}: {line}")
        for line in resistors.strip().splitlines():
            parts = line.split()
            if len(parts) != 4:
                fail(f"unparsed *RES line of {net}: {line}")
            wires.append((parts[1], parts[2], float(parts[3]) * self.to_ohm))
        return total * self.to_ff, ground, coupling, wires

    def parasitics(self, net):
        total, ground, coupling, wires = self.elements(net)
        by_net = {}
        for _, other, capacitance in coupling:
            by_net[other] = by_net.get(other, 0.0) + capacitance
        ground = sum(capacitance for _, capacitance in ground)
        if abs(ground + sum(by_net.values()) - total) > 1e-3 * total + 1e-6:
            fail(f"net {net}: ground and coupling add to {ground + sum(by_net.values()):.4f} fF, header {total:.4f} fF")
        return total, ground, by_net, sum(ohm for _, _, ohm in wires)

    def node(self, token):
        return token if ":" not in token else self.pin_name(token)


def trace(spef, port, sync, sync_pin, repeaters):
    if port not in spef.sections:
        fail(f"no section for port net {port}")
    paths = [[port]]
    while paths:
        path = paths.pop(0)
        for kind, pin, direction, cell in spef.conn[path[-1]]:
            if kind != "*I" or direction != "I":
                continue
            instance, name = pin.rsplit(":", 1)
            if fnmatch.fnmatchcase(instance, sync) and name == sync_pin:
                return path, instance, cell
            if re.fullmatch(repeaters, cell) and instance in spef.driven_by:
                following = spef.driven_by[instance]
                if following not in path:
                    paths.append(path + [following])
    fail(f"no path of repeaters from {port} to {sync}/{sync_pin}")


# layout

def read_lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO\s+{macro}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not found:
        fail(f"{path} gives no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


ROUTE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                   r"(?:\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\))?")


def read_def(path, engine):
    scale = None
    die = None
    pitch = {}
    engines = []
    segments = {}
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("TRACKS"):
                    parts = line.split()
                    pitch.setdefault((parts[-2], parts[1]), int(parts[6]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                elif f" {engine} " in line:
                    place = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    if place:
                        engines.append((place.group(1), int(place.group(2)), int(place.group(3))))
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    continue
                for layer, x1, y1, x2, y2 in ROUTE.findall(line):
                    if not x2:
                        continue
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    if (x1, y1) != (x2, y2):
                        segments.setdefault(net, []).append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if scale is None or die is None or not pitch or not segments:
        fail(f"{path} lacks UNITS, DIEAREA, TRACKS or routed NETS")
    return scale, die, pitch, engines, segments


def regions(engines, size, scale, die):
    width, height = round(size[0] * scale), round(size[1] * scale)
    rows = sorted({y for _, _, y in engines})
    if len(rows) != 2:
        fail(f"engines stand in {len(rows)} rows, not 2")
    lower = sorted(x for _, x, y in engines if y == rows[0])
    if len(lower) < 2:
        fail("fewer than two engines in the lower row")
    channels = [(lower[i] + width, lower[i + 1]) for i in range(len(lower) - 1)]
    middle = channels[len(channels) // 2]
    return {
        "middle channel": (middle[0], die[1], middle[1], rows[0] + height),
        "spine": (die[0], rows[0] + height, die[2], rows[1]),
    }


def region_of(segment, boxes):
    _, x1, y1, x2, y2 = segment
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    for name, (left, bottom, right, top) in boxes.items():
        if left <= x <= right and bottom <= y <= top:
            return name
    return "elsewhere"


def parallel_runs(victim, segments, pitch, reach):
    # neighbours on the same layer and direction within `reach` tracks, by overlap along the wire
    layers = {segment[0] for segment in victim}
    index = {}
    for net, pieces in segments.items():
        for layer, x1, y1, x2, y2 in pieces:
            if layer not in layers:
                continue
            vertical = x1 == x2
            track = x1 if vertical else y1
            index.setdefault((layer, vertical), {}).setdefault(track, []).append((net, x1, y1, x2, y2))
    runs = []
    for segment in victim:
        layer, x1, y1, x2, y2 = segment
        vertical = x1 == x2
        step = pitch.get((layer, "X" if vertical else "Y"))
        if step is None:
            fail(f"no TRACKS of {layer} across its wires")
        tracks = index.get((layer, vertical), {})
        centre = x1 if vertical else y1
        for offset in range(-reach * step, reach * step + 1):
            if offset == 0 or centre + offset not in tracks:
                continue
            for net, a1, b1, a2, b2 in tracks[centre + offset]:
                low = max(y1, b1) if vertical else max(x1, a1)
                high = min(y2, b2) if vertical else min(x2, a2)
                if high > low:
                    runs.append((segment, net, abs(offset) / step, high - low))
    return runs


# timing and cells

def aggressor_slews(args, nets):
    with tempfile.TemporaryDirectory() as work:
        names = os.path.join(work, "nets.txt")
        with open(names, "w") as file:
            file.write("\n".join(nets) + "\n")
        environment = dict(os.environ, NOISE_LIBS=" ".join(args.libs), NOISE_NETLIST=args.netlist,
                           NOISE_SDC=args.sdc, NOISE_SPEF=args.spef, NOISE_NETS=names)
        try:
            run = subprocess.run(["sta", "-threads", str(args.threads), "-no_splash", "-exit", args.slew_script],
                                 env=environment, capture_output=True, text=True, timeout=args.seconds)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"timing session did not finish: {error}")
    if args.timing_log:
        with open(args.timing_log, "w") as file:
            file.write(run.stdout + run.stderr)
    if run.returncode != 0 or f"nets {len(nets)}" not in run.stdout:
        fail(f"timing session ended with status {run.returncode}: {(run.stdout + run.stderr)[-400:]}")
    slews = {}
    for line in run.stdout.splitlines():
        parts = line.split()
        if parts and parts[0] in ("missing", "undriven"):
            fail(f"timing session: {line}")
        if parts and parts[0] == "slew":
            try:
                rise, fall = float(parts[3]), float(parts[4])
            except (IndexError, ValueError):
                fail(f"unparsed timing line: {line}")
            old = slews.get(parts[1], (math.inf, math.inf, ""))
            slews[parts[1]] = (min(old[0], rise), min(old[1], fall), parts[2])
    missing = [net for net in nets if net not in slews or 0.0 in slews[net][:2]]
    if missing:
        fail(f"no slew for {len(missing)} aggressors, first {missing[0]}")
    return slews


def liberty_cell(libs, cell):
    for path in libs:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        found = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
        if not found:
            continue
        end = re.compile(r"\n\s*cell\s*\(").search(text, found.end())
        header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
        return header, text[found.end():end.start() if end else len(text)]
    fail(f"no Liberty view of {cell}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def holding_resistance(libs, cell):
    # slope of the output transition against load at the fastest input, with a 10-90 edge of ln(9) RC
    header, body = liberty_cell(libs, cell)
    lower = re.search(r"slew_lower_threshold_pct_rise\s*:\s*([\d.]+)", header)
    upper = re.search(r"slew_upper_threshold_pct_rise\s*:\s*([\d.]+)", header)
    time_unit = re.search(r'time_unit\s*:\s*"1(\w+)"', header)
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", header)
    if not (lower and upper and time_unit and load_unit):
        fail(f"Liberty of {cell} gives no slew thresholds or units")
    if (time_unit.group(1), load_unit.group(1).lower()) != ("ps", "ff"):
        fail(f"Liberty of {cell} is not in ps and fF")
    edge = math.log((100 - float(lower.group(1))) / (100 - float(upper.group(1))))
    resistance = {}
    for table in ("rise_transition", "fall_transition"):
        found = re.search(rf"{table}\s*\([^)]*\)\s*\{{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                          rf"\s*values\s*\(\s*\\?\s*\"([^\"]*)\"", body)
        if not found:
            fail(f"no {table} table in the Liberty of {cell}")
        loads, row = numbers(found.group(2)), numbers(found.group(3))
        if len(loads) != len(row) or len(loads) < 2:
            fail(f"{table} of {cell} has {len(loads)} loads and {len(row)} values")
        mean_load, mean_slew = sum(loads) / len(loads), sum(row) / len(row)
        slope = sum((c - mean_load) * (t - mean_slew) for c, t in zip(loads, row)) / \
            sum((c - mean_load) ** 2 for c in loads)
        resistance[table] = slope / edge * 1e3
    span = (float(upper.group(1)) - float(lower.group(1))) / 100
    return resistance["rise_transition"], resistance["fall_transition"], span


def transistors(args, cell):
    suffix = re.search(r"_ASAP7_75t_(\w+)$", cell)
    if not suffix:
        fail(f"no threshold voltage class in the name {cell}")
    netlist = os.path.join(args.cell_netlists, f"asap7sc7p5t_28_{suffix.group(1)}.cdl")
    if not os.path.isfile(netlist):
        fail(f"missing {netlist}")
    found = re.search(rf"^\.SUBCKT\s+{re.escape(cell)}\s+(.*?)$(.*?)^\.ENDS", open(netlist).read(), re.M | re.S)
    if not found:
        fail(f"no transistor netlist of {cell} in {netlist}")
    ports = found.group(1).split()
    # the kit's FinFET model is an OSDI device, which takes an N instance and no width
    devices = re.sub(r"^M", "N", found.group(2).strip(), flags=re.M)
    devices = re.sub(r"\s+w=\S+", "", devices)
    return ports, f".subckt {cell} {' '.join(ports)}\n{devices}\n.ends"


def instance(name, cell, ports, nodes):
    return f"{name} {' '.join(nodes.get(pin, nodes.get('*', '0')) for pin in ports)} {cell}"


def spice(args, title, body, measure):
    deck = f"""* {title}
.control
pre_osdi {args.osdi}
.endc
.include {args.models}
{body}
.control
run
{measure}
.endc
.end
"""
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "deck.sp")
        with open(path, "w") as file:
            file.write(deck)
        try:
            run = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, timeout=300, cwd=work)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"circuit simulation of {title} did not finish: {error}")
    found = re.search(r"^result\s*=\s*([-\d.eE+]+)", run.stdout, re.M)
    if run.returncode != 0 or not found:
        fail(f"circuit simulation of {title} gave no result: {(run.stdout + run.stderr)[-400:]}")
    return float(found.group(1))


def receiver_pins(cell):
    # a scan flop is watched at its master node, with the clock low so that the master is open
    if re.match(r"SDF", cell):
        return "D", "x1.mh", ["CLK", "SE", "SI"]
    if re.match(r"(BUF|HB)", cell):
        return "A", "open", []
    fail(f"no input rule for {cell}")


def threshold(args, cell, supply, temperature):
    ports, subckt = transistors(args, cell)
    pin, watched, held = receiver_pins(cell)
    nodes = {"VDD": "vdd", "VSS": "0", pin: "in", "*": "open", **{name: "0" for name in held}}
    body = f"""{subckt}
.temp {temperature}
vdd vdd 0 {supply}
vin in 0 0
{instance("x1", cell, ports, nodes)}
.dc vin 0 {supply} 0.0005"""
    return spice(args, f"{cell} input threshold", body, f"meas dc result when v({watched})={supply / 2}")


def simulate(args, spef, net, driver, receiver, slews, quiet, supply, temperature, span, direction):
    # the net's own RC network, its driver and receiver as transistors, every aggressor a stiff ramp from 50 ps
    total, ground, coupling, wires = spef.elements(net)
    names = {}

    def node(token):
        return names.setdefault(spef.node(token), f"n{len(names)}")

    lines = []
    for index, (a, b, ohm) in enumerate(wires):
        lines.append(f"r{index} {node(a)} {node(b)} {max(ohm, 1e-3)}")
    for index, (a, capacitance) in enumerate(ground):
        lines.append(f"cg{index} {node(a)} 0 {capacitance}f")
    aggressors = {}
    for index, (a, other, capacitance) in enumerate(coupling):
        if other in quiet:
            lines.append(f"cc{index} {node(a)} 0 {capacitance}f")
            continue
        aggressors.setdefault(other, f"a{len(aggressors)}")
        lines.append(f"cc{index} {node(a)} {aggressors[other]} {capacitance}f")
    high, low = (supply, 0) if direction == "fall" else (0, supply)
    column = 1 if direction == "fall" else 0
    for other, label in aggressors.items():
        ramp = slews[other][column] / span
        lines.append(f"v{label} {label} 0 pwl(0 {high} 50p {high} {50 + ramp}p {low})")

    source = [pin for kind, pin, way, _ in spef.conn[net] if (kind == "*I" and way == "O") or (kind == "*P" and way == "I")]
    if len(source) != 1 or spef.node(receiver[0]) not in names or source[0] not in names:
        fail(f"net {net}: driver or receiver pin not in its parasitics")
    hold = supply if direction == "fall" else 0
    driver_ports, driver_subckt = transistors(args, driver)
    receiver_ports, receiver_subckt = transistors(args, receiver[1])
    pin, _, held = receiver_pins(receiver[1])
    subckts = [driver_subckt] + ([receiver_subckt] if receiver[1] != driver else [])
    body = "\n".join(subckts + [
        f".temp {temperature}",
        f"vdd vdd 0 {supply}",
        f"vhold hold 0 {hold}",
        instance("xdriver", driver, driver_ports, {"VDD": "vdd", "VSS": "0", "A": "hold", "Y": names[source[0]]}),
        instance("x1", receiver[1], receiver_ports,
                 {"VDD": "vdd", "VSS": "0", pin: names[spef.node(receiver[0])], "*": "open",
                  **{name: "0" for name in held}}),
        *lines,
        ".tran 0.1p 800p"])
    probe = names[spef.node(receiver[0])]
    measure = (f"meas tran result min v({probe}) from=40p to=800p" if direction == "fall" else
               f"meas tran result max v({probe}) from=40p to=800p")
    level = spice(args, f"{net} {direction}", body, measure)
    return supply - level if direction == "fall" else level


def simulate_path(args, spef, chain, drivers, receivers, slews, quiet, supply, temperature, span, direction):
    # the whole path at once: every net's RC network, the repeaters between them as transistors, the pin's
    # driving cell held, and every aggressor of every net a stiff ramp from 50 ps; the peak at each receiver
    names = {}

    def node(net, token):
        return names.setdefault((net, spef.node(token)), f"n{len(names)}")

    lines = []
    aggressors = {}
    for net in chain:
        total, ground, coupling, wires = spef.elements(net)
        for a, b, ohm in wires:
            lines.append(f"r{len(lines)} {node(net, a)} {node(net, b)} {max(ohm, 1e-3)}")
        for a, capacitance in ground:
            lines.append(f"c{len(lines)} {node(net, a)} 0 {capacitance}f")
        for a, other, capacitance in coupling:
            if other in quiet:
                lines.append(f"c{len(lines)} {node(net, a)} 0 {capacitance}f")
                continue
            aggressors.setdefault(other, f"a{len(aggressors)}")
            lines.append(f"c{len(lines)} {node(net, a)} {aggressors[other]} {capacitance}f")
    high, low = (supply, 0) if direction == "fall" else (0, supply)
    column = 1 if direction == "fall" else 0
    for other, label in aggressors.items():
        ramp = slews[other][column] / span
        lines.append(f"v{label} {label} 0 pwl(0 {high} 50p {high} {50 + ramp}p {low})")

    cells = sorted({drivers[net] for net in chain} | {receivers[net][1] for net in chain})
    subckts = {}
    for cell in cells:
        subckts[cell] = transistors(args, cell)
    instances = []
    sources = {}
    for net in chain:
        source = [pin for kind, pin, way, _ in spef.conn[net] if (kind == "*I" and way == "O") or (kind == "*P" and way == "I")]
        if len(source) != 1:
            fail(f"net {net}: no single driver pin in its parasitics")
        sources[net] = node(net, source[0])
    hold = supply if direction == "fall" else 0
    first = chain[0]
    ports, _ = subckts[drivers[first]]
    instances.append(instance("xpin", drivers[first], ports, {"VDD": "vdd", "VSS": "0", "A": "hold", "Y": sources[first]}))
    probes = []
    for index, net in enumerate(chain):
        pin_token, cell = receivers[net]
        ports, _ = subckts[cell]
        probe = node(net, pin_token)
        probes.append((net, cell, probe))
        if index + 1 < len(chain):
            instances.append(instance(f"x{index}", cell, ports,
                                      {"VDD": "vdd", "VSS": "0", "A": probe, "Y": sources[chain[index + 1]]}))
        else:
            pin, _, held = receiver_pins(cell)
            instances.append(instance(f"x{index}", cell, ports, {"VDD": "vdd", "VSS": "0", pin: probe, "*": "open",
                                                                  **{name: "0" for name in held}}))
    body = "\n".join([subckt for _, subckt in subckts.values()] + [
        f".temp {temperature}", f"vdd vdd 0 {supply}", f"vhold hold 0 {hold}", *instances, *lines,
        ".tran 0.1p 1500p"])
    kind = "min" if direction == "fall" else "max"
    measure = "\n".join(f"meas tran p{index} {kind} v({probe}) from=40p to=1500p" for index, (_, _, probe) in enumerate(probes))
    deck = f"""* whole path {direction}
.control
pre_osdi {args.osdi}
.endc
.include {args.models}
{body}
.control
run
{measure}
.endc
.end
"""
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "deck.sp")
        with open(path, "w") as file:
            file.write(deck)
        try:
            run = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, timeout=900, cwd=work)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"circuit simulation of the whole path did not finish: {error}")
    peaks = []
    for index, (net, cell, _) in enumerate(probes):
        found = re.search(rf"^p{index}\s*=\s*([-\d.eE+]+)", run.stdout, re.M)
        if run.returncode != 0 or not found:
            fail(f"circuit simulation of the whole path gave no peak at {net}: {(run.stdout + run.stderr)[-400:]}")
        level = float(found.group(1))
        peaks.append((net, cell, supply - level if direction == "fall" else level))
    return peaks


def glitch(supply, coupling, slews, resistance, total, span, direction):
    # driven victim, every aggressor ramping the same way with its own fastest edge and the peaks aligned
    column = 1 if direction == "fall" else 0
    tau = resistance * total * 1e-3
    peak = 0.0
    for net, capacitance in coupling.items():
        ramp = slews[net][column] / span
        peak += supply * capacitance / total * tau / ramp * (1 - math.exp(-ramp / tau))
    return peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--engine", default="ksap_engine")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--slew-script", required=True)
    parser.add_argument("--models", required=True, help="FinFET model cards of the fast corner")
    parser.add_argument("--osdi", required=True, help="compiled FinFET model")
    parser.add_argument("--cell-netlists", required=True, help="folder of the kit's CDL netlists")
    parser.add_argument("--port", default="rst_n")
    parser.add_argument("--sync", default="u_core_reset.u_sync.stage1*")
    parser.add_argument("--sync-pin", default="D")
    parser.add_argument("--repeaters", default=r"(BUF|HB)\w+")
    parser.add_argument("--reach", type=int, default=2, help="tracks either side counted as a neighbour")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--timing-log")
    args = parser.parse_args()
    for path in [args.spef, args.def_file, args.netlist, args.sdc, args.engine_lef, args.slew_script, args.models,
                 args.osdi, *args.libs]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # path from the pin to the synchronizer
    spef = Spef(args.spef)
    chain, sync, sync_cell = trace(spef, args.port, args.sync, args.sync_pin, args.repeaters)
    drive = re.search(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+\[all_inputs\]", open(args.sdc).read(), re.M)
    if not drive:
        fail(f"{args.sdc} sets no driving cell on the inputs")
    drivers, receivers = {}, {}
    for net in chain:
        out = [cell for kind, _, direction, cell in spef.conn[net] if kind == "*I" and direction == "O"]
        drivers[net] = out[0] if out else drive.group(1)
        inputs = [(pin, cell) for kind, pin, direction, cell in spef.conn[net] if kind == "*I" and direction == "I"]
        if len(inputs) != 1:
            fail(f"net {net} has {len(inputs)} loads, not one")
        receivers[net] = inputs[0]
    print(f"path {' > '.join(chain)} > {sync}/{args.sync_pin} ({sync_cell})")
    print()

    # capacitance of each net
    figures = {net: spef.parasitics(net) for net in chain}
    print(f"{'net':<14} {'driver':<20} {'receiver':<20} {'total fF':>9} {'ground fF':>10} {'coupling fF':>12} "
          f"{'share':>6} {'wire ohm':>9}")
    for net in chain:
        total, ground, coupling, wire = figures[net]
        print(f"{net:<14} {drivers[net]:<20} {receivers[net][1]:<20} {total:9.3f} {ground:10.3f} "
              f"{sum(coupling.values()):12.3f} {sum(coupling.values()) / total:6.1%} {wire:9.1f}")
    print()
    for net in chain:
        total, _, coupling, _ = figures[net]
        for other, capacitance in sorted(coupling.items(), key=lambda item: -item[1]):
            print(f"coupling {net} {other} {capacitance:.4f} fF {capacitance / total:.2%}")
    print()

    # stretches beside the neighbours, from the routing
    scale, die, pitch, engines, segments = read_def(args.def_file, args.engine)
    if len(engines) < 4:
        fail(f"found {len(engines)} {args.engine} instances in {args.def_file}")
    boxes = regions(engines, read_lef_size(args.engine_lef, args.engine), scale, die)
    for name, box in boxes.items():
        print(f"region {name} x {box[0] / scale:.3f} to {box[2] / scale:.3f} um, y {box[1] / scale:.3f} to "
              f"{box[3] / scale:.3f} um")
    stretches = []
    for net in chain:
        if net not in segments:
            fail(f"net {net} has no routing in {args.def_file}")
        _, _, coupling, _ = figures[net]
        # runs shorter than a micron are via landings, and would draw a pair's whole coupling onto them
        runs = [run for run in parallel_runs(segments[net], {other: pieces for other, pieces in segments.items()
                                                             if other != net}, pitch, args.reach)
                if run[3] >= scale]
        weight = {}
        for _, other, tracks, length in runs:
            weight[other] = weight.get(other, 0.0) + length / tracks
        for segment in segments[net]:
            beside = {}
            for piece, other, tracks, length in runs:
                if piece == segment:
                    beside[other, tracks] = beside.get((other, tracks), 0) + length
            beside = [(other, tracks, length, coupling.get(other, 0.0) * length / tracks / weight[other])
                      for (other, tracks), length in beside.items()]
            stretches.append((sum(item[3] for item in beside), net, segment, region_of(segment, boxes), beside))
    for region in boxes:
        inside = [stretch for stretch in stretches if stretch[3] == region]
        if not inside:
            fail(f"no wire of the path lies in the {region}")
        for share, net, (layer, x1, y1, x2, y2), _, _ in sorted(inside, key=lambda stretch: -stretch[0])[:5]:
            print(f"stretch in the {region}: {net} on {layer} from ({x1 / scale:.3f}, {y1 / scale:.3f}) to "
                  f"({x2 / scale:.3f}, {y2 / scale:.3f}) um, {max(x2 - x1, y2 - y1) / scale:.1f} um, {share:.3f} fF")
        share, net, (layer, x1, y1, x2, y2), _, beside = max(inside, key=lambda stretch: stretch[0])
        length = max(x2 - x1, y2 - y1) / scale
        print(f"worst stretch in the {region}: {net} on {layer} from ({x1 / scale:.3f}, {y1 / scale:.3f}) to "
              f"({x2 / scale:.3f}, {y2 / scale:.3f}) um, {length:.1f} um, {share:.3f} fF of coupling")
        for other, tracks, run, part in sorted(beside, key=lambda item: -item[3]):
            print(f"  beside {other} {tracks:.0f} track(s) away for {run / scale:.1f} um, {part:.3f} fF here, "
                  f"{figures[net][2].get(other, 0.0):.3f} fF in all")
    print()

    # aggressor edges at the fast corner
    quiet = set(chain)
    aggressors = sorted({other for net in chain for other, capacitance in figures[net][2].items()
                         if other not in quiet})
    slews = aggressor_slews(args, aggressors)
    coupled = [other for other in aggressors if max(figures[net][2].get(other, 0.0) for net in chain) > 0]
    fastest_rise = min(coupled, key=lambda other: slews[other][0])
    fastest_fall = min(coupled, key=lambda other: slews[other][1])
    print(f"aggressors {len(aggressors)}, fastest rise {slews[fastest_rise][0]:.1f} ps ({fastest_rise}), "
          f"fastest fall {slews[fastest_fall][1]:.1f} ps ({fastest_fall})")
    for net in chain:
        outside = {other: value for other, value in figures[net][2].items() if other not in quiet}
        if not outside:
            continue
        strongest = max(outside, key=outside.get)
        print(f"slew {net}: strongest aggressor {strongest} at {slews[strongest][2]}, rise {slews[strongest][0]:.1f} ps, "
              f"fall {slews[strongest][1]:.1f} ps")
    print()

    # holding resistance of each driver and threshold of each receiver
    header, _ = liberty_cell(args.libs, sync_cell)
    supply = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
    if not supply or not temperature:
        fail(f"Liberty of {sync_cell} gives no nominal voltage or temperature")
    supply, temperature = float(supply.group(1)), float(temperature.group(1))
    resistance = {}
    for cell in sorted(set(drivers.values())):
        resistance[cell] = holding_resistance(args.libs, cell)
        print(f"holding {cell}: pull-up {resistance[cell][0]:.0f} ohm, pull-down {resistance[cell][1]:.0f} ohm")
    thresholds = {}
    for cell in sorted({cell for _, cell in receivers.values()}):
        thresholds[cell] = threshold(args, cell, supply, temperature)
        print(f"threshold {cell}: {thresholds[cell] * 1e3:.1f} mV at {supply} V, {temperature:g} C")
    print()

    # glitch on each net against its receiver, low-going with the net high and high-going with it low
    print(f"{'net':<14} {'edge':<5} {'Cc fF':>7} {'R ohm':>6} {'tau ps':>7} {'driven mV':>10} {'with wire mV':>13} "
          f"{'simulated mV':>13} {'undriven mV':>12} {'room mV':>8}")
    worst = None
    for net in chain:
        total, _, coupling, wire = figures[net]
        outside = {other: value for other, value in coupling.items() if other not in quiet}
        undriven = supply * sum(outside.values()) / total
        level = thresholds[receivers[net][1]]
        pull_up, pull_down, span = resistance[drivers[net]]
        for edge, holding, room in (("low", pull_up, supply - level), ("high", pull_down, level)):
            direction = "fall" if edge == "low" else "rise"
            driven = glitch(supply, outside, slews, holding, total, span, direction)
            wired = glitch(supply, outside, slews, holding + wire, total, span, direction)
            simulated = simulate(args, spef, net, drivers[net], receivers[net], slews, quiet, supply, temperature,
                                 span, direction)
            peak = max(driven, simulated)
            print(f"{net:<14} {edge:<5} {sum(outside.values()):7.3f} {holding:6.0f} {holding * total * 1e-3:7.2f} "
                  f"{driven * 1e3:10.1f} {wired * 1e3:13.1f} {simulated * 1e3:13.1f} {undriven * 1e3:12.1f} "
                  f"{(room - peak) * 1e3:8.1f}")
            if worst is None or room - peak < worst[0]:
                worst = (room - peak, net, edge, driven, wired, simulated, undriven, receivers[net][1], room)
    room, net, edge, driven, wired, simulated, undriven, cell, allowed = worst
    print()

    # the whole path, every aggressor of every net switching together
    print(f"{'whole path':<14} {'receiver':<20} {'high-going mV':>14} {'low-going mV':>13} {'room mV':>8}")
    span = resistance[drivers[chain[0]]][2]
    rising = simulate_path(args, spef, chain, drivers, receivers, slews, quiet, supply, temperature, span, "rise")
    falling = simulate_path(args, spef, chain, drivers, receivers, slews, quiet, supply, temperature, span, "fall")
    path_room = None
    for (stage, receiver, high), (_, _, low) in zip(rising, falling):
        level = thresholds[receiver]
        margin = min(level - high, supply - level - low)
        path_room = margin if path_room is None else min(path_room, margin)
        print(f"{stage:<14} {receiver:<20} {high * 1e3:14.1f} {low * 1e3:13.1f} {margin * 1e3:8.1f}")
    print(f"whole path: {rising[-1][2] * 1e3:.1f} mV high-going and {falling[-1][2] * 1e3:.1f} mV low-going at "
          f"{sync}/{args.sync_pin}, least room {path_room * 1e3:.1f} mV")
    print()
    print(f"least room: {net}, {edge}-going glitch, driven estimate {driven * 1e3:.1f} mV ({driven / supply:.1%} of VDD), "
          f"with wire resistance {wired * 1e3:.1f} mV ({wired / supply:.1%}), simulated {simulated * 1e3:.1f} mV "
          f"({simulated / supply:.1%}), undriven bound {undriven * 1e3:.1f} mV ({undriven / supply:.1%}). "
          f"{cell} switches {allowed * 1e3:.1f} mV away, {room * 1e3:.1f} mV of room")
    # both findings are given where both fail
    failures = []
    if room <= 0:
        failures.append(f"the glitch on {net} reaches the threshold of {cell}")
    if path_room <= 0:
        failures.append("in the whole path's simulation a glitch reaches a receiver's threshold")
    if failures:
        fail("; ".join(failures))
    print("rst_noise: PASS")


if __name__ == "__main__":
    main()
