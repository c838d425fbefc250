#!/usr/bin/env python3
"""Clock gates of a sign-off run: registers behind each gate and its duty on the workload.

Reads the run's final netlist (layout/final.v) and the activity of the
workload (activity/activity.tcl). A gate and its copies count as one, and gates that differ only in their
indices form one row. The
duty is the gated clock's edges over the free clock's, so it is the share of
cycles in which the gate lets the clock through.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--format", choices=["rst", "tsv"], default="rst")
    args = parser.parse_args()

    text = open(f"{args.run}/layout/final.v").read()
    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    gates = {name: pins for name, (master, pins) in cells.items() if "sdlclkp" in master}
    if not gates:
        sys.exit(f"FAIL no clock gates in {args.run}/layout/final.v")

    activity = {}
    for line in open(f"{args.run}/activity/activity.tcl"):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit(f"FAIL no activity in {args.run}/activity/activity.tcl")

    def registers_behind(net):
        count = 0
        nets = [net]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads[current]:
                master, pins = cells[name]
                if re.search(r"__(clk)?(buf|inv)", master) and pin == "A":
                    nets.append(pins.get("X") or pins.get("Y"))
                elif pin == "CLK" and re.search(r"df|dl", master) and "dlclkp" not in master:
                    count += 1
        return count

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name, pins in gates.items():
        gate = re.sub(r"\.u_cell(_copy_\d+)?$", "", name)
        group = re.sub(r"\[\d+\]", "[*]", gate)
        free = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        if free is None or gated is None:
            sys.exit(f"FAIL no activity for the pins of {name}")
        entry = groups[group]
        entry[0] += registers_behind(pins["GCLK"])
        entry[1] += gated
        entry[2] += free
        entry[3].add(gate)

    rows = []
    for group, (registers, gated, free, members) in sorted(groups.items()):
        rows.append((group, len(members), registers, gated / free if free else 0.0))
    if args.format == "tsv":
        for row in rows:
            print("\t".join(str(value) for value in row))
        return
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Gates")
    print("     - Count")
    print("     - Registers")
    print("     - Duty")
    for group, copies, registers, duty in rows:
        print(f"   * - {group}")
        print(f"     - {copies}")
        print(f"     - {registers}")
        print(f"     - {100 * duty:.1f}%")
    total = sum(row[2] for row in rows)
    print(f"\n{len(rows)} gates, {total} registers behind them.", file=sys.stderr)


if __name__ == "__main__":
    main()
