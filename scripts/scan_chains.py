#!/usr/bin/env python3
"""Scan chains of a netlist: lengths for the shift simulation, and broken copies for its failing runs."""

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["pix_clk"] * 7 + ["pclk"]
FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__\w*df\w*_\d+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(clk)?(inv|bufinv|invlp)_\d+$")
TIE_CELL = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
# Cells that a chain may pass between two flops: hold buffers, and the
# inverter pairs that timing repair makes of a flop's output
PASS_THROUGH = {"buffer": "X", "inverter": "Y"}
REPORT_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")

# One instance: cell, name (escaped names end at a space), connections
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.MULTILINE)


class Failure(Exception):
    pass


def net_name(text):
    return " ".join(text.split())


def read_report(path):
    lengths = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            index, clock, length = int(match[1]), match[2], int(match[3])
            if index in lengths or not 0 <= index < CHAINS:
                raise Failure(f"{path}:{number}: chain {index} is out of range or repeated")
            if clock != CHAIN_CLOCKS[index]:
                raise Failure(f"{path}:{number}: chain {index} runs on {clock}, not on {CHAIN_CLOCKS[index]}")
            if length < 1:
                raise Failure(f"{path}:{number}: chain {index} has no flops")
            lengths[index] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(lengths)} found, {CHAINS} expected")
    return lengths


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match[1], match[2].strip(), match[3]
            if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                continue
            pins = {}
            for connection in CONNECTION.finditer(body):
                start = match.start(3)
                pins[connection[1]] = (net_name(connection[2]), start + connection.start(2), start + connection.end(2))
            self.instances.append((cell, name, pins))
        if not self.instances:
            raise Failure(f"{path}: no cell instances found")
        self.assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(self.text)}

    def tie_nets(self):
        return {pins[pin][0] for cell, name, pins in self.instances if TIE_CELL.match(cell)
                for pin in ("HI", "LO") if pin in pins}

    def flops(self):
        """Flops that shift; spare flops, whose clock is tied to a constant, are left out."""
        ties = self.tie_nets()
        return [name for cell, name, pins in self.instances
                if FLOP_CELL.match(cell) and pins.get("CLK", ("",))[0] not in ties]

    def loads(self):
        """Scan data inputs, buffer inputs and assigned ports by net."""
        loads = {}
        for cell, name, pins in self.instances:
            if FLOP_CELL.match(cell) and "SCD" in pins:
                loads.setdefault(pins["SCD"][0], []).append(("flop", name, pins))
            elif BUFFER_CELL.match(cell) and "A" in pins and "X" in pins:
                loads.setdefault(pins["A"][0], []).append(("buffer", name, pins))
            elif INVERTER_CELL.match(cell) and "A" in pins and "Y" in pins:
                loads.setdefault(pins["A"][0], []).append(("inverter", name, pins))
        for left, right in self.assigns.items():
            loads.setdefault(right, []).append(("assign", left, {}))
        return loads

    def chain(self, index):
        """Flops of one chain in order, traced from scan_in through buffers and inverters."""
        loads = self.loads()

        # A buffer or inverter belongs to the chain when its output leads on
        # to a scan input.
        def scan_loads(net, depth=0):
            found = [load for load in loads.get(net, []) if load[0] not in PASS_THROUGH]
            if found or depth > 8:
                return found
            return [load for load in loads.get(net, [])
                    if load[0] in PASS_THROUGH and scan_loads(load[2][PASS_THROUGH[load[0]]][0], depth + 1)]

        port = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        flops = []
        while net != port:
            followers = scan_loads(net)
            if len(followers) != 1:
                raise Failure(f"chain {index}: net {net} after {len(flops)} flops has {len(followers)} scan loads")
            kind, name, pins = followers[0]
            if kind == "assign":
                net = name
            elif kind == "flop":
                flops.append((name, pins))
                net = pins["Q"][0]
            else:
                net = pins[PASS_THROUGH[kind]][0]
            if len(flops) > len(self.instances):
                raise Failure(f"chain {index} loops")
        return flops


def plusargs(arguments):
    lengths = read_report(arguments.report)
    flops = len(Netlist(arguments.netlist).flops())
    total = sum(lengths.values())
    if flops != total:
        raise Failure(f"{arguments.netlist} has {flops} flops, the chains of {arguments.report} hold {total}")
    print(" ".join(f"+length{index}={lengths[index]}" for index in range(CHAINS)))


def reference(net):
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def position(text):
    chain, flop = text.split(":")
    return int(chain), int(flop)


def break_chain(arguments):
    netlist = Netlist(arguments.netlist)
    edits = []
    if arguments.cut:
        chain, flop = arguments.cut
        name, pins = netlist.chain(chain)[flop]
        _, start, end = pins["SCD"]
        edits.append((start, end, ""))
        print(f"cut the scan input of flop {flop} of chain {chain} ({name})")
    else:
        (first_chain, first_flop), (second_chain, second_flop) = arguments.swap
        first_name, first_pins = netlist.chain(first_chain)[first_flop]
        second_name, second_pins = netlist.chain(second_chain)[second_flop]
        first_net, first_start, first_end = first_pins["SCD"]
        second_net, second_start, second_end = second_pins["SCD"]
        edits.append((first_start, first_end, reference(second_net)))
        edits.append((second_start, second_end, reference(first_net)))
        print(f"swapped the scan inputs of flop {first_flop} of chain {first_chain} ({first_name}) "
              f"and flop {second_flop} of chain {second_chain} ({second_name})")
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lengths = commands.add_parser("plusargs", help="chain lengths of the report as plusargs, "
                                  "after checking that the chains hold every flop of the netlist")
    lengths.add_argument("--report", required=True)
    lengths.add_argument("--netlist", required=True)
    lengths.set_defaults(run=plusargs)

    broken = commands.add_parser("break", help="copy of the netlist with one scan connection cut or two swapped")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--out", required=True)
    change = broken.add_mutually_exclusive_group(required=True)
    change.add_argument("--cut", type=position, metavar="CHAIN:FLOP")
    change.add_argument("--swap", type=position, nargs=2, metavar="CHAIN:FLOP")
    broken.set_defaults(run=break_chain)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Failure, OSError, KeyError, IndexError) as error:
        print(f"scan_chains.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
