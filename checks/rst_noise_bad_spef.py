"""Writes a bad input for checks/rst_noise.py: a copy of a SPEF in which every coupling capacitor of one net is
multiplied by a factor, on both of its sides, with each changed net's total capacitance raised to match. The net is
named, or found as the one that drives a load pin."""
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--net")
    chosen.add_argument("--load", help="INSTANCE:PIN, the instance as a pattern, of the one input that the net drives")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.spef).read().split("\n")
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
    if args.load:
        instance, _, pin = args.load.rpartition(":")
        found = set()
        key, section = None, None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*D_NET":
                key = fields[1]
            elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "*CONN" and fields[0] == "*I" and fields[2] == "I":
                token, _, name = fields[1].rpartition(":")
                if name == pin and fnmatch.fnmatchcase(names.get(token, token).replace("\\", ""), instance):
                    found.add(key)
        if len(found) != 1:
            sys.exit(f"rst_noise_bad_spef: {len(found)} nets drive {args.load}, not one")
        index = found.pop()
        args.net = names.get(index, index)
        print(f"rst_noise_bad_spef: {args.net} drives {args.load}")
    else:
        index = next((key for key, name in names.items() if name == args.net), None)
        if index is None:
            sys.exit(f"rst_noise_bad_spef: no name-map entry for {args.net}")
    # the net's own nodes and the instance pins in its *CONN section
    own = None
    pins = set()
    for number, line in enumerate(lines):
        if line.startswith(f"*D_NET {index} "):
            own = number
            for conn in lines[number + 2:]:
                if not conn.startswith(("*I", "*P")):
                    break
                pins.add(conn.split()[1])
            break
    if own is None:
        sys.exit(f"rst_noise_bad_spef: no *D_NET section for {args.net}")

    def on_net(token):
        return token.startswith(f"{index}:") or token in pins

    header, section, changed, added = None, None, 0, {}
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            header, added[number] = number, 0.0
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and header is not None:
            fields = line.split()
            if len(fields) == 4 and (on_net(fields[1]) != on_net(fields[2])):
                value = float(fields[3])
                lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {value * args.factor:g}"
                added[header] += value * (args.factor - 1)
                changed += 1
    for number, extra in added.items():
        if extra:
            fields = lines[number].split()
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) + extra:g}"
    if not changed:
        sys.exit(f"rst_noise_bad_spef: {args.net} has no coupling capacitor")
    open(args.out, "w").write("\n".join(lines))
    print(f"rst_noise_bad_spef: {changed} coupling capacitors of {args.net} multiplied by {args.factor:g}")


if __name__ == "__main__":
    main()
