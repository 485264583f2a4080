#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : static IR drop map as a PNG picture
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib


# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------
# Blue at no drop through green and yellow to red at the scale's top
SCALE = [
    (0.00, (40, 60, 160)),
    (0.25, (40, 150, 200)),
    (0.50, (70, 180, 80)),
    (0.75, (235, 210, 40)),
    (1.00, (210, 40, 30)),
]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Voltages
# ------------------------------------------------------------------------------
def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: cannot read line {row} of {path}")
            drop = supply - volts if not ground else volts
            points.append((x, y, drop))
    if not points:
        sys.exit(f"ir_map: no pins in {path}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR run")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage")
    parser.add_argument("--ground", action="store_true", help="the net is a ground")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="drop at full red; default the worst")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    points = read_drops(args.voltages, args.supply, args.ground)
    x_low = min(p[0] for p in points)
    y_low = min(p[1] for p in points)
    x_high = max(p[0] for p in points)
    y_high = max(p[1] for p in points)
    columns = int((x_high - x_low) / args.bin) + 1
    lines = int((y_high - y_low) / args.bin) + 1

    # Worst drop of each bin
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = int((x - x_low) / args.bin)
        line = int((y - y_low) / args.bin)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    peak = max(p[2] for p in points)
    scale = args.scale_mv / 1000.0 if args.scale_mv > 0 else peak
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = worst[line][column]
            pixel = (255, 255, 255) if drop is None else colour(drop / scale)
            row.extend(pixel * args.zoom)
        rows.extend([row] * args.zoom)
    write_png(args.picture, columns * args.zoom, lines * args.zoom, rows)
    print(f"ir_map: {len(points)} pins, worst drop {1000 * peak:.2f} mV "
          f"({100 * peak / args.supply:.3f} %), {columns} x {lines} bins of {args.bin} um, "
          f"red at {1000 * scale:.2f} mV")


if __name__ == "__main__":
    main()
