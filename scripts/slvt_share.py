#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 25.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
EXCLUDED_CLASSES = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decap", "CORE ENDCAP": "end caps"}


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS" and master not in classes:
                classes[master] = " ".join(words[1:]).rstrip(" ;").strip()
            elif master and words[:2] == ["END", master]:
                master = None
    return classes


def read_masters(def_path):
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{def_path}: COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for each master's class")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        masters = read_masters(args.def_path)
    except (OSError, ValueError) as error:
        print(f"slvt_share cannot read its inputs: {error} FAIL")
        return 1
    if not masters:
        print(f"slvt_share: {args.def_path} has no components FAIL")
        return 1

    counts = {name: 0 for name in FLAVORS.values()}
    excluded = {name: 0 for name in EXCLUDED_CLASSES.values()}
    macros = 0
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind in EXCLUDED_CLASSES:
            excluded[EXCLUDED_CLASSES[kind]] += 1
            continue
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavor:
            unknown.add(master)
            continue
        counts[FLAVORS[flavor.group(1)]] += 1
    if unknown:
        print(f"slvt_share: no LEF class or threshold flavor for {len(unknown)} masters, "
              f"such as {' '.join(sorted(unknown)[:4])} FAIL")
        return 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"slvt_share: {args.def_path} has no standard cells FAIL")
        return 1
    share = {name: 100.0 * count / cells for name, count in counts.items()}
    left_out = ", ".join(f"{count:,} {name}" for name, count in excluded.items())
    print(f"slvt_share read {args.def_path}: {len(masters):,} components; {left_out} and {macros} macros "
          f"left out; LVT {counts['LVT']:,} ({share['LVT']:.1f}%), RVT {counts['RVT']:,} ({share['RVT']:.1f}%), "
          f"SLVT {counts['SLVT']:,} ({share['SLVT']:.1f}%)")
    verdict = "PASS" if share["SLVT"] <= LIMIT_PERCENT else "FAIL"
    print(f"slvt_share {share['SLVT']:.1f}% of {cells:,} cells, taps and fill excluded "
          f"(limit {LIMIT_PERCENT:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
