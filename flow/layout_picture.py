#!/usr/bin/env python3
"""README picture of a routed layout from layout_picture.tcl's shapes: python layout_picture.py TSV PNG

Drawn for 960 px width, to be shown at 480: the memories, the density of the placed logic
(fillers, decaps and taps left out), the M7 supply straps and the M7 band without them.
"""

import argparse
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap import draw_text, text_width, write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
INK = (30, 30, 30)
DIE = (236, 236, 232)            # die outside the core
EMPTY = (250, 250, 248)          # core without logic
DENSE = (28, 70, 150)            # logic at full density
MACRO = (120, 124, 130)
MACRO_EDGE = (40, 42, 46)
STRAP = (230, 110, 0)
BAND = (200, 30, 30)

# Logic density reaches the full colour at this fraction of the area.
FULL_DENSITY = 0.8
# Density is averaged over a square of about this side in um.
DENSITY_WINDOW = 4.0
# Logic density is shown in this many steps, which keeps the picture small.
DENSITY_STEPS = 8
# One in this many M7 straps is drawn. VDD and VSS straps alternate 1.09 um apart, less than a
# pixel at 480 px width, and all of them would shade the outer thirds evenly.
STRAP_STEP = 8


def read_shapes(path):
    shapes = {"macro": [], "cell": [], "band": [], "strap": [], "left_out": {}}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "dbu":
                shapes["dbu"] = int(fields[1])
            elif kind == "database":
                shapes["database"] = fields[1]
            elif kind == "left_out":
                shapes["left_out"][fields[1]] = int(fields[2])
            elif kind in ("die", "core"):
                shapes[kind] = tuple(int(value) for value in fields[1:5])
            elif kind in ("macro", "cell", "band", "strap"):
                shapes[kind].append([int(value) for value in fields[1:5]] + fields[5:])
    for kind in ("dbu", "die", "core"):
        if kind not in shapes:
            raise SystemExit("layout_picture: %s has no %s line" % (path, kind))
    return shapes


class Frame:
    """Maps database units to pixels of the map, north at the top."""

    def __init__(self, die, dbu, left, top, width):
        self.die, self.dbu, self.left, self.top = die, dbu, left, top
        self.scale = width / (die[2] - die[0])          # pixels per database unit
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def pixels(self, x0, y0, x1, y1):
        """Whole pixels of a box, at least one each way."""
        left, right = int(round(self.x(x0))), int(round(self.x(x1)))
        top, bottom = int(round(self.y(y1))), int(round(self.y(y0)))
        return left, top, max(right, left + 1), max(bottom, top + 1)


def blend(image, mask, colour, alpha=1.0):
    """Mix colour into image where mask (0 to 1, same height and width) is set."""
    weight = (np.clip(mask, 0.0, 1.0) * alpha)[..., None]
    image[:] = np.rint(image * (1.0 - weight) + np.array(colour) * weight).astype(np.uint8)


def box_blur(grid, radius):
    """Mean over a (2 radius + 1) square, edges padded with their own values."""
    size = 2 * radius + 1
    for axis in (0, 1):
        padded = np.pad(grid, [(radius + 1, radius) if a == axis else (0, 0) for a in (0, 1)], mode="edge")
        total = np.cumsum(padded, axis=axis)
        grid = (np.take(total, range(size, total.shape[axis]), axis=axis)
                - np.take(total, range(0, total.shape[axis] - size), axis=axis)) / size
    return grid


def draw_rect(image, left, top, right, bottom, colour, line=1):
    image[top:top + line, left:right] = colour
    image[bottom - line:bottom, left:right] = colour
    image[top:bottom, left:left + line] = colour
    image[top:bottom, right - line:right] = colour


def dashed_column(image, x, top, bottom, colour, width=2, dash=8, gap=6):
    for start in range(top, bottom, dash + gap):
        image[start:min(start + dash, bottom), x:x + width] = colour


