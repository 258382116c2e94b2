#!/usr/bin/env python3
"""Openings at the signal pins in the obstructions of a LEF abstract: views_lef_openings.py IN OUT"""

import argparse
import sys

STACK = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
# M7 carries the supply straps and the band that the hand-off asks to be written as a blockage.
OPENED = ("M1", "M2", "M3", "M4", "M5", "M6")
# Off the chip's track grid a pin can only be reached by a via to the layer above, whose wire
# leaves across the pin, and the obstruction is spaced by the wide-metal value (0.072 um on M4 to
# M6) because the technology LEF sets USEMINSPACING OBS OFF. With the pin-access check DRT found
# such access from a margin of 0.131 um on M5 and 0.152 um on M6. The margin must stay below
# 0.164 um to leave an M6 obstruction of minimum width (0.032 um) between the closest pins,
# which are 0.384 um apart.
MARGIN = 0.160


class LefError(Exception):
    pass


def statement(line):
    return line.split("#", 1)[0].replace(";", " ; ").split()


def read_abstract(lines):
    """Units, die size, signal pin shapes and the OBS section's line range and layers."""
    abstract = {"units": None, "size": None, "pins": [], "obs": None, "macro": None}
    pin = None
    use = "SIGNAL"
    layer = None
    shapes = []
    obs_layers = {}
    for number, line in enumerate(lines):
        words = statement(line)
        if not words:
            continue
        keyword = words[0]
        if abstract["obs"] is not None and abstract["obs"][1] is None:
            if keyword == "END":
                abstract["obs"][1] = number
            elif keyword == "LAYER":
                layer = words[1]
                if layer in obs_layers:
                    raise LefError(f"line {number + 1}: OBS names {layer} twice")
                obs_layers[layer] = []
            elif keyword == "RECT" and layer is not None and len(words) == 6:
                obs_layers[layer].append(tuple(words[1:5]))
            else:
                raise LefError(f"line {number + 1}: unexpected '{line.strip()}' in OBS")
            continue
        if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
            abstract["units"] = int(words[2])
        elif keyword == "MACRO":
            if abstract["macro"] is not None:
                raise LefError(f"line {number + 1}: a second MACRO {words[1]}")
            abstract["macro"] = words[1]
        elif keyword == "ORIGIN" and [float(value) for value in words[1:3]] != [0, 0]:
            raise LefError(f"line {number + 1}: ORIGIN {words[1]} {words[2]}, not 0 0")
        elif keyword == "SIZE":
            abstract["size"] = (words[1], words[3])
        elif keyword == "PIN":
            pin, use, layer, shapes = words[1], "SIGNAL", None, []
        elif pin is not None and keyword == "USE":
            use = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            if layer is None or len(words) != 6:
                raise LefError(f"line {number + 1}: pin {pin} has a RECT that is not read here")
            shapes.append((layer, *words[1:5]))
        elif pin is not None and keyword in ("POLYGON", "VIA"):
            raise LefError(f"line {number + 1}: pin {pin} has a {keyword}, which is not read here")
        elif pin is not None and words == ["END", pin]:
            if use in ("SIGNAL", "CLOCK"):
                abstract["pins"].append((pin, shapes))
            pin = None
        elif keyword == "OBS":
            abstract["obs"] = [number, None]
            layer = None
    if abstract["units"] is None or abstract["size"] is None or abstract["obs"] is None:
        raise LefError("UNITS, SIZE or OBS missing")
    if abstract["obs"][1] is None:
        raise LefError("OBS not closed")
    return abstract, obs_layers


def intervals_minus(spans, cuts):
    """Union of spans less the union of cuts, as sorted disjoint intervals."""
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for cut_low, cut_high in cuts:
        kept = []
        for low, high in merged:
            if cut_high <= low or cut_low >= high:
                kept.append([low, high])
                continue
            if low < cut_low:
                kept.append([low, cut_low])
            if cut_high < high:
                kept.append([cut_high, high])
        merged = kept
    return [tuple(span) for span in merged]


