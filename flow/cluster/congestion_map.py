"""Congestion map of a global route, drawn as a PNG over the macro outlines.

Usage: congestion_map.py REPORT DEF LEF... OUT.png

Each pixel is 1 um square. Its colour gives the tracks over capacity summed
over the gcell edges inside it, horizontal and vertical together, from dark
blue (none) through yellow to red (8 or more). Macros are drawn in grey
outline. A text summary by column of tiles goes to standard output.
"""

import re
import struct
import sys
import zlib


def read_macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(name, sizes):
    die = None
    units = 1000.0
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(name) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            else:
                match = pattern.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    return die, macros


def read_congestion(name):
    entries = []
    congestion = None
    with open(name) as report:
        for line in report:
            if "congestion:" in line:
                congestion = int(line.split("congestion:")[1])
            elif line.strip().startswith("bbox") and congestion is not None:
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                entries.append((numbers, congestion))
                congestion = None
    return entries


def colour(value):
    if value <= 0:
        return (20, 20, 60)
    level = min(value / 8.0, 1.0)
    if level < 0.5:
        return (int(510 * level), int(510 * level), int(200 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


def write_png(name, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(name, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    report, design, *lef_files, out = sys.argv[1:]
    sizes = read_macro_sizes(lef_files)
    (die_width, die_height), macros = read_def(design, sizes)
    width = int(die_width) + 1
    height = int(die_height) + 1
    grid = [[0] * width for _ in range(height)]
    for (x0, y0, x1, y1), congestion in read_congestion(report):
        grid[min(int((y0 + y1) / 2), height - 1)][min(int((x0 + x1) / 2), width - 1)] += congestion

    pixels = [[colour(grid[height - 1 - row][column]) for column in range(width)] for row in range(height)]
    for x0, y0, x1, y1 in macros:
        for column in range(max(int(x0), 0), min(int(x1), width - 1) + 1):
            for y in (y0, y1):
                pixels[height - 1 - min(int(y), height - 1)][column] = (160, 160, 160)
        for row in range(max(int(y0), 0), min(int(y1), height - 1) + 1):
            for x in (x0, x1):
                pixels[height - 1 - row][min(int(x), width - 1)] = (160, 160, 160)
    write_png(out, width, height, pixels)

    total = sum(sum(row) for row in grid)
    print(f"tracks over capacity: {total} on a {die_width:.1f} x {die_height:.1f} um die")
    print("by quarter of the width, west to east, and by third of the height, south to north:")
    for band in range(3):
        rows = grid[int(band * height / 3):int((band + 1) * height / 3)]
        shares = [sum(sum(row[int(part * width / 4):int((part + 1) * width / 4)]) for row in rows) for part in range(4)]
        print(f"  y {band * die_height / 3:6.1f} to {(band + 1) * die_height / 3:6.1f} um: " + " ".join(f"{share:7d}" for share in shares))


if __name__ == "__main__":
    main()
