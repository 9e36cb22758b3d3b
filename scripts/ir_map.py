#!/usr/bin/env python3
"""Static IR-drop map: VDD drop on the left, VSS rise on the right, black at the largest."""
import argparse
import csv
import struct
import sys
import zlib


def read_pins(path):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        sys.exit(f"no pin voltages in {path}")
    return pins


def colour(level):
    # white, yellow, red, black
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 230, 60)), (0.66, (220, 30, 20)), (1.0, (20, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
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
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--die", required=True, type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", required=True, type=float, help="the supply in volts at the feed points")
    parser.add_argument("--pixels", type=int, default=240)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    vdd = read_pins(args.vdd)
    vss = read_pins(args.vss)
    nominal = args.supply
    drops = [[(x, y, nominal - volts) for x, y, volts in vdd], [(x, y, volts) for x, y, volts in vss]]
    largest = max(drop for net in drops for _, _, drop in net)
    if largest <= 0:
        sys.exit("no drop on either net")

    width_um, height_um = args.die
    columns = args.pixels
    lines = max(1, round(args.pixels * height_um / width_um))
    gap = 8
    maps = []
    for net in drops:
        grid = [[0.0] * columns for _ in range(lines)]
        for x, y, drop in net:
            column = min(columns - 1, max(0, int(x / width_um * columns)))
            line = min(lines - 1, max(0, int((height_um - y) / height_um * lines)))
            grid[line][column] = max(grid[line][column], drop)
        # cells between the rows of pins take their neighbours' drop
        seen = [[False] * columns for _ in range(lines)]
        for x, y, _ in net:
            seen[min(lines - 1, max(0, int((height_um - y) / height_um * lines)))][min(columns - 1, max(0, int(x / width_um * columns)))] = True
        for _ in range(2):
            filled = [row[:] for row in grid]
            for line in range(lines):
                for column in range(columns):
                    if not seen[line][column]:
                        filled[line][column] = max(grid[other_line][other_column]
                                                   for other_line in range(max(0, line - 1), min(lines, line + 2))
                                                   for other_column in range(max(0, column - 1), min(columns, column + 2)))
            grid = filled
        maps.append(grid)

    rows = []
    for line in range(lines):
        row = []
        for index, grid in enumerate(maps):
            if index:
                row.extend([128, 128, 128] * gap)
            for column in range(columns):
                row.extend(colour(grid[line][column] / largest))
        rows.append(row)
    write_png(args.output, 2 * columns + gap, lines, rows)
    print(f"VDD {nominal:.3f} V; largest drop {1000 * max(d for _, _, d in drops[0]):.2f} mV (VDD), "
          f"{1000 * max(d for _, _, d in drops[1]):.2f} mV (VSS); black is {1000 * largest:.2f} mV; "
          f"{len(drops[0])} and {len(drops[1])} pins")


if __name__ == "__main__":
    main()
