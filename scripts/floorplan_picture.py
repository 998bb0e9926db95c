#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_picture.py    Floorplan picture of a DEF, cells by unit
# ----------------------------------------------------------------------------
"""Usage: floorplan_picture.py DEF PNG LEF...

Draws the placed cells of a DEF coloured by unit, with the macros outlined
and named by input, and no wiring. Needs ImageMagick (magick)."""

import re
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import numpy as np

# ============================================================================
# Units and colours
# ============================================================================

UNITS = [
    ("link_rx",            r"g_link\[\d+\]\.u_link_rx\.",       "#1f5fbf"),
    ("link_tx",            r"g_link\[\d+\]\.u_link_tx\.",       "#7fb2e8"),
    ("parser",             r"g_input\[\d+\]\.u_parser\.",       "#2a9d3a"),
    ("slot allocation",    r"g_input\[\d+\]\.u_slot_alloc\.",   "#a6dc7c"),
    ("class queues",       r"g_input\[\d+\]\.u_class_queue\.",  "#f28e1c"),
    ("buffer control",     r"g_input\[\d+\]\.u_buf_ctrl\.",     "#8c5a3c"),
    ("ordering window",    r"g_input\[\d+\]\.u_window\.",       "#8a5cc7"),
    ("scheduler",          r"u_sched\.",                        "#d62728"),
    ("crossbar",           r"u_xbar\.",                         "#ef7fc6"),
    ("uplink egress",      r"u_up_egress\.",                    "#16b8c4"),
    ("tile registers",     r"u_tile_regs\.",                    "#c9c21e"),
    ("clock tree buffers", r"clkbuf_|clkload",                  "#000000"),
    ("hold buffers",       r"hold\d",                           "#8a8a8a"),
    ("scan",               r"scan_",                            "#f4e04d"),
    ("other",              r"",                                 "#cfcfcf"),
]
PATTERNS = [re.compile(pattern) for _, pattern, _ in UNITS]

INPUTS = ["link0", "link1", "link2", "link3", "uplink"]
MACRO_FILL = "#e4e8ee"

# Fillers, decaps and taps carry no function, so they are left out
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")

LONG_SIDE = 600
MARGIN = 10
LEGEND_WIDTH = 155
FULL_DENSITY = 0.6


def unit_of(name):
    name = name.replace("\\", "").replace("/", ".")
    for index, pattern in enumerate(PATTERNS):
        if pattern.match(name):
            return index
    return len(UNITS) - 1


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], float)


# ============================================================================
# LEF sizes and DEF components
# ============================================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
    re.S)


def read_def(path):
    design = ""
    units_per_micron = 1000.0
    die = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units_per_micron = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(points[0::2]), min(points[1::2]),
                           max(points[0::2]), max(points[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statements.append(line)

    components = []
    for statement in "".join(statements).split(";"):
        match = COMPONENT.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units_per_micron,
                               int(y) / units_per_micron, orient))
    die = tuple(value / units_per_micron for value in die)
    return design, die, components


def box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# ============================================================================
# Cell raster
# ============================================================================

def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def raster(die, cells, scale):
    left, bottom, right, top = die
    width = int(np.ceil((right - left) / scale))
    height = int(np.ceil((top - bottom) / scale))
    area = np.zeros((len(UNITS), height, width))
    for unit, (x0, y0, x1, y1) in cells:
        column = min(int(((x0 + x1) / 2 - left) / scale), width - 1)
        row = min(int((top - (y0 + y1) / 2) / scale), height - 1)
        area[unit, row, column] += (x1 - x0) * (y1 - y0)

    # A pixel holds only a few cells, so the area is summed over each 3 x 3
    # neighbourhood to keep the unit regions from breaking up into noise.
    padded = np.pad(area, ((0, 0), (1, 1), (1, 1)))
    area = sum(padded[:, row:row + height, column:column + width]
               for row in range(3) for column in range(3))

    colours = np.array([rgb(colour) for _, _, colour in UNITS])
    density = np.clip(area.sum(axis=0) / (9 * scale * scale) / FULL_DENSITY, 0.0, 1.0)
    dominant = colours[area.argmax(axis=0)]
    white = np.full(3, 255.0)
    pixels = white + (dominant - white) * density[..., None]
    return pixels.round().astype(np.uint8)


