#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time

import klayout.db as db

ROUTING = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def layer_names(path):
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", open(path).read()):
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))
    return names


def layer_name(names, layer):
    return names.get(layer, (f"{layer[0]}/{layer[1]}", "unnamed"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size, to list the windows that hold changes")
    parser.add_argument("--window", type=float, default=10.0)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    if before.dbu != after.dbu:
        print(f"mask_diff: the layouts' units differ ({before.dbu} and {after.dbu}) FAIL")
        return 1

    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    changed = {}
    windows = set()
    if args.die:
        columns = math.ceil(args.die[0] / args.window - 1e-9)
        rows = math.ceil(args.die[1] / args.window - 1e-9)
        pitch_x = args.die[0] / columns
        pitch_y = args.die[1] / rows
    started = time.time()
    for layer in sorted(layers):
        regions = []
        for layout in (before, after):
            index = layout.find_layer(*layer)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed[layer] = (difference.count(), difference.area() * before.dbu * before.dbu)
            if args.die:
                for polygon in difference.each():
                    box = polygon.bbox().to_dtype(before.dbu)
                    for column in range(int(box.left // pitch_x), int(box.right // pitch_x) + 1):
                        for row in range(int(box.bottom // pitch_y), int(box.top // pitch_y) + 1):
                            windows.add((min(column, columns - 1), min(row, rows - 1)))

    drawn = {}
    for layer, (count, area) in changed.items():
        name, purpose = layer_name(names, layer)
        drawn.setdefault(name, []).append(f"{purpose} {count} polygons {area:.3f} um2")
    print(f"mask_diff: {args.before} against {args.after}, {len(layers)} layers, {time.time() - started:.0f} s")
    for name in ROUTING:
        print(f"mask_diff: {name:3s} {'changed' if name in drawn else 'unchanged':9s} {'; '.join(drawn.get(name, []))}")
    others = sorted(set(drawn) - set(ROUTING))
    for name in others:
        print(f"mask_diff: {name} changed {'; '.join(drawn[name])}")
    if args.die:
        print(f"mask_diff: windows with changes: {len(windows)} of {columns * rows} "
              f"(column, row from the south-west corner): " + " ".join(f"{x},{y}" for x, y in sorted(windows)))
    print("mask_diff: changed masks: " + (" ".join(name for name in ROUTING + others if name in drawn) or "none"))
    problems = []
    if not changed:
        problems.append("the layouts are equal")
    for problem in problems:
        print(f"mask_diff: {problem}")
    print(f"mask_diff: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
