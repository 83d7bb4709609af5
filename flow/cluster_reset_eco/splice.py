"""Puts the rerouted nets' wiring from the scratch session's DEF into the signed-off DEF. Every
other line of the signed-off DEF is kept as it is; the non-default rules section is taken from
the scratch DEF, which holds the signed-off rules and the new one."""
import argparse
import re
import sys


def fail(message):
    print(f"splice: FAIL: {message}")
    sys.exit(1)


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def net_blocks(lines, start, end):
    blocks = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s+- (\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} starts no net: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks[match.group(1)] = (first, index + 1)
        index += 1
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signed-off", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.signed_off).read().split("\n")
    scratch = open(args.scratch).read().split("\n")

    base_start, base_end = sections(base, "NETS")
    scratch_start, scratch_end = sections(scratch, "NETS")
    base_nets = net_blocks(base, base_start, base_end)
    scratch_nets = net_blocks(scratch, scratch_start, scratch_end)
    routed = [net for net, (first, last) in scratch_nets.items()
              if "+ ROUTED" in " ".join(scratch[first:last])]
    if set(routed) != set(args.nets):
        fail(f"the scratch DEF has regular wiring on {len(routed)} nets ({' '.join(sorted(routed)[:5])} ...), "
             f"not on exactly {' '.join(args.nets)}")

    replaced = {}
    for net in args.nets:
        if net not in base_nets:
            fail(f"{net} is not in the signed-off DEF")
        first, last = scratch_nets[net]
        block = scratch[first:last]
        if "+ ROUTED" not in " ".join(block):
            fail(f"{net} has no wiring in the scratch DEF")
        replaced[base_nets[net][0]] = (base_nets[net][1], block)

    rule_start, rule_end = sections(base, "NONDEFAULTRULES")
    new_start, new_end = sections(scratch, "NONDEFAULTRULES")
    old_rules = base[rule_start + 1:rule_end]
    new_rules = scratch[new_start + 1:new_end]
    if new_rules[:len(old_rules)] != old_rules:
        fail("the scratch DEF's first non-default rules differ from the signed-off ones")

    out = []
    index = 0
    while index < len(base):
        if index == rule_start:
            out.append(scratch[new_start])
            out.extend(new_rules)
            index = rule_end
            continue
        if index in replaced:
            end, block = replaced[index]
            out.extend(block)
            index = end
            continue
        out.append(base[index])
        index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice: {len(args.nets)} nets replaced ({' '.join(args.nets)}), "
          f"{len(new_rules) - len(old_rules)} rule lines added, {len(out)} lines written")


if __name__ == "__main__":
    main()
