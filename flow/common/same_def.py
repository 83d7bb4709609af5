#!/usr/bin/env python3
"""Exits 0 where two DEF files hold the same layout. The GROUPS section is compared as a set of members for each
group, since a DEF written again by another tool lists them in its own order."""

import re
import sys


def split(path):
    text = open(path).read()
    section = re.search(r"^GROUPS\s+\d+\s*;.*?^END GROUPS\s*$", text, re.M | re.S)
    if not section:
        return text, {}
    groups = {}
    for entry in section.group(0).split(";")[1:]:
        words = entry.split()
        if words and words[0] == "-":
            groups[words[1]] = frozenset(word for word in words[2:] if not word.startswith(("+", "REGION")))
    return text[:section.start()] + text[section.end():], groups


def main():
    if len(sys.argv) != 3:
        print("usage: same_def.py A.def B.def")
        return 2
    try:
        first, second = split(sys.argv[1]), split(sys.argv[2])
    except OSError as error:
        print(f"error {error}")
        return 2
    return 0 if first == second else 1


if __name__ == "__main__":
    sys.exit(main())
