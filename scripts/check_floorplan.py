#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

EAST_LAYER = "met3"
NORTH_LAYER = "met2"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
PIX_CHAINS = 7
SPARE_REACH = 150.0
SPARE_AREA_SHARE = 0.02
# What legalization may move a near group, beyond the reach the flow plans
SPARE_NEAR_LEGALIZATION = 5.0
CHECKS = ["outline", "macros", "pins", "scan", "layers", "spares"]


def bits(name, msb, lsb):
    return [f"{name}[{i}]" for i in range(msb, lsb - 1, -1)]


def east_order():
    """East edge, north to south; None is an empty slot."""
    return (["m_def_tvalid", "m_def_tready", "m_def_tlast"] + bits("m_def_tdata", 31, 0) + [None]
            + ["s_pix_tvalid", "s_pix_tready", "s_pix_tlast", "s_pix_tuser"] + bits("s_pix_tdata", 31, 0)
            + [None, "pix_clk", None]
            + ["m_row_tvalid", "m_row_tready", "m_row_tlast", "m_row_tuser"] + bits("m_row_tdata", 31, 0))


def north_group():
    return (["pclk", "presetn", "pix_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_pready",
             "apb_pslverr", "scan_en", "test_mode"]
            + bits("apb_paddr", 13, 0) + bits("apb_pwdata", 31, 0) + bits("apb_prdata", 31, 0)
            + bits("scan_in", 7, 0) + bits("scan_out", 7, 0))


def unescape(name):
    return name.replace("\\", "")


