#!/usr/bin/env python3
"""Rewires one tied spare NAND2 of a DEF as a metal-only change would, for the spare cell check.

--mode half: input A leaves the group's tie net for a net that a block input drives, B stays tied and
Y drives nothing, as if the change had stopped halfway. The check must fail on it.
--mode used: the same, and Y takes over the load of that net, so that the spare is used with B as a
constant low. The check with --allow-used must accept it.

Only the connections change; the routes are left as they were.
"""
import argparse
import re
import sys
from pathlib import Path


def statement_span(text, net, start, end):
    """Start and end of a net's statement in the NETS section, up to its first '+'."""
    match = re.compile(rf"^    - {re.escape(net)} (.*?)(\+|;)", re.M | re.S).search(text, start, end)
    if not match:
        raise ValueError(f"no net {net}")
    return match.start(), match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--mode", choices=("half", "used"), required=True)
    parser.add_argument("--net", default="rst_cfg_n", help="net of a block input that the spare's A joins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    nets = re.search(r"^NETS (\d+) ;", text, re.M)
    ends = re.search(r"^END NETS", text, re.M)
    port = re.search(rf"^\s*- {re.escape(args.net)} \+ NET \S+ \+ DIRECTION INPUT\b", text, re.M)
    if not nets or not ends or not port:
        print(f"spare rewire: no NETS section or no block input {args.net} in {args.def_path}")
        return 1

    # the first NAND2 spare that is still tied off: both inputs on its group's tie net, Y on no net
    spare = tie_net = None
    for match in re.finditer(r"^\s*-\s+(spare_(\d+)_nand2x1_\d+)\s", text, re.M):
        name, group = match.group(1), match.group(2)
        tie = re.compile(rf"^    - (\S+) [^;+]*\( spare_{group}_tie L \)[^;+]*\+", re.M)
        tie = tie.search(text, nets.end(), ends.start())
        if not tie:
            continue
        connections = tie.group(0)
        if f"( {name} A )" in connections and f"( {name} B )" in connections and f"( {name} Y )" not in text:
            spare, tie_net = name, tie.group(1)
            break
    if not spare:
        print(f"spare rewire: no tied NAND2 spare in {args.def_path}")
        return 1

    try:
        net_start, net_end = statement_span(text, args.net, nets.end(), ends.start())
        tie_start, tie_end = statement_span(text, tie_net, nets.end(), ends.start())
    except ValueError as error:
        print(f"spare rewire: {error} in {args.def_path}")
        return 1
    head = text[net_start:net_end]
    loads = [load for load in re.findall(r"\( (\S+ \S+) \)", head) if not load.startswith("PIN ")]
    if args.mode == "used" and not loads:
        print(f"spare rewire: net {args.net} has no load for the spare to take over")
        return 1

    # edits from the end of the file backwards, so that the earlier offsets hold
    edits = []
    new_head = head.replace(f"- {args.net} ", f"- {args.net} ( {spare} A ) ", 1)
    added = 0
    if args.mode == "used":
        new_head = new_head.replace(f" ( {loads[0]} )", "", 1)
        edits.append((ends.start(), ends.start(),
                      f"    - {spare}_y ( {spare} Y ) ( {loads[0]} ) + USE SIGNAL ;\n"))
        added = 1
    edits.append((net_start, net_end, new_head))
    edits.append((tie_start, tie_end, text[tie_start:tie_end].replace(f" ( {spare} A )", "", 1)))
    edits.append((nets.start(), nets.end(), f"NETS {int(nets.group(1)) + added} ;"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    what = (f"{spare}/Y takes over {loads[0].replace(' ', '/')} on net {spare}_y" if args.mode == "used"
            else f"{spare}/Y drives nothing")
    print(f"spare rewire ({args.mode}): {spare}/A left {tie_net} for {args.net}, B stays tied, {what}; "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
