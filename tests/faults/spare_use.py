#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    spare = re.search(r"^\s*-\s+(spare_\d+_nand2x1_\d+)\s", text, re.M)
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    if not spare or not nets:
        print(f"spare use: no NAND2 spare or no NETS section in {args.def_path}")
        return 1

    # the spare's output joins the first functional net, as if an ECO had used it
    target = re.compile(r"^(\s*-\s+(?!spare_)(\S+))(\s+\(\s*\S+\s+\S+\s*\))", re.M)
    match = target.search(text, nets.end())
    if not match:
        print(f"spare use: no functional net in {args.def_path}")
        return 1
    patched = text[:match.end(1)] + f" ( {spare.group(1)} Y )" + text[match.end(1):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(patched)
    print(f"spare use: {spare.group(1)}/Y joined net {match.group(2)}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
