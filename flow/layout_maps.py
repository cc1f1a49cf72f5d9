#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_maps.py : placement, cell-density and drop pictures as PNG
# ----------------------------------------------------------------------------

import argparse
import csv
import gzip
import re
import struct
import zlib


# PNG writer

def write_png(path, width, height, pixels):
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        rows.extend(pixels[y * width * 3:(y + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0 = max(0, min(self.width - 1, int(x0)))
        x1 = max(0, min(self.width - 1, int(x1)))
        y0 = max(0, min(self.height - 1, int(y0)))
        y1 = max(0, min(self.height - 1, int(y1)))
        for y in range(min(y0, y1), max(y0, y1) + 1):
            row = (self.height - 1 - y) * self.width
            for x in range(x0, x1 + 1):
                index = (row + x) * 3
                self.pixels[index:index + 3] = bytes(colour)

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


# Colour scale from blue through green and yellow to red
def heat(value):
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Views

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        statement = ""
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += line.strip() + " "
                if line.rstrip().endswith(";"):
                    match = pattern.match(statement)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        components.append((name, master, int(x) / units, int(y) / units, orient))
                    statement = ""
    return die, components


def cell_class(name, master, highlight=()):
    if highlight and name.startswith(tuple(highlight)):
        return "changed"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold"
    if name.startswith("clkbuf") or master.startswith("ICG"):
        return "clock"
    if master.startswith("SDF"):
        return "register"
    return "logic"


COLOURS = {
    "macro":    (110, 110, 130),
    "register": (60, 120, 220),
    "logic":    (80, 180, 110),
    "hold":     (235, 150, 40),
    "clock":    (220, 40, 40),
    "spare":    (250, 250, 60),
    "changed":  (240, 60, 240),
}


def placement_picture(args, die, components, sizes, wires=()):
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    canvas = Canvas(args.width, height, (15, 15, 20))
    order = ["macro", "logic", "register", "hold", "clock", "spare", "changed"]
    outline = scale > 20
    for kind in order:
        for name, master, x, y, orient in components:
            if cell_class(name, master, args.highlight) != kind or master not in sizes:
                continue
            w, h = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                w, h = h, w
            if x + w < die[0] or x > die[2] or y + h < die[1] or y > die[3]:
                continue
            grow = 0
            if kind == "changed":
                # Changed cells keep at least 7 pixels, to be seen on a whole die
                grow = max(0.0, (7 - w * scale) / 2)
            canvas.fill((x - die[0]) * scale - grow, (y - die[1]) * scale - grow,
                        (x + w - die[0]) * scale + grow, (y + h - die[1]) * scale + grow, COLOURS[kind])
            if outline:
                darker = tuple(c // 2 for c in COLOURS[kind])
                left, right = (x - die[0]) * scale, (x + w - die[0]) * scale
                bottom, top = (y - die[1]) * scale, (y + h - die[1]) * scale
                canvas.fill(left, bottom, right, bottom, darker)
                canvas.fill(left, bottom, left, top, darker)
    for (x0, y0), (x1, y1) in wires:
        canvas.fill((x0 - die[0]) * scale - 1, (y0 - die[1]) * scale - 1,
                    (x1 - die[0]) * scale + 1, (y1 - die[1]) * scale + 1, (255, 255, 255))
    canvas.save(args.placement)


# Routed segments of the nets around one pin: the pin's net and the net
# into the input of that net's driver
def pin_wires(path, pin):
    inst, pin_name = pin.split("/")
    units = 1000.0
    nets = {}
    with open(path) as def_file:
        inside = False
        statement = ""
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement += line.strip() + " "
                if line.rstrip().endswith(";"):
                    words = statement.split()
                    if len(words) > 1 and words[0] == "-":
                        nets[words[1]] = statement
                    statement = ""

    def connections(text):
        head = text.split("+")[0]
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def net_of(cell, name):
        for net, text in nets.items():
            if (cell, name) in connections(text):
                return net
        raise SystemExit(f"layout_maps: no net at {cell}/{name}")

    chosen = [net_of(inst, pin_name)]
    for cell, name in connections(nets[chosen[0]]):
        if cell != inst and name in ("Y", "GCLK"):
            chosen.append(net_of(cell, "A"))
    segments = []
    driver = None
    for net in chosen:
        text = nets[net]
        for cell, name in connections(text):
            if net == chosen[0] and cell != inst:
                driver = cell
        for route in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    segments.append(((min(last[0], x), min(last[1], y)), (max(last[0], x), max(last[1], y))))
                last = (x, y)
    return chosen, driver, segments


def density_picture(args, die, components, sizes):
    tile = args.tile
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    for name, master, x, y, orient in components:
        kind = cell_class(name, master)
        if kind == "fill" or master not in sizes:
            continue
        w, h = sizes[master]
        if kind == "macro":
            for row in range(int(y / tile), min(rows, int((y + h) / tile) + 1)):
                for column in range(int(x / tile), min(columns, int((x + w) / tile) + 1)):
                    blocked[row][column] = True
            continue
        area[min(rows - 1, int(y / tile))][min(columns - 1, int(x / tile))] += w * h
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    canvas = Canvas(args.width, height, (15, 15, 20))
    for row in range(rows):
        for column in range(columns):
            colour = (110, 110, 130) if blocked[row][column] else heat(area[row][column] / (tile * tile))
            canvas.fill(column * tile * scale, row * tile * scale,
                        (column + 1) * tile * scale - 1, (row + 1) * tile * scale - 1, colour)
    canvas.save(args.density)
    peak = max(max(row) for row in area) / (tile * tile)
    print("density: tile %.1f um, highest tile %.0f %% of its area" % (tile, 100 * peak))


def drop_picture(args, die):
    tile = args.tile
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    worst = [[None] * columns for _ in range(rows)]
    top = (0.0, 0.0, 0.0)
    with open(args.voltage) as voltage_file:
        for record in csv.DictReader(voltage_file):
            x = float(record["X location"])
            y = float(record["Y location"])
            volts = float(record["Voltage"])
            drop = volts if args.ground else args.supply - volts
            row = min(rows - 1, int(y / tile))
            column = min(columns - 1, int(x / tile))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if drop > top[0]:
                top = (drop, x, y)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    canvas = Canvas(args.width, height, (15, 15, 20))
    limit = args.limit_pct / 100.0 * args.supply
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                continue
            canvas.fill(column * tile * scale, row * tile * scale,
                        (column + 1) * tile * scale - 1, (row + 1) * tile * scale - 1,
                        heat(worst[row][column] / limit))
    canvas.save(args.drop)
    print("drop: worst %.2f mV (%.3f %% of %.2f V) at (%.1f, %.1f) um, scale to %.1f mV"
          % (1000 * top[0], 100 * top[0] / args.supply, args.supply, top[1], top[2], 1000 * limit))


def congestion_picture(args, die, components, sizes):
    tile = args.tile
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    worst = [[0.0] * columns for _ in range(rows)]
    cells = 0
    with open(args.usage) as usage_file:
        for record in csv.reader(usage_file):
            if not record or record[0].startswith("x0"):
                continue
            x0, y0, x1, y1, value = (float(field) for field in record[:5])
            row = min(rows - 1, int((y0 + y1) / 2 / tile))
            column = min(columns - 1, int((x0 + x1) / 2 / tile))
            worst[row][column] = max(worst[row][column], value)
            cells += 1
    if cells == 0:
        raise SystemExit("layout_maps: no routing cells in " + args.usage)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    canvas = Canvas(args.width, height, (15, 15, 20))
    for row in range(rows):
        for column in range(columns):
            canvas.fill(column * tile * scale, row * tile * scale,
                        (column + 1) * tile * scale - 1, (row + 1) * tile * scale - 1,
                        heat(worst[row][column] / 100.0))
    # Macros in grey, since their own blockages fill the lower layers
    blocked = [[False] * columns for _ in range(rows)]
    for name, master, x, y, orient in components:
        if cell_class(name, master) == "macro" and master in sizes:
            w, h = sizes[master]
            canvas.fill((x - die[0]) * scale, (y - die[1]) * scale,
                        (x + w - die[0]) * scale, (y + h - die[1]) * scale, COLOURS["macro"])
            for row in range(int(y / tile) + 1, min(rows, int((y + h) / tile))):
                for column in range(int(x / tile) + 1, min(columns, int((x + w) / tile))):
                    blocked[row][column] = True
    canvas.save(args.congestion)
    open_tiles = [worst[row][column] for row in range(rows) for column in range(columns) if not blocked[row][column]]
    peak = max(open_tiles)
    print("congestion: %d routing cells, tile %.1f um, outside the macros highest tile %.0f %% of capacity, "
          "%d tiles over 90 %%, %d over 100 %%"
          % (cells, tile, peak, sum(1 for value in open_tiles if value > 90.0),
             sum(1 for value in open_tiles if value > 100.0)))


def main():
    parser = argparse.ArgumentParser(description="Placement, density and drop pictures")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--tile", type=float, default=2.16)
    parser.add_argument("--placement")
    parser.add_argument("--highlight", nargs="*", default=[],
                        help="name prefixes of cells drawn in magenta, such as a change's new cells")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--pin", help="cell/pin whose net and driver net are drawn, centred in --span")
    parser.add_argument("--span", type=float, default=15.0)
    parser.add_argument("--density")
    parser.add_argument("--drop")
    parser.add_argument("--voltage")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--congestion")
    parser.add_argument("--usage", help="routing usage by routing cell, in percent of capacity (CSV)")
    args = parser.parse_args()

    die, components = read_def(args.def_path)
    if die is None or not components:
        raise SystemExit("layout_maps: no die area or components in " + args.def_path)
    sizes = macro_sizes(args.lef)
    if args.placement:
        wires = ()
        view = die
        if args.pin:
            nets, driver, wires = pin_wires(args.def_path, args.pin)
            for name, master, x, y, orient in components:
                if name == driver:
                    view = (x - args.span, y - args.span, x + args.span, y + args.span)
            print(f"layout_maps: {args.pin} through {driver}, nets {', '.join(nets)}")
        if args.window:
            view = tuple(args.window)
        placement_picture(args, view, components, sizes, wires)
    if args.density:
        density_picture(args, die, components, sizes)
    if args.drop:
        if not args.voltage:
            raise SystemExit("layout_maps: --drop needs --voltage")
        drop_picture(args, die)
    if args.congestion:
        if not args.usage:
            raise SystemExit("layout_maps: --congestion needs --usage")
        congestion_picture(args, die, components, sizes)


if __name__ == "__main__":
    main()
