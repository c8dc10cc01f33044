#!/usr/bin/env python3
"""Static IR drop maps of a sign-off run"""

import json
import math
import os
import re
import struct
import sys
import zlib

SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
LEVELS = {"wmb_bank": "partition", "wmb_top": "top"}
WORKLOADS = {"func": "functional", "shift": "shift"}
CSV_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

WIDTH = 900
MARGIN = 20
MAP_MAX_WIDTH = WIDTH - 2 * MARGIN
MAP_MAX_HEIGHT = 340
TEXT_WIDTH = WIDTH - 2 * MARGIN
LINE = 22
# Bins are kept wider than a row pair (0.54 um), so that every bin in a row of cells holds pins of both rails
BIN_MIN_UM = 0.6
# Empty bins take the worst of their neighbours this many bins away, to close the gaps between rails. Larger
# voids, such as macros and partitions, stay grey.
FILL_BINS = 3
LEVEL_COLOURS = 128

# Palette: colour scale, then the fixed colours
VIRIDIS = [(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
           (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)]
EMPTY = LEVEL_COLOURS
BACKGROUND = LEVEL_COLOURS + 1
INK = LEVEL_COLOURS + 2
FRAME = LEVEL_COLOURS + 3
MARKER = LEVEL_COLOURS + 4
FIXED_COLOURS = [(205, 205, 205), (255, 255, 255), (0, 0, 0), (90, 90, 90), (230, 0, 0)]

# Font of 5 x 9 pixels, one hex byte for each row, bit 4 leftmost, rows 7 and 8 below the line
FONT = {
    " ": "000000000000000000", "!": "040404040400040000", '"': "0A0A00000000000000", "#": "0A0A1F0A1F0A0A0000",
    "$": "040F140E051E040000", "%": "181902040813030000", "&": "0C12140815120D0000", "'": "040400000000000000",
    "(": "020408080804020000", ")": "080402020204080000", "*": "0004150E1504000000", "+": "0004041F0404000000",
    ",": "00000000000C0C0408", "-": "0000001F0000000000", ".": "00000000000C0C0000", "/": "000102040810000000",
    "0": "0E11131519110E0000", "1": "040C040404040E0000", "2": "0E11010204081F0000", "3": "1F02040201110E0000",
    "4": "02060A121F02020000", "5": "1F101E0101110E0000", "6": "0608101E11110E0000", "7": "1F0102040808080000",
    "8": "0E11110E11110E0000", "9": "0E11110F01020C0000", ":": "000C0C000C0C000000", ";": "000C0C000C04080000",
    "<": "020408100804020000", "=": "00001F001F00000000", ">": "080402010204080000", "?": "0E1101020400040000",
    "@": "0E11010D15150E0000", "A": "0E1111111F11110000", "B": "1E11111E11111E0000", "C": "0E11101010110E0000",
    "D": "1C12111111121C0000", "E": "1F10101E10101F0000", "F": "1F10101E1010100000", "G": "0E11101711110F0000",
    "H": "1111111F1111110000", "I": "0E04040404040E0000", "J": "0702020202120C0000", "K": "111214181412110000",
    "L": "1010101010101F0000", "M": "111B15151111110000", "N": "111119151311110000", "O": "0E11111111110E0000",
    "P": "1E11111E1010100000", "Q": "0E11111115120D0000", "R": "1E11111E1412110000", "S": "0F10100E01011E0000",
    "T": "1F0404040404040000", "U": "1111111111110E0000", "V": "1111110A0A04040000", "W": "1111111515150A0000",
    "X": "11110A040A11110000", "Y": "1111110A0404040000", "Z": "1F01020408101F0000", "[": "0E08080808080E0000",
    "\\": "001008040201000000", "]": "0E02020202020E0000", "^": "040A11000000000000", "_": "000000000000001F00",
    "`": "080402000000000000", "a": "00000E010F110F0000", "b": "1010161911111E0000", "c": "00000E1010110E0000",
    "d": "01010D1311110F0000", "e": "00000E111F100E0000", "f": "0609081C0808080000", "g": "00000F1111110F010E",
    "h": "101016191111110000", "i": "04000C0404040E0000", "j": "02000602020202120C", "k": "101012141814120000",
    "l": "0C04040404040E0000", "m": "00001A151511110000", "n": "000016191111110000", "o": "00000E1111110E0000",
    "p": "00001E1111111E1010", "q": "00000F1111110F0101", "r": "000016191010100000", "s": "00000E100E011E0000",
    "t": "08081C080809060000", "u": "0000111111130D0000", "v": "000011110A0A040000", "w": "0000111115150A0000",
    "x": "0000110A040A110000", "y": "0000111111110F010E", "z": "00001F0204081F0000", "{": "020404080404020000",
    "|": "040404040404040000", "}": "080404020404080000", "~": "000008150200000000",
}
GLYPH_WIDTH = 5


class MapError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    print(f"reading {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, json.JSONDecodeError) as problem:
        raise MapError(f"cannot read {path}: {problem}")

    # Level, workload and power
    level = report.get("top")
    if level not in LEVELS:
        raise MapError(f"{path}: level {level!r} is neither of {sorted(LEVELS)}")
    checks = report.get("checks", {})
    power_items = {item.get("name"): item.get("text", "") for item in checks.get("power", {}).get("items", [])}
    if "total" not in power_items:
        raise MapError(f"{path}: no item total in the power check")
    found = re.search(r", mode (\S+), corner ", power_items["total"])
    if not found or found.group(1) not in WORKLOADS:
        raise MapError(f"{path}: cannot read the workload's mode in {power_items['total']!r}")
    workload = found.group(1)
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        raise MapError(f"{path}: no figure power_mw")

    # Worst drop of each rail, as the report words it
    ir_items = {item.get("name"): item.get("text", "") for item in checks.get("ir", {}).get("items", [])}
    worst = {}
    for rail in RAILS:
        name = f"drop/{rail}"
        if name not in ir_items:
            raise MapError(f"{path}: no item {name} in the ir check")
        text = ir_items[name]
        found = re.fullmatch(r"\s*([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)\s*",
                             text)
        if not found:
            raise MapError(f"{path}: cannot parse {name}: {text!r}")
        pct, mv, where, x, y = found.groups()
        # The supply is not in the report, so its ratio of mV to % must give it
        if abs(float(mv) / (10.0 * float(pct)) - SUPPLY_V) > 0.01 * SUPPLY_V:
            raise MapError(f"{path}: {name} gives {mv} mV as {pct} %, not of a {SUPPLY_V} V supply")
        worst[rail] = {"pct": pct, "mv": mv, "where": where, "x": float(x), "y": float(y)}
    return level, workload, power_mw, worst


def read_die(folder):
    path = os.path.join(folder, "layout", "final.def")
    print(f"reading the die area from {path}")
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                    if not found or units is None:
                        raise MapError(f"{path}: cannot parse {line.strip()!r}")
                    left, bottom, right, top = (int(value) / units for value in found.groups())
                    return right - left, top - bottom
                elif words[:1] in (["COMPONENTS"], ["ROW"]):
                    break
    except OSError as problem:
        raise MapError(f"cannot read {path}: {problem}")
    raise MapError(f"{path}: no DIEAREA before its rows")


def read_rail(folder, rail, die, bins):
    """Worst drop in volts of each bin, -1 where the bin holds no pin."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    print(f"reading {path}")
    die_width, die_height = die
    columns, rows = bins
    grid = [-1.0] * (columns * rows)
    worst = -1.0
    pins = 0
    try:
        with open(path) as stream:
            header = stream.readline().strip()
            if header != CSV_HEADER:
                raise MapError(f"{path}: unexpected header {header!r}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split(",")
                try:
                    if len(fields) != 6 or fields[1] != rail:
                        raise ValueError
                    x = float(fields[3])
                    y = float(fields[4])
                    voltage = float(fields[5])
                except ValueError:
                    raise MapError(f"{path}:{number}: cannot parse {line.strip()!r}")
                if not (-1.0 <= x <= die_width + 1.0 and -1.0 <= y <= die_height + 1.0):
                    raise MapError(f"{path}:{number}: pin at ({x}, {y}) outside the die")
                drop = SUPPLY_V - voltage if rail == "VDD" else voltage
                column = min(columns - 1, max(0, int(x * columns / die_width)))
                row = min(rows - 1, max(0, int(y * rows / die_height)))
                index = row * columns + column
                if drop > grid[index]:
                    grid[index] = drop
                if drop > worst:
                    worst = drop
                pins += 1
    except OSError as problem:
        raise MapError(f"cannot read {path}: {problem}")
    if pins == 0:
        raise MapError(f"{path}: no pins")
    print(f"{rail}: {pins} pins, worst drop {1000 * worst:.3f} mV")
    return grid, worst


def fill_gaps(grid, columns, rows):
    """Give each empty bin the worst drop within FILL_BINS bins, by a max filter along rows and then columns."""
    across = [-1.0] * len(grid)
    for row in range(rows):
        base = row * columns
        for column in range(columns):
            low = max(0, column - FILL_BINS)
            across[base + column] = max(grid[base + low:base + min(columns, column + FILL_BINS + 1)])
    filled = list(grid)
    for index, value in enumerate(grid):
        if value >= 0.0:
            continue
        row, column = divmod(index, columns)
        best = -1.0
        for other in range(max(0, row - FILL_BINS), min(rows, row + FILL_BINS + 1)):
            best = max(best, across[other * columns + column])
        filled[index] = best
    return filled


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([BACKGROUND]) * (width * height)

    def rectangle(self, left, top, width, height, colour):
        for y in range(max(0, top), min(self.height, top + height)):
            start = y * self.width
            self.pixels[start + max(0, left):start + min(self.width, left + width)] = \
                bytes([colour]) * (min(self.width, left + width) - max(0, left))

    def frame(self, left, top, width, height, colour):
        self.rectangle(left - 1, top - 1, width + 2, 1, colour)
        self.rectangle(left - 1, top + height, width + 2, 1, colour)
        self.rectangle(left - 1, top - 1, 1, height + 2, colour)
        self.rectangle(left + width, top - 1, 1, height + 2, colour)

    def ring(self, centre_x, centre_y, inner, outer, colour):
        for y in range(int(centre_y - outer), int(centre_y + outer) + 1):
            for x in range(int(centre_x - outer), int(centre_x + outer) + 1):
                distance = math.hypot(x - centre_x, y - centre_y)
                if inner <= distance <= outer and 0 <= x < self.width and 0 <= y < self.height:
                    self.pixels[y * self.width + x] = colour

    def text(self, left, top, text, scale=2, colour=INK):
        for position, character in enumerate(text):
            if character not in FONT:
                raise MapError(f"no glyph for {character!r} in {text!r}")
            rows = bytes.fromhex(FONT[character])
            for row, bits in enumerate(rows):
                for bit in range(GLYPH_WIDTH):
                    if bits & (0x10 >> bit):
                        self.rectangle(left + (position * (GLYPH_WIDTH + 1) + bit) * scale, top + row * scale,
                                       scale, scale, colour)

    def png(self, palette):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        return (b"\x89PNG\r\n\x1a\n"
                + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0))
                + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
                + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def text_width(text, scale=2):
    return len(text) * (GLYPH_WIDTH + 1) * scale


def wrap(text, width, scale=2):
    lines = [""]
    for word in text.split(" "):
        trial = f"{lines[-1]} {word}" if lines[-1] else word
        if text_width(trial, scale) <= width or not lines[-1]:
            lines[-1] = trial
        else:
            lines.append(word)
    return lines


def palette():
    colours = []
    for level in range(LEVEL_COLOURS):
        position = level / (LEVEL_COLOURS - 1) * (len(VIRIDIS) - 1)
        low = min(int(position), len(VIRIDIS) - 2)
        fraction = position - low
        colours.append(tuple(round(a + (b - a) * fraction) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1])))
    return colours + FIXED_COLOURS


def tick_step(top):
    raw = top / 5.0
    magnitude = 10 ** math.floor(math.log10(raw))
    return next(factor * magnitude for factor in (1.0, 2.0, 2.5, 5.0, 10.0) if factor * magnitude >= raw)


def draw(folder, level, workload, power_mw, worst, die, bins, grids, scale_top):
    die_width, die_height = die
    columns, rows = bins
    map_width = min(MAP_MAX_WIDTH, round(MAP_MAX_HEIGHT * die_width / die_height))
    map_height = round(map_width * die_height / die_width)
    run = "/".join(os.path.abspath(folder).split(os.sep)[-2:])
    scale_mv = 1000.0 * scale_top
    bin_um = die_width / columns

    # Lay out the text
    title = f"{level} ({LEVELS[level]}), {WORKLOADS[workload]} workload"
    subtitle = wrap(f"static IR drop at {power_mw:.2f} mW, sign-off run {run}", TEXT_WIDTH)
    rail_lines = {}
    for rail in RAILS:
        item = worst[rail]
        rail_lines[rail] = wrap(f"{rail}: worst {item['pct']} % of {SUPPLY_V} V, {item['mv']} mV at {item['where']} "
                                f"({item['x']:g}, {item['y']:g})", TEXT_WIDTH)
    notes = [f"drop in mV, 0 to {scale_mv:.3f} mV on both rails (1 mV is {100.0 / (1000.0 * SUPPLY_V):.4f} % of "
             f"{SUPPLY_V} V)",
             "red ring: worst pin of the rail, as the report places it",
             f"die {die_width:.3f} x {die_height:.3f} um, each bin of {bin_um:.2f} um shows its worst pin",
             f"grey: no pin within {FILL_BINS * bin_um:.1f} um"]
    notes = [line for note in notes for line in wrap(note, TEXT_WIDTH)]
    height = (MARGIN + 30 + LINE * len(subtitle) + 12
              + sum(LINE * len(rail_lines[rail]) + 4 + map_height + 14 for rail in RAILS)
              + 14 + 8 + LINE + 8 + LINE * len(notes) + MARGIN)
    canvas = Canvas(WIDTH, height)

    # Title and run
    top = MARGIN
    canvas.text(MARGIN, top, title, scale=3)
    top += 30
    for line in subtitle:
        canvas.text(MARGIN, top, line)
        top += LINE
    top += 12

    # One map for each rail
    for rail in RAILS:
        for line in rail_lines[rail]:
            canvas.text(MARGIN, top, line)
            top += LINE
        top += 4
        grid = grids[rail]
        for y in range(map_height):
            row = (map_height - 1 - y) * rows // map_height
            start = (top + y) * WIDTH + MARGIN
            for x in range(map_width):
                value = grid[row * columns + x * columns // map_width]
                if value < 0.0:
                    colour = EMPTY
                else:
                    colour = min(LEVEL_COLOURS - 1, int(value / scale_top * (LEVEL_COLOURS - 1) + 0.5))
                canvas.pixels[start + x] = colour
        canvas.frame(MARGIN, top, map_width, map_height, FRAME)
        marker_x = MARGIN + worst[rail]["x"] / die_width * map_width
        marker_y = top + (1.0 - worst[rail]["y"] / die_height) * map_height
        canvas.ring(marker_x, marker_y, 5.0, 7.5, MARKER)
        top += map_height + 14

    # Colour scale in mV
    for x in range(map_width):
        canvas.rectangle(MARGIN + x, top, 1, 14, round(x / (map_width - 1) * (LEVEL_COLOURS - 1)))
    canvas.frame(MARGIN, top, map_width, 14, FRAME)
    top += 14
    step = tick_step(scale_mv)
    index = 0
    while index * step <= scale_mv + 1e-9:
        x = MARGIN + round(index * step / scale_mv * (map_width - 1))
        canvas.rectangle(x, top, 1, 6, INK)
        label = f"{round(index * step, 6):g}"
        left = min(MARGIN + map_width - text_width(label), x - text_width(label) // 2)
        canvas.text(max(MARGIN, left), top + 8, label)
        index += 1
    top += 8 + LINE + 8
    for line in notes:
        canvas.text(MARGIN, top, line)
        top += LINE
    return canvas


def main(arguments):
    if len(arguments) != 2:
        raise MapError("usage: ir_map.py RUN_FOLDER OUTPUT.png")
    folder, output = arguments
    if not os.path.isdir(folder):
        raise MapError(f"no run folder {folder}")
    level, workload, power_mw, worst = read_report(folder)
    print(f"{level}, {WORKLOADS[workload]} workload, {power_mw:.2f} mW")
    die = read_die(folder)

    # Bin each rail's pins
    columns = min(MAP_MAX_WIDTH, int(die[0] / BIN_MIN_UM))
    rows = max(1, round(columns * die[1] / die[0]))
    grids = {}
    largest = 0.0
    for rail in RAILS:
        grid, rail_worst = read_rail(folder, rail, die, (columns, rows))
        # The report rounds to three digits, so a larger gap means that the table is not the report's
        reported = float(worst[rail]["mv"]) / 1000.0
        if abs(rail_worst - reported) > max(0.01 * reported, 2e-6):
            raise MapError(f"{folder}: worst {rail} drop of the table {1000 * rail_worst:.3f} mV differs from the "
                           f"report's {worst[rail]['mv']} mV")
        grids[rail] = fill_gaps(grid, columns, rows)
        largest = max(largest, rail_worst)
    if largest <= 0.0:
        raise MapError(f"{folder}: no drop on either rail")

    # Draw both rails on one scale
    canvas = draw(folder, level, workload, power_mw, worst, die, (columns, rows), grids, largest)
    data = canvas.png(palette())
    temporary = f"{output}.tmp"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, output)
    print(f"wrote {output}, {canvas.width} x {canvas.height} px, {len(data) // 1024} kB")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (MapError, OSError, ValueError) as problem:
        print(f"FAIL ir map: {problem}")
        sys.exit(1)
