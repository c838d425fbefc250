#!/usr/bin/env python3
"""Spare cells of a layout: groups, cells by kind, area and leakage."""

import argparse
import re
import sys
from collections import Counter

# Bound of the floorplan check, taken over the placed design
SPARE_AREA_SHARE = 0.02


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_leakage(path, masters):
    leakage = {}
    unit = None
    cell = None
    with open(path) as stream:
        for line in stream:
            match = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', line)
            if match:
                unit = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[match.group(1)]
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)", line)
            if match and cell in masters and cell not in leakage:
                leakage[cell] = float(match.group(1))
    if unit is None:
        raise ValueError(f"no leakage_power_unit in {path}")
    missing = sorted(set(masters) - set(leakage))
    if missing:
        raise ValueError(f"no cell_leakage_power for {', '.join(missing)} in {path}")
    return {cell: value * unit for cell, value in leakage.items()}


def read_components(path):
    cells = {}
    spares = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    name, master = match.groups()
                    cells[name] = master
                    if re.fullmatch(r"spare_\d{3}_\w+", name):
                        spares[name] = master
    return cells, spares


def standard_area(cells, sizes):
    counted = [name for name, master in cells.items()
               if master in sizes and not re.match(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)", master)
               and master.startswith("sky130_fd_sc_hd__")]
    return counted, sum(sizes[cells[name]] for name in counted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--placed-def", required=True, help="the same design after placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the corner that leakage is given at")
    options = parser.parse_args()

    cells, spares = read_components(options.def_file)
    placed_cells, placed_spares = read_components(options.placed_def)
    if not spares:
        print("FAIL: the layout holds no spare cells")
        return 1

    sizes = read_sizes(options.lef)
    masters = Counter(spares.values())
    leakage = read_leakage(options.liberty, masters)
    groups = sorted({name[:9] for name in spares})
    counted, total_area = standard_area(cells, sizes)
    spare_area = sum(sizes[master] for master in spares.values())
    if sorted(placed_spares.items()) != sorted(spares.items()):
        print(f"FAIL: the spare cells of {options.placed_def} are not those of {options.def_file}")
        return 1
    placed_counted, placed_area = standard_area(placed_cells, sizes)

    # A full group holds an XOR and a flop, a near group neither
    full = {group for group in groups if f"{group}_xor2" in spares}
    kinds = {"full": full, "near": set(groups) - full}
    print(f"groups {len(groups)}")
    for kind, members in kinds.items():
        names = [name for name in spares if name[:9] in members]
        print(f"groups_{kind} {len(members)}: {len(names)} cells, "
              f"{sum(sizes[spares[name]] for name in names):.1f} um2, "
              f"{sum(leakage[spares[name]] for name in names):.2f} nW")
    print(f"cells {len(spares)}")
    print(f"area_um2 {spare_area:.1f}")
    print(f"area_share_percent_placed {100 * spare_area / placed_area:.2f} (of {placed_area:.1f} um2 of standard cells "
          f"after placement, fill and taps left out; the {100 * SPARE_AREA_SHARE:.0f}% bound counts this share)")
    print(f"area_share_percent_routed {100 * spare_area / total_area:.2f} (of {total_area:.1f} um2 of standard cells "
          f"of the routed design, fill and taps left out)")
    print(f"standard_cells_placed {len(placed_counted)}")
    print(f"standard_cells_routed {len(counted)}")
    print(f"leakage_nw {sum(leakage[master] for master in spares.values()):.2f}")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count} cells, {sizes[master]:.2f} um2 and {leakage[master] * 1e3:.2f} pW each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
