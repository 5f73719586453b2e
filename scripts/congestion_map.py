#!/usr/bin/env python3
"""Picture of a global route's congestion report over the die, with the macros drawn in outline."""

import argparse
import re
import struct
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    return die, macros


def macro_size(lef_paths, master):
    for path in lef_paths:
        text = open(path).read()
        match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % master, text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"congestion_map: no size for {master}")


def read_report(path):
    cells = []
    text = open(path).read()
    for usage, congestion, x0, y0, x1, y1 in re.findall(
            r"usage:(\d+) congestion:(-?\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        cells.append((int(congestion), float(x0), float(y0), float(x1), float(y1)))
    return cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    cells = read_report(args.report)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for name, master, x, y, orient in macros:
        macro_width, macro_height = macro_size(args.lef, master)
        fill(x, y, x + macro_width, y + macro_height, (90, 90, 110))
    worst = max((cell[0] for cell in cells), default=0)
    for congestion, x0, y0, x1, y1 in sorted(cells):
        level = 0.4 + 0.6 * congestion / worst if worst > 0 else 1.0
        colour = (255, int(200 * (1 - level)), 0) if congestion > 0 else (255, 220, 0)
        fill(x0 - 2, y0 - 2, x1 + 2, y1 + 2, colour)
    write_png(args.image, pixels, width, height)
    over = sum(1 for cell in cells if cell[0] > 0)
    print(f"congestion_map: {len(cells)} gcell edges reported, {over} over capacity, worst by {worst}, in {args.image}")


if __name__ == "__main__":
    main()
