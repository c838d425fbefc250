#!/usr/bin/env python3
"""Revision B's m_def pins against the specification: order, pitch, layer and place."""

import argparse
import sys

ORDER = [f"m_def_tdata[{bit}]" for bit in range(32)] + ["m_def_tlast", "m_def_tready", "m_def_tvalid"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin table of scripts/handoff_pins.py")
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--layer", default="met3")
    parser.add_argument("--south", type=float, default=40.0, help="last pin's centre above the die's south edge, um")
    args = parser.parse_args()

    pins = {}
    with open(args.pins) as table:
        for line in table:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "edge":
                continue
            if len(fields) < 7:
                print(f"FAIL unparsed line: {line.rstrip()}")
                return 1
            pins[fields[2]] = (fields[0], fields[4], float(fields[6]))

    failures = []
    missing = [name for name in ORDER if name not in pins]
    if missing:
        failures.append(f"missing pins: {' '.join(missing)}")
    else:
        for index, name in enumerate(ORDER):
            edge, layer, y = pins[name]
            expected = args.south + (len(ORDER) - 1 - index) * args.pitch
            if edge != "east" or layer != args.layer or abs(y - expected) > 0.01:
                failures.append(f"{name} on the {edge} edge, {layer}, y = {y:.2f} um, expected east, "
                                f"{args.layer}, y = {expected:.2f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} m_def pins out of place")
        return 1
    print(f"PASS 35 m_def pins on the east edge, {args.layer}, tdata[0] to tvalid north to south at "
          f"{args.pitch:g} um, the last {args.south:g} um above the south-east corner")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
