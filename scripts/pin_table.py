#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.S | re.M)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    pins = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        direction = re.search(r"DIRECTION (\w+)", block).group(1).lower()
        use = re.search(r"USE (\w+)", block)
        use = use.group(1).lower() if use else "signal"
        shapes = []
        for port in block.split("+ PORT")[1:]:
            placed = PLACED.search(port)
            if not placed:
                continue
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x0, y0, x1, y1 in SHAPE.findall(port):
                shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units,
                               (x + int(x1)) / units, (y + int(y1)) / units))
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    return [value / units for value in die], pins


def side_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    if x0 <= left:
        return "west", (y0 + y1) / 2
    if x1 >= right:
        return "east", (y0 + y1) / 2
    if y0 <= bottom:
        return "south", (x0 + x1) / 2
    if y1 >= top:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def join(values):
    return ", ".join(sorted(set(values)))


def table(header, rows, out):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        out.write(f"   * - {row[0]}\n")
        for cell in row[1:]:
            out.write(f"     - {cell}\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    args = parser.parse_args()
    die, pins = read_def(args.def_path)
    out = sys.stdout

    # signal pins by bus, each bus on the edge that holds it
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        shape = pin["shapes"][0]
        side, position = side_of(shape, die)
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        buses[base].append({"index": index, "side": side, "position": position, "layer": shape[0],
                            "direction": pin["direction"]})

    rows = []
    scattered = []
    for base, bits in sorted(buses.items(), key=lambda item: (item[1][0]["side"], min(b["position"] for b in item[1]))):
        bits.sort(key=lambda bit: -1 if bit["index"] is None else bit["index"])
        sides = {bit["side"] for bit in bits}
        positions = [bit["position"] for bit in bits]
        width = len(bits)
        name = base if bits[0]["index"] is None else f"{base}[{bits[-1]['index']}:{bits[0]['index']}]"
        if len(sides) > 1:
            order = "on several edges"
        elif width == 1:
            order = ""
        elif positions == sorted(positions):
            order = "bit 0 first"
        elif positions == sorted(positions, reverse=True):
            order = "bit 0 last"
        else:
            order = "not in bit order"
        if width > 1 and order not in ("bit 0 first", "bit 0 last"):
            scattered.append((name, bits))
        span = f"{min(positions):.3f}" if width == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
        steps = {round(abs(b - a), 3) for a, b in zip(positions, positions[1:])}
        pitch = f"{steps.pop():.3f}" if len(steps) == 1 and order.startswith("bit") else ""
        rows.append([f"``{name}``", bits[0]["direction"], join(bit["side"] for bit in bits),
                     join(bit["layer"] for bit in bits), span, pitch, order])
    table(["pins", "direction", "edge", "layer", "position (um)", "pitch (um)", "order along the edge"], rows, out)

    for name, bits in scattered:
        out.write(f"``{name}`` by bit, position along its edge in um:\n\n")
        out.write(", ".join(f"{bit['index']}: {bit['position']:.3f} {bit['layer']}" for bit in bits) + "\n\n")

    # supply straps
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        centres = sorted((x0 + x1) / 2 for _, x0, _, x1, _ in pin["shapes"])
        widths = {round(x1 - x0, 3) for _, x0, _, x1, _ in pin["shapes"]}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        bottom = min(shape[2] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        rows.append([f"``{pin['name']}``", join(shape[0] for shape in pin["shapes"]), str(len(centres)),
                     join(f"{width:.3f}" for width in widths), f"{centres[0]:.3f}",
                     join(f"{pitch:.3f}" for pitch in pitches), f"{bottom:.3f} to {top:.3f}"])
    table(["net", "layer", "straps", "width (um)", "first centre x (um)", "pitch (um)", "y (um)"], rows, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
