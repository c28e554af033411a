#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

# unit kinds: label, pattern on the unescaped instance name, colour of ports 0 to 3
UNITS = [
    ("PHY AND LINK", r"g_port\[(\d)\]\.u_(link_pipe|phy_port)\.",
     [(16, 62, 150), (38, 96, 196), (74, 134, 228), (120, 172, 245)]),
    ("PORT ENGINE", r"g_port\[(\d)\]\.u_port_engine\.",
     [(18, 110, 40), (40, 150, 62), (82, 186, 96), (140, 216, 140)]),
    ("BRIDGES", r"g_port\[(\d)\]\.u_(h2d|d2h)_bridge\.",
     [(170, 84, 0), (214, 120, 10), (240, 160, 50), (250, 196, 110)]),
    ("PAGE BUFFER", r"u_page_buffer\.", [(128, 50, 160)]),
    ("SETTINGS AND AHB", r"u_(settings|ahb_slave)\.", [(0, 150, 150)]),
    ("CLOCKS AND RESETS", r"u_(clock_mux|\w+_clock_root|reset_sync_\w+)\.", [(220, 0, 140)]),
]
OTHER = (214, 214, 206)
BACKGROUND = (255, 255, 255)
OUTLINE = (60, 60, 60)
SRAM_FILL = (150, 150, 150)
CLOCK = (220, 0, 0)
SKIPPED_MASTERS = ("sg13g2_fill", "sg13g2_decap")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# 5x7 glyphs, one string of five bits per row
FONT = {
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
}


def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def statements(lines, end):
    # DEF statements of a section, each from its "-" to its ";"
    words = []
    for line in lines:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path, sizes, outputs):
    units = 1000.0
    die = None
    cells = {}
    pins = {}
    clock_nets = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / units for i in (2, 3, 6, 7)]

            # placed cells, as rectangles in um
            elif words[0] == "COMPONENTS":
                for statement in statements(lines, "END COMPONENTS"):
                    name, master = statement[1], statement[2]
                    if master.startswith(SKIPPED_MASTERS) or master not in sizes:
                        continue
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED"):
                            x = float(statement[index + 2]) / units
                            y = float(statement[index + 3]) / units
                            orientation = statement[index + 5]
                            break
                    else:
                        continue
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells[name] = (master, x, y, x + width, y + height)

            elif words[0] == "PINS":
                for statement in statements(lines, "END PINS"):
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED"):
                            pins[statement[1]] = (float(statement[index + 2]) / units,
                                                  float(statement[index + 3]) / units)
                            break

            # clock nets as driver and loads, skipping the routing after the first "+"
            elif words[0] == "NETS":
                for statement in net_statements(lines):
                    star = clock_star(statement, cells, pins, outputs)
                    if star:
                        clock_nets.append(star)
    return die, cells, clock_nets


def net_statements(lines):
    connections = None
    for line in lines:
        if line.startswith("END NETS"):
            return
        if connections is None:
            if not line.lstrip().startswith("- "):
                continue
            name = line.split()[1]
            connections = []
            clock = False
            connecting = True
        if connecting:
            head = line.split("+", 1)[0]
            connections.extend(CONNECTION.findall(head))
            connecting = "+" not in line
        if "USE CLOCK" in line:
            clock = True
        if line.rstrip().endswith(";"):
            yield name, connections, clock
            connections = None


def centre(cell):
    return ((cell[1] + cell[3]) / 2, (cell[2] + cell[4]) / 2)


def clock_star(statement, cells, pins, outputs):
    name, connections, clock = statement
    driver = None
    loads = []
    for instance, pin in connections:
        if instance == "PIN":
            driver = driver or (name, pins.get(pin))
            continue
        cell = cells.get(instance)
        if cell is None:
            continue
        if pin in outputs.get(cell[0], ()):
            driver = (instance, centre(cell))
            if cell[0].startswith("sg13g2_buf_") and instance.startswith(("clkbuf", "clkload")):
                clock = True
        else:
            loads.append((instance, centre(cell)))
    if not (clock or name.startswith("clknet")) or driver is None or driver[1] is None or not loads:
        return None
    return driver, loads

