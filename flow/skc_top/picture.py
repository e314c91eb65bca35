#!/usr/bin/env python3
# =============================================================================
# picture.py  PNG of the placed top from its geometry dump
# =============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Fill colour and outline flag of each kind of shape
STYLES = {
    "die":      (0x000000, True),
    "region":   (0x808080, True),
    "copy":     (0x9aa9c8, False),
    "centre":   (0x1f5fd0, False),
    "repeater": (0x00a0c0, False),
    "keyset":   (0x7040c0, False),
    "west_end": (0x1a9a3a, False),
    "strip":    (0xb03090, False),
    "cell":     (0xe08020, False),
    "pin":      (0xc00000, False),
    "VDD":      (0xd02020, False),
    "VSS":      (0x202020, False),
}


def main():
    parser = argparse.ArgumentParser(description="Draw the placed skc_top.")
    parser.add_argument("geometry")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("skc_top")
    layers = {}
    for index, kind in enumerate(STYLES):
        layers[kind] = layout.layer(index + 1, 0)

    # -------------------------------------------------------------------------
    # Shapes
    # -------------------------------------------------------------------------
    for line in open(args.geometry):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("die", "region"):
            x0, y0, x1, y1 = map(float, words[-4:])
            top.shapes(layers[kind]).insert(db.DPath(
                [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                 db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
        elif kind == "copy":
            name = words[1]
            x0, y0, x1, y1 = map(float, words[2:6])
            top.shapes(layers["copy"]).insert(db.DBox(x0, y0, x1, y1))
            label = db.DText(f"{name} {words[6]}", (x0 + x1) / 2, (y0 + y1) / 2)
            label.size = 8.0
            label.halign = db.HAlign.HAlignCenter
            top.shapes(layers["die"]).insert(label)
        elif kind == "cell":
            x0, y0, x1, y1 = map(float, words[2:6])
            group = re.sub(r"\d+$", "", words[1])
            group = "strip" if group.endswith("_strip") else group
            top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))
        elif kind == "pin":
            x, y = map(float, words[1:3])
            top.shapes(layers["pin"]).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
        elif kind == "bump":
            x, y = map(float, words[2:4])
            top.shapes(layers[words[1]]).insert(
                db.DPolygon(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0)))

    # -------------------------------------------------------------------------
    # View
    # -------------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "8")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (colour, outline) in STYLES.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(STYLES).index(kind) + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if outline else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * top.dbbox().height() / top.dbbox().width()) + 40
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
