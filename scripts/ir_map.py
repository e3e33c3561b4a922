#!/usr/bin/env python3
"""Maps of the static drop from one level's sign-off run, as small PNG files."""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

SUPPLY_V = 0.7
GROUND_NETS = {"VSS"}

MAP_WIDTH = 480
MAP_HEIGHT = 400
MARGIN = 12
TEXT_SCALE = 2
LINE_HEIGHT = 10 * TEXT_SCALE

# 5 x 8 glyphs, one hex byte a row, leftmost pixel in bit 4, the last row for descenders
FONT = {
    " ": "0000000000000000", ".": "0000000000000c00", ",": "00000000000c0408", "%": "1819020408130300",
    "_": "0000000000001f00", "-": "0000001f00000000", "(": "0204080808040200", ")": "0804020202040800",
    "/": "0001020408100000", ":": "000c0c000c0c0000", "[": "0e08080808080e00", "]": "0e02020202020e00",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "A": "0e1111111f111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1c12111111121c00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00", "a": "00000e010f110f00", "b": "1010161911111e00",
    "c": "00000e1010110e00", "d": "01010d1311110f00", "e": "00000e111f100e00", "f": "0609081c08080800",
    "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00", "j": "020006020202120c",
    "k": "1010121418141200", "l": "0c04040404040e00", "m": "00001a1515111100", "n": "0000161911111100",
    "o": "00000e1111110e00", "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "0000161910101000",
    "s": "00000e100e011e00", "t": "08081c0808090600", "u": "0000111111130d00", "v": "00001111110a0400",
    "w": "0000111115150a00", "x": "0000110a040a1100", "y": "00001111110f010e", "z": "00001f0204081f00",
}

# viridis, sampled
RAMP_ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
RAMP_STEPS = 64
WHITE, BLACK, EMPTY, OVER = RAMP_STEPS, RAMP_STEPS + 1, RAMP_STEPS + 2, RAMP_STEPS + 3


def palette():
    colours = []
    for step in range(RAMP_STEPS):
        position = step / (RAMP_STEPS - 1) * (len(RAMP_ANCHORS) - 1)
        low = min(int(position), len(RAMP_ANCHORS) - 2)
        weight = position - low
        colours.append(tuple(round(a + (b - a) * weight) for a, b in zip(RAMP_ANCHORS[low], RAMP_ANCHORS[low + 1])))
    colours += [(255, 255, 255), (0, 0, 0), (225, 225, 225), (220, 30, 30)]
    return bytes(value for colour in colours for value in colour)


