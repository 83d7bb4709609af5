"""Writes a bad input for checks/rst_noise.py: a copy of a SPEF in which every coupling capacitor of one net is
multiplied by a factor, on both of its sides, with each changed net's total capacitance raised to match."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.spef).read().split("\n")
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == args.net:
            index = fields[0]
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
