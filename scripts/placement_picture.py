#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database") + "/devices.json"
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
TILE = 5
LEGEND = 160
MAX_WIDTH = 800
BACKGROUND = (255, 255, 255)
EMPTY = (222, 222, 222)
TEXT = (0, 0, 0)
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
    (240, 50, 230), (170, 110, 40), (0, 128, 128), (128, 0, 0), (128, 128, 0), (0, 0, 128),
    (210, 245, 60), (250, 190, 212), (255, 215, 0), (170, 255, 195), (220, 190, 255), (128, 128, 128),
]
OTHER = (60, 60, 60)

# 5x7 glyphs, one byte a row, top row first, bit 4 leftmost
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F), ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00), "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08), "[": (0x0E, 0x08, 0x08, 0x08, 0x08, 0x08, 0x0E),
    "]": (0x0E, 0x02, 0x02, 0x02, 0x02, 0x02, 0x0E), "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "$": (0x04, 0x0F, 0x14, 0x0E, 0x05, 0x1E, 0x04), " ": (0,) * 7,
    "?": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x00, 0x04),
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    def fill(self, x, y, width, height, colour):
        for row in range(max(y, 0), min(y + height, self.height)):
            for column in range(max(x, 0), min(x + width, self.width)):
                self.pixels[row][3 * column:3 * column + 3] = bytes(colour)

    def text(self, x, y, string):
        for character in string.upper():
            for row, bits in enumerate(GLYPHS.get(character, GLYPHS["?"])):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column, y + row, 1, 1, TEXT)
            x += 6

    def png(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def unit_of(name, cell, depth):
    if "." in name:
        path = name.split(".")[:-1][:depth]
        if depth == 1:
            path = [re.sub(r"\[\d+\]$", "", path[0])]
        return ".".join(path)
    return "io" if cell["type"] == "TRELLIS_IO" else "top"


def device_grid(settings, places):
    device = settings.get("arch.type", "").upper().replace("_", "-")
    try:
        families = json.load(open(DATABASE))["families"]
        entry = families["ECP5"]["devices"][device]
        return entry["max_col"] + 1, entry["max_row"] + 1
    except (OSError, ValueError, KeyError):
        return max(x for x, _ in places) + 1, max(y for _, y in places) + 1


def main():
    parser = argparse.ArgumentParser(description="draw the placement of a routed design, coloured by top-level unit")
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    arguments = parser.parse_args()

    try:
        modules = json.load(open(arguments.routed_json))["modules"]
        module = next(iter(modules.values()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"error: {arguments.routed_json}: {error}")

    tiles = collections.defaultdict(collections.Counter)
    sizes = collections.Counter()
    for name, cell in module.get("cells", {}).items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            unit = unit_of(name, cell, arguments.depth)
            tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
            sizes[unit] += 1
    if not tiles:
        sys.exit(f"error: {arguments.routed_json} has no placed cells")

    columns, rows = device_grid(module.get("settings", {}), list(tiles))
    scale = min(TILE, (MAX_WIDTH - LEGEND) // columns)
    if scale < 1:
        sys.exit(f"error: a grid of {columns} columns does not fit {MAX_WIDTH} pixels")
    line = 12
    canvas = Canvas(columns * scale + LEGEND, max(rows * scale, line * (len(PALETTE) + 2)))

    ranked = sorted(sizes, key=lambda unit: (-sizes[unit], unit))
    colours = {unit: PALETTE[index] for index, unit in enumerate(ranked[:len(PALETTE)])}
    for x in range(columns):
        for y in range(rows):
            canvas.fill(x * scale, y * scale, scale - 1, scale - 1, EMPTY)
    for (x, y), units in tiles.items():
        unit = units.most_common(1)[0][0]
        canvas.fill(x * scale, y * scale, scale - 1, scale - 1, colours.get(unit, OTHER))

    left = columns * scale + 8
    entries = [(colours[unit], f"{unit} {sizes[unit]}") for unit in colours]
    if len(sizes) > len(colours):
        entries.append((OTHER, f"other {sum(sizes.values()) - sum(sizes[unit] for unit in colours)}"))
    for index, (colour, label) in enumerate(entries):
        canvas.fill(left, 4 + index * line, 7, 7, colour)
        canvas.text(left + 11, 4 + index * line, label[:(LEGEND - 20) // 6])
    canvas.png(arguments.png)
    print(f"{arguments.png}: {canvas.width} x {canvas.height} pixels, {len(tiles)} tiles, {len(sizes)} units")


if __name__ == "__main__":
    main()
