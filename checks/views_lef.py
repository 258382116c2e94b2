"""LEF abstract of the block against its database; run with openroad -python."""

import argparse
import sys

import odb

FORBIDDEN = ("M8", "M9", "V7", "V8")
ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

failures = []


def fail(message):
    failures.append(message)
    print(f"views_lef: FAIL {message}")


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            for word in line.split():
                yield number, word


class Parser:
    """The subset of LEF that write_abstract_lef writes; anything else stops the check."""

    def __init__(self, path):
        self.words = list(tokens(path))
        self.index = 0

    def peek(self):
        return self.words[self.index][1] if self.index < len(self.words) else None

    def take(self, expected=None):
        if self.index >= len(self.words):
            raise LefError("unexpected end of file")
        number, word = self.words[self.index]
        if expected is not None and word != expected:
            raise LefError(f"line {number}: '{expected}' expected, '{word}' found")
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][0]

    def library(self):
        lef = {"macros": {}, "units": None}
        while self.peek() is not None:
            word = self.take()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            elif word == "UNITS":
                while self.peek() != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        lef["units"] = int(words[2])
                self.take("END")
                self.take("UNITS")
            elif word == "MACRO":
                name = self.take()
                lef["macros"][name] = self.macro(name)
            elif word == "END" and self.peek() == "LIBRARY":
                self.take()
            else:
                raise LefError(f"line {self.line()}: unparsed statement '{word}'")
        return lef

    def macro(self, name):
        macro = {"class": None, "origin": None, "size": None, "foreign": None, "pins": {}, "obstructions": []}
        while True:
            word = self.take()
            if word == "END":
                self.take(name)
                return macro
            if word == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif word == "FOREIGN":
                macro["foreign"] = self.statement()
            elif word == "ORIGIN":
                macro["origin"] = tuple(float(value) for value in self.statement())
            elif word == "SIZE":
                width, by, height = self.statement()
                if by != "BY":
                    raise LefError(f"line {self.line()}: SIZE without BY")
                macro["size"] = (float(width), float(height))
            elif word in ("SYMMETRY", "SITE"):
                self.statement()
            elif word == "PIN":
                pin_name = self.take()
                if pin_name in macro["pins"]:
                    raise LefError(f"line {self.line()}: pin {pin_name} given twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif word == "OBS":
                macro["obstructions"].extend(self.shapes())
            else:
                raise LefError(f"line {self.line()}: unparsed statement '{word}' in MACRO {name}")

    def pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        while True:
            word = self.take()
            if word == "END":
                self.take(name)
                return pin
            if word == "DIRECTION":
                pin["direction"] = self.statement()[0]
            elif word == "USE":
                pin["use"] = self.statement()[0]
            elif word == "SHAPE":
                self.statement()
            elif word == "PORT":
                pin["shapes"].extend(self.shapes())
            else:
                raise LefError(f"line {self.line()}: unparsed statement '{word}' in PIN {name}")

    def shapes(self):
        found = []
        layer = None
        while True:
            word = self.take()
            if word == "END":
                return found
            if word == "LAYER":
                layer = self.statement()[0]
            elif word == "RECT":
                values = self.statement()
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise LefError(f"line {self.line()}: RECT without a layer or with {len(values)} values")
                x0, y0, x1, y1 = (float(value) for value in values)
                found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise LefError(f"line {self.line()}: '{word}' shapes are not compared by this check")


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(shape, dbu):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({um(x0, dbu)} {um(y0, dbu)} {um(x1, dbu)} {um(y1, dbu)})"


def covered(rects, x0, y0, x1, y1):
    """Whether the union of rects covers the rectangle, by elementary cells between their edges."""
    xs = sorted({x0, x1} | {x for r in rects for x in (r[0], r[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for r in rects for y in (r[1], r[3]) if y0 < y < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(r[0] <= left and r[2] >= right and r[1] <= bottom and r[3] >= top for r in rects):
                return False
    return True


def database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    terminals = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.isVia():
                    fail(f"pin {bterm.getName()}: a via in the database, which this check does not compare")
                    continue
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        terminals[bterm.getName()] = {"io": bterm.getIoType(), "signal": bterm.getSigType(), "shapes": shapes}
    return block, tech, terminals


def write_broken(source, target, band):
    """Copy with clk_core's box moved 0.192 um east, the band's M7 rectangle left out and an M8
    rectangle added to the obstructions."""
    with open(source) as lef:
        lines = lef.read().split("\n")
    out = []
    pin = None
    layer = None
    moved = removed = added = 0
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] == ["OBS"]:
            out.append(line)
            out.append("    LAYER M8 ;")
            out.append("     RECT  120.000 80.000 140.000 100.000 ;")
            added += 1
            layer = None
            continue
        if words[:1] == ["RECT"] and pin == "clk_core" and not moved:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            line = f"        RECT  {x0 + 0.192:.3f} {y0:.3f} {x1 + 0.192:.3f} {y1:.3f} ;"
            moved += 1
        elif words[:1] == ["RECT"] and layer == "M7" and pin is None:
            x0, x1 = float(words[1]), float(words[3])
            if x0 <= band[0] and x1 >= band[1]:
                removed += 1
                continue
        if words[:2] == ["END", pin]:
            pin = None
        out.append(line)
    with open(target, "w") as lef:
        lef.write("\n".join(out))
    if not (moved and removed and added):
        print(f"views_lef: FAIL the broken copy could not be made (moved {moved}, removed {removed}, added {added})")
        sys.exit(1)
    print(f"views_lef: wrote {target} with clk_core moved, the band's M7 obstruction removed and an M8 obstruction")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--write-broken", metavar="LEF")
    parser.add_argument("lef")
    args = parser.parse_args()

    block, tech, terminals = database(args.db)
    dbu = tech.getDbUnitsPerMicron()
    die = block.getDieArea()
    band = (die.xMin() + die.dx() // 3, die.xMin() + 2 * die.dx() // 3)

    if args.write_broken:
        write_broken(args.lef, args.write_broken, (band[0] / dbu, band[1] / dbu))
        return 0

    try:
        lef = Parser(args.lef).library()
    except (LefError, ValueError, OSError) as error:
        fail(f"can't read {args.lef}: {error}")
        return 1
    if list(lef["macros"]) != [block.getName()]:
        fail(f"macros {' '.join(lef['macros']) or 'none'}, not exactly {block.getName()}")
        return 1
    macro = lef["macros"][block.getName()]
    units = lef["units"] or dbu
    if units % dbu and dbu % units:
        fail(f"LEF units of {units} per um against {dbu} in the database")

    def to_dbu(shape):
        layer, *values = shape
        return (layer, *(round(value * dbu) for value in values))

    # Outline
    size = macro["size"]
    die_size = (die.dx() / dbu, die.dy() / dbu)
    origin = macro["origin"] or (0.0, 0.0)
    print(f"views_lef: macro {block.getName()}, CLASS {macro['class']}, SIZE {size[0]:.3f} x {size[1]:.3f} um, "
          f"ORIGIN {'absent' if macro['origin'] is None else ' '.join(f'{v:.3f}' for v in origin)}; "
          f"die {die_size[0]:.3f} x {die_size[1]:.3f} um at ({um(die.xMin(), dbu)}, {um(die.yMin(), dbu)})")
    if macro["class"] != "BLOCK":
        fail(f"CLASS {macro['class']}, not BLOCK")
    if size is None or (round(size[0] * dbu), round(size[1] * dbu)) != (die.dx(), die.dy()):
        fail(f"SIZE {size} against the die of {die_size[0]:.3f} x {die_size[1]:.3f} um")
    # The abstract's coordinates start at the die's lower-left corner, which is its origin.
    if origin != (0.0, 0.0):
        fail(f"ORIGIN {origin[0]:.3f} {origin[1]:.3f}, not 0 0")
    if macro["foreign"] and macro["foreign"][0] != block.getName():
        fail(f"FOREIGN {macro['foreign'][0]}, not {block.getName()}")
    shift = (die.xMin(), die.yMin())

    def placed(shape):
        layer, x0, y0, x1, y1 = to_dbu(shape)
        return (layer, x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1])

    # Layers
    known = {layer.getName() for layer in tech.getLayers()}
    for what, shapes in [(f"pin {name}", pin["shapes"]) for name, pin in macro["pins"].items()] + \
            [("obstruction", macro["obstructions"])]:
        layers = sorted({shape[0] for shape in shapes})
        for layer in layers:
            count = sum(1 for shape in shapes if shape[0] == layer)
            if layer in FORBIDDEN:
                fail(f"{what} on {layer} ({count} rectangles), which the block leaves to the chip")
            elif layer not in known:
                fail(f"{what} on {layer}, which the database's technology does not have")

    # Pins against the block terminals
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    uses = {"SIGNAL": "SIGNAL", "CLOCK": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND"}
    for name in sorted(set(terminals) - set(macro["pins"])):
        fail(f"terminal {name} has no pin in the abstract")
    for name in sorted(set(macro["pins"]) - set(terminals)):
        fail(f"pin {name} of the abstract is no terminal of the database")
    matched = 0
    for name in sorted(set(terminals) & set(macro["pins"])):
        terminal = terminals[name]
        pin = macro["pins"][name]
        if pin["direction"] != directions.get(terminal["io"]):
            fail(f"pin {name}: DIRECTION {pin['direction']} against {terminal['io']}")
        if uses.get(pin["use"] or "SIGNAL") != uses.get(terminal["signal"]):
            fail(f"pin {name}: USE {pin['use']} against {terminal['signal']}")
        lef_shapes = sorted(placed(shape) for shape in pin["shapes"])
        db_shapes = sorted(terminal["shapes"])
        if not db_shapes:
            fail(f"pin {name}: no shape in the database")
        if lef_shapes == db_shapes:
            matched += len(lef_shapes)
            continue
        extra = [shape for shape in lef_shapes if shape not in db_shapes]
        missing = [shape for shape in db_shapes if shape not in lef_shapes]
        if len(extra) == 1 and len(missing) == 1:
            fail(f"pin {name}: {box_text(missing[0], dbu)} moved to {box_text(extra[0], dbu)}")
        else:
            fail(f"pin {name}: {len(lef_shapes)} shapes in the abstract, {len(db_shapes)} in the database, "
                 f"{len(extra)} only in the abstract (first {box_text(extra[0], dbu) if extra else '-'}), "
                 f"{len(missing)} only in the database (first {box_text(missing[0], dbu) if missing else '-'})")
    total = sum(len(terminal["shapes"]) for terminal in terminals.values())
    print(f"views_lef: {len(macro['pins'])} pins in the abstract, {len(terminals)} terminals in the database, "
          f"{matched} of {total} shapes with the same layer and box")

    # Supply pins: M7 only, at the north or south edge, outside the band
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if supplies != ["VDD", "VSS"]:
        fail(f"supply pins {' '.join(supplies) or 'none'}, not VDD and VSS")
    for name in supplies:
        shapes = [placed(shape) for shape in macro["pins"][name]["shapes"]]
        wrong = []
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            at_edge = y0 == die.yMin() or y1 == die.yMax()
            outside = x1 <= band[0] or x0 >= band[1]
            if layer != "M7" or not at_edge or not outside:
                wrong.append(shape)
        north = sum(1 for shape in shapes if shape[4] == die.yMax())
        south = sum(1 for shape in shapes if shape[2] == die.yMin())
        print(f"views_lef: {name}: {len(shapes)} shapes, {north} at the north edge, {south} at the south edge")
        if wrong:
            fail(f"{name}: {len(wrong)} shapes not on M7 at the north or south edge outside the band "
                 f"(first {box_text(wrong[0], dbu)})")

    # Obstructions: each layer of the stack, the band on M7
    obstructions = [placed(shape) for shape in macro["obstructions"]]
    for layer in ROUTING:
        if not any(shape[0] == layer for shape in obstructions):
            fail(f"no obstruction on {layer}")
    band_text = f"x {um(band[0], dbu)} to {um(band[1], dbu)} um"
    on_m7 = [shape[1:] for shape in obstructions if shape[0] == "M7"]
    if covered(on_m7, band[0], die.yMin(), band[1], die.yMax()):
        print(f"views_lef: the band {band_text} is covered by the M7 obstruction ({len(on_m7)} rectangles on M7)")
    else:
        fail(f"the band {band_text} is not covered by an M7 obstruction ({len(on_m7)} rectangles on M7)")
    layers = sorted({shape[0] for shape in obstructions})
    print(f"views_lef: obstructions on {' '.join(layers)}, {len(obstructions)} rectangles")

    if failures:
        print(f"views_lef: FAIL {len(failures)} failures")
        return 1
    print(f"views_lef: PASS ({len(macro['pins'])} pins, {total} pin shapes, supply on M7 at the north and south "
          f"edges outside the band, band obstructed on M7, nothing on {', '.join(FORBIDDEN)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
