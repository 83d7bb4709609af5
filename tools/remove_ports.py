#!/usr/bin/env python3
"""Copies a flat netlist with some output ports of its top module turned into inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        print("usage: remove_ports.py NETLIST COPY TOP PORT...", file=sys.stderr)
        return 2
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"^module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not header:
        print("no module %s in %s" % (top, source), file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        print("%s has no port %s" % (top, " ".join(missing)), file=sys.stderr)
        return 1
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The declaration becomes a wire, unless the netlist declares the wire as well.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*\[[^]]+\])?\s+%s\s*;[ \t]*\n" % re.escape(port), re.M)
        found = declaration.search(text)
        if not found:
            print("no output declaration of %s" % port, file=sys.stderr)
            return 1
        wire = re.search(r"^\s*wire(\s*\[[^]]+\])?\s+%s\s*;" % re.escape(port), text, re.M)
        replacement = "" if wire else "%swire%s %s;\n" % (found.group(1), found.group(2) or "", port)
        text = text[:found.start()] + replacement + text[found.end():]

    with open(target, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
