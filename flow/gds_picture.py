"""PNG of a streamed layout: python gds_picture.py GDS LYP PNG [WIDTH HEIGHT]"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (4, 6):
        raise SystemExit(__doc__)
    gds, properties, out = sys.argv[1:4]
    width, height = (int(sys.argv[4]), int(sys.argv[5])) if len(sys.argv) == 6 else (1200, 800)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Cell outlines and the lowest layers only darken the picture at this scale.
    hidden = ("Active", "Gate", "GCUT", "nwell", "NWELL", "FIN", "SDT", "LIG", "LISD", "V0", "M1", "V1",
              "BOUNDARY", "LVT", "SLVT", "SRAM", "pwell")
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.name or node.source
        if any(name.startswith(prefix) for prefix in hidden):
            node.visible = False
        iterator.next()

    if not view.cellview(index).layout().top_cells():
        raise SystemExit(f"gds_picture: {gds} has no top cell")
    view.save_image(out, width, height)
    print(f"gds_picture: {out} ({width} x {height})")


if __name__ == "__main__":
    main()
