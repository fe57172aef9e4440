#!/usr/bin/env python3
import os
import re
import sys

SITE = 0.054
ROW = 0.27


def tile_size(lef):
    text = open(lef).read()
    block = re.search(r"MACRO ptr_tile\b(.*?)END ptr_tile", text, re.S)
    if not block:
        sys.exit(f"{lef}: no ptr_tile macro")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def snap_up(value, step):
    return round(-(-round(value / step, 6) // 1) * step, 3)


def main():
    which, lef = sys.argv[1:3]
    band = float(os.environ["TOP_BAND"])
    channel = float(os.environ["TOP_CHANNEL"])
    west = float(os.environ["TOP_WEST"])
    east = float(os.environ["TOP_EAST"])
    margin = float(os.environ["TOP_CORE_MARGIN"])
    width, height = tile_size(lef)

    # four tiles a row, two rows, an outer band above and below
    core_width = snap_up(west + 4 * width + 3 * channel + east, SITE)
    core_height = snap_up(2 * band + 2 * height + channel, ROW)

    if which == "core":
        box = (margin, margin, margin + core_width, margin + core_height)
    elif which == "die":
        box = (0, 0, core_width + 2 * margin, core_height + 2 * margin)
    else:
        sys.exit(f"usage: {sys.argv[0]} die|core TILE_LEF")
    print(" ".join(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main()