# Readers

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines):
    """Yields the statements of a DEF section, each as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "routed_layers": set()}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            entry = {"master": words[2], "place": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["place"] = (float(words[index + 2]), float(words[index + 3]))
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layer": None, "rect": None, "place": None, "use": "SIGNAL", "direction": None}
            for index, word in enumerate(words):
                if word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "LAYER":
                    entry["layer"] = words[index + 1]
                    entry["rect"] = [float(words[index + 3]), float(words[index + 4]),
                                     float(words[index + 7]), float(words[index + 8])]
                elif word in ("PLACED", "FIXED"):
                    entry["place"] = (float(words[index + 2]), float(words[index + 3]))
            design["pins"][name] = entry
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                else:
                    index += 1
            design["nets"][name] = connections
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["routed_layers"].add(words[position + 1])
        else:
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["special_layers"].add(words[position + 1])


def read_settings(path):
    # A settings file that includes another from its own folder (the
    # derivatives' configs include revision A's) takes that file's settings
    # first and overrides them with its own.
    settings = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
        for line in text.splitlines():
            included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            if re.match(r"\s*include\b", line):
                raise ValueError(f"{path}: an include that the check can't follow: {line.strip()}")
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_outline(path):
    outline = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2:
                outline[words[0]] = words[1:]
    return outline


# Checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            for fault in faults[:20]:
                print(f"FAIL {name}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {name}: and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def core_box(design, row_height):
    if not design["rows"]:
        raise ValueError("the DEF has no rows")
    dbu = design["dbu"]
    left = bottom = math.inf
    right = top = -math.inf
    for row in design["rows"]:
        x, y = float(row[3]), float(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = float(row[11])
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + count_x * step_x)
        top = max(top, y + count_y * row_height * dbu)
    return [value / dbu for value in (left, bottom, right, top)]


def check_outline(design, settings, outline):
    faults = []
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    site_x, site_y = (float(value) for value in outline["site_um"])
    left, bottom, right, top = core_box(design, site_y)
    width, height = right - left, top - bottom
    inset = float(settings["CORE_INSET"])
    for side, gap, step in (("west", left - die[0], site_x), ("south", bottom - die[1], site_y),
                            ("east", die[2] - right, site_x), ("north", die[3] - top, site_y)):
        if not inset - 1e-6 <= gap < inset + step:
            faults.append(f"{side} inset {gap:.3f} um, not {inset} um rounded up to the grid")

    frozen = settings.get("FROZEN_CORE_SIZE", "").split()
    if frozen:
        want_width, want_height = (float(value) for value in frozen)
        if abs(width - want_width) > 1e-3 or abs(height - want_height) > 1e-3:
            faults.append(f"core {width:.3f} x {height:.3f} um, frozen at {want_width} x {want_height} um")
    else:
        utilization = float(settings["CORE_UTILIZATION_TARGET"])
        ratio = float(settings["CORE_ASPECT_RATIO_TARGET"])
        cells = float(outline["cell_area_um2"][0])
        macros = float(outline["macro_area_um2"][0])
        area = (cells + macros) / utilization
        want_width = math.sqrt(area / ratio)
        want_height = ratio * want_width
        if not want_width - 1e-6 <= width < want_width + site_x + 1e-6:
            faults.append(f"core width {width:.3f} um, the rule gives {want_width:.3f} um")
        if not want_height - site_y <= height < want_height + 2 * site_y:
            faults.append(f"core height {height:.3f} um, the rule gives {want_height:.3f} um")
        if abs(height / width - ratio) > 0.005:
            faults.append(f"core is {height / width:.4f} times as tall as wide, not {ratio}")
        if abs((cells + macros) / (width * height) - utilization) > 0.005:
            faults.append(f"utilization {(cells + macros) / (width * height):.4f}, not {utilization}")
    return faults, f"core {width:.3f} x {height:.3f} um in a die of {die[2]:.3f} x {die[3]:.3f} um"


def macro_boxes(design, masters):
    dbu = design["dbu"]
    boxes = {}
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if entry["place"] is None:
            boxes[name] = None
            continue
        x, y = entry["place"][0] / dbu, entry["place"][1] / dbu
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_macros(design, masters, settings, outline):
    faults = []
    left, bottom, right, top = core_box(design, float(outline["site_um"][1]))
    keepout = float(settings["MACRO_EAST_KEEPOUT"])
    spacing = float(settings["MACRO_SPACING"])
    boxes = macro_boxes(design, masters)
    expected = {"u_line_buf_0", "u_line_buf_1", "u_row_buf_0", "u_row_buf_1", "u_record_fifo",
                "u_model_map_0", "u_model_map_1", "u_model_map_2", "u_model_map_3"}
    for instance in expected:
        if not any(instance in name for name in boxes):
            faults.append(f"no macro of {instance}")
    if len(boxes) != len(expected):
        faults.append(f"{len(boxes)} macros, not {len(expected)}")
    for name, box in boxes.items():
        if box is None:
            faults.append(f"{name} is not placed")
            continue
        orientation = design["components"][name]["orient"]
        if orientation not in MACRO_ORIENTATIONS:
            faults.append(f"{name} has orientation {orientation}")
        if box[0] < left - 1e-6 or box[1] < bottom - 1e-6 or box[2] > right + 1e-6 or box[3] > top + 1e-6:
            faults.append(f"{name} lies outside the core")
        if box[2] > right - keepout + 1e-6:
            faults.append(f"{name} is {right - box[2]:.1f} um from the east core edge, under {keepout} um")
        for other, near in boxes.items():
            if other <= name or near is None:
                continue
            apart = max(near[0] - box[2], box[0] - near[2], near[1] - box[3], box[1] - near[3])
            if apart < spacing - 1e-6:
                faults.append(f"{name} and {other} are {apart:.1f} um apart, under {spacing} um")
    return faults, f"{len(boxes)} macros in N, FN, S or FS, {keepout} um clear of the east edge"


def check_pins(design, settings):
    faults = []
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    pitch = float(settings["PIN_PITCH"])
    shapes = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["rect"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        rect = [(x + pin["rect"][0]) / dbu, (y + pin["rect"][1]) / dbu,
                (x + pin["rect"][2]) / dbu, (y + pin["rect"][3]) / dbu]
        shapes[name] = (rect, pin["layer"])

    east = east_order()
    middle = die[3] / 2.0
    clock_slot = east.index("pix_clk")
    for slot, name in enumerate(east):
        if name is None:
            continue
        if name not in shapes:
            faults.append(f"east pin {name} is missing")
            continue
        rect, layer = shapes[name]
        want = middle + (clock_slot - slot) * pitch
        centre = (rect[1] + rect[3]) / 2.0
        if abs(rect[2] - die[2]) > 1e-6:
            faults.append(f"{name} is not on the east edge")
        if abs(centre - want) > 0.0015:
            faults.append(f"{name} at y {centre:.3f} um, its slot is at {want:.3f} um")
        if layer != EAST_LAYER:
            faults.append(f"{name} is on {layer}, not {EAST_LAYER}")

    for name in north_group():
        if name not in shapes:
            faults.append(f"north pin {name} is missing")
            continue
        rect, layer = shapes[name]
        if abs(rect[3] - die[3]) > 1e-6:
            faults.append(f"{name} is not on the north edge")
        if layer != NORTH_LAYER:
            faults.append(f"{name} is on {layer}, not {NORTH_LAYER}")
    known = set(name for name in east if name) | set(north_group())
    for name in shapes:
        if name not in known:
            faults.append(f"pin {name} belongs to neither edge group")
    return faults, f"{len([n for n in east if n])} east pins in order at {pitch} um, pix_clk at the midpoint; " \
                   f"{len(north_group())} north pins"


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance))
        return master["pins"].get(pin) if master else None

    def is_buffer(self, instance):
        return re.match(r"sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal)", self.master(instance))

    def buffer_ends(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return inputs[0], outputs[0]

    def source(self, net):
        """The driver of a net through buffers: ('PIN', port), (instance, pin) or None."""
        seen = 0
        while net is not None and seen < 1000:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_buffer(driver[0]):
                return driver
            input_pin, _ = self.buffer_ends(driver[0])
            net = self.pin_net.get((driver[0], input_pin))
            seen += 1
        return None

    def sinks(self, net):
        """Loads of a net through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if instance != "PIN" and self.is_buffer(instance):
                    _, output_pin = self.buffer_ends(instance)
                    following = self.pin_net.get((instance, output_pin))
                    if following:
                        pending.append(following)
                else:
                    found.append((instance, pin))
        return found

    def clock_root(self, instance):
        pin = "CLK" if (instance, "CLK") in self.pin_net else "CLK_N"
        net = self.pin_net.get((instance, pin))
        for _ in range(100):
            source = self.source(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if "sdlclkp" in self.master(source[0]):
                net = self.pin_net.get((source[0], "CLK"))
            else:
                return None
        return None


def is_scan_flop(master):
    return re.match(r"sky130_fd_sc_hd__se?df", master) is not None


def check_scan(design, masters):
    faults = []
    netlist = Netlist(design, masters)
    flops = [name for name, entry in design["components"].items() if is_scan_flop(entry["master"])]
    roots = {flop: netlist.clock_root(flop) for flop in flops}
    first_stages = set()
    for flop in flops:
        source = netlist.source(netlist.pin_net.get((flop, "D")))
        if source is None or source[0] == "PIN":
            continue
        master = netlist.master(source[0])
        if "conb" in master or (is_scan_flop(master) and roots.get(source[0]) != roots[flop]):
            first_stages.add(flop)

    lengths = {}
    chained = {}
    for index in range(PIX_CHAINS + 1):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = netlist.pin_net.get(("PIN", port_in))
        chain = []
        ended = False
        while net is not None and len(chain) <= len(flops):
            sinks = netlist.sinks(net)
            nexts = [instance for instance, pin in sinks if pin == "SCD" and is_scan_flop(netlist.master(instance))]
            outs = [pin for instance, pin in sinks if instance == "PIN" and pin.startswith("scan_out")]
            if outs:
                if outs != [port_out]:
                    faults.append(f"chain {index} reaches {', '.join(outs)}, not {port_out}")
                ended = True
            if len(nexts) > 1:
                faults.append(f"chain {index} forks after {len(chain)} flops")
            if not nexts:
                break
            flop = nexts[0]
            if flop in chained:
                faults.append(f"{flop} is in chains {chained[flop]} and {index}")
                break
            chained[flop] = index
            chain.append(flop)
            net = netlist.pin_net.get((flop, "Q"))
        if not chain:
            faults.append(f"{port_in} drives no scan flop; the chains are not stitched")
            continue
        if not ended:
            faults.append(f"chain {index} does not reach {port_out}")
        clocks = set(roots[flop] for flop in chain)
        want = "pclk" if index == PIX_CHAINS else "pix_clk"
        if clocks != {want}:
            faults.append(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks)))}, not {want} alone")
        if chain[-1] in first_stages:
            faults.append(f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")
        lengths[index] = len(chain)

    for flop in flops:
        if flop not in chained:
            faults.append(f"{flop} is in no chain")
    pix = [lengths[index] for index in range(PIX_CHAINS) if index in lengths]
    if pix and max(pix) - min(pix) > 1:
        faults.append(f"pix_clk chains hold {min(pix)} to {max(pix)} flops")
    summary = ", ".join(str(lengths.get(index)) for index in range(PIX_CHAINS + 1))
    return faults, f"8 chains of {summary} flops"


def check_layers(design, settings):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"signal pin {name} is on {pin['layer']}")
    for layer in design["routed_layers"]:
        if layer.startswith("met") and layer not in SIGNAL_LAYERS:
            faults.append(f"signal wires on {layer}")
    return faults, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}"


