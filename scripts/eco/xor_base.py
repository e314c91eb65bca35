#!/usr/bin/env python3
# =============================================================================
# xor_base.py  Base layers of two GDS files compared by XOR
# =============================================================================

import argparse
import sys

import klayout.db as db

# Every layer of the kit's map below M1 (wells, fins, gates, diffusion, local
# interconnect, V0, implants and threshold marks). M1 and up, their vias,
# text and outlines are left out, because a metal-only change may alter them.
UPPER = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 100, 101, 235}
SHOWN = 5


def fail(message):
    print(f"XOR_BASE FAIL: {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, wanted one")
    return layout, tops[0]


def base_layers(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos() if info.layer not in UPPER}


def region(layout, top, store, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    args = parser.parse_args()

    layout_a, top_a = load(args.revision_a)
    layout_b, top_b = load(args.revision_b)
    if top_a.name != top_b.name:
        fail(f"top cells differ: {top_a.name} and {top_b.name}")
    if layout_a.dbu != layout_b.dbu:
        fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    layers = sorted(base_layers(layout_a) | base_layers(layout_b))
    if not layers:
        fail("no layer below M1 in either file")

    store = db.DeepShapeStore()
    differing = 0
    for key in layers:
        shapes_a = region(layout_a, top_a, store, key)
        shapes_b = region(layout_b, top_b, store, key)
        difference = shapes_a ^ shapes_b
        count = difference.count()
        area = difference.area() * layout_a.dbu ** 2
        print(f"XOR_BASE layer {key[0]}/{key[1]}: {shapes_a.count()} and {shapes_b.count()} shapes, "
              f"{count} differing, {area:.4f} um2")
        if count:
            differing += 1
            for polygon in list(difference.each())[:SHOWN]:
                box = polygon.bbox()
                print(f"XOR_BASE   at ({box.left * layout_a.dbu:.3f}, {box.bottom * layout_a.dbu:.3f}) "
                      f"to ({box.right * layout_a.dbu:.3f}, {box.top * layout_a.dbu:.3f}) um")

    if differing:
        fail(f"{differing} of {len(layers)} base layers differ between {args.revision_a} and {args.revision_b}")
    print(f"XOR_BASE PASS: {len(layers)} base layers equal in {args.revision_a} and {args.revision_b}")


if __name__ == "__main__":
    main()
