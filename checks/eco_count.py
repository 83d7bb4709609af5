#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

WORDS = 24
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1

# share of ones in each 64-bit word of the random inputs, so that wide ANDs and ORs are
# exercised as well as balanced logic
DENSITIES = [0.5, 0.5, 0.5, 0.5, 1 / 16, 15 / 16, 1 / 4, 3 / 4, 1 / 64, 63 / 64, 0.5, 0.5,
             31 / 32, 1 / 32, 7 / 8, 1 / 8, 0.5, 0.5, 127 / 128, 1 / 128, 0.5, 0.5, 0.9, 0.1]


class CountError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CountError(f"cannot read {path}: {error}")


def base_pin(pin):
    return re.sub(r"\[.*", "", pin)


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    python = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[\w(!]", token)
        if operand_start and previous is not None and (re.match(r"\w", previous) or previous in (")", "'")):
            python.append("&")
        if re.match(r"[A-Za-z_]\w*$", token):
            python.append(f"v[{token!r}]")
        elif token in ("0", "1"):
            python.append("0" if token == "0" else "MASK")
        elif token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token in ("^", "(", ")"):
            python.append(token)
        elif token == "'":
            python.insert(len(python) - 1, "~")
        else:
            raise CountError(f"unparsed Liberty function: {text}")
        previous = token
    return eval("lambda v: (" + " ".join(python) + ")")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"dirs": {}, "functions": {}, "state": None, "next_state": None, "gate": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', line)
                if match:
                    pin = base_pin(match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cell["dirs"].setdefault(pin, match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1).strip()
                    continue
                match = re.match(r"\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell["state"] = (match.group(2), match.group(3))
                    continue
                match = re.match(r'\s*next_state\s*:\s*"([^"]*)"', line)
                if match:
                    cell["next_state"] = match.group(1)
                    continue
                if re.match(r"\s*(ff_bank|latch_bank|statetable)\s*\(", line) and not cell["gate"]:
                    cell["state"] = cell["state"] or ("bank", "bank")
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
    if not cells:
        raise CountError("no cells read from the Liberty files")
    for info in cells.values():
        info["compiled"] = {pin: compile_function(text) for pin, text in info["functions"].items()
                            if info["dirs"].get(pin) == "output"}
        if info["next_state"]:
            info["compiled_next"] = compile_function(info["next_state"])
    return cells


def cell_kind(master, info):
    outputs = [pin for pin, direction in info["dirs"].items() if direction == "output"]
    if not outputs:
        raise CountError(f"cell {master} has no output pin in Liberty")
    if info["gate"]:
        return "gate"
    if info["state"] and info["next_state"]:
        return "register"
    if any(pin not in info["compiled"] for pin in outputs):
        return "macro"
    return "logic"


# nets of one connection, most significant bit first
def split_nets(expression):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CountError(f"unparsed concatenation: {expression[:60]}")
        nets = []
        for part in expression[1:-1].split(","):
            if part.strip():
                nets.extend(split_nets(part))
        return nets
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", expression):
        return [expression]
    raise CountError(f"unparsed net: {expression[:60]}")


def read_netlist(path, library):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        raise CountError(f"{path}: expected one module, found {len(modules)}")
    body = modules[0][1].split(");", 1)[1]

    inputs = set()
    outputs = []
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        # a layout's netlist joins some output ports to their nets by assignment
        match = re.fullmatch(r"assign\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|1'b[01])",
                             statement)
        if match:
            aliases[match.group(1)] = match.group(3)
            continue
        match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, flags=re.S)
        if match:
            for name in (part.strip() for part in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if match.group(1) == "input":
                    inputs.update(bits)
                if match.group(1) == "output":
                    outputs.extend(bits)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise CountError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        if master not in library:
            raise CountError(f"{path}: cell {master} of {name} is not in the Liberty files")
        info = library[master]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if pin not in info["dirs"]:
                raise CountError(f"{path}: {master} has no pin {pin}")
            nets = split_nets(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        if name in cells:
            raise CountError(f"{path}: instance {name} appears twice")
        cells[name] = {"master": master, "kind": cell_kind(master, info), "pins": pins}
    if not cells:
        raise CountError(f"{path}: no cells")

    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if library[cell["master"]]["dirs"][base_pin(pin)] == "output":
                if net in drivers:
                    raise CountError(f"{path}: net {net} has several drivers")
                drivers[net] = (name, pin)
    for net in aliases:
        if net in drivers:
            raise CountError(f"{path}: net {net} has several drivers")
    return {"path": path, "inputs": inputs, "outputs": outputs, "cells": cells, "drivers": drivers,
            "aliases": aliases,
            "library": library}


def register_name(name):
    return name.lstrip("\\").split("$", 1)[0]


def leaf_value(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for word, density in enumerate(DENSITIES[:WORDS]):
        bits = 0
        for bit in range(64):
            if generator.random() < density:
                bits |= 1 << bit
        value |= bits << (64 * word)
    return value


def input_pins(netlist, cell):
    dirs = netlist["library"][cell["master"]]["dirs"]
    return [pin for pin in cell["pins"] if dirs[base_pin(pin)] == "input"]


def simulate(netlist, leaves):
    library = netlist["library"]
    cells = netlist["cells"]
    drivers = netlist["drivers"]
    values = {"1'b0": 0, "1'b1": MASK}
    support = {"1'b0": 0, "1'b1": 0}
    states = {}

    def leaf(net, key):
        values[net] = leaf_value(key)
        support[net] = 1 << leaves.setdefault(key, len(leaves))

    def state_of(name):
        if name not in states:
            states[name] = leaf_value("state " + register_name(name))
        return states[name]

    # values of every net, by an iterative walk so that deep logic keeps to the stack
    def resolve(start):
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in netlist["inputs"]:
                leaf(net, "input " + net)
                stack.pop()
                continue
            if net in netlist["aliases"]:
                source = netlist["aliases"][net]
                if source in values:
                    values[net] = values[source]
                    support[net] = support[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if net not in drivers:
                raise CountError(f"{netlist['path']}: net {net} has no driver")
            name, pin = drivers[net]
            cell = cells[name]
            info = library[cell["master"]]
            if cell["kind"] == "register":
                state = state_of(name)
                first, second = info["state"]
                values[net] = info["compiled"][pin]({first: state, second: ~state & MASK}) & MASK
                support[net] = 1 << leaves.setdefault("state " + register_name(name), len(leaves))
                stack.pop()
                continue
            if cell["kind"] in ("macro", "gate"):
                leaf(net, f"{cell['kind']} {register_name(name)} {pin}")
                stack.pop()
                continue
            pending = [cell["pins"][p] for p in input_pins(netlist, cell) if cell["pins"][p] not in values]
            if pending:
                if net in visiting:
                    raise CountError(f"{netlist['path']}: combinational loop through {name}")
                visiting.add(net)
                stack.extend(pending)
                continue
            visiting.discard(net)
            arguments = {base_pin(p): values[cell["pins"][p]] for p in input_pins(netlist, cell)}
            values[net] = info["compiled"][pin](arguments) & MASK
            support[net] = 0
            for p in input_pins(netlist, cell):
                support[net] |= support[cell["pins"][p]]
            stack.pop()
        return values[start]

    # a clock gate or a direct clock: the enable of the registers behind it
    def enable_of(net):
        if net in netlist["inputs"]:
            return MASK
        if net not in drivers:
            raise CountError(f"{netlist['path']}: clock net {net} has no driver")
        name, _ = drivers[net]
        cell = cells[name]
        if cell["kind"] == "gate":
            enable = 0
            for pin in input_pins(netlist, cell):
                if pin in ("ENA", "SE", "EN", "TE"):
                    enable |= resolve(cell["pins"][pin])
            return enable & enable_of(cell["pins"]["CLK"])
        if cell["kind"] == "logic" and len(input_pins(netlist, cell)) == 1:
            return enable_of(cell["pins"][input_pins(netlist, cell)[0]])
        raise CountError(f"{netlist['path']}: clock of {net} comes from {cell['master']} {name}")

    endpoints = {}
    for name, cell in cells.items():
        info = library[cell["master"]]
        key = register_name(name)
        if cell["kind"] == "register":
            clock = next(p for p in input_pins(netlist, cell) if p in ("CLK", "CK", "CLKN"))
            arguments = {base_pin(p): resolve(cell["pins"][p]) for p in input_pins(netlist, cell) if p != clock}
            enable = enable_of(cell["pins"][clock])
            first, _ = info["state"]
            state = state_of(name)
            following = info["compiled_next"](arguments) & MASK
            following = (following & enable) | (state & ~enable & MASK)
            if first.endswith("N"):
                following = ~following & MASK
            if key in endpoints:
                raise CountError(f"{netlist['path']}: two registers are named {key}")
            endpoints[key] = (name, following)
        elif cell["kind"] == "macro":
            for pin in input_pins(netlist, cell):
                net = cell["pins"][pin]
                if pin.startswith("clk"):
                    endpoints[f"{key} {pin}"] = (name, enable_of(net))
                else:
                    endpoints[f"{key} {pin}"] = (name, resolve(net))
    for port in netlist["outputs"]:
        endpoints["port " + port] = (None, resolve(port))
    outputs = {}
    for name, cell in cells.items():
        if cell["kind"] == "gate":
            for pin in sorted(input_pins(netlist, cell)):
                net = cell["pins"][pin]
                if pin != "CLK":
                    outputs.setdefault(name, []).append((pin, resolve(net), support.get(net, 0)))
        if cell["kind"] == "logic":
            for pin in cell["pins"]:
                if library[cell["master"]]["dirs"][base_pin(pin)] == "output":
                    value = resolve(cell["pins"][pin])
                    outputs.setdefault(name, []).append((min(value, ~value & MASK), support[cell["pins"][pin]]))
    netlist["endpoints"] = endpoints
    netlist["functions"] = {name: tuple(sorted(found)) for name, found in outputs.items()}


def fanin_cone(netlist, start_nets):
    cone = set()
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in netlist["aliases"]:
            stack.append(netlist["aliases"][net])
            continue
        if net in seen or net not in netlist["drivers"]:
            continue
        seen.add(net)
        name, _ = netlist["drivers"][net]
        cell = netlist["cells"][name]
        if cell["kind"] in ("register", "macro"):
            continue
        cone.add(name)
        stack.extend(cell["pins"][pin] for pin in input_pins(netlist, cell))
    return cone


def endpoint_nets(netlist, key):
    name, _ = netlist["endpoints"][key]
    if name is None:
        return [key.split(" ", 1)[1]]
    cell = netlist["cells"][name]
    pins = input_pins(netlist, cell)
    if " " in key:
        pins = [key.split(" ", 1)[1]]
    return [cell["pins"][pin] for pin in pins]


def main():
    parser = argparse.ArgumentParser(description="instances that a functional ECO changes in a synthesized netlist")
    parser.add_argument("--base", required=True, help="netlist before the change")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="registers whose next state the change alters, * as wildcard")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share of the engine, in percent")
    parser.add_argument("--list", help="file for the changed endpoints and instances")
    args = parser.parse_args()

    try:
        library = read_liberty(args.lib)
        base = read_netlist(args.base, library)
        patched = read_netlist(args.patched, library)
        leaves = {}
        simulate(base, leaves)
        simulate(patched, leaves)
    except CountError as error:
        print(f"eco_count: {error}", file=sys.stderr)
        return 2

    common = set(base["endpoints"]) & set(patched["endpoints"])
    if len(common) < 0.9 * len(base["endpoints"]):
        print(f"eco_count: only {len(common)} of {len(base['endpoints'])} endpoints match by name",
              file=sys.stderr)
        return 2

    # listed endpoints, and those that simulation shows to differ, which must lie among them
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$") for pattern in args.changed]
    listed = set()
    for pattern, text in zip(patterns, args.changed):
        found = {key for key in patched["endpoints"] if pattern.match(key)}
        if not found:
            print(f"eco_count: {text} matches no register of {args.patched}", file=sys.stderr)
            return 2
        listed |= found
    differing = {key for key in patched["endpoints"]
                 if key not in base["endpoints"] or base["endpoints"][key][1] != patched["endpoints"][key][1]}
    dropped = sorted(key for key in base["endpoints"] if key not in patched["endpoints"])
    outside = sorted(differing - listed)
    if outside or dropped:
        print(f"eco_count: next state differs outside the listed registers: {(outside + dropped)[:8]}",
              file=sys.stderr)
        return 2

    # fan-in cones of the listed registers: cells without a twin of equal function and
    # support in the other netlist are new or removed, the rest can stay in place
    cone = fanin_cone(patched, [net for key in listed for net in endpoint_nets(patched, key)])
    base_cone = fanin_cone(base, [net for key in listed if key in base["endpoints"]
                                  for net in endpoint_nets(base, key)])
    base_functions = set(base["functions"].values())
    patched_functions = set(patched["functions"].values())
    new = {name for name in cone if patched["functions"].get(name) not in base_functions}
    removed = {name for name in base_cone if base["functions"].get(name) not in patched_functions}

    total = len(base["cells"])
    count = len(new) + len(removed)
    share = 100.0 * count / total
    bound = len(cone) + len(removed)

    print(f"base_instances {total}")
    print(f"patched_instances {len(patched['cells'])}")
    print(f"listed_registers {len(listed)}")
    print(f"registers_differing_in_simulation {len(differing)}")
    print(f"cone_cells {len(cone)}")
    print(f"base_cone_cells {len(base_cone)}")
    print(f"new_cells {len(new)}")
    print(f"removed_cells {len(removed)}")
    print(f"cone_bound_instances {bound}")
    print(f"cone_bound_share_pct {100.0 * bound / total:.2f}")
    print(f"eco_changed_instances {count}")
    print(f"eco_changed_share_pct {share:.2f}")
    if args.list:
        with open(args.list, "w") as handle:
            for key in sorted(listed):
                handle.write(f"register {key} {'differs' if key in differing else 'listed'}\n")
            for name in sorted(cone):
                state = "new" if name in new else "kept"
                handle.write(f"{state} {name.lstrip(chr(92))} {patched['cells'][name]['master']}\n")
            for name in sorted(removed):
                handle.write(f"removed {name.lstrip(chr(92))} {base['cells'][name]['master']}\n")
    if share >= args.limit:
        print(f"eco_count: {share:.2f}% of the engine's instances change, limit {args.limit}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