# ============================================================================
# Macros, labels and legend
# ============================================================================

def input_of(name):
    match = re.search(r"g_input\[(\d+)\]", name.replace("\\", ""))
    return INPUTS[int(match.group(1))] if match else "?"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

    sizes = read_sizes(lef_paths)
    design, die, components = read_def(def_path)
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        sys.exit("no LEF size for: " + " ".join(missing[:10]))

    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, master, box(master, x, y, orient, sizes)))
        elif not PHYSICAL_ONLY.match(master):
            cells.append((unit_of(name), box(master, x, y, orient, sizes)))

    left, bottom, right, top = die
    scale = max(right - left, top - bottom) / (LONG_SIDE - 2 * MARGIN)
    pixels = raster(die, cells, scale)
    height, width, _ = pixels.shape

    def point(x, y):
        return round(MARGIN + (x - left) / scale), round(MARGIN + (top - y) / scale)

    image_width = width + 3 * MARGIN + LEGEND_WIDTH
    image_height = height + 2 * MARGIN
    command = ["-background", "white", "-gravity", "NorthWest",
               "-extent", f"{image_width}x{image_height}-{MARGIN}-{MARGIN}",
               "-gravity", "None", "-font", "DejaVu-Sans"]

    # Die outline
    command += ["-fill", "none", "-stroke", "black", "-strokewidth", "1",
                "-draw", f"rectangle {MARGIN - 1},{MARGIN - 1} {MARGIN + width},{MARGIN + height}"]

    # Macro outlines and names
    for name, master, (x0, y0, x1, y1) in macros:
        (px0, py0), (px1, py1) = point(x0, y1), point(x1, y0)
        command += ["-fill", MACRO_FILL, "-stroke", "#303030",
                    "-draw", f"rectangle {px0},{py0} {px1},{py1}"]
    command += ["-stroke", "none", "-fill", "black", "-gravity", "Center"]
    for name, master, (x0, y0, x1, y1) in macros:
        (px0, py0), (px1, py1) = point(x0, y1), point(x1, y0)
        offset_x = (px0 + px1 - image_width) / 2
        offset_y = (py0 + py1 - image_height) / 2
        narrow = px1 - px0 < 30
        rotation = "270x270" if narrow else "0x0"
        command += ["-font", "DejaVu-Sans-Condensed" if narrow else "DejaVu-Sans",
                    "-pointsize", "10" if narrow else "13",
                    "-annotate", f"{rotation}{offset_x:+.0f}{offset_y:+.0f}", input_of(name)]

    # Legend
    legend_x = width + 2 * MARGIN + 8
    command += ["-gravity", "NorthWest", "-font", "DejaVu-Sans", "-pointsize", "13",
                "-annotate", f"+{legend_x}+{MARGIN}", f"{design} {Path(def_path).stem}",
                "-pointsize", "11",
                "-annotate", f"+{legend_x}+{MARGIN + 17}",
                f"{right - left:.2f} x {top - bottom:.2f} um"]
    row_y = MARGIN + 44
    for label, _, colour in UNITS + [("macro", "", MACRO_FILL)]:
        command += ["-fill", colour, "-stroke", "#303030",
                    "-draw", f"rectangle {legend_x},{row_y} {legend_x + 14},{row_y + 12}",
                    "-stroke", "none", "-fill", "black",
                    "-annotate", f"+{legend_x + 21}+{row_y - 1}", label]
        row_y += 19

    with tempfile.TemporaryDirectory() as folder:
        cells_png = Path(folder) / "cells.png"
        write_png(cells_png, pixels)
        subprocess.run(["magick", str(cells_png)] + command + ["-strip", png_path], check=True)

    print(f"{png_path}: {image_width} x {image_height} px, {scale:.3f} um a pixel, "
          f"{len(cells)} cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
