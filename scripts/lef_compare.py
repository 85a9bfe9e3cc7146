#!/usr/bin/env python3
"""Hold a block's abstract to the outline and pins of the released abstract that it replaces."""
import argparse
import re
import sys
from pathlib import Path

OUTLINE_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} holds no macro")
    body = macro.group(2)
    outline = {}
    for key in OUTLINE_KEYS:
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        outline[key] = found.group(1) if found else None
    if outline["SIZE"] is None:
        raise ValueError(f"{path} gives macro {macro.group(1)} no size")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        text = pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", text)
        use = re.search(r"USE (\S+) ;", text)
        shapes = []
        for port in re.finditer(r"PORT\n(.*?)END", text, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                              tuple(sorted(shapes)))
    if not pins:
        raise ValueError(f"{path} holds no pin")
    return macro.group(1), outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the released layout")
    parser.add_argument("--lef", required=True, help="abstract of the layout that replaces it")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.lef)
    except (OSError, ValueError) as error:
        print(f"lef compare: {error} FAIL")
        return 1

    problems = []
    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]}, released {reference[0]}")
    for key in OUTLINE_KEYS:
        if reference[1][key] != candidate[1][key]:
            problems.append(f"{key} {candidate[1][key]}, released {reference[1][key]}")
    for name in sorted(set(reference[2]) | set(candidate[2])):
        if name not in candidate[2]:
            problems.append(f"pin {name} is missing")
        elif name not in reference[2]:
            problems.append(f"pin {name} is new")
        elif reference[2][name][:2] != candidate[2][name][:2]:
            problems.append(f"pin {name} is {candidate[2][name][:2]}, released {reference[2][name][:2]}")
        elif reference[2][name][2] != candidate[2][name][2]:
            problems.append(f"pin {name} has shapes {candidate[2][name][2][:2]}, released {reference[2][name][2][:2]}")
    for problem in problems[:40]:
        print(f"lef compare: {problem}")
    shapes = sum(len(pin[2]) for pin in reference[2].values())
    verdict = "FAIL" if problems else "PASS"
    print(f"lef compare: {args.lef} against {args.reference}: size {candidate[1]['SIZE']}, "
          f"{len(candidate[2])} pins, {len(problems)} differences in outline and {len(reference[2])} pins "
          f"({shapes} shapes) {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
