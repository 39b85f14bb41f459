#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import re
import struct
import zlib

import numpy

COLORS = numpy.array([
    [40, 40, 160],
    [30, 150, 200],
    [60, 190, 80],
    [240, 220, 40],
    [230, 60, 30],
], dtype=float)


def read_drops(path, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if row["Terminal"] != "VSS" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    return points


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_outlines(path, sizes):
    die = None
    boxes = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                die = [int(value) / 1000 for value in match.groups()]
            match = re.match(r"\s+- (\S+) (\S+) .*\( (\d+) (\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                boxes.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    return die, boxes


def shade(values, top):
    scaled = numpy.clip(values / top, 0.0, 1.0) * (len(COLORS) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(COLORS) - 1)
    part = (scaled - low)[..., None]
    return COLORS[low] * (1 - part) + COLORS[high] * part


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="layout for the die and partition outlines")
    parser.add_argument("--lef", nargs="+", default=[], help="views of the hardened partitions")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin in the picture")
    parser.add_argument("--top", type=float, default=None, help="drop in mV at full red")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, boxes = read_outlines(arguments.def_file, read_sizes(arguments.lef))
    columns = int(numpy.ceil(die[2] / arguments.scale))
    rows = int(numpy.ceil(die[3] / arguments.scale))

    # Bin the worst drop of each rail into pixels
    panels = []
    worst_overall = 0.0
    for net in ("VDD", "VSS"):
        points = read_drops(f"{arguments.ir_dir}/{net}.voltage.csv", arguments.supply)
        grid = numpy.full((rows, columns), numpy.nan)
        for x, y, drop, _ in points:
            column = min(columns - 1, int(x / arguments.scale))
            row = min(rows - 1, int(y / arguments.scale))
            if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
                grid[row, column] = drop
        # Spread each bin over its neighbours, so that a single hot cell stays visible
        padded = numpy.pad(numpy.nan_to_num(grid, nan=-1.0), 1, constant_values=-1.0)
        spread = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(spread < 0, numpy.nan, spread)
        x, y, drop, name = max(points, key=lambda point: (point[2], not point[3].startswith(("FILLER", "PHY_", "TAP"))))
        print(f"ir_map: {net} worst {drop * 1000:.2f} mV ({100 * drop / arguments.supply:.3f}%) at {name} ({x}, {y})")
        worst_overall = max(worst_overall, drop)
        panels.append((grid, x, y))

    # Color both rails on one scale, partitions grey, worst node marked white
    top = (arguments.top / 1000) if arguments.top else worst_overall
    images = []
    for grid, worst_x, worst_y in panels:
        image = shade(numpy.nan_to_num(grid, nan=0.0), top)
        image[numpy.isnan(grid)] = (235, 235, 235)
        for lx, ly, ux, uy in boxes:
            image[int(ly / arguments.scale):int(uy / arguments.scale), int(lx / arguments.scale):int(ux / arguments.scale)] = (150, 150, 150)
        column, row = int(worst_x / arguments.scale), int(worst_y / arguments.scale)
        image[max(0, row - 4):row + 5, max(0, column - 4):column + 5][[0, -1], :] = (255, 255, 255)
        image[max(0, row - 4):row + 5, max(0, column - 4):column + 5][:, [0, -1]] = (255, 255, 255)
        images.append(numpy.repeat(numpy.repeat(image[::-1], arguments.zoom, axis=0), arguments.zoom, axis=1))
    width = columns * arguments.zoom
    gap = numpy.full((6, width, 3), 255.0)
    legend = numpy.repeat(shade(numpy.linspace(0, top, width), top)[None, :, :], 12, axis=0)
    write_png(arguments.out, numpy.concatenate([images[0], gap, images[1], gap, legend]))
    print(f"ir_map: wrote {arguments.out}, VDD above VSS, scale 0 to {top * 1000:.2f} mV left to right")


if __name__ == "__main__":
    main()
