#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# blue for no drop through green and yellow to red at the limit, white above it
def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 90)), (0.66, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Drop per rail and at each SRAM, with a map of each rail.")
    parser.add_argument("prefix", help="voltage files PREFIX_VDD.csv and PREFIX_VSS.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest drop per rail, percent of the supply")
    parser.add_argument("--pixel-um", type=float, default=0.5)
    parser.add_argument("--bound", action="store_true", help="report against the limit without judging")
    arguments = parser.parse_args()

    limit_v = arguments.supply * arguments.limit_pct / 100
    failed = False

    # the SRAMs of the layout, as flow/ir.tcl found them
    listing = Path(f"{arguments.prefix}_srams.txt")
    if not listing.is_file():
        print(f"ir_map: FAIL no SRAM list {listing}")
        return 1
    names = set(listing.read_text().split())
    if not names:
        print(f"ir_map: FAIL {listing} names no SRAM")
        return 1
    print(f"ir_map: {len(names)} SRAMs in {listing}")

    for net, nominal in (("VDD", arguments.supply), ("VSS", 0.0)):
        path = Path(f"{arguments.prefix}_{net}.csv")
        if not path.is_file():
            print(f"ir_map: FAIL no voltage file {path}")
            return 1
        points = []
        srams = {}
        with path.open() as handle:
            for row in csv.DictReader(handle):
                drop = abs(nominal - float(row["Voltage"]))
                x, y = float(row["X location"]), float(row["Y location"])
                points.append((x, y, drop))
                name = row["Instance"].replace("\\", "")
                if name in names:
                    srams[name] = max(srams.get(name, 0.0), drop)
        if not points:
            print(f"ir_map: FAIL {path} holds no nodes")
            return 1
        if len(srams) != len(names):
            print(f"ir_map: FAIL {path} has nodes of {len(srams)} of the {len(names)} SRAMs, none of {sorted(names - set(srams))[0]}")
            return 1

        worst = max(point[2] for point in points)
        print(f"{net}: worst drop {worst * 1e3:.2f} mV ({100 * worst / arguments.supply:.2f}% of {arguments.supply} V), limit {limit_v * 1e3:.1f} mV")
        print(f"{'SRAM':40} {'worst drop mV':>14}")
        for name in sorted(srams):
            print(f"{name:40} {srams[name] * 1e3:14.2f}")
        if worst > limit_v:
            failed = True

        width = int(max(point[0] for point in points) / arguments.pixel_um) + 1
        height = int(max(point[1] for point in points) / arguments.pixel_um) + 1
        grid = [None] * (width * height)
        for x, y, drop in points:
            index = (height - 1 - int(y / arguments.pixel_um)) * width + int(x / arguments.pixel_um)
            grid[index] = drop if grid[index] is None else max(grid[index], drop)
        pixels = bytearray()
        for value in grid:
            pixels.extend((0, 0, 0) if value is None else colour(value / limit_v))
        image = Path(f"{arguments.prefix}_{net}.png")
        write_png(image, pixels, width, height)
        print(f"{net}: map in {image}, {width} x {height} pixels of {arguments.pixel_um} um, red at the limit")

    if arguments.bound:
        print(f"ir_map: BOUND drop {'above' if failed else 'within'} {arguments.limit_pct}% of {arguments.supply} V, not judged")
        return 0
    verdict = "FAIL" if failed else "PASS"
    print(f"ir_map: {verdict} drop against {arguments.limit_pct}% of {arguments.supply} V per rail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
