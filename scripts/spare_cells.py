#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

PREFIX = "spare_"
LEAST = 500
GROUP = collections.Counter({"INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1, "BUFx2": 2})
TIE = "TIELOx1"


def read_pins(paths):
    pins = {}
    master = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master].setdefault(pin, words[1])
            elif master and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pins[master][pin] = "SUPPLY"
            elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for pin directions")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lef)
        text = Path(args.def_path).read_text()
        components = {}
        for statement in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if match and match.group(1).startswith(PREFIX):
                status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
                components[match.group(1)] = (match.group(2), status.group(1) if status else "UNPLACED")
        nets = {}
        for statement in section(text, "NETS").split(";"):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if match:
                head = match.group(2).split("+")[0]
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    except (OSError, ValueError) as error:
        print(f"spare_cells cannot read its inputs: {error} FAIL")
        return 1

    # each group: its tie cell, the listed types, every input on the tie net, no output used
    groups = collections.defaultdict(dict)
    for name, (master, status) in components.items():
        match = re.match(rf"^{PREFIX}(\d+)_", name)
        if not match:
            continue
        groups[int(match.group(1))][name] = (master, status)
    problems = []
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    spares = 0
    for group, members in sorted(groups.items()):
        types = collections.Counter(master.split("_")[0] for master, _ in members.values())
        ties = [name for name, (master, _) in members.items() if master.startswith(TIE)]
        if types - collections.Counter({TIE: 1}) != GROUP or len(ties) != 1:
            problems.append(f"group {group} holds {dict(types)}")
            continue
        tie_net = pin_net.get((ties[0], "L"))
        for name, (master, status) in members.items():
            if status not in ("PLACED", "FIXED"):
                problems.append(f"{name} is {status}")
            if master not in pins:
                problems.append(f"{name}: no LEF for {master}")
                continue
            for pin, direction in pins[master].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and (net is None or net != tie_net):
                    problems.append(f"{name}/{pin} is on {net}, not on the group's tie net")
                elif direction == "OUTPUT" and master != ties[0] and net is not None and net != tie_net:
                    problems.append(f"{name}/{pin} drives {net}")
                elif direction == "OUTPUT" and net == tie_net and name != ties[0]:
                    problems.append(f"{name}/{pin} drives the tie net")
        if tie_net is not None:
            strangers = [owner for owner, _ in nets[tie_net] if owner not in members]
            if strangers:
                problems.append(f"tie net {tie_net} of group {group} also reaches {strangers[0]}")
        spares += len(members) - 1
    if spares < LEAST:
        problems.append(f"{spares} spare cells, fewer than {LEAST}")

    verdict = "FAIL" if problems else "PASS"
    detail = "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
    print(f"spare_cells read {args.def_path}: {spares} spare cells in {len(groups)} groups"
          f"{', ' + detail if detail else ''} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
