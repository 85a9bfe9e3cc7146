#!/usr/bin/env python3
"""Hold a layout to the outline, pins and supply straps of the released layout that it replaces.

A top level that placed the released layout must take the new one unchanged: the same die,
every signal pin on the same layer with the same box, and every supply pin shape (the M9
straps) in the same place.
"""
import argparse
import re
import sys
from pathlib import Path


def read_layout(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"drop-in: {path} has no units, die area or pin section")
    scale = int(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            sys.exit(f"drop-in: pin {name.group(1)} is not placed in {path}")
        if place.group(3) != "N":
            sys.exit(f"drop-in: pin {name.group(1)} has orientation {place.group(3)} in {path}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            shapes.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale,
                           (x + int(x1)) / scale, (y + int(y1)) / scale))
        if not shapes:
            sys.exit(f"drop-in: pin {name.group(1)} has no shape in {path}")
        supply = bool(re.search(r"\+\s+USE\s+(POWER|GROUND)", statement))
        pins[name.group(1)] = (supply, sorted(shapes))
    return tuple(int(value) / scale for value in die.groups()), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="routed DEF of the released layout")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the new layout")
    args = parser.parse_args()

    if not args.reference or not Path(args.reference).is_file():
        print(f"FAIL drop-in: the released layout's DEF '{args.reference}' is missing, so nothing was compared")
        return 1
    if not Path(args.def_path).is_file():
        print(f"FAIL drop-in: {args.def_path} is missing")
        return 1
    reference_die, reference = read_layout(args.reference)
    die, pins = read_layout(args.def_path)

    faults = []
    if die != reference_die:
        faults.append(f"die {die} um, released {reference_die} um")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"pin {name} is new")
    signal = supply = shapes = 0
    for name in sorted(set(reference) & set(pins)):
        if reference[name] != pins[name]:
            moved = [shape for shape in pins[name][1] if shape not in reference[name][1]]
            lost = [shape for shape in reference[name][1] if shape not in pins[name][1]]
            faults.append(f"pin {name}: {len(lost)} shapes of the released layout not kept, {len(moved)} new, "
                          f"first {(moved or lost)[0] if moved or lost else 'use differs'}")
        if pins[name][0]:
            supply += 1
        else:
            signal += 1
        shapes += len(pins[name][1])

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} drop-in: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {signal} signal pins and "
          f"{supply} supply pins ({shapes} shapes) compared with {args.reference}, {len(faults)} differences")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
