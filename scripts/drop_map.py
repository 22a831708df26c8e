#!/usr/bin/env python3
"""Static drop map of one rail from a sign-off run's voltage table."""
import argparse
import csv
import struct
import sys
import zlib


def drop_of(voltage, supply, rail):
    return supply - voltage if rail == "VDD" else voltage


def colour(fraction):
    # blue through green and yellow to red, as the drop rises to the scale's top
    stops = [(0.0, (32, 48, 160)), (0.33, (40, 170, 80)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="RAIL.voltage.csv of sign-off's ir item")
    parser.add_argument("png")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent, the scale's top")
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    # Read every terminal's place and voltage
    points = []
    with open(args.voltages, newline="") as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]),
                           drop_of(float(row["Voltage"]), args.supply, args.rail)))
    if not points:
        sys.exit(f"drop map: no terminal in {args.voltages}")
    print(f"drop map: {len(points)} terminals of {args.rail} from {args.voltages}")

    # Keep the worst drop in each pixel
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    width = args.width
    height = max(1, round(width * (y_high - y_low) / (x_high - x_low)))
    worst = [None] * (width * height)
    for x, y, drop in points:
        column = min(width - 1, int((x - x_low) / (x_high - x_low) * width))
        row = min(height - 1, int((y_high - y) / (y_high - y_low) * height))
        index = row * width + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    # Colour each pixel against the limit, and leave pixels without a terminal white
    scale = args.supply * args.limit / 100.0
    pixels = bytearray()
    for drop in worst:
        pixels.extend((255, 255, 255) if drop is None else colour(drop / scale))
    write_png(args.png, width, height, pixels)
    top = max(p[2] for p in points)
    print(f"drop map: worst {top * 1000:.2f} mV ({top / args.supply * 100:.2f}%), scale top {scale * 1000:.1f} mV "
          f"({args.limit}%), wrote {args.png}")


if __name__ == "__main__":
    main()