def is_register(master):
    return re.match(r"sky130_fd_sc_hd__(s?e?df|s?dl(clkp|x|rt))", master) is not None


def cell_area(design, masters, names):
    area = 0.0
    for name in names:
        width, height = masters[design["components"][name]["master"]]["size"]
        area += width * height
    return area


def cell_centre(design, masters, name):
    entry = design["components"][name]
    width, height = masters[entry["master"]]["size"]
    dbu = design["dbu"]
    return entry["place"][0] / dbu + width / 2, entry["place"][1] / dbu + height / 2


def spare_reaches(text):
    """module=um entries of a reach setting, '*' for the rest"""
    reaches = {}
    for word in text.split():
        module, um = word.split("=")
        reaches[module] = float(um)
    return reaches


def reach_of(reaches, name):
    for module, um in reaches.items():
        if module != "*" and name.startswith(module + "."):
            return um
    return reaches.get("*")


def check_spares(design, masters, settings):
    faults = []
    mixes = {}
    for kind, setting in (("full", "SPARE_MIX"), ("near", "SPARE_NEAR_MIX")):
        mix = dict(word.split("=") for word in settings[setting].split())
        mix["tie"] = "sky130_fd_sc_hd__conb_1"
        mixes[kind] = mix
    groups = {}
    for name, entry in design["components"].items():
        match = re.fullmatch(r"(spare_\d{3})_(\w+)", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not groups:
        return ["the placement holds no spare groups"], ""

    # Each group holds one mix exactly, by its members' kinds
    kinds = {}
    for group, members in sorted(groups.items()):
        fitting = [kind for kind, mix in mixes.items() if set(members) == set(mix)]
        if not fitting:
            faults.append(f"{group} holds {sorted(members)}, which is neither the full nor the near mix")
            continue
        kinds[group] = fitting[0]
        for kind, master in mixes[fitting[0]].items():
            if design["components"][members[kind]]["master"] != master:
                faults.append(f"{group}_{kind} is a {design['components'][members[kind]]['master']}, not {master}")

    centres = {}
    for group, members in groups.items():
        points = [cell_centre(design, masters, name) for name in members.values()]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    full_centres = [centres[group] for group, kind in kinds.items() if kind == "full"]
    if not full_centres:
        return faults + ["the placement holds no full spare group"], ""

    spare_cells = {name for members in groups.values() for name in members.values()}
    cells = [name for name, entry in design["components"].items()
             if masters.get(entry["master"], {}).get("class") == "CORE"
             and not re.match(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)", entry["master"])]
    registers = [name for name in cells if is_register(design["components"][name]["master"]) and name not in spare_cells]
    if not registers:
        return faults + ["the placement holds no registers"], ""

    # Long reach: a full group within SPARE_REACH of every register
    worst = 0.0
    far = []
    for name in registers:
        x, y = cell_centre(design, masters, name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in full_centres)
        worst = max(worst, distance)
        if distance > SPARE_REACH:
            far.append((distance, name))
    for distance, name in sorted(far, reverse=True):
        faults.append(f"register {name} is {distance:.1f} um from the nearest full spare group (at most {SPARE_REACH:.0f})")

    # Short reach: a group of either kind within the module's near reach,
    # plus what legalization may move a group, of every register of the
    # modules that have one
    near_reaches = spare_reaches(settings["SPARE_NEAR_REACHES"])
    near_worst = {}
    near_far = []
    for name in registers:
        reach = reach_of(near_reaches, name)
        if reach is None:
            continue
        module = name.split(".")[0]
        x, y = cell_centre(design, masters, name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        near_worst[module] = max(near_worst.get(module, 0.0), distance)
        if distance > reach + SPARE_NEAR_LEGALIZATION:
            near_far.append((distance, name, reach))
    for module in (module for module in near_reaches if module != "*"):
        if module not in near_worst:
            faults.append(f"no register of {module}, which has a near reach, was found")
    for distance, name, reach in sorted(near_far, reverse=True):
        faults.append(f"register {name} is {distance:.1f} um from the nearest spare group "
                      f"(near reach {reach:.0f} + {SPARE_NEAR_LEGALIZATION:.0f} um)")

    spare_area = cell_area(design, masters, spare_cells)
    total_area = cell_area(design, masters, cells)
    share = spare_area / total_area
    if share > SPARE_AREA_SHARE:
        faults.append(f"spare cells take {100 * share:.2f}% of the cell area (at most {100 * SPARE_AREA_SHARE:.0f}%)")
    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in mixes}
    near_text = ", ".join(f"{module} {near_worst[module]:.1f} um (reach {near_reaches[module]:.0f})"
                          for module in sorted(near_worst))
    summary = (f"{counts['full']} full and {counts['near']} near groups, {len(spare_cells)} cells, {spare_area:.1f} um2 "
               f"({100 * share:.2f}% of {total_area:.1f} um2); {len(registers)} registers, "
               f"farthest {worst:.1f} um from a full group; farthest from any group: {near_text}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--outline", help="outline record of the flow")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--print-setting", help="print one setting of the flow's config.mk and stop")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--checks", default=",".join(CHECKS))
    options = parser.parse_args()
    if options.print_setting:
        settings = read_settings(options.config)
        if options.print_setting not in settings:
            print(f"no setting {options.print_setting} in {options.config}", file=sys.stderr)
            return 1
        print(settings[options.print_setting])
        return 0
    if not options.def_file or not options.outline:
        parser.error("--def and --outline are needed for the checks")

    design = read_def(options.def_file)
    masters = read_lefs(options.lef)
    settings = read_settings(options.config)
    outline = read_outline(options.outline)

    report = Report()
    for check in options.checks.split(","):
        try:
            if check == "outline":
                faults, summary = check_outline(design, settings, outline)
            elif check == "macros":
                faults, summary = check_macros(design, masters, settings, outline)
            elif check == "pins":
                faults, summary = check_pins(design, settings)
            elif check == "scan":
                faults, summary = check_scan(design, masters)
            elif check == "layers":
                faults, summary = check_layers(design, settings)
            elif check == "spares":
                faults, summary = check_spares(design, masters, settings)
            else:
                faults, summary = [f"no check named {check}"], ""
        except (KeyError, ValueError, IndexError) as error:
            faults, summary = [f"could not run: {error!r}"], ""
        report.result(check, faults, summary)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
