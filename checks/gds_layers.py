#!/usr/bin/env python3
"""Shapes on M8, M9, V7 and V8 in a GDS: gds_layers.py [--tech LYT] GDS, or --write-test GDS"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FORBIDDEN = ("M8", "M9", "V7", "V8")
KIT_TECH = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def read_layer_map(tech):
    """Name to (layer, datatype) from the LEF/DEF reader's layer map, which is what the flow streams with."""
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the technology file {tech}: {error}")
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None or lefdef.find("layer-map") is None:
        fail(f"{tech} has no LEF/DEF layer map")
    # A map file would replace the layer map when the flow streams.
    for element in lefdef.findall("map-file"):
        if (element.text or "").strip():
            fail(f"{tech} names the map file {element.text.strip()}, which this check does not read")
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", lefdef.find("layer-map").text or "")
    if not entries:
        fail(f"no entries in the layer map of {tech}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def write_test(path, layer_map):
    """A top cell with two placements of a cell that holds one M8 box, beside an M1 box."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gds_layers_test")
    child = layout.create_cell("gds_layers_m8")
    m1 = layout.layer(*layer_map["M1"])
    m8 = layout.layer(*layer_map["M8"])
    child.shapes(m8).insert(db.DBox(0, 0, 1, 0.2))
    top.shapes(m1).insert(db.DBox(0, 0, 3, 0.1))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(0, 1)))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(2, 1)))
    layout.write(path)
    print(f"gds_layers: wrote {path} with one M8 box in {child.name}, placed twice")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--tech", default=KIT_TECH)
    parser.add_argument("--write-test", action="store_true")
    arguments = parser.parse_args()

    layer_map = read_layer_map(arguments.tech)
    if arguments.write_test:
        write_test(arguments.gds, layer_map)
        return

    missing = [name for name in FORBIDDEN + ("M1",) if name not in layer_map]
    if missing:
        fail(f"no entry for {', '.join(missing)} in the layer map of {arguments.tech}")
    # Every datatype of a forbidden layer counts (drawing, pins and labels).
    forbidden = {layer_map[name][0]: name for name in FORBIDDEN}
    names = {}
    for name, pair in layer_map.items():
        names.setdefault(pair, name)
    print("gds_layers: map " + ", ".join(f"{name} {layer_map[name][0]}/{layer_map[name][1]}"
                                         for name in FORBIDDEN + ("M1", "M7")) + f" from {arguments.tech}")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except (RuntimeError, OSError) as error:
        fail(f"can't read {arguments.gds}: {error}")
    tops = list(layout.top_cells())
    if not tops:
        fail(f"{arguments.gds} has no top cell")
    shown = " ".join(cell.name for cell in tops[:4]) + (" ..." if len(tops) > 4 else "")
    print(f"gds_layers: {arguments.gds}, {layout.cells()} cells, {len(tops)} top cells ({shown})")

    # Shapes by layer, once in each cell they are drawn in and as placed under the top cells
    found = []
    def number(index):
        return layout.get_info(index).layer, layout.get_info(index).datatype

    for index in sorted(layout.layer_indexes(), key=number):
        info = layout.get_info(index)
        cells = [cell.name for cell in layout.each_cell() if cell.shapes(index).size()]
        if not cells:
            continue
        drawn = sum(cell.shapes(index).size() for cell in layout.each_cell())
        label = names.get((info.layer, info.datatype), "unmapped")
        if info.layer not in forbidden:
            print(f"gds_layers: {info.layer}/{info.datatype} {label}, {drawn} shapes")
            continue
        placed = 0
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                placed += 1
                shapes.next()
        shown = ", ".join(cells[:5]) + (" ..." if len(cells) > 5 else "")
        print(f"gds_layers: {info.layer}/{info.datatype} {label}, {drawn} shapes in {len(cells)} cells ({shown}), "
              f"{placed} as placed")
        found.append(f"{info.layer}/{info.datatype} {label} {placed}")

    if found:
        fail(f"placed shapes on {', '.join(found)}")
    print(f"gds_layers: PASS (no shapes on {', '.join(FORBIDDEN)}, layers "
          f"{', '.join(str(layer) for layer in sorted(forbidden))} of any datatype)")


if __name__ == "__main__":
    main()
