#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py
# Picture of sign-off's static drop per rail
# ----------------------------------------------------------------------------
# Reads the NET.voltage.csv files of a sign-off run's ir folder and writes one
# PNG with a panel per rail: the worst drop in each bin, from dark blue (none)
# to red (the limit or more), north up. Needs only the standard library.
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if voltage > supply / 2 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"FAIL: no points in {path}")
    return points


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 110, 200)), (0.6, (40, 190, 120)),
             (0.8, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off run's ir folder")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    panels = []
    for net in args.nets.split():
        panels.append((net, read_drops(f"{args.ir}/{net}.voltage.csv", args.supply)))

    all_points = [point for _, points in panels for point in points]
    x_low = min(p[0] for p in all_points)
    y_low = min(p[1] for p in all_points)
    columns = int((max(p[0] for p in all_points) - x_low) / args.bin_um) + 1
    rows = int((max(p[1] for p in all_points) - y_low) / args.bin_um) + 1
    limit = args.supply * args.limit_pct / 100
    gap = 4

    width = columns * len(panels) + gap * (len(panels) - 1)
    pixels = [[(0, 0, 0)] * width for _ in range(rows)]
    for index, (net, points) in enumerate(panels):
        worst = {}
        for x, y, drop in points:
            key = (int((x - x_low) / args.bin_um), int((y - y_low) / args.bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
        offset = index * (columns + gap)
        for (column, row), drop in worst.items():
            pixels[rows - 1 - row][offset + column] = colour(drop / limit)
        peak = max(worst.values())
        print(f"{net}: worst {peak * 1000:.2f} mV ({peak / args.supply * 100:.3f}%), "
              f"limit {limit * 1000:.2f} mV, {len(points)} points")
    write_png(args.out, width, rows, pixels)
    print(f"wrote {args.out}, {width} x {rows} pixels, {args.bin_um} um a pixel")


if __name__ == "__main__":
    main()
