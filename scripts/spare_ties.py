#!/usr/bin/env python3
"""Spare cells of a layout that left their group's tie net, by group."""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", type=int, required=True, help="number of spare cells expected in use")
    options = parser.parse_args()

    spares = set()
    used = defaultdict(set)
    pins = 0
    section = None
    with open(options.def_file) as stream:
        text = stream.read()
    for match in re.finditer(r"^(COMPONENTS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        section = match.group(1)
        if section == "COMPONENTS":
            spares.update(re.findall(r"^\s*- (spare_\d{3}_\w+) ", match.group(2), re.M))
            continue
        for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", match.group(2), re.S | re.M):
            name, body = net.groups()
            for cell, pin in re.findall(r"\( (spare_\d{3}_\w+) (\S+) \)", body):
                pins += 1
                group = cell[:9]
                if cell == f"{group}_tie" or name == f"{group}_low":
                    continue
                used[group].add(cell)
    if section is None or not spares:
        print(f"FAIL: {options.def_file} has no spare cells or no nets")
        return 1

    count = sum(len(cells) for cells in used.values())
    print(f"spare cells {len(spares)}, pins on nets {pins}, in use {count} in {len(used)} groups")
    for group in sorted(used):
        print(f"  {group}: {' '.join(sorted(used[group]))}")
    if count != options.used:
        print(f"FAIL: {count} spare cells in use, expected {options.used}")
        return 1
    print(f"PASS: {count} spare cells in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
