#!/usr/bin/env python3
"""Routing demand and IR drop maps of the layout as PNG pictures"""

import argparse
import array
import csv
import gzip
import math
import re
import struct
import sys
import time
import zlib

import numpy as np

# ASAP7 track pitches in um and preferred directions, used without a global route log
PITCHES = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048,
           "M6": 0.064, "M7": 0.064, "M8": 0.080, "M9": 0.080}
DIRECTIONS = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V",
              "M6": "H", "M7": "V", "M8": "H", "M9": "V"}
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

MAP_WIDTH = 600
CHUNK = 200000

# 5x7 glyphs, one hex number per row with the left pixel in bit 4
FONT = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E",
    "2": "0E 11 01 02 04 08 1F", "3": "1F 02 04 02 01 11 0E",
    "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08",
    "8": "0E 11 11 0E 11 11 0E", "9": "0E 11 11 0F 01 02 0C",
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1E 11 11 11 11 11 1E",
    "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C",
    "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10",
    "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04",
    "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "m": "00 00 1A 15 15 11 11", "u": "00 00 11 11 11 13 0D",
    "n": "00 00 16 19 11 11 11", "x": "00 00 11 0A 04 0A 11",
    ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    "-": "00 00 00 1F 00 00 00", "+": "00 04 04 1F 04 04 00",
    "/": "00 01 02 04 08 10 00", "%": "18 19 02 04 08 13 03",
    ":": "00 0C 0C 00 0C 0C 00", "=": "00 00 1F 00 1F 00 00",
    ">": "08 04 02 01 02 04 08", "<": "02 04 08 10 08 04 02",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "_": "00 00 00 00 00 00 1F", "?": "0E 11 01 02 04 00 04",
    " ": "00 00 00 00 00 00 00",
}

# colour ramp from low to high, then the colours of values above the scale and of empty bins
RAMP = [(0.00, (40, 50, 140)), (0.25, (30, 140, 200)), (0.50, (80, 185, 90)),
        (0.75, (240, 210, 40)), (1.00, (205, 30, 30))]
ABOVE = (130, 0, 130)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


class InputError(Exception):
    pass


# PNG writing

def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, width * 3 + 1), np.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)) + chunk(b"IEND", b""))
    with open(path, "wb") as file:
        file.write(data)


# drawing

def glyph(character):
    rows = FONT.get(character) or FONT.get(character.upper()) or FONT["?"]
    bits = [int(row, 16) for row in rows.split()]
    return np.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in bits], bool)


def text_width(text, size):
    return len(text) * 6 * size - size


def draw_text(image, left, top, text, size, colour=BLACK):
    for index, character in enumerate(text):
        mask = np.kron(glyph(character), np.ones((size, size), bool))
        x = left + index * 6 * size
        area = image[top:top + 7 * size, x:x + 5 * size]
        area[mask[:area.shape[0], :area.shape[1]]] = colour


def draw_frame(image, left, top, width, height):
    image[top - 1, left - 1:left + width + 1] = BLACK
    image[top + height, left - 1:left + width + 1] = BLACK
    image[top - 1:top + height + 1, left - 1] = BLACK
    image[top - 1:top + height + 1, left + width] = BLACK


def colours(values, low, high, mark_above):
    span = high - low if high > low else 1.0
    fraction = np.clip(np.nan_to_num((values - low) / span), 0.0, 1.0)
    stops = [stop for stop, _ in RAMP]
    out = np.zeros(values.shape + (3,), np.uint8)
    for channel in range(3):
        out[..., channel] = np.rint(np.interp(fraction, stops, [colour[channel] for _, colour in RAMP]))
    if mark_above:
        out[values > high] = ABOVE
    out[np.isnan(values)] = WHITE
    return out


def label(value, low, high):
    size = max(abs(low), abs(high))
    if size >= 100:
        return "%.0f" % value
    if size >= 10:
        return "%.1f" % value
    if size >= 1:
        return "%.2f" % value
    return "%.3f" % value