def subtract(rects, windows):
    """Rectangles that cover the union of rects less the windows, in vertical slabs merged where
    neighbouring slabs have the same spans."""
    xs = sorted({x for rect in rects + windows for x in (rect[0], rect[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = [(r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right]
        cuts = [(w[1], w[3]) for w in windows if w[0] <= left and w[2] >= right]
        slabs.append((left, right, intervals_minus(spans, cuts)))
    out = []
    open_rects = {}
    for left, right, spans in slabs + [(None, None, [])]:
        for span in list(open_rects):
            if span not in spans or open_rects[span][1] != left:
                start, end = open_rects.pop(span)
                out.append((start, span[0], end, span[1]))
        for span in spans:
            if span in open_rects:
                open_rects[span] = (open_rects[span][0], right)
            else:
                open_rects[span] = (left, right)
    return sorted(out, key=lambda r: (r[1], r[0]))


def pin_windows(pins, width, height, margin, to_dbu):
    """Per layer, each signal pin's shape grown by the margin and clipped at the die edge, on the
    pin's own layer and on the routing layers just below and above it."""
    windows = {}
    for name, shapes in pins:
        if not shapes:
            raise LefError(f"pin {name} has no shape")
        for layer, *values in shapes:
            if layer not in OPENED:
                raise LefError(f"pin {name} on {layer}, where no opening is cut")
            x0, y0, x1, y1 = (to_dbu(value) for value in values)
            x0, x1 = min(x0, x1), max(x0, x1)
            y0, y1 = min(y0, y1), max(y0, y1)
            # An opening from a pin inside the die would uncover the block's own wiring on the way out.
            if min(x0, y0, width - x1, height - y1) != 0:
                raise LefError(f"pin {name} does not touch the die edge")
            window = (max(x0 - margin, 0), max(y0 - margin, 0),
                      min(x1 + margin, width), min(y1 + margin, height))
            level = STACK.index(layer)
            for neighbour in STACK[max(level - 1, 0):level + 2]:
                windows.setdefault(neighbour, []).append(window)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, default=MARGIN, help="um around each pin")
    parser.add_argument("--whole", action="store_true",
                        help="write whole-die obstructions on the opened layers instead of openings")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    with open(args.lef_in) as lef:
        lines = lef.read().split("\n")
    try:
        abstract, obs_layers = read_abstract(lines)
        units = abstract["units"]

        def to_dbu(text):
            value = float(text) * units
            if abs(value - round(value)) > 1e-6:
                raise LefError(f"{text} um is off the {1 / units} um grid")
            return round(value)

        def um(value):
            return f"{value / units:.3f}"

        width, height = (to_dbu(value) for value in abstract["size"])
        windows = pin_windows(abstract["pins"], width, height, to_dbu(args.margin), to_dbu)
        for layer in OPENED:
            if layer not in obs_layers:
                raise LefError(f"no obstruction on {layer}")
    except (LefError, ValueError, IndexError) as error:
        print(f"views_lef_openings: FAIL {args.lef_in}: {error}")
        return 1

    # Opened layers rewritten, every other OBS line copied, M7's comment included
    start, end = abstract["obs"]
    obs = []
    layer = None
    summary = []
    written = {}
    rewritten = set(OPENED) if args.whole else {layer for layer in OPENED if windows.get(layer)}
    for line in lines[start + 1:end]:
        words = statement(line)
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obs.append(line)
            if layer not in rewritten:
                continue
            rects = [tuple(to_dbu(value) for value in rect) for rect in obs_layers[layer]]
            cuts = [] if args.whole else windows.get(layer, [])
            written[layer] = [(0, 0, width, height)] if args.whole else subtract(rects, cuts)
            for rect in written[layer]:
                obs.append(f"     RECT  {' '.join(um(value) for value in rect)} ;")
            summary.append(f"{layer} {len(cuts)} openings in {len(written[layer])} rectangles")
        elif layer not in rewritten:
            obs.append(line)
        elif line.strip() and words[:1] != ["RECT"]:
            print(f"views_lef_openings: FAIL {args.lef_in}: '{line.strip()}' in OBS of {layer} would be lost")
            return 1

    # Each opening clear of obstruction on its layer
    for layer in rewritten:
        for box in [] if args.whole else windows[layer]:
            for rect in written[layer]:
                if rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]:
                    print(f"views_lef_openings: FAIL {layer} opening {box} overlaps the obstruction {rect}")
                    return 1

    with open(args.lef_out, "w") as lef:
        lef.write("\n".join(lines[:start + 1] + obs + lines[end:]))
    mode = "whole-die obstructions" if args.whole else f"openings of {args.margin:.3f} um margin"
    print(f"views_lef_openings: wrote {args.lef_out}, {len(abstract['pins'])} signal pins, {mode}: "
          + ", ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
