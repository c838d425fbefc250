"""Congestion map of a global route, from the router's route guides.

Each gcell's use on a layer is the number of nets whose guide covers it
there; its capacity is the tracks that cross it, none in a gcell that lies
wholly over an SRAM, whose obstructions fill met1 to met4. The picture shows, per gcell, the higher of the horizontal
(met1 and met3) and vertical (met2 and met4) shares; power straps and
pin blockages are not counted against capacity.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

PITCH_UM = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
BLOCKED_OVER_MACROS = ("met1", "met2", "met3", "met4")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (sky130_sram_\S+).*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)",
                        components, re.S)
    return units, die, placed


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path):
    nets = []
    with open(path) as stream:
        rectangles = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                rectangles = []
            elif words[0] == ")":
                nets.append(rectangles)
                rectangles = None
            elif rectangles is not None:
                if len(words) != 5:
                    raise ValueError(f"unparsed guide line: {line.strip()}")
                rectangles.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return nets


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(share):
    # blue at 0, green at 0.5, yellow at 0.8, red from 1.0
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    share = numpy.clip(share, 0.0, 1.0)
    rgb = numpy.zeros(share.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        inside = (share >= low) & (share <= high)
        weight = (share - low) / (high - low)
        for channel in range(3):
            rgb[..., channel] = numpy.where(inside, low_rgb[channel] + weight * (high_rgb[channel] - low_rgb[channel]),
                                            rgb[..., channel])
    return rgb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=2)
    options = parser.parse_args()

    units, die, placed = read_def(options.def_file)
    sizes = read_macro_sizes(options.lef)
    nets = read_guides(options.guides)
    if not nets:
        raise SystemExit("no guides in " + options.guides)
    gcell = min(min(x1 - x0, y1 - y0) for net in nets for x0, y0, x1, y1, _ in net)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    use = {layer: numpy.zeros((rows, columns)) for layer in PITCH_UM}
    for net in nets:
        covered = {layer: numpy.zeros((rows, columns), dtype=bool) for layer in PITCH_UM}
        for x0, y0, x1, y1, layer in net:
            if layer not in covered:
                continue
            covered[layer][(y0 - die[1]) // gcell:(y1 - die[1] + gcell - 1) // gcell,
                           (x0 - die[0]) // gcell:(x1 - die[0] + gcell - 1) // gcell] = True
        for layer in PITCH_UM:
            use[layer] += covered[layer]

    capacity = {layer: numpy.full((rows, columns), gcell / units / PITCH_UM[layer]) for layer in PITCH_UM}
    macro_cells = numpy.zeros((rows, columns), dtype=bool)
    for name, master, x, y, orientation in placed:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) - die[0], int(y) - die[1]
        x1, y1 = x0 + round(width * units), y0 + round(height * units)
        macro_cells[(y0 + gcell - 1) // gcell:y1 // gcell, (x0 + gcell - 1) // gcell:x1 // gcell] = True
    for layer in BLOCKED_OVER_MACROS:
        capacity[layer][macro_cells] = 0.0

    def share(layers):
        total_use = sum(use[layer] for layer in layers)
        total_capacity = sum(capacity[layer] for layer in layers)
        return numpy.where(total_capacity > 0, total_use / numpy.maximum(total_capacity, 1e-9),
                           numpy.where(total_use > 0, 9.99, 0.0))

    horizontal, vertical = share(HORIZONTAL), share(VERTICAL)
    worst = numpy.maximum(horizontal, vertical)
    picture = colour(worst)
    edges = macro_cells & ~(numpy.roll(macro_cells, 1, 0) & numpy.roll(macro_cells, -1, 0)
                            & numpy.roll(macro_cells, 1, 1) & numpy.roll(macro_cells, -1, 1))
    picture[edges] = (255, 255, 255)
    picture = picture[::-1]
    picture = numpy.repeat(numpy.repeat(picture, options.scale, 0), options.scale, 1)
    write_png(options.png, picture)

    cells = rows * columns
    print(f"gcell {gcell / units:.2f} um, {columns} x {rows} gcells, {len(nets)} nets")
    for name, values in (("horizontal", horizontal), ("vertical", vertical), ("worst", worst)):
        print(f"{name}: highest {values.max():.2f}, gcells above 0.8 {100.0 * (values > 0.8).sum() / cells:.2f}%, "
              f"above 1.0 {100.0 * (values > 1.0).sum() / cells:.2f}%")
    row, column = numpy.unravel_index(numpy.argmax(worst), worst.shape)
    print(f"tightest gcell at ({(die[0] + column * gcell) / units:.1f}, {(die[1] + row * gcell) / units:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
