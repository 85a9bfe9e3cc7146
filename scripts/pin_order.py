#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("left", "right", "bottom", "top")


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", statement, re.S)
        if not match or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not shape or not place:
            sys.exit(f"pin order: {match.group(1)} is not placed in {path}")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        box = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
        pins.append((match.group(1), box, layer))
    return die, pins


def edge_of(box, die):
    if box[0] <= die[0]:
        return "left", (box[1] + box[3]) / 2
    if box[2] >= die[2]:
        return "right", (box[1] + box[3]) / 2
    if box[1] <= die[1]:
        return "bottom", (box[0] + box[2]) / 2
    if box[3] >= die[3]:
        return "top", (box[0] + box[2]) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the layout to follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--places", help="also write each pin's layer and box, for a layout that keeps them")
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)
    edges = {edge: [] for edge in EDGES}
    for name, box, _ in pins:
        edge, position = edge_of(box, die)
        if edge is None:
            sys.exit(f"pin order: {name} is on no edge of the die")
        edges[edge].append((position, name))

    # a shared place along an edge would leave the order open
    lines = [f"# pin order along each edge, west to east and south to north, written by "
             f"scripts/pin_order.py from {args.def_path}"]
    for edge in EDGES:
        places = sorted(edges[edge])
        for (first, first_name), (second, second_name) in zip(places, places[1:]):
            if abs(second - first) < 0.001:
                sys.exit(f"pin order: {first_name} and {second_name} share {first:.3f} um on the {edge} edge")
        lines.extend(f"{edge} {name}" for _, name in places)
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.places:
        rows = [f"# pin layers and boxes in um, written by scripts/pin_order.py from {args.def_path}",
                f"die {' '.join(f'{value:g}' for value in die)}"]
        rows.extend(f"{name} {layer} {' '.join(f'{value:g}' for value in box)}" for name, box, layer in pins)
        Path(args.places).write_text("\n".join(rows) + "\n")
    print(f"pin order: {len(pins)} pins, " + ", ".join(f"{len(edges[e])} on the {e} edge" for e in EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