def macro_label(name, index):
    """Line buffers by their index, the statistics memory, others by their place in the list"""
    found = re.search(r"g_line\\?\[(\d+)\\?\]", name)
    if found:
        return ["LB", found.group(1)]
    if "stats" in name:
        return ["ST"]
    return ["M%d" % index]


def centred(image, text, size, centre_x, top, colour):
    draw_text(image, int(round(centre_x - text_width(text, size) / 2)), top, text, size, colour)


def render(shapes, out, width):
    dbu = shapes["dbu"]
    die = shapes["die"]
    margin = 12
    big, small = 3, 2                       # text sizes: 5x7 glyphs times this many pixels
    header = 7 * big + 20                   # labels of the thirds above the map
    frame = Frame(die, dbu, margin, margin + header, width - 2 * margin)
    legend_top = frame.top + frame.height + 16
    legend_row = 7 * big + 12
    height = legend_top + 3 * legend_row + 7 * small + 8 + margin
    image = np.full((height, width, 3), BACKGROUND, np.uint8)
    map_area = image[frame.top:frame.top + frame.height, frame.left:frame.left + frame.width]
    map_area[:] = DIE

    # logic density, cell area by centre into pixels, then averaged
    cells = np.array([cell[:4] for cell in shapes["cell"]], np.float64).reshape(-1, 4)
    area = np.zeros((frame.height, frame.width))
    if len(cells):
        columns = np.clip(((cells[:, 0] + cells[:, 2]) / 2 - die[0]) * frame.scale, 0, frame.width - 1).astype(int)
        rows = np.clip((die[3] - (cells[:, 1] + cells[:, 3]) / 2) * frame.scale, 0, frame.height - 1).astype(int)
        np.add.at(area, (rows, columns), (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]))
    pixel_area = 1.0 / frame.scale ** 2
    radius = max(1, int(round(DENSITY_WINDOW * dbu * frame.scale / 2)))
    density = box_blur(box_blur(area / pixel_area, radius // 2 + 1), radius // 2 + 1)
    core = frame.pixels(*shapes["core"])
    core_area = image[core[1]:core[3], core[0]:core[2]]
    core_area[:] = EMPTY
    density = np.ceil(np.clip(density / FULL_DENSITY, 0.0, 1.0) * DENSITY_STEPS - 0.25) / DENSITY_STEPS
    blend(core_area, density[core[1] - frame.top:core[3] - frame.top, core[0] - frame.left:core[2] - frame.left],
          DENSE)

    # memories
    for x0, y0, x1, y1, *_ in shapes["macro"]:
        left, top, right, bottom = frame.pixels(x0, y0, x1, y1)
        image[top:bottom, left:right] = MACRO
        draw_rect(image, left, top, right, bottom, MACRO_EDGE, 2)

    # M7 straps, one in STRAP_STEP from the west, and every one that reaches into the band
    bands = shapes["band"]
    straps = sorted(shapes["strap"])
    in_band = [strap for strap in straps if any(strap[0] < x1 and strap[2] > x0 for x0, _, x1, _ in bands)]
    for x0, y0, x1, y1 in (strap[:4] for strap in straps[::STRAP_STEP] + in_band):
        left = int(round(frame.x((x0 + x1) / 2))) - 1
        top, bottom = int(round(frame.y(y1))), int(round(frame.y(y0)))
        image[top:bottom, left:left + 2] = STRAP

    # memories' names
    for index, (x0, y0, x1, y1, name, _) in enumerate(shapes["macro"]):
        left, top, right, bottom = frame.pixels(x0, y0, x1, y1)
        for line, text in enumerate(macro_label(name, index)):
            centred(image, text, big, (left + right) / 2, top + 10 + line * (7 * big + 6), (255, 255, 255))

    # the band: dashed edges, and the thirds named above the map
    for x0, _, x1, _ in bands:
        for edge in (x0, x1):
            dashed_column(image, int(round(frame.x(edge))) - 1, frame.top, frame.top + frame.height, BAND)
    spans = []
    if bands:
        band_x0, band_x1 = min(b[0] for b in bands), max(b[2] for b in bands)
        spans = [(die[0], band_x0, "M7 STRAPS", STRAP), (band_x0, band_x1, "BAND: NO M7", BAND),
                 (band_x1, die[2], "M7 STRAPS", STRAP)]
    for x0, x1, text, colour in spans:
        left, right = int(round(frame.x(x0))) + 3, int(round(frame.x(x1))) - 3
        if right - left < 20:
            continue
        tick = frame.top - 6
        image[tick:tick + 2, left:right] = colour
        image[tick - 6:tick + 2, left:left + 2] = colour
        image[tick - 6:tick + 2, right - 2:right] = colour
        centred(image, text, big, (left + right) / 2, margin, colour)

    draw_rect(image, frame.left - 1, frame.top - 1, frame.left + frame.width + 1, frame.top + frame.height + 1, INK)

    # legend, three rows of two entries
    swatch = 7 * big
    column_x = [margin, margin + frame.width // 2 + 8]

    def entry(row, column, text, paint):
        x, y = column_x[column], legend_top + row * legend_row
        paint(image[y:y + swatch, x:x + 2 * swatch])
        draw_rect(image, x, y, x + 2 * swatch, y + swatch, INK)
        draw_text(image, x + 2 * swatch + 10, y, text, big, INK)

    def ramp(area):
        steps = np.ceil(np.linspace(0.01, 1.0, area.shape[1]) * DENSITY_STEPS) / DENSITY_STEPS
        area[:] = EMPTY
        blend(area, np.broadcast_to(steps, area.shape[:2]), DENSE)

    def strap_swatch(area):
        area[:] = EMPTY
        for x in range(4, area.shape[1], 12):
            area[:, x:x + 2] = STRAP

    def band_swatch(area):
        area[:] = EMPTY
        dashed_column(area, 4, 0, area.shape[0], BAND, 2, 5, 3)
        dashed_column(area, area.shape[1] - 6, 0, area.shape[0], BAND, 2, 5, 3)

    def macro_swatch(area):
        area[:] = MACRO

    sizes = {}
    for index, (_, _, _, _, name, master) in enumerate(shapes["macro"]):
        found = re.search(r"\d+x\d+", master)
        sizes.setdefault(macro_label(name, index)[0], found.group(0).upper() if found else master.upper())
    entry(0, 0, "LB LINE BUFFER %s" % sizes.get("LB", "-"), macro_swatch)
    entry(0, 1, "ST STATISTICS %s" % sizes.get("ST", "-"), macro_swatch)
    entry(1, 0, "LOGIC DENSITY 0-%d%%" % round(100 * FULL_DENSITY), ramp)
    entry(1, 1, "M7 STRAPS, 1 IN %d" % STRAP_STEP, strap_swatch)
    entry(2, 0, "BAND: NO M7 SHAPE", band_swatch)
    note = "%s  %.1f X %.1f um  FILLERS, DECAPS, TAPS LEFT OUT" % (
        shapes.get("database", "").upper(), (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    draw_text(image, margin, legend_top + 3 * legend_row, note, small if text_width(note, small) <= width - 2 * margin
              else 1, INK)
    write_png(out, image)
    return image.shape, len(in_band)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", help="shapes written by layout_picture.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels (960)")
    options = parser.parse_args()
    start = time.time()
    shapes = read_shapes(options.tsv)
    (height, width, _), in_band = render(shapes, options.png, options.width)
    print("layout_picture: %s, %d x %d px, %d macros, %d logic cells, %d M7 straps (%d in the band), %d band(s),"
          " %.1f s" % (options.png, width, height, len(shapes["macro"]), len(shapes["cell"]), len(shapes["strap"]),
                       in_band, len(shapes["band"]), time.time() - start))


if __name__ == "__main__":
    main()
