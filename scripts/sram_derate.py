#!/usr/bin/env python3
"""SRAM corner derates from the standard cells' own change between corners."""

import argparse
import bisect
import re
import sys

ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK"),
    ("sky130_fd_sc_hd__buf_2", "X", "A"),
    ("sky130_fd_sc_hd__nand2_1", "Y", "A"),
    ("sky130_fd_sc_hd__mux2_1", "X", "A0"),
]
TABLES = ("cell_rise", "cell_fall")


def block(text, start):
    """Text from the brace after start to its matching brace."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def numbers(field):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", field)]


def table(cell_text, pin, related, name):
    pin_match = re.search(r'pin\s*\(\s*"%s"\s*\)' % re.escape(pin), cell_text)
    if not pin_match:
        raise ValueError(f"pin {pin} not found")
    pin_text = block(cell_text, pin_match.start())
    for timing in re.finditer(r"timing\s*\(\s*\)", pin_text):
        timing_text = block(pin_text, timing.start())
        if not re.search(r'related_pin\s*:\s*"%s"\s*;' % re.escape(related), timing_text):
            continue
        found = re.search(r"%s\s*\(" % name, timing_text)
        if not found:
            continue
        body = block(timing_text, found.start())
        index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
        index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
        rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
        values = [numbers(row) for row in rows]
        if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
            raise ValueError(f"{name} of {pin} has a malformed table")
        return index_1, index_2, values
    raise ValueError(f"no {name} from {related} to {pin}")


def interpolate(axis, value):
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    fraction = (value - axis[position]) / (axis[position + 1] - axis[position])
    return position, fraction


def lookup(tab, slew, load):
    index_1, index_2, values = tab
    row, row_fraction = interpolate(index_1, slew)
    column, column_fraction = interpolate(index_2, load)
    low = values[row][column] * (1 - column_fraction) + values[row][column + 1] * column_fraction
    high = values[row + 1][column] * (1 - column_fraction) + values[row + 1][column + 1] * column_fraction
    return low * (1 - row_fraction) + high * row_fraction


def delays(path, slew, load):
    with open(path) as handle:
        text = handle.read()
    result = {}
    for cell, pin, related in ARCS:
        found = re.search(r'cell\s*\(\s*"%s"\s*\)' % re.escape(cell), text)
        if not found:
            raise ValueError(f"{cell} not found in {path}")
        cell_text = block(text, found.start())
        for name in TABLES:
            result[(cell, related, pin, name)] = lookup(table(cell_text, pin, related, name), slew, load)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--slew", type=float, default=0.15, help="input transition, ns")
    parser.add_argument("--load", type=float, default=0.015, help="output load, pF")
    args = parser.parse_args()

    typical = delays(args.typical, args.slew, args.load)
    slow = delays(args.slow, args.slew, args.load)
    fast = delays(args.fast, args.slew, args.load)
    print(f"# slew {args.slew} ns, load {args.load} pF")
    print(f"{'arc':48} {'typical':>8} {'slow':>8} {'fast':>8} {'ss/tt':>6} {'ff/tt':>6}")
    slow_ratios, fast_ratios = [], []
    for key, value in typical.items():
        cell, related, pin, name = key
        slow_ratios.append(slow[key] / value)
        fast_ratios.append(fast[key] / value)
        arc = f"{cell.split('__')[1]} {related}->{pin} {name}"
        print(f"{arc:48} {value:8.4f} {slow[key]:8.4f} {fast[key]:8.4f} {slow_ratios[-1]:6.3f} {fast_ratios[-1]:6.3f}")
    print(f"slow_ratio {max(slow_ratios):.3f}")
    print(f"fast_ratio {min(fast_ratios):.3f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"sram_derate: {error}", file=sys.stderr)
        sys.exit(1)