def render(path, grid, die, bin_size, low, high, title, note, unit, mark_above):
    """grid holds one value per bin, row 0 at the south edge, NaN where empty."""
    width_um, height_um = die
    bins_y, bins_x = grid.shape
    per_bin = MAP_WIDTH / bins_x
    scale = (round(per_bin) if per_bin >= 2 else per_bin) / bin_size
    map_width = int(round(width_um * scale))
    map_height = int(round(height_um * scale))

    # canvas
    margin, bar_width, text_size = 12, 18, 2
    tick_labels = [label(high, low, high), label((low + high) / 2, low, high), label(low, low, high)]
    if mark_above:
        tick_labels.append(">" + tick_labels[0])
    label_width = max(text_width(text, text_size) for text in tick_labels + [unit])
    map_left, map_top = margin, margin + 7 * text_size + 10
    bar_left = map_left + map_width + 16
    canvas_width = bar_left + bar_width + 8 + label_width + margin
    canvas_height = map_top + map_height + 10 + 7 + margin
    image = np.full((canvas_height, canvas_width, 3), 255, np.uint8)

    # map, north at the top
    columns = np.minimum(((np.arange(map_width) + 0.5) / scale / bin_size).astype(int), bins_x - 1)
    rows = np.minimum(((map_height - np.arange(map_height) - 0.5) / scale / bin_size).astype(int), bins_y - 1)
    image[map_top:map_top + map_height, map_left:map_left + map_width] = \
        colours(grid[rows[:, None], columns[None, :]], low, high, mark_above)
    draw_frame(image, map_left, map_top, map_width, map_height)

    # colour bar with its scale
    bar_top, bar_height = map_top, map_height
    if mark_above:
        swatch = 7 * text_size + 6
        image[bar_top:bar_top + swatch, bar_left:bar_left + bar_width] = ABOVE
        draw_frame(image, bar_left, bar_top, bar_width, swatch)
        draw_text(image, bar_left + bar_width + 8, bar_top + 3, tick_labels[3], text_size)
        bar_top += swatch + 8
        bar_height -= swatch + 8
    steps = high - (high - low) * (np.arange(bar_height) + 0.5) / bar_height
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = \
        colours(steps, low, high, False)[:, None, :]
    draw_frame(image, bar_left, bar_top, bar_width, bar_height)
    label_left = bar_left + bar_width + 8
    glyph_height = 7 * text_size
    for text, place in zip(tick_labels[:3], (0.0, 0.5, 1.0)):
        centre = bar_top + int(place * (bar_height - 1))
        top = min(max(centre - glyph_height // 2, bar_top), bar_top + bar_height - glyph_height)
        draw_text(image, label_left, top, text, text_size)
        image[centre, bar_left + bar_width:bar_left + bar_width + 5] = BLACK
    if unit:
        draw_text(image, label_left, bar_top + bar_height // 4 - glyph_height // 2, unit, text_size)

    # title above, note below
    size = text_size if text_width(title, text_size) <= canvas_width - 2 * margin else 1
    draw_text(image, margin, margin, title, size)
    draw_text(image, margin, map_top + map_height + 10, note, 1)

    write_png(path, image)
    return canvas_width, canvas_height


# die size

def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror or error))


def read_def_die(path):
    """Return the die box in DEF database units and the units per um."""
    units, text = None, ""
    with open_text(path) as file:
        for line in file:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if text or re.match(r"\s*DIEAREA\b", line):
                text += line
                if ";" in text:
                    break
            if re.match(r"\s*(COMPONENTS|NETS|PINS)\b", line):
                break
    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
    if not numbers or len(numbers) % 2:
        raise InputError("no readable DIEAREA in %s" % path)
    if units is None:
        raise InputError("no UNITS DISTANCE MICRONS in %s" % path)
    xs, ys = numbers[0::2], numbers[1::2]
    box = (min(xs), min(ys), max(xs), max(ys))
    if box[2] <= box[0] or box[3] <= box[1]:
        raise InputError("empty DIEAREA in %s" % path)
    return box, units


def parse_die_text(text):
    found = re.fullmatch(r"\s*([0-9.]+)\s*[xX,]\s*([0-9.]+)\s*", text)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def check_die(width, height):
    if not (width > 0 and height > 0):
        raise InputError("die size must be positive, got %g x %g um" % (width, height))
    return width, height


# global route log

def read_grt_log(path):
    pitches, directions, limits = {}, {}, {}
    with open_text(path) as file:
        for line in file:
            found = re.search(r"GRT-0088\]\s+Layer\s+(\S+)\s+Track-Pitch\s*=\s*([0-9.]+)", line)
            if found:
                pitches[found.group(1)] = float(found.group(2))
                continue
            found = re.match(r"(\S+)\s+(Horizontal|Vertical)\s+\d+", line)
            if found:
                directions[found.group(1)] = found.group(2)[0]
                continue
            found = re.search(r"GRT-002([01])\]\s+(Min|Max) routing layer:\s*(\S+)", line)
            if found:
                limits[found.group(2)] = found.group(3)
    if not pitches:
        raise InputError("no GRT-0088 Track-Pitch lines in %s" % path)
    return pitches, directions, limits


# guide demand

def expand(x0, y0, x1, y1, layer, net, gcell, columns, rows, layers):
    """Return one key per distinct (net, layer, gcell) covered by the guides."""
    gx0 = np.clip(x0 // gcell, 0, columns - 1)
    gy0 = np.clip(y0 // gcell, 0, rows - 1)
    gx1 = np.clip((x1 - 1) // gcell, 0, columns - 1)
    gy1 = np.clip((y1 - 1) // gcell, 0, rows - 1)
    spans = gx1 - gx0 + 1
    counts = spans * (gy1 - gy0 + 1)
    owner = np.repeat(np.arange(len(x0)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    gx = gx0[owner] + offset % spans[owner]
    gy = gy0[owner] + offset // spans[owner]
    key = ((net[owner] * layers + layer[owner]) * rows + gy) * columns + gx
    return np.unique(key)


def read_guides(path, layer_names, gcell, origin, columns, rows, limit):
    index = {name.encode(): number for number, name in enumerate(layer_names)}
    layers = len(layer_names)
    demand = np.zeros(layers * rows * columns, np.int64)
    stats = {"nets": 0, "guides": 0, "other": {}, "off_grid": 0}
    boxes = [array.array("q") for _ in range(6)]
    ox, oy = origin

    def flush():
        if not boxes[0]:
            return
        x0, y0, x1, y1, layer, net = (np.frombuffer(values, np.int64).copy() for values in boxes)
        keys = expand(x0 - ox, y0 - oy, x1 - ox, y1 - oy, layer, net, gcell, columns, rows, layers)
        demand[:] += np.bincount(keys % (layers * rows * columns), minlength=demand.size)
        for values in boxes:
            del values[:]

    try:
        file = open(path, "rb")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    name, inside, net = None, False, 0
    with file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 5:
                if not inside:
                    raise InputError("%s:%d: guide outside a net" % (path, number))
                try:
                    x0, y0, x1, y1 = (int(value) for value in fields[:4])
                except ValueError:
                    raise InputError("%s:%d: cannot parse %r" % (path, number, line.strip().decode(errors="replace")))
                if x1 <= x0 or y1 <= y0:
                    raise InputError("%s:%d: empty guide %r" % (path, number, line.strip().decode()))
                if x0 < limit[0] or y0 < limit[1] or x1 > limit[2] or y1 > limit[3]:
                    raise InputError("%s:%d: guide lies outside the die, so the die size or the units are wrong"
                                     % (path, number))
                layer = index.get(fields[4])
                if layer is None:
                    other = fields[4].decode()
                    stats["other"][other] = stats["other"].get(other, 0) + 1
                    continue
                if (x0 - ox) % gcell or (y0 - oy) % gcell:
                    stats["off_grid"] += 1
                for values, value in zip(boxes, (x0, y0, x1, y1, layer, net)):
                    values.append(value)
                stats["guides"] += 1
            elif len(fields) == 1 and fields[0] == b"(":
                if inside or name is None:
                    raise InputError("%s:%d: '(' without a net name" % (path, number))
                inside = True
            elif len(fields) == 1 and fields[0] == b")":
                if not inside:
                    raise InputError("%s:%d: ')' without '('" % (path, number))
                inside, name = False, None
                stats["nets"] += 1
                if len(boxes[0]) >= CHUNK:
                    flush()
            elif len(fields) == 1 and not inside:
                name = fields[0]
                net += 1
            elif fields:
                raise InputError("%s:%d: cannot parse %r" % (path, number, line.strip().decode(errors="replace")))
    if inside:
        raise InputError("%s: file ends inside a net" % path)
    flush()
    if stats["nets"] == 0:
        raise InputError("%s: no nets found" % path)
    if stats["guides"] == 0:
        raise InputError("%s: no guides on %s" % (path, ",".join(layer_names)))
    return demand.reshape(layers, rows, columns), stats


def bin_sum(grid, size):
    """Sum a (..., rows, columns) array over size x size blocks, padding the far edges."""
    rows, columns = grid.shape[-2:]
    pad_rows, pad_columns = -rows % size, -columns % size
    padding = [(0, 0)] * (grid.ndim - 2) + [(0, pad_rows), (0, pad_columns)]
    grid = np.pad(grid, padding)
    shape = grid.shape[:-2] + ((rows + pad_rows) // size, size, (columns + pad_columns) // size, size)
    return grid.reshape(shape).sum(axis=(-3, -1))


def guides_command(options):
    start = time.time()

    # die and units
    if options.die:
        width, height = check_die(*options.die)
        box, dbu = (0, 0, int(round(width * options.dbu)), int(round(height * options.dbu))), options.dbu
        if options.def_or_die not in ("-", "die"):
            raise InputError("give the die either as DEF_OR_DIE or with --die, not both")
    elif parse_die_text(options.def_or_die):
        width, height = check_die(*parse_die_text(options.def_or_die))
        box, dbu = (0, 0, int(round(width * options.dbu)), int(round(height * options.dbu))), options.dbu
    elif options.def_or_die in ("-", "die"):
        raise InputError("no die size: give a DEF, WxH in um, or --die W H")
    else:
        box, dbu = read_def_die(options.def_or_die)
    width, height = (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu

    # layers and pitches
    if options.grt_log:
        pitches, directions, limits = read_grt_log(options.grt_log)
        source = options.grt_log
        if not options.layers and "Min" in limits and "Max" in limits:
            order = list(pitches)
            if limits["Min"] in order and limits["Max"] in order:
                options.layers = ",".join(order[order.index(limits["Min"]):order.index(limits["Max"]) + 1])
    else:
        pitches, directions, source = PITCHES, {}, "built-in ASAP7 values"
    layer_names = options.layers.split(",") if options.layers else ROUTING_LAYERS
    for name in layer_names:
        if name not in pitches:
            raise InputError("no track pitch for layer %s in %s" % (name, source))
        if name not in directions and name not in DIRECTIONS:
            raise InputError("no preferred direction known for layer %s" % name)
    directions = {name: directions.get(name, DIRECTIONS.get(name)) for name in layer_names}

    # gcell grid and bins
    gcell = int(round(options.gcell * dbu))
    if gcell <= 0:
        raise InputError("gcell size must be positive")
    die_x, die_y = box[2] - box[0], box[3] - box[1]
    columns, rows = -(-die_x // gcell), -(-die_y // gcell)
    per_bin = max(1, int(round(options.bin / options.gcell)))
    bin_size = per_bin * gcell / dbu
    limit = (box[0] - gcell, box[1] - gcell, box[2] + gcell, box[3] + gcell)

    demand, stats = read_guides(options.guide, layer_names, gcell, box[:2], columns, rows, limit)

    # track length used and offered per bin and layer, in dbu
    widths = np.minimum(gcell, die_x - np.arange(columns) * gcell).astype(float)
    heights = np.minimum(gcell, die_y - np.arange(rows) * gcell).astype(float)
    area = bin_sum(heights[:, None] * widths[None, :], per_bin)
    used = np.empty((len(layer_names),) + area.shape)
    offered = np.empty_like(used)
    for number, name in enumerate(layer_names):
        along = widths[None, :] if directions[name] == "H" else heights[:, None]
        used[number] = bin_sum(demand[number] * along, per_bin)
        offered[number] = area / (pitches[name] * dbu)
    ratio = used / offered

    if options.metric == "total":
        value = used.sum(axis=0) / offered.sum(axis=0)
        worst_layer = np.argmax(ratio, axis=0)
        legend = "colour = guide demand summed over %s / raw tracks summed over the same layers" % ",".join(layer_names)
        title = "GUIDE DEMAND / RAW TRACKS, ALL LAYERS"
    else:
        worst_layer = np.argmax(ratio, axis=0)
        value = np.take_along_axis(ratio, worst_layer[None], axis=0)[0]
        legend = "colour = guide demand / raw tracks of the worst layer per bin (%s)" % ",".join(layer_names)
        title = "GUIDE DEMAND / RAW TRACKS, WORST LAYER"
    high = options.max
    note = "ESTIMATE: RAW TRACKS, MACRO AND POWER STRAP BLOCKAGES NOT SUBTRACTED"
    size = render(options.png, value, (width, height), bin_size, 0.0, high, title, note, "", True)

    # report
    others = ", ".join("%s %d" % item for item in sorted(stats["other"].items())) or "none"
    print("guides: %s" % options.guide)
    print("  %d nets, %d guides on %s, skipped on other layers: %s"
          % (stats["nets"], stats["guides"], ",".join(layer_names), others))
    if stats["off_grid"]:
        print("  warning: %d guides do not start on the %.3f um gcell grid, check --gcell"
              % (stats["off_grid"], options.gcell))
    print("die: %.3f x %.3f um, gcell %.3f um, bin %.3f um (%dx%d gcells), %d x %d bins"
          % (width, height, gcell / dbu, bin_size, per_bin, per_bin, value.shape[1], value.shape[0]))
    print("pitches from %s" % source)
    print("  layer  dir  pitch um  tracks/bin  mean ratio  max ratio")
    for number, name in enumerate(layer_names):
        print("  %-5s  %-3s  %8.4f  %10.1f  %10.3f  %9.3f"
              % (name, directions[name], pitches[name], bin_size / pitches[name],
                 used[number].sum() / offered[number].sum(), ratio[number].max()))
    print(legend)
    print("  colour scale 0 to %.2f, purple above %.2f" % (high, high))
    print("note: the ratio is global route guide demand over raw tracks. Blockages (macros, power straps)")
    print("  are not subtracted, so it is an estimate and reads low where the tracks are blocked.")
    print("worst %d bins:" % options.top)
    total = options.metric == "total"
    print("  rank   x0 um   y0 um   x1 um   y1 um  worst layer  used tracks  tracks  ratio%s"
          % ("  all layers" if total else ""))
    order = np.argsort(value, axis=None, kind="stable")[::-1][:options.top]
    for rank, flat in enumerate(order, 1):
        row, column = divmod(int(flat), value.shape[1])
        layer = int(worst_layer[row, column])
        x0 = box[0] / dbu + column * bin_size
        y0 = box[1] / dbu + row * bin_size
        x1 = min(x0 + bin_size, box[2] / dbu)
        y1 = min(y0 + bin_size, box[3] / dbu)
        tracks = (y1 - y0 if directions[layer_names[layer]] == "H" else x1 - x0) / pitches[layer_names[layer]]
        print("  %4d  %6.2f  %6.2f  %6.2f  %6.2f  %-11s  %11.1f  %6.1f  %5.3f%s"
              % (rank, x0, y0, x1, y1, layer_names[layer], ratio[layer, row, column] * tracks, tracks,
                 ratio[layer, row, column], "  %10.3f" % value[row, column] if total else ""))
    print("picture: %s (%d x %d px), %.1f s" % (options.png, size[0], size[1], time.time() - start))


# point values

def find_column(header, name):
    for column in header:
        if column == name:
            return column
    matches = [column for column in header if column.strip().lower() == name.strip().lower()]
    if len(matches) == 1:
        return matches[0]
    raise InputError("column %r not in the header (%s)" % (name, ", ".join(header)))


def points_command(options):
    start = time.time()
    if options.drop_from is not None and options.ground:
        raise InputError("give either --drop-from or --ground")

    # points
    xs, ys, values = array.array("d"), array.array("d"), array.array("d")
    with open_text(options.csv) as file:
        reader = csv.reader(file, skipinitialspace=True)
        header = next(reader, None)
        if not header:
            raise InputError("%s is empty" % options.csv)
        header = [column.strip() for column in header]
        places = [header.index(find_column(header, name)) for name in (options.x, options.y, options.value)]
        for record in reader:
            if not record or not "".join(record).strip():
                continue
            try:
                x, y, value = (float(record[place]) for place in places)
            except (ValueError, IndexError):
                raise InputError("%s:%d: cannot parse %r" % (options.csv, reader.line_num, ",".join(record)))
            if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(value)):
                raise InputError("%s:%d: value is not a finite number" % (options.csv, reader.line_num))
            xs.append(x)
            ys.append(y)
            values.append(value)
    if not values:
        raise InputError("%s has a header but no points" % options.csv)
    xs = np.frombuffer(xs) / options.dbu
    ys = np.frombuffer(ys) / options.dbu
    values = np.frombuffer(values)

    # quantity drawn
    if options.drop_from is not None:
        values = (options.drop_from - values) * 1000.0
        unit, what = "mV", "drop below %.3f V" % options.drop_from
    elif options.ground:
        values = values * 1000.0
        unit, what = "mV", "rise above ground"
    else:
        values = values * (options.scale if options.scale is not None else 1.0)
        unit, what = options.unit, options.value

    # die
    if options.die:
        box = (0.0, 0.0) + check_die(*options.die)
        die_source = "--die"
    elif options.def_file:
        corners, dbu = read_def_die(options.def_file)
        box = tuple(value / dbu for value in corners)
        die_source = options.def_file
    else:
        box = (0.0, 0.0, float(xs.max()), float(ys.max()))
        check_die(box[2], box[3])
        die_source = "the largest point coordinates"
    width, height = box[2] - box[0], box[3] - box[1]

    # worst value per bin
    bin_size = options.bin
    columns, rows = int(math.ceil(width / bin_size)), int(math.ceil(height / bin_size))
    column = np.floor((xs - box[0]) / bin_size).astype(int)
    row = np.floor((ys - box[1]) / bin_size).astype(int)
    outside = (column < -1) | (row < -1) | (column > columns) | (row > rows)
    if outside.any():
        raise InputError("%d of %d points lie outside the die (%.3f x %.3f um), so the die or --dbu is wrong"
                         % (outside.sum(), len(values), width, height))
    column = np.clip(column, 0, columns - 1)
    row = np.clip(row, 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, values)
    grid[np.isneginf(grid)] = np.nan
    grid = grid.reshape(rows, columns)

    if options.range:
        low, high = options.range
    else:
        low, high = float(np.nanmin(grid)), float(np.nanmax(grid))
    title = options.title or ("%s, WORST PER BIN" % what.upper())
    note = "MIN %s  MAX %s %s, %d POINTS, %.2f UM BINS" % (label(low, low, high), label(high, low, high), unit,
                                                             len(values), bin_size)
    size = render(options.png, grid, (width, height), bin_size, low, high, title, note, unit, False)

    # report
    filled = int(np.isfinite(grid).sum())
    print("points: %s, %d points, columns %s, %s, %s" % (options.csv, len(values), options.x, options.y, options.value))
    print("die: %.3f x %.3f um from %s, bin %.3f um, %d x %d bins, %d with points"
          % (width, height, die_source, bin_size, columns, rows, filled))
    print("quantity: %s in %s, each bin shows its largest value, empty bins are white" % (what, unit or "input units"))
    print("  points: min %.4g, max %.4g %s" % (values.min(), values.max(), unit))
    print("  colour scale: %.4g to %.4g %s (bar in the picture)" % (low, high, unit))
    if high == low:
        print("  every bin has the same value, so the map is one colour")
    print("largest %d bins:" % options.top)
    print("    rank   x0 um   y0 um   x1 um   y1 um  value")
    order = np.argsort(np.nan_to_num(grid, nan=-np.inf), axis=None, kind="stable")[::-1][:min(options.top, filled)]
    for rank, flat in enumerate(order, 1):
        row, column = divmod(int(flat), columns)
        x0, y0 = box[0] + column * bin_size, box[1] + row * bin_size
        print("  %6d  %6.2f  %6.2f  %6.2f  %6.2f  %.4g %s"
              % (rank, x0, y0, min(x0 + bin_size, box[2]), min(y0 + bin_size, box[3]), grid[row, column], unit))
    print("picture: %s (%d x %d px), %.1f s" % (options.png, size[0], size[1], time.time() - start))


def main():
    parser = argparse.ArgumentParser(description="PNG maps of global route demand and of point values such as IR drop")
    commands = parser.add_subparsers(dest="command", required=True)

    guides = commands.add_parser("guides", help="routing demand from a global route guide file")
    guides.add_argument("guide", help="route.guide written by OpenROAD")
    guides.add_argument("def_or_die", metavar="DEF_OR_DIE",
                        help="DEF with DIEAREA, a die size such as 276.588x184.410 (um), or - with --die")
    guides.add_argument("png")
    guides.add_argument("--die", nargs=2, type=float, metavar=("W", "H"), help="die size in um")
    guides.add_argument("--dbu", type=int, default=1000, help="guide units per um without a DEF (1000)")
    guides.add_argument("--gcell", type=float, default=0.57, help="gcell size in um (0.57)")
    guides.add_argument("--bin", type=float, default=2.28, help="map bin in um, rounded to whole gcells (2.28)")
    guides.add_argument("--layers", help="comma separated layers (routing layers of the log, else M2-M7)")
    guides.add_argument("--grt-log", help="global route log with GRT-0088 track pitch lines")
    guides.add_argument("--metric", choices=("worst", "total"), default="worst",
                        help="worst layer ratio per bin, or summed demand over summed tracks")
    guides.add_argument("--max", type=float, default=1.0, help="top of the colour scale (1.0)")
    guides.add_argument("--top", type=int, default=10, help="worst bins to list (10)")

    points = commands.add_parser("points", help="map of point values from a CSV file, such as IR drop")
    points.add_argument("csv")
    points.add_argument("png")
    points.add_argument("--x", required=True, help="column of x")
    points.add_argument("--y", required=True, help="column of y")
    points.add_argument("--value", required=True, help="column of the value")
    points.add_argument("--die", nargs=2, type=float, metavar=("W", "H"), help="die size in um")
    points.add_argument("--def", dest="def_file", help="DEF to take the die from")
    points.add_argument("--dbu", type=float, default=1.0, help="coordinate units per um (1, coordinates in um)")
    points.add_argument("--bin", type=float, default=2.28, help="bin size in um (2.28)")
    points.add_argument("--unit", default="", help="unit written beside the colour bar")
    points.add_argument("--scale", type=float, help="factor applied to the values, for example 1000 for V to mV")
    points.add_argument("--drop-from", type=float, metavar="VOLTS",
                        help="draw VOLTS minus the value in mV (supply net)")
    points.add_argument("--ground", action="store_true", help="draw the value in mV (ground net)")
    points.add_argument("--range", nargs=2, type=float, metavar=("LOW", "HIGH"), help="fixed colour scale")
    points.add_argument("--title", help="title line in the picture")
    points.add_argument("--top", type=int, default=10, help="largest bins to list (10)")

    options = parser.parse_args()
    if options.bin <= 0 or getattr(options, "gcell", 1.0) <= 0 or options.dbu <= 0:
        parser.error("--bin, --gcell and --dbu must be positive")
    if getattr(options, "max", 1.0) <= 0:
        parser.error("--max must be positive")
    if getattr(options, "range", None) and options.range[1] <= options.range[0]:
        parser.error("--range needs LOW below HIGH")
    try:
        if options.command == "guides":
            guides_command(options)
        else:
            points_command(options)
    except InputError as error:
        sys.exit("heatmap: error: %s" % error)


if __name__ == "__main__":
    main()
