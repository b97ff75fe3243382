#!/usr/bin/env python3
"""Static IR drop map of one rail as a PNG, from a voltage table of the sign-off run."""

import argparse
import csv
import struct
import sys
import zlib


def read_points(path):
    points = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"{path}: no voltage rows")
    return points


# Colour scale from no drop (dark blue) to the limit (red)
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 90)), (0.35, (30, 140, 200)), (0.65, (240, 220, 60)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop shown in full red")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.limit_mv <= 0:
        sys.exit("--limit-mv must be positive")
    points = read_points(args.voltages)
    width_um = max(x for x, _, _ in points)
    height_um = max(y for _, y, _ in points)
    columns = int(width_um / args.bin) + 1
    rows = int(height_um / args.bin) + 1

    # Worst drop in each bin; empty bins stay black
    worst = [[None] * columns for _ in range(rows)]
    for x, y, volts in points:
        drop = abs(args.supply - volts) * 1000.0
        column = int(x / args.bin)
        row = rows - 1 - int(y / args.bin)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    pixels = []
    for row in worst:
        line = []
        for drop in row:
            line += [(0, 0, 0) if drop is None else colour(drop / args.limit_mv)] * args.scale
        pixels += [line] * args.scale
    write_png(args.out, columns * args.scale, rows * args.scale, pixels)

    peak = max(abs(args.supply - volts) for _, _, volts in points) * 1000.0
    hottest = max(points, key=lambda point: abs(args.supply - point[2]))
    print(f"{args.voltages}: worst drop {peak:.2f} mV at ({hottest[0]:.0f}, {hottest[1]:.0f}) um, "
          f"{len(points)} points, map {columns} x {rows} bins of {args.bin:g} um")


if __name__ == "__main__":
    main()
