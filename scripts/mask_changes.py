#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block, flattened from the top cell."""

import argparse
import sys

import klayout.db as db

# IHP SG13G2 layer numbers, drawing purpose unless named
LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD",
    (31, 0): "NWell", (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2",
    (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
    (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
    (8, 2): "Metal1.pin", (10, 2): "Metal2.pin", (30, 2): "Metal3.pin", (50, 2): "Metal4.pin",
    (67, 2): "Metal5.pin", (126, 2): "TopMetal1.pin", (8, 25): "Metal1.text",
    (10, 25): "Metal2.text", (30, 25): "Metal3.text", (50, 25): "Metal4.text",
    (67, 25): "Metal5.text", (126, 25): "TopMetal1.text", (189, 0): "prBoundary",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="grillet")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            sys.exit(f"mask_changes: no cell {arguments.top} in {path}")
        layouts.append(layout)

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    print(f"mask_changes: {arguments.before} against {arguments.after}, top cell {arguments.top}")
    print(f"{'layer':<16} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'differs um2':>12}  verdict")
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(arguments.top)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            region = db.Region(iterator, store)
            region.merged_semantics = True
            regions.append(region)
            counts.append(region.count())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        name = LAYER_NAMES.get((layer, datatype), "")
        verdict = "changed" if not difference.is_empty() else "same"
        if verdict == "changed":
            changed.append(name or f"{layer}/{datatype}")
        print(f"{name:<16} {layer:>3}/{datatype:<3} {counts[0]:>14} {counts[1]:>13} {area:>12.3f}  {verdict}")
    print(f"mask_changes: {len(changed)} layers changed: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
