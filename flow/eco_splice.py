#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end, {match.group(1): match.group(0) for match in STATEMENT.finditer(text, start, end)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="DEF of the whole design before routing")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="names of the nets routed in that session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Path(args.design).read_text()
    routed = Path(args.routed).read_text()
    names = Path(args.nets).read_text().split()
    start, end, design_nets = nets(design)
    _, _, routed_nets = nets(routed)

    missing = [name for name in names if name not in design_nets or name not in routed_nets]
    if missing:
        print(f"eco_splice: {len(missing)} nets are missing from one of the files, first {missing[:3]} FAIL")
        return 1
    body = design[start:end]
    for name in names:
        if "+ ROUTED" not in routed_nets[name] and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name])) > 1:
            print(f"eco_splice: net {name} has no wire after routing FAIL")
            return 1
        body = body.replace(design_nets[name], routed_nets[name], 1)
    Path(args.out).write_text(design[:start] + body + design[end:])
    print(f"eco_splice: wiring of {len(names)} nets taken from {args.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
