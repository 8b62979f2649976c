#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_image.py : layout picture with cells coloured by unit
# ----------------------------------------------------------------------

import argparse
import csv
import struct
import zlib

COLOURS = {
    "lane0": (230, 25, 75), "lane1": (60, 180, 75), "lane2": (255, 225, 25),
    "lane3": (0, 130, 200), "lane4": (245, 130, 48), "lane5": (145, 30, 180),
    "lane6": (70, 240, 240), "lane7": (240, 50, 230),
    "slots": (210, 245, 60), "crossbar": (250, 190, 212),
    "deskew_control": (0, 128, 128), "register_ring": (220, 190, 255),
    "clock_reset": (170, 110, 40), "outputs": (255, 250, 200),
    "clock": (255, 255, 255), "other": (110, 110, 110),
}
BACKGROUND = (20, 20, 20)
MACRO = (150, 150, 150)
KEEPOUT = (200, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outlines")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    with open(args.outlines) as source:
        records = [(row[0], row[1], *map(float, row[2:6])) for row in csv.reader(source)]
    dies = [r for r in records if r[0] == "die"]
    if len(dies) != 1:
        raise SystemExit("unit_image: expected one die line in %s" % args.outlines)
    _, _, x0, y0, x1, y1 = dies[0]
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        left = max(0, int((box[0] - x0) * args.scale))
        right = min(width - 1, int((box[2] - x0) * args.scale))
        top = max(0, int((y1 - box[3]) * args.scale))
        bottom = min(height - 1, int((y1 - box[1]) * args.scale))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if outline and top < y < bottom and left < x < right and (x + y) % 6:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    counts = {}
    for kind, unit, *box in records:
        if kind == "cell":
            if unit not in COLOURS:
                raise SystemExit("unit_image: unknown unit %r" % unit)
            counts[unit] = counts.get(unit, 0) + 1
            fill(box, COLOURS[unit])
    for kind, unit, *box in records:
        if kind == "macro":
            fill(box, MACRO)
        elif kind == "keepout":
            fill(box, KEEPOUT, outline=True)
    if not counts:
        raise SystemExit("unit_image: no cells in %s" % args.outlines)
    write_png(args.png, width, height, pixels)
    for unit in COLOURS:
        if unit in counts:
            print("%-15s %6d cells  rgb%s" % (unit, counts[unit], COLOURS[unit]))


if __name__ == "__main__":
    main()