class Image:
    # pixels hold palette indices, so the PNG is written with a palette
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [BACKGROUND]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, left, bottom, right, top, colour):
        left, right = max(left, 0), min(right, self.width - 1)
        bottom, top = max(bottom, 0), min(top, self.height - 1)
        if left > right or bottom > top:
            return
        run = bytes([self.index(colour)]) * (right - left + 1)
        for row in range(bottom, top + 1):
            start = row * self.width + left
            self.pixels[start:start + len(run)] = run

    def outline(self, left, bottom, right, top, colour):
        self.fill(left, bottom, right, bottom, colour)
        self.fill(left, top, right, top, colour)
        self.fill(left, bottom, left, top, colour)
        self.fill(right, bottom, right, top, colour)

    def line(self, x0, y0, x1, y1, colour):
        value = self.index(colour)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step // steps
            y = y0 + (y1 - y0) * step // steps
            if 0 <= x < self.width and 0 <= y < self.height:
                self.pixels[y * self.width + x] = value

    def text(self, x, y, string, colour, scale):
        for character in string:
            for row, bits in enumerate(FONT.get(character, FONT[" "])):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale - 1, y + (row + 1) * scale - 1, colour)
            x += 6 * scale

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in self.palette)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def unit_colour(name):
    name = name.replace("\\", "")
    for _label, pattern, colours in UNITS:
        match = re.match(pattern, name)
        if match:
            port = int(match.group(1)) if colours[1:] else 0
            return colours[port % len(colours)]
    return None


def legend_layout(width, scale):
    entries = [(label, colours) for label, _pattern, colours in UNITS]
    entries += [("OTHER CELLS", [OTHER]), ("SRAM", [SRAM_FILL]), ("CLOCK TREE", [CLOCK])]
    size = 7 * scale
    placed = []
    x, y = 10, 6
    for label, colours in entries:
        length = len(colours) * (size + 2) + 4 + 6 * scale * len(label)
        if x + length > width - 10:
            x, y = 10, y + size + 8
        placed.append((x, y, label, colours))
        x += length + 18 * scale
    return placed, y + size + 8


def draw_legend(image, placed, top, scale):
    size = 7 * scale
    for x, y, label, colours in placed:
        for colour in colours:
            image.fill(x, top + y, x + size - 1, top + y + size - 1, colour)
            x += size + 2
        image.text(x + 4, top + y, label, OUTLINE, scale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--leaf-nets", action="store_true", help="draw the clock nets to the flops too")
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    die, cells, clock_nets = read_def(args.def_path, sizes, outputs)
    x0, y0, x1, y1 = die
    scale = (args.width - 1) / (x1 - x0)
    die_height = int((y1 - y0) * scale) + 1

    # the die is drawn with y upwards and flipped before the legend goes under it
    legend, legend_height = legend_layout(args.width, 2)
    image = Image(args.width, die_height + legend_height)

    def pixel(x, y):
        return int((x - x0) * scale), legend_height + int((y - y0) * scale)

    # cells, neutral ones first so that the units stay visible
    srams = []
    coloured = []
    for name, cell in cells.items():
        master, left, bottom, right, top = cell
        if master.startswith("RM_"):
            srams.append(cell)
            continue
        colour = unit_colour(name)
        if colour is None:
            image.fill(*pixel(left, bottom), *pixel(right, top), OTHER)
        else:
            coloured.append((cell, colour))
    for (master, left, bottom, right, top), colour in coloured:
        image.fill(*pixel(left, bottom), *pixel(right, top), colour)

    for master, left, bottom, right, top in srams:
        image.fill(*pixel(left, bottom), *pixel(right, top), SRAM_FILL)
        image.outline(*pixel(left, bottom), *pixel(right, top), OUTLINE)

    # clock tree, one star per net
    # Nets from the last buffers to the flops are left out unless asked for,
    # because their stars cover the units below them.
    drivers = {driver for (driver, _position), _loads in clock_nets}
    drawn = 0
    for (_driver, position), loads in clock_nets:
        if not args.leaf_nets and not any(load in drivers for load, _position in loads):
            continue
        start = pixel(*position)
        for _load, load_position in loads:
            image.line(*start, *pixel(*load_position), CLOCK)
        drawn += 1

    image.outline(*pixel(x0, y0), *pixel(x1, y1), OUTLINE)

    # flip to rows from the top, then put the legend under the die
    rows = [image.pixels[row * args.width:(row + 1) * args.width] for row in range(image.height)]
    image.pixels = bytearray(b"".join(reversed(rows)))
    draw_legend(image, legend, die_height, 2)
    image.write_png(args.output)
    print(f"{args.output}: {image.width} x {image.height} px, {len(cells)} cells, "
          f"{len(srams)} SRAMs, {drawn} of {len(clock_nets)} clock nets drawn")


if __name__ == "__main__":
    main()
