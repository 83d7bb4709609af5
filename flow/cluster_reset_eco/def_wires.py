"""Reads the parts of a routed DEF that the reset ECO's plan and checks need: units, tracks,
components, the engines' places, and every regular net's pins and straight wire segments."""
import re
import sys

VERTICAL = {"M1", "M3", "M5", "M7", "M9"}


def fail(message):
    print(f"def_wires: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, with_wires=True):
        self.units = None
        self.die = None
        self.tracks = {}          # layer -> {"X": (start, step), "Y": (start, step)}
        self.cells = {}           # instance -> (master, x, y)
        self.pins = {}            # pin -> (x, y)
        self.nets = {}            # net -> list of (instance or PIN, pin)
        self.wires = {}           # net -> list of (layer, x1, y1, x2, y2)
        self.ndr = {}             # net -> non-default rule
        section = None
        net = None
        text = []
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                        self.die = numbers
                    elif stripped.startswith("TRACKS"):
                        parts = stripped.split()
                        layer = parts[-2] if parts[-1] == ";" else parts[-1]
                        self.tracks.setdefault(layer, {}).setdefault(parts[1], (int(parts[2]), int(parts[6])))
                    elif stripped.startswith("COMPONENTS "):
                        section = "components"
                    elif stripped.startswith("PINS "):
                        section = "pins"
                    elif stripped.startswith("NETS ") and not stripped.startswith("NETS ;"):
                        section = "nets"
                    continue
                if stripped.startswith("END "):
                    if section == "nets" and net is not None:
                        self._net(net, text, with_wires)
                    section, net, text = None, None, []
                    continue
                if section == "components":
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        self.cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
                elif section == "pins":
                    if stripped.startswith("- "):
                        net = unescape(stripped.split()[1])
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if match and net is not None:
                        self.pins[net] = (int(match.group(1)), int(match.group(2)))
                elif section == "nets":
                    if stripped.startswith("- "):
                        if net is not None:
                            self._net(net, text, with_wires)
                        net = unescape(stripped.split()[1])
                        text = [stripped]
                    else:
                        text.append(stripped)
        if self.units is None or self.die is None or not self.nets:
            fail(f"{path} has no units, die area or nets")

    def _net(self, net, lines, with_wires):
        body = " ".join(lines)
        head = body.split("+", 1)[0]
        self.nets[net] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        if rule:
            self.ndr[net] = rule.group(1)
        if not with_wires or "ROUTED" not in body:
            return
        routed = body.split("+ ROUTED", 1)[1]
        segments = []
        for part in routed.split(" NEW "):
            tokens = part.replace("+", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split("RECT")[0])
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous is not None and previous != (x, y):
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
        self.wires[net] = segments

    def pitch(self, layer):
        axis = "X" if layer in VERTICAL else "Y"
        return self.tracks[layer][axis][1]
