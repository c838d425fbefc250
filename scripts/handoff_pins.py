#!/usr/bin/env python3
"""Pin order of a routed layout as a plain table, from its DEF."""

import argparse
import re
import sys


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif die is None and (match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = [int(value) for value in match.groups()]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                if match := re.match(r"\s*- (\S+) \+ NET \S+(.*)", line):
                    current = {"name": match.group(1), "special": "+ SPECIAL" in match.group(2),
                               "direction": "", "layer": None, "at": None}
                    if direction := re.search(r"\+ DIRECTION (\w+)", match.group(2)):
                        current["direction"] = direction.group(1).lower()
                    pins.append(current)
                elif current is None:
                    continue
                elif (match := re.search(r"\+ LAYER (\S+)", line)) and current["layer"] is None:
                    current["layer"] = match.group(1)
                elif (match := re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)) and current["at"] is None:
                    current["at"] = (int(match.group(1)), int(match.group(2)))
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die area or pins")
    return units, die, pins


def edge_of(at, die):
    x, y = at
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--title", required=True, help="first line of the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    signals = [pin for pin in pins if not pin["special"]]
    missing = [pin["name"] for pin in signals if pin["at"] is None or pin["layer"] is None]
    if missing:
        print(f"ERROR pins without a place or layer: {', '.join(missing)}")
        return 1

    # East pins north to south, north and south pins west to east, west pins north to south
    order = {"east": 0, "north": 1, "south": 2, "west": 3}
    def key(pin):
        edge = edge_of(pin["at"], die)
        x, y = pin["at"]
        along = -y if edge in ("east", "west") else x
        return order[edge], along
    signals.sort(key=key)

    with open(args.out, "w") as stream:
        stream.write(f"# {args.title}\n")
        stream.write(f"# Die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um; "
                     "pin centres in um from its lower-left corner.\n")
        stream.write(f"{'edge':<6} {'order':>5} {'pin':<16} {'direction':<9} {'layer':<5} {'x':>9} {'y':>9} {'gap':>6}\n")
        last = {}
        slot = 0
        for pin in signals:
            edge = edge_of(pin["at"], die)
            x, y = pin["at"]
            along = y if edge in ("east", "west") else x
            slot = slot + 1 if last.get("edge") == edge else 1
            gap = "" if last.get("edge") != edge else f"{abs(along - last['along']) / units:.2f}"
            last = {"edge": edge, "along": along}
            stream.write(f"{edge:<6} {slot:>5} {pin['name']:<16} {pin['direction']:<9} {pin['layer']:<5} "
                         f"{x / units:>9.2f} {y / units:>9.2f} {gap:>6}\n")
    counts = {}
    for pin in signals:
        edge = edge_of(pin["at"], die)
        counts[edge] = counts.get(edge, 0) + 1
    print(f"{len(signals)} signal pins: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
