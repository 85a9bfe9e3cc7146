#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LOGIC = re.compile(r"^(\s*-\s+\S+\s+)((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(L|R)(\s)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--every", type=int, default=3, help="every how many LVT and RVT cells one becomes SLVT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    counter = {"seen": 0, "swapped": 0}

    def swap(match):
        counter["seen"] += 1
        if counter["seen"] % args.every:
            return match.group(0)
        counter["swapped"] += 1
        return f"{match.group(1)}{match.group(2)}SL{match.group(4)}"

    patched = LOGIC.sub(swap, text)
    if counter["swapped"] == 0:
        print(f"slvt swap: no LVT or RVT cell in {args.def_path}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(patched)
    print(f"slvt swap: {counter['swapped']} of {counter['seen']} LVT and RVT cells made SLVT, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
