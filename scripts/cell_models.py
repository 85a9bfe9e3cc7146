#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)(.*?)^\s*end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models (RVT)")
    parser.add_argument("--delay", default="0.01", help="clock-to-output delay of flops and latches, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(args.kit) / "empty.v"]
    primitives = {}
    modules = {}
    try:
        for source in sources:
            for match in BLOCK.finditer(source.read_text()):
                kind, name = match.group(1), match.group(2)
                (primitives if kind == "primitive" else modules).setdefault(name, match.group(0).strip())
    except OSError as error:
        print(f"cell models: cannot read {error.filename}: {error.strerror}")
        return 1
    if not primitives or not any(SEQUENTIAL.match(name) for name in modules):
        print(f"cell models: no primitives or no flops in {args.kit}")
        return 1

    # outputs change 10 ps after the clock, so that no simulator lets a zero-delay clock branch race the next flop
    delayed = 0
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for name, text in modules.items():
        if SEQUENTIAL.match(name):
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({args.delay}) (\1,", text)
            if count != 1:
                print(f"cell models: {name} has {count} output buffers, expected one")
                return 1
            delayed += 1
        for flavor in FLAVORS:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    lines.append("`endcelldefine")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives, "
          f"{delayed} flops and latches with {args.delay} ns to their output, from {args.kit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
