#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : drop map of one rail as a PNG
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

# Colour ramp from no drop to the top of the scale
RAMP = [(0.0, (48, 18, 59)), (0.25, (40, 120, 230)), (0.5, (30, 200, 160)),
        (0.75, (240, 200, 40)), (1.0, (200, 30, 20))]
MACRO_EDGE = (255, 255, 255)
MARK = (255, 255, 255)
BACKGROUND = (255, 255, 255)
TEXT = (0, 0, 0)
EMPTY = (90, 90, 90)
LEGEND_WIDTH = 110

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_drops(path, supply):
    """Drop in mV at each pin of the analysis, with the instance's name."""
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            pins.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         abs(supply - volts) * 1e3))
    if not pins:
        raise SystemExit(f"ir_map: no pins in {path}")
    return pins


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_macros(def_path, sizes):
    """Die box and the box of each macro instance, by name."""
    text = Path(def_path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = {}
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes[name] = (x0, y0, x0 + width, y0 + height)
    return die, boxes


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def drop_grid(pins, boxes, die, bin_um):
    """Largest drop in each bin. A macro fills its box with the drop at its
    pin, and bins that hold no pin take that of a neighbour."""
    columns = int((die[2] - die[0]) / bin_um) + 1
    rows = int((die[3] - die[1]) / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]

    def put(column, row, value):
        if 0 <= column < columns and 0 <= row < rows:
            if grid[row][column] is None or value > grid[row][column]:
                grid[row][column] = value

    for name, x, y, drop in pins:
        box = boxes.get(name)
        if box:
            for row in range(int((box[1] - die[1]) / bin_um), int((box[3] - die[1]) / bin_um) + 1):
                for column in range(int((box[0] - die[0]) / bin_um), int((box[2] - die[0]) / bin_um) + 1):
                    put(column, row, drop)
        else:
            put(int((x - die[0]) / bin_um), int((y - die[1]) / bin_um), drop)

    for _ in range(4):
        filled = [row[:] for row in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                        if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        grid = filled
    return grid


def draw_text(image, x, y, text, size):
    for index, char in enumerate(text):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            set_pixel(image, x + (index * 6 + column) * size + dx, y + row * size + dy, TEXT)


def set_pixel(image, x, y, rgb):
    if 0 <= y < len(image) and 0 <= x < len(image[0]) // 3:
        image[y][3 * x:3 * x + 3] = bytes(rgb)


def render(grid, boxes, die, worst, scale_mv, bin_um, pixels_per_bin, net):
    rows, columns = len(grid), len(grid[0])
    width = columns * pixels_per_bin + LEGEND_WIDTH
    height = max(rows * pixels_per_bin, 200)
    image = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    # Drop, north up
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            rgb = EMPTY if value is None else colour(value / scale_mv)
            for dy in range(pixels_per_bin):
                y = height - 1 - (row * pixels_per_bin + dy)
                for dx in range(pixels_per_bin):
                    set_pixel(image, column * pixels_per_bin + dx, y, rgb)

    def to_pixel(x, y):
        return (int((x - die[0]) / bin_um * pixels_per_bin),
                height - 1 - int((y - die[1]) / bin_um * pixels_per_bin))

    # Macro outlines
    for x0, y0, x1, y1 in boxes.values():
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        for x in range(left, right + 1):
            set_pixel(image, x, top, MACRO_EDGE)
            set_pixel(image, x, bottom, MACRO_EDGE)
        for y in range(top, bottom + 1):
            set_pixel(image, left, y, MACRO_EDGE)
            set_pixel(image, right, y, MACRO_EDGE)

    # Worst point
    centre_x, centre_y = to_pixel(worst[1], worst[2])
    for offset in range(-9, 10):
        if abs(offset) > 2:
            for thick in (-1, 0, 1):
                set_pixel(image, centre_x + offset, centre_y + thick, MARK)
                set_pixel(image, centre_x + thick, centre_y + offset, MARK)

    # Scale
    left = columns * pixels_per_bin + 14
    bar_top, bar_bottom = 64, height - 20
    draw_text(image, left, 8, net, 3)
    for y in range(bar_top, bar_bottom + 1):
        rgb = colour((bar_bottom - y) / (bar_bottom - bar_top))
        for x in range(left, left + 20):
            set_pixel(image, x, y, rgb)
    step = 5 if scale_mv > 12 else 2
    value = 0
    while value <= scale_mv + 1e-9:
        y = bar_bottom - int(value / scale_mv * (bar_bottom - bar_top))
        for x in range(left + 20, left + 24):
            set_pixel(image, x, y, TEXT)
        draw_text(image, left + 32, y - 7, f"{value:g}", 2)
        value += step
    draw_text(image, left, 38, "mV", 2)
    return image


def write_png(path, image, comment):
    height, width = len(image), len(image[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="pin voltages of analyze_power_grid")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="volts of the rail's source")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="top of the colour scale; default the worst drop")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=2, help="pixels a bin")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    supply = arguments.supply if arguments.net == "VDD" else 0.0
    pins = read_drops(arguments.voltage, supply)
    die, boxes = read_macros(arguments.design, macro_sizes(arguments.lef))
    worst = max(pins, key=lambda pin: pin[3])
    scale_mv = arguments.scale_mv or worst[3]
    grid = drop_grid(pins, boxes, die, arguments.bin)
    image = render(grid, boxes, die, worst, scale_mv, arguments.bin, arguments.pixels, arguments.net)
    write_png(arguments.out, image, f"Generated by flow/ir_map.py: {arguments.net} drop, 0 to {scale_mv:g} mV")
    print(f"ir_map: {arguments.net} worst {worst[3]:.2f} mV at ({worst[1]:.2f}, {worst[2]:.2f}) {worst[0]}, "
          f"scale 0 to {scale_mv:g} mV, {len(boxes)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
