#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import area, read_def, read_lefs  # noqa: E402

BANDS = ("west", "column0", "column1", "spine", "lanes", "east")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def cell_boxes(design, masters):
    cells, macros = [], []
    for component in design["components"].values():
        if "x" not in component:
            raise ValueError(f"an unplaced {component['master']}")
        width, height = masters[component["master"]]["size"]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros.append(box)
        else:
            cells.append((box, area(masters, component["master"])))
    return cells, macros


# cell area over the row area that macros leave, in a box of the core
def density(cells, macros, box):
    x0, y0, x1, y1 = box
    free = (x1 - x0) * (y1 - y0) - sum(overlap(x0, x1, m[0], m[2]) * overlap(y0, y1, m[1], m[3]) for m in macros)
    used = sum(cell_area for (cx0, cy0, cx1, cy1), cell_area in cells
               if x0 <= (cx0 + cx1) / 2 < x1 and y0 <= (cy0 + cy1) / 2 < y1)
    return used, free


def read_congestion_table(path):
    text = Path(path).read_text()
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        raise ValueError(f"{path} has no final congestion report")
    rows = {}
    for line in tables[-1].splitlines()[1:20]:
        match = re.match(r"^(M\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            rows[match.group(1)] = (float(match.group(4)), int(match.group(7)))
    if set(rows) != set(LAYERS):
        raise ValueError(f"{path}: the congestion table names {sorted(rows)}, not M1 to M7")
    return rows


def read_overflow_regions(path):
    boxes = []
    for match in re.finditer(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                             r"\(([\d.]+), ([\d.]+)\)", Path(path).read_text()):
        x = (float(match.group(4)) + float(match.group(6))) / 2
        y = (float(match.group(5)) + float(match.group(7))) / 2
        boxes.append((x, y, int(match.group(3))))
    return boxes


def pin_pitches(design):
    die = design["die"]
    edges = {"west": [], "east": [], "north": [], "south": []}
    for pin in design["pins"].values():
        if pin["x"] is None:
            raise ValueError("an unplaced pin")
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        edges[edge].append(pin["y"] if edge in ("west", "east") else pin["x"])
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--grt-log", required=True, help="log of the global route stage")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route stage")
    args = parser.parse_args()

    try:
        plan = json.loads(Path(args.floorplan).read_text())
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
        cells, macros = cell_boxes(design, masters)
        table = read_congestion_table(args.grt_log)
        regions = read_overflow_regions(args.congestion)
        edges = pin_pitches(design)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"density report: FAIL inputs: {error}")
        return 1
    store_macros = len(plan.get("store", {}).get("origins", [None]))
    if not cells or len(macros) != plan["banks"] + store_macros:
        print(f"density report: FAIL {len(cells)} cells and {len(macros)} macros in {args.def_path}")
        return 1

    core = plan["core"]
    print(f"density report: {args.def_path}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {plan['rows']} rows, "
          f"{plan['strip_rows']} rows a lane strip")

    # bands
    print(f"{'band':10s} {'from':>8s} {'to':>8s} {'width':>7s} {'cells um2':>10s} {'free um2':>9s} {'density':>8s} {'overflow':>8s}")
    total_used = total_free = 0.0
    for band in [band for band in plan["bands"] if band in BANDS or band.startswith("column")]:
        left, right = plan["bands"][band]
        used, free = density(cells, macros, (left, core[1], right, core[3]))
        total_used += used
        total_free += free
        overflow = sum(c for x, _, c in regions if left <= x < right)
        share = f"{100 * used / free:7.1f}%" if free > 0 else "      -"
        print(f"{band:10s} {left:8.3f} {right:8.3f} {right - left:7.3f} {used:10.1f} {free:9.1f} {share} {overflow:8d}")
    print(f"{'core':10s} {core[0]:8.3f} {core[2]:8.3f} {core[2] - core[0]:7.3f} {total_used:10.1f} {total_free:9.1f} "
          f"{100 * total_used / total_free:7.1f}% {sum(c for _, _, c in regions):8d}")

    # lane strips, from the north
    left, right = plan["bands"]["lanes"]
    values = []
    for lane, (low, high) in enumerate(plan["strips"]):
        used, free = density(cells, macros, (left, low, right, high))
        values.append(100 * used / free)
    print("lane strips, density from lane 0 at the north: " + " ".join(f"{value:.0f}" for value in values) +
          f" % (mean {statistics.mean(values):.1f}, range {min(values):.1f} to {max(values):.1f})")

    # overflow by layer
    print("global route by layer, usage and edges over capacity: " +
          ", ".join(f"{layer} {table[layer][0]:.1f}% {table[layer][1]}" for layer in LAYERS))

    # pins along each edge
    for edge, places in edges.items():
        places.sort()
        steps = [b - a for a, b in zip(places, places[1:])]
        if steps:
            print(f"pins {edge:5s} {len(places):3d} from {places[0]:8.3f} to {places[-1]:8.3f} um, "
                  f"pitch least {min(steps):.3f}, median {statistics.median(steps):.3f} um")
        else:
            print(f"pins {edge:5s} {len(places):3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
