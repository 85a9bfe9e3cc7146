#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

LIMIT_UM = 1.5


def read_placements(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise ValueError("no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True, help="planned sites written by slice.py")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    args = parser.parse_args()

    try:
        with open(args.sites, newline="") as table:
            sites = list(csv.DictReader(table))
        places = read_placements(args.def_path)
    except (OSError, ValueError, csv.Error) as error:
        print(f"slice report: cannot read the inputs: {error}")
        return 1
    if not sites:
        print(f"slice report: {args.sites} plans no register")
        return 1

    distances = []
    missing = []
    for site in sites:
        name = site["instance"]
        if name not in places:
            missing.append(name)
            continue
        x, y = places[name]
        distances.append((math.hypot(x - float(site["x"]), y - float(site["y"])), name, site))

    distances.sort(key=lambda entry: entry[0], reverse=True)
    over = [entry for entry in distances if entry[0] > LIMIT_UM]
    worst = distances[0][0] if distances else float("nan")
    mean = sum(entry[0] for entry in distances) / len(distances) if distances else float("nan")

    print(f"slice report: {len(sites)} registers planned, {len(distances)} placed, {len(missing)} missing")
    print(f"slice report: distance from site, worst {worst:.3f} um, mean {mean:.3f} um, limit {LIMIT_UM} um")
    for column in sorted({site["column"] for site in sites}):
        column_worst = max((d for d, _, s in distances if s["column"] == column), default=float("nan"))
        print(f"slice report: {column:15s} worst {column_worst:.3f} um")
    for distance, name, site in distances[:5]:
        print(f"slice report:   {distance:7.3f} um  lane {site['lane']} {site['column']} bit {site['bit']}  {name}")
    for name in missing[:5]:
        print(f"slice report:   missing  {name}")

    if missing or over:
        print(f"slice report: FAIL, {len(over)} registers over the limit, {len(missing)} missing")
        return 1
    print("slice report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
