#!/usr/bin/env python3
# ==============================================================================
# drop_map.py : static drop map of one rail as a PNG
# ==============================================================================
"""Usage: drop_map.py VOLTAGE_CSV --def DEF --lef MACRO.lef... --rail VDD|VSS
                   --supply VOLTS --window X0 Y0 X1 Y1 --limit MV --out PNG

Paints the drop of every instance in the window from the drop solver's voltage
file, one pixel per 0.25 um, from dark blue (no drop) through green and yellow
to red at the limit and above. Macros are filled with their own figure and
outlined in white. A pixel keeps the largest drop that falls in it.
"""
import argparse
import csv
import re
import struct
import sys
import zlib

PIXEL_UM = 0.25


def fail(text):
    print(f"drop_map: {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_drops(path, rail, supply):
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (rows.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in rows:
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            drops[row["Instance"]] = (float(row["X location"]), float(row["Y location"]), drop)
    if not drops:
        fail(f"{path} lists no instance")
    return drops


def read_macros(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {path}")
    scale = float(units.group(1))
    macros = {}
    pattern = r"-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        macros[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    return macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------
def colour(share):
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (10, 20, 90)), (0.35, (0, 150, 200)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y * width + x] for x in range(width)), ())) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--window", type=float, nargs=4, required=True)
    parser.add_argument("--limit", type=float, required=True, help="drop in mV that maps to red")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.rail, args.supply)
    macros = read_macros(args.def_path)
    sizes = macro_sizes(args.lef)
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) / PIXEL_UM)
    height = int((y1 - y0) / PIXEL_UM)
    limit = args.limit * 1e-3
    field = [None] * (width * height)

    def paint(column, row, drop):
        if 0 <= column < width and 0 <= row < height:
            index = (height - 1 - row) * width + column
            if field[index] is None or drop > field[index]:
                field[index] = drop

    painted = 0
    for name, (x, y, drop) in drops.items():
        if name in macros:
            continue
        if x0 <= x < x1 and y0 <= y < y1:
            paint(int((x - x0) / PIXEL_UM), int((y - y0) / PIXEL_UM), drop)
            painted += 1
    outlines = []
    for name, (master, mx, my) in macros.items():
        if name not in drops:
            fail(f"{args.voltages} has no figure for macro {name}")
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        mw, mh = sizes[master]
        drop = drops[name][2]
        first_column, last_column = int((mx - x0) / PIXEL_UM), int((mx + mw - x0) / PIXEL_UM)
        first_row, last_row = int((my - y0) / PIXEL_UM), int((my + mh - y0) / PIXEL_UM)
        for column in range(first_column, last_column):
            for row in range(first_row, last_row):
                paint(column, row, drop)
        outlines.append((first_column, last_column, first_row, last_row))
    if not painted:
        fail("no instance lies in the window")

    pixels = [(0, 0, 0) if value is None else colour(value / limit) for value in field]
    for first_column, last_column, first_row, last_row in outlines:
        for column in range(first_column, last_column):
            for row in (first_row, last_row - 1):
                if 0 <= column < width and 0 <= row < height:
                    pixels[(height - 1 - row) * width + column] = (255, 255, 255)
        for row in range(first_row, last_row):
            for column in (first_column, last_column - 1):
                if 0 <= column < width and 0 <= row < height:
                    pixels[(height - 1 - row) * width + column] = (255, 255, 255)
    write_png(args.out, width, height, pixels)
    worst = max(value for value in field if value is not None)
    print(f"drop_map: {painted} cells and {len(outlines)} macros, worst {worst * 1e3:.2f} mV, {args.out}")


if __name__ == "__main__":
    main()
