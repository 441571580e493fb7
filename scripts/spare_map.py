#!/usr/bin/env python3
"""Draws a level's rows, macros and spare groups from its DEF as a PNG."""
import argparse
import re
import struct
import zlib

import numpy as np

ROW = (70, 70, 70)
MACRO = (60, 110, 60)
REACH = (110, 40, 40)
SPARE = (255, 60, 60)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)

    def box(left, bottom, right, top, colour):
        x0, x1 = int(left * scale), max(int(left * scale) + 1, int(right * scale))
        y0, y1 = height - max(int(bottom * scale) + 1, int(top * scale)), height - int(bottom * scale)
        image[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        box(x / units, y / units, (x + count * step) / units, y / units + 0.27, ROW)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    groups = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        spare = re.match(r"(spare_g\d+)_", name)
        if spare:
            width = sizes.get(master, (0.0, 0.27))[0]
            left, right, row = groups.get(spare.group(1), (x, x + width, y))
            groups[spare.group(1)] = (min(left, x), max(right, x + width), y)
        elif master in sizes and sizes[master][0] > 5.0:
            box(x, y, x + sizes[master][0], y + sizes[master][1], MACRO)

    # each group's first reach as a diamond outline, then the group itself
    for left, right, y in groups.values():
        centre_x, centre_y = (left + right) / 2, y + 0.135
        for offset in np.linspace(-args.reach, args.reach, 400):
            rest = args.reach - abs(offset)
            for dy in (rest, -rest):
                px, py = int((centre_x + offset) * scale), height - 1 - int((centre_y + dy) * scale)
                if 0 <= px < args.width and 0 <= py < height:
                    image[py, px] = REACH
    for left, right, y in groups.values():
        centre_x, centre_y = int((left + right) / 2 * scale), height - 1 - int((y + 0.135) * scale)
        image[max(0, centre_y - 2):centre_y + 3, max(0, centre_x - 2):centre_x + 3] = SPARE
    write_png(args.image, image)
    print(f"spare map: {len(groups)} groups drawn into {args.image}")


if __name__ == "__main__":
    main()
