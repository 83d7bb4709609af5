#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


class NetlistError(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")


# pin directions and the kind of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"dirs": {}, "state": False, "gate": False}
                    cells[match.group(1)] = cell
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cell["dirs"].setdefault(pin, match.group(1))
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cell["state"] = True
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
    if not cells:
        raise NetlistError("no cells read from the Liberty files")
    return cells


def split_nets(expression):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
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
    raise NetlistError(f"unparsed net: {expression[:60]}")


def read_netlist(path, library):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")
    name = modules[0][0]
    header, body = modules[0][1].split(");", 1)
    netlist = {"name": name, "ports": [p.strip() for p in header.split(",") if p.strip()],
               "declarations": [], "inputs": set(), "outputs": set(), "wires": set(), "cells": {},
               "assigns": [], "order": []}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, flags=re.S)
        if match:
            kind = match.group(1)
            for item in (part.strip() for part in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{item}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [item]
                if kind == "input":
                    netlist["inputs"].update(bits)
                elif kind == "output":
                    netlist["outputs"].update(bits)
                else:
                    netlist["wires"].update(bits)
            netlist["declarations"].append(statement)
            continue
        if statement.startswith("assign "):
            netlist["assigns"].append(statement)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
        master, cell_name, connections = match.groups()
        if master not in library:
            raise NetlistError(f"{path}: cell {master} of {cell_name} is not in the Liberty files")
        pins = {}
        buses = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if pin not in library[master]["dirs"]:
                raise NetlistError(f"{path}: {master} has no pin {pin}")
            nets = split_nets(expression)
            if len(nets) == 1 and not expression.strip().startswith("{"):
                pins[pin] = nets[0]
            else:
                buses[pin] = expression.strip()
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        if cell_name in netlist["cells"]:
            raise NetlistError(f"{path}: instance {cell_name} appears twice")
        netlist["cells"][cell_name] = {"master": master, "pins": pins, "buses": buses}
        netlist["order"].append(cell_name)
    index(netlist, library)
    return netlist


def index(netlist, library):
    drivers = {}
    loads = {}
    for name, cell in netlist["cells"].items():
        for pin, net in cell["pins"].items():
            if net.startswith("1'b"):
                continue
            if library[cell["master"]]["dirs"][re.sub(r"\[.*", "", pin)] == "output":
                if net in drivers:
                    raise NetlistError(f"net {net} has several drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, set()).add((name, pin))
    netlist["drivers"] = drivers
    netlist["loads"] = loads


def is_logic(library, master):
    info = library[master]
    return not info["state"] and not info["gate"] and any(d == "output" for d in info["dirs"].values()) \
        and all(d in ("input", "output") for d in info["dirs"].values())


def bare(name):
    return name.lstrip("\\")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + bare(name) + " "


def main():
    parser = argparse.ArgumentParser(description="the signed-off netlist with the fan-in cones of the changed "
                                                 "registers taken from the patched netlist")
    parser.add_argument("--base", required=True, help="netlist written from the signed-off layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--changed", nargs="+", required=True, help="registers whose D cone is taken, * as wildcard")
    parser.add_argument("--prefix", default="eco_", help="start of the names of the cells that are taken")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = read_liberty(args.lib)
        base = read_netlist(args.base, library)
        patched = read_netlist(args.patched, library)
    except NetlistError as error:
        print(f"cones: {error}", file=sys.stderr)
        return 2

    def register_key(name):
        return bare(name).split("$", 1)[0]

    base_by_key = {}
    for name, cell in base["cells"].items():
        if library[cell["master"]]["state"]:
            base_by_key[register_key(name)] = name

    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + r"$") for p in args.changed]
    changed = []
    for pattern, text in zip(patterns, args.changed):
        found = [name for name, cell in patched["cells"].items()
                 if library[cell["master"]]["state"] and pattern.match(register_key(name))]
        if not found:
            print(f"cones: {text} matches no register of {args.patched}", file=sys.stderr)
            return 2
        changed.extend(found)
    changed = sorted(set(changed))
    for name in changed:
        if register_key(name) not in base_by_key:
            print(f"cones: register {bare(name)} is not in {args.base}", file=sys.stderr)
            return 2

    # the cone of each D pin, down to registers, clock gates, macros and ports
    cone = set()
    leaves = set()
    stack = [patched["cells"][name]["pins"]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b") or net in patched["inputs"]:
            leaves.add(net)
            continue
        if net not in patched["drivers"]:
            print(f"cones: net {net} of {args.patched} has no driver", file=sys.stderr)
            return 2
        driver, _ = patched["drivers"][net]
        cell = patched["cells"][driver]
        if not is_logic(library, cell["master"]):
            leaves.add(net)
            continue
        cone.add(driver)
        for pin, input_net in cell["pins"].items():
            if library[cell["master"]]["dirs"][pin] == "input":
                stack.append(input_net)

    # leaves are found in the signed-off netlist by the name of their driver and its pin
    mapped = {}
    for net in leaves:
        if net.startswith("1'b"):
            mapped[net] = net
        elif net in patched["inputs"]:
            if net not in base["inputs"]:
                print(f"cones: input {net} is not a port of {args.base}", file=sys.stderr)
                return 2
            mapped[net] = net
        else:
            driver, pin = patched["drivers"][net]
            key = register_key(driver)
            target = base_by_key.get(key, driver if driver in base["cells"] else None)
            if target is None or pin not in base["cells"][target]["pins"]:
                print(f"cones: no {bare(driver)}/{pin} in {args.base} for net {net}", file=sys.stderr)
                return 2
            mapped[net] = base["cells"][target]["pins"][pin]

    # cells of the cone under new names, with new nets inside it
    taken = []
    added_wires = []
    for name in sorted(cone, key=bare):
        cell = patched["cells"][name]
        new_name = args.prefix + re.sub(r"\W", "_", bare(name)).strip("_")
        if new_name in base["cells"]:
            print(f"cones: {new_name} is already a cell of {args.base}", file=sys.stderr)
            return 2
        pins = {}
        for pin, net in cell["pins"].items():
            if net not in mapped:
                mapped[net] = args.prefix + "net_" + re.sub(r"\W", "_", bare(net)).strip("_")
                if mapped[net] in base["wires"] or mapped[net] in base["drivers"]:
                    print(f"cones: {mapped[net]} is already a net of {args.base}", file=sys.stderr)
                    return 2
                base["wires"].add(mapped[net])
                added_wires.append(mapped[net])
            pins[pin] = mapped[net]
        base["cells"][new_name] = {"master": cell["master"], "pins": pins, "buses": {}}
        base["order"].append(new_name)
        taken.append(new_name)

    # each changed register reads its new cone, and what only its old cone read goes
    old_nets = []
    for name in changed:
        target = base_by_key[register_key(name)]
        old_nets.append(base["cells"][target]["pins"]["D"])
        base["cells"][target]["pins"]["D"] = mapped[patched["cells"][name]["pins"]["D"]]
    index(base, library)
    removed = []
    stack = list(old_nets)
    while stack:
        net = stack.pop()
        if net in base["loads"] or net in base["outputs"] or net not in base["drivers"]:
            continue
        driver, _ = base["drivers"][net]
        cell = base["cells"][driver]
        if not is_logic(library, cell["master"]):
            continue
        outputs = [n for p, n in cell["pins"].items() if library[cell["master"]]["dirs"][p] == "output"]
        if any(n in base["loads"] or n in base["outputs"] for n in outputs):
            continue
        del base["cells"][driver]
        removed.append(driver)
        for n in outputs:
            base["drivers"].pop(n, None)
            base["wires"].discard(n)
        for pin, input_net in cell["pins"].items():
            if library[cell["master"]]["dirs"][pin] == "input":
                base["loads"].get(input_net, set()).discard((driver, pin))
                if not base["loads"].get(input_net):
                    base["loads"].pop(input_net, None)
                    stack.append(input_net)

    with open(args.out, "w") as handle:
        handle.write(f"module {base['name']} ({', '.join(base['ports'])});\n")
        for statement in base["declarations"]:
            handle.write(f" {statement};\n")
        for wire in added_wires:
            handle.write(f" wire {escaped(wire)};\n")
        for statement in base["assigns"]:
            handle.write(f" {statement};\n")
        for name in base["order"]:
            if name not in base["cells"]:
                continue
            cell = base["cells"][name]
            pins = [f".{pin}({escaped(net)})" for pin, net in cell["pins"].items() if "[" not in pin]
            pins += [f".{pin}({expression})" for pin, expression in cell["buses"].items()]
            pins = ", ".join(pins)
            handle.write(f" {cell['master']} {escaped(name)} ({pins});\n")
        handle.write("endmodule\n")

    with open(args.report, "w") as handle:
        handle.write(f"changed_registers {len(changed)}\n")
        handle.write(f"cone_cells_taken {len(taken)}\n")
        handle.write(f"dead_cells_removed {len(removed)}\n")
        for name in removed:
            handle.write(f"removed {bare(name)}\n")
    print(f"changed_registers {len(changed)}")
    print(f"cone_cells_taken {len(taken)}")
    print(f"dead_cells_removed {len(removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
