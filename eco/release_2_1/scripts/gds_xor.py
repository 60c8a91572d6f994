#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files: the layers that a revision changes.

Layer names come from the kit's KLayout layer properties at run time.
"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties):
    names = {}
    if not os.path.exists(properties):
        return names
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        if "/" in source and name:
            layer, datatype = source.split("@")[0].split("/")[:2]
            try:
                names.setdefault((int(layer), int(datatype)), name.split()[0])
            except ValueError:
                pass
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    old = db.Layout()
    old.read(args.old)
    new = db.Layout()
    new.read(args.new)
    old_top = old.cell(args.top)
    new_top = new.cell(args.top)
    if old_top is None or new_top is None:
        sys.exit(f"gds xor: no cell {args.top}")

    layers = {}
    for layout, tag in ((old, "old"), (new, "new")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[tag] = index

    changed = []
    store = db.DeepShapeStore()
    store.threads = args.threads
    print(f"{'layer':>9} {'name':<14} {'old shapes':>12} {'new shapes':>12} {'xor polygons':>13} {'xor area um2':>13}")
    for key in sorted(layers):
        indexes = layers[key]
        if "old" in indexes:
            before = db.Region(old_top.begin_shapes_rec(indexes["old"]), store)
        else:
            before = db.Region()
        if "new" in indexes:
            after = db.Region(new_top.begin_shapes_rec(indexes["new"]), store)
        else:
            after = db.Region()
        difference = before ^ after
        polygons = difference.count()
        area = difference.area() * new.dbu * new.dbu
        print(f"{key[0]:>5}/{key[1]:<3} {names.get(key, '-'):<14} {before.count():>12} {after.count():>12} {polygons:>13} {area:>13.3f}")
        if polygons:
            changed.append(f"{names.get(key, '-')} ({key[0]}/{key[1]})")
    print(f"gds xor: {len(changed)} of {len(layers)} layers differ: {', '.join(changed)}")


if __name__ == "__main__":
    main()
