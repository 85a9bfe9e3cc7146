#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def instance_pattern(name):
    plain = name.replace("\\", "")
    escaped = re.escape("\\" + plain + " ") if re.search(r"[^\w]", plain) else re.escape(plain) + r"\s"
    return re.compile(r"^(\s*SDFH\w+\s+)" + escaped + r"\s*\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not match:
        raise ValueError(f"no pin {pin} in {body[:80]}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the flow")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=("open", "skip"), required=True,
                        help="open leaves the flop's SI unconnected, skip feeds it from two flops back")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = {}
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == str(args.chain):
            members[int(words[1])] = words[3]
    if args.position < 2 or args.position not in members:
        print(f"break chain: chain {args.chain} has no position {args.position} past the second")
        return 1

    text = Path(args.netlist).read_text()
    target = instance_pattern(members[args.position]).search(text)
    source = instance_pattern(members[args.position - 2]).search(text)
    if not target or not source:
        print(f"break chain: {members[args.position]} or {members[args.position - 2]} is not in {args.netlist}")
        return 1
    body = target.group(2)
    old = pin_net(body, "SI")
    new = "" if args.mode == "open" else pin_net(source.group(2), "QN")
    patched = body.replace(f".SI({old})", f".SI({new})")
    text = text[:target.start(2)] + patched + text[target.end(2):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    what = "left open" if args.mode == "open" else f"fed from position {args.position - 2}"
    print(f"break chain: chain {args.chain} position {args.position} ({members[args.position]}) SI {what}, "
          f"was {old}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