class Drop:
    def __init__(self, level, net, path):
        self.level, self.net, self.path = level, net, path
        self.points = []
        self.worst = None
        ground = net in GROUND_NETS
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise SystemExit(f"{path}: {error.strerror.lower()}")
        with handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or [name.strip().lower() for name in header] != \
                    ["instance", "terminal", "layer", "x location", "y location", "voltage"]:
                raise SystemExit(f"{path}:1: not a voltage file: {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    instance, _, _, x, y, volts = row
                    x, y, volts = float(x), float(y), float(volts)
                    if not all(math.isfinite(value) for value in (x, y, volts)):
                        raise ValueError
                except ValueError:
                    raise SystemExit(f"{path}:{number}: cannot read {','.join(row)[:100]!r}")
                drop = volts if ground else SUPPLY_V - volts
                self.points.append((x, y, drop))
                if self.worst is None or drop > self.worst[2]:
                    self.worst = (x, y, drop, instance)
        if not self.points:
            raise SystemExit(f"{path}: no points, so no map")

    @property
    def worst_pct(self):
        return 100.0 * self.worst[2] / SUPPLY_V


def reported_pct(report, net):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not match:
                raise SystemExit(f"report.json: cannot read the drop of {net}: {item.get('text')!r}")
            return match.group(1)
    raise SystemExit(f"report.json: the ir check has no drop/{net} item")


def text_width(text):
    return len(text) * 6 * TEXT_SCALE - TEXT_SCALE


def draw_text(canvas, width, left, top, text, colour=BLACK):
    for position, char in enumerate(text):
        if char not in FONT:
            raise SystemExit(f"no glyph for {char!r} in {text!r}")
        rows = bytes.fromhex(FONT[char])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (position * 6 + column) * TEXT_SCALE
                    y = top + row * TEXT_SCALE
                    for dy in range(TEXT_SCALE):
                        start = (y + dy) * width + x
                        canvas[start:start + TEXT_SCALE] = bytes([colour]) * TEXT_SCALE


def draw_ring(canvas, width, height, centre_x, centre_y, radius, thickness, colour):
    reach = int(radius + thickness) + 1
    for y in range(centre_y - reach, centre_y + reach + 1):
        for x in range(centre_x - reach, centre_x + reach + 1):
            if 0 <= x < width and 0 <= y < height and \
                    abs(math.hypot(x - centre_x, y - centre_y) - radius) <= thickness / 2:
                canvas[y * width + x] = colour


def render(drop, run, limit, die_width, die_height):
    scale = min(MAP_WIDTH / die_width, MAP_HEIGHT / die_height)
    map_width, map_height = max(1, round(die_width * scale)), max(1, round(die_height * scale))
    worst_x, worst_y, _, _ = drop.worst
    lines = [f"{drop.level} {drop.net}", f"run {run}",
             f"worst {drop.worst_pct:.2f}% of {SUPPLY_V:g} V", f"at ({worst_x:.1f}, {worst_y:.1f}) um"]
    ticks = ["0", f"{limit / 2:g}", f"{limit:g}%"]
    width = max(map_width, max(text_width(line) for line in lines)) + 2 * MARGIN
    map_left = (width - map_width) // 2
    map_top = MARGIN + len(lines) * LINE_HEIGHT + 6
    bar_top = map_top + map_height + 12
    height = bar_top + 12 + 6 + 8 * TEXT_SCALE + MARGIN
    canvas = bytearray([WHITE]) * (width * height)

    for number, line in enumerate(lines):
        draw_text(canvas, width, MARGIN, MARGIN + number * LINE_HEIGHT, line)

    # worst drop in each pixel, with larger spots for a sparse net so that its few pins show
    spacing = math.sqrt(map_width * map_height / len(drop.points))
    spot = max(1, min(15, int(spacing / 3)))
    if spot > 1 and spot % 2 == 0:
        spot -= 1
    cells = [None] * (map_width * map_height)
    for x, y, value in drop.points:
        if not (-0.01 <= x <= die_width + 0.01 and -0.01 <= y <= die_height + 0.01):
            raise SystemExit(f"{drop.path}: point ({x}, {y}) outside the die of {die_width} x {die_height} um")
        column = min(map_width - 1, int(x * scale))
        row = min(map_height - 1, int((die_height - y) * scale))
        for pixel_row in range(max(0, row - spot // 2), min(map_height, row + spot // 2 + 1)):
            for pixel_column in range(max(0, column - spot // 2), min(map_width, column + spot // 2 + 1)):
                index = pixel_row * map_width + pixel_column
                if cells[index] is None or value > cells[index]:
                    cells[index] = value

    # a pixel between cell pins takes its neighbours' worst, so that rows read as filled; macros stay empty
    if spot == 1:
        filled = list(cells)
        for row in range(1, map_height - 1):
            for column in range(1, map_width - 1):
                if cells[row * map_width + column] is not None:
                    continue
                around = [cells[(row + dy) * map_width + column + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
                around = [value for value in around if value is not None]
                if len(around) >= 3:
                    filled[row * map_width + column] = max(around)
        cells = filled

    for row in range(map_height):
        start = (map_top + row) * width + map_left
        for column in range(map_width):
            value = cells[row * map_width + column]
            if value is None:
                colour = EMPTY
            elif value > limit / 100.0 * SUPPLY_V:
                colour = OVER
            else:
                colour = min(RAMP_STEPS - 1, int(max(0.0, value) / (limit / 100.0 * SUPPLY_V) * RAMP_STEPS))
            canvas[start + column] = colour

    # die outline
    for column in range(map_left - 1, map_left + map_width + 1):
        canvas[(map_top - 1) * width + column] = BLACK
        canvas[(map_top + map_height) * width + column] = BLACK
    for row in range(map_top - 1, map_top + map_height + 1):
        canvas[row * width + map_left - 1] = BLACK
        canvas[row * width + map_left + map_width] = BLACK

    # worst point
    centre_x = map_left + min(map_width - 1, int(worst_x * scale))
    centre_y = map_top + min(map_height - 1, int((die_height - worst_y) * scale))
    radius = spot / 2 + 6
    draw_ring(canvas, width, height, centre_x, centre_y, radius, 4, BLACK)
    draw_ring(canvas, width, height, centre_x, centre_y, radius, 1.5, WHITE)

    # colour bar, 0 to the limit
    bar_width = min(map_width, 240)
    bar_left = map_left
    for row in range(bar_top, bar_top + 12):
        for column in range(bar_width):
            canvas[row * width + bar_left + column] = min(RAMP_STEPS - 1, column * RAMP_STEPS // bar_width)
    tick_top = bar_top + 12 + 6
    draw_text(canvas, width, bar_left, tick_top, ticks[0])
    draw_text(canvas, width, bar_left + (bar_width - text_width(ticks[1])) // 2, tick_top, ticks[1])
    draw_text(canvas, width, bar_left + bar_width - text_width(ticks[2]), tick_top, ticks[2])
    return width, height, canvas


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, width, height, canvas, notes):
    raw = b"".join(b"\x00" + bytes(canvas[row * width:(row + 1) * width]) for row in range(height))
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", palette())
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", help="sign-off output folder of one level (report.json and ir/)")
    parser.add_argument("--limits", required=True, help="the level's locked limits (ir_drop_pct)")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="run name, written into the picture and its file name")
    parser.add_argument("--images", required=True, help="folder for the PNG files")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.run_dir, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(arguments.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        level = report["name"]
        die_width = float(report["figures"]["die_width_um"])
        die_height = float(report["figures"]["die_height_um"])
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"{report_path} or {arguments.limits}: {type(error).__name__}: {error}")

    drops = [Drop(level, net, os.path.join(arguments.run_dir, "ir", f"{net}.voltage.csv")) for net in arguments.nets]

    # the map must show the run that the report judged
    for drop in drops:
        reported = reported_pct(report, drop.net)
        decimals = len(reported.split(".")[1]) if "." in reported else 0
        if abs(drop.worst_pct - float(reported)) > 0.5 * 10 ** -decimals + 1e-9:
            raise SystemExit(f"{drop.path}: worst drop {drop.worst_pct:.5f}% differs from the report's {reported}%")

    os.makedirs(arguments.images, exist_ok=True)
    print(f"{'level':<10} {'net':<8} {'worst (%)':>9} {'(mV)':>6} {'report':>8} {'limit':>6} {'points':>7}  "
          f"worst at (um)")
    for drop in drops:
        x, y, volts, instance = drop.worst
        path = os.path.join(arguments.images, f"{level}_ir_{drop.net}_{arguments.run}.png")
        width, height, canvas = render(drop, arguments.run, limit, die_width, die_height)
        size = write_png(path, width, height, canvas, {
            "Title": f"static drop of {drop.net} in {level}, run {arguments.run}",
            "Software": "scripts/ir_map.py",
            "Source": f"{level}/ir/{drop.net}.voltage.csv of run {arguments.run}"})
        print(f"{level:<10} {drop.net:<8} {drop.worst_pct:>9.3f} {1000 * volts:>6.2f} {reported_pct(report, drop.net):>8} "
              f"{limit:>6g} {len(drop.points):>7}  {instance} ({x:.3f}, {y:.3f})  {path} {size / 1024:.0f} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
