#!/usr/bin/env python3
import json
import sys

SKIPPED = ("u_port.", "u_root_gate_check.")


def cell_path(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname:
        return ".".join(hdlname.split(" "))
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    return name.lstrip("$\\")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fixed_point.py NETLIST.json TOP OUT.json")
    source, top, target = sys.argv[1:]
    netlist = json.load(open(source))
    module = netlist["modules"][top]

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # every register outside the port and the checks, after dffunmap
    d_bits = []
    q_bits = []
    checked = 0
    skipped = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            if cell["type"].startswith("$") and "ff" in cell["type"] or cell["type"] in ("$dlatch", "$mem", "$mem_v2"):
                sys.exit(f"fixed_point: {name} is a {cell['type']}; run dffunmap first")
            continue
        path = cell_path(name, cell)
        if path.startswith(SKIPPED):
            skipped += 1
            continue
        d_bits += cell["connections"]["D"]
        q_bits += cell["connections"]["Q"]
        checked += 1
    if not d_bits:
        sys.exit("fixed_point: no core registers found")

    idle = module["netnames"].get("u_root_gate_check.idle_checked")
    if idle is None or len(idle["bits"]) != 1:
        sys.exit("fixed_point: no 1-bit u_root_gate_check.idle_checked")

    # fixed_point_holds = !(idle_checked && D != Q)
    width = len(d_bits)
    changed = new_bit()
    both = new_bit()
    holds = new_bit()

    def parameter(value):
        return format(value, "032b")

    module["cells"]["fixed_point_compare"] = {
        "hide_name": 0, "type": "$ne", "attributes": {},
        "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(width), "B_SIGNED": parameter(0),
                       "B_WIDTH": parameter(width), "Y_WIDTH": parameter(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": d_bits, "B": q_bits, "Y": [changed]},
    }
    module["cells"]["fixed_point_idle"] = {
        "hide_name": 0, "type": "$and", "attributes": {},
        "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(1), "B_SIGNED": parameter(0),
                       "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": idle["bits"], "B": [changed], "Y": [both]},
    }
    module["cells"]["fixed_point_not"] = {
        "hide_name": 0, "type": "$not", "attributes": {},
        "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [both], "Y": [holds]},
    }
    for name, bit in (("fixed_point_changed", changed), ("fixed_point_holds", holds)):
        module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {"keep": "00000000000000000000000000000001"}}

    json.dump(netlist, open(target, "w"))
    print(f"fixed_point: {checked} core registers ({width} bits) checked, {skipped} of the port and checks left out")


main()
