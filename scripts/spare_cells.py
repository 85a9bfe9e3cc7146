#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

PREFIX = "spare_"
# spares at least this share of the standard cells, fill and taps aside
SHARE = 0.01
NOT_COUNTED = ("FILLER", "TAPCELL", "DECAP", "fake")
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


def read_ports(text):
    """Direction of each of the block's pins, from the DEF's PINS section."""
    ports = {}
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", statement, re.S)
        if match:
            ports[match.group(1)] = match.group(2)
    return ports


class Netlist:
    """Drivers and loads of the DEF's nets, by the LEF directions of the cells' pins and the block's pins."""

    def __init__(self, nets, masters, pins, ports):
        self.nets = nets
        self.masters = masters
        self.pins = pins
        self.ports = ports

    def direction(self, owner, pin):
        if owner == "PIN":
            # a block input drives its net, a block output is a load on it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), self.ports.get(pin))
        return self.pins.get(self.masters.get(owner), {}).get(pin)

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, [])
                if self.direction(owner, pin) in ("OUTPUT", "INOUT")]

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, [])
                if self.direction(owner, pin) in ("INPUT", "INOUT")]


def judge_used(name, master, pins, pin_net, tie_net, netlist):
    """A spare after a metal-only change: tied (every input on the tie net, no output used) or used (every
    output drives a load alone, every input on a driven net, or on the tie net as a constant). Returns the
    problems and, for a used spare, what it is wired to."""
    inputs = [(pin, pin_net.get((name, pin))) for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [(pin, pin_net.get((name, pin))) for pin, direction in pins.items() if direction == "OUTPUT"]
    tied = [pin for pin, net in inputs if tie_net is not None and net == tie_net]
    rewired = [(pin, net) for pin, net in inputs if net is not None and net != tie_net]
    problems = []
    driving = []
    for pin, net in outputs:
        if net is None or netlist.nets.get(net) == [(name, pin)]:
            continue
        if net == tie_net:
            problems.append(f"{name}/{pin} drives the tie net")
            continue
        others = [owner for owner, other in netlist.drivers(net) if (owner, other) != (name, pin)]
        loads = netlist.loads(net)
        if others:
            problems.append(f"{name}/{pin} drives {net}, which {others[0]} also drives")
        elif not loads:
            problems.append(f"{name}/{pin} drives {net}, which has no load")
        else:
            driving.append(f"{pin} drives {net} ({len(loads)} load{'s' if len(loads) > 1 else ''})")
    if not rewired and not driving and not problems and len(tied) == len(inputs):
        return [], None
    if not driving:
        if rewired and tied:
            problems.append(f"{name} is half-rewired: {', '.join(f'{pin} on {net}' for pin, net in rewired)}, "
                            f"{', '.join(tied)} on the group's tie net, and its output drives no load")
        elif rewired:
            problems.append(f"{name} has its inputs on {', '.join(f'{pin} on {net}' for pin, net in rewired)} "
                            f"and its output drives no load")
    for pin, net in inputs:
        if net is None:
            problems.append(f"{name}/{pin} is on no net")
        elif net != tie_net and not netlist.drivers(net):
            problems.append(f"{name}/{pin} is on {net}, which nothing drives")
    if problems:
        return problems, None
    wiring = [f"{pin} on {net}" for pin, net in rewired] + [f"{pin} tied low" for pin in tied] + driving
    return [], ", ".join(wiring)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--allow-used", action="store_true",
                        help="after a metal-only change: a spare may be used, with every input on a driven net "
                             "(or tied low as a constant) and its output driving a load")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lef)
        text = Path(args.def_path).read_text()
        components = {}
        masters = {}
        for statement in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if match:
                masters[match.group(1)] = match.group(2)
            if match and match.group(1).startswith(PREFIX):
                status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
                components[match.group(1)] = (match.group(2), status.group(1) if status else "UNPLACED")
        nets = {}
        for statement in section(text, "NETS").split(";"):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if match:
                head = match.group(2).split("+")[0]
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        netlist = Netlist(nets, masters, pins, read_ports(text)) if args.allow_used else None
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
    used = []
    left = collections.Counter()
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
            if netlist is not None and name != ties[0]:
                spare_problems, wiring = judge_used(name, master, pins[master], pin_net, tie_net, netlist)
                problems += spare_problems
                if wiring:
                    used.append((name, master.split("_")[0], group, wiring))
                elif not spare_problems:
                    left[master.split("_")[0]] += 1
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
    cells = sum(1 for master in masters.values() if not master.startswith(NOT_COUNTED))
    if spares < SHARE * cells:
        problems.append(f"{spares} spare cells, fewer than {100 * SHARE:g}% of the {cells} cells")

    verdict = "FAIL" if problems else "PASS"
    detail = "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
    if netlist is not None:
        for problem in problems:
            print(f"spare_cells: {problem}")
        print("spare_cells left by type: " + ", ".join(f"{kind} {left[kind]}" for kind in sorted(GROUP))
              + f" ({sum(left.values())} of {spares})")
        for name, kind, group, wiring in used:
            print(f"spare_cells used: {name} {kind} group {group}: {wiring}")
        print(f"spare_cells read {args.def_path}: {spares} spare cells in {len(groups)} groups "
              f"({100 * spares / max(cells, 1):.2f}% of {cells} cells), {len(used)} used "
              f"and {sum(left.values())} left{', ' + detail if detail else ''} {verdict}")
        return 0 if verdict == "PASS" else 1
    print(f"spare_cells read {args.def_path}: {spares} spare cells in {len(groups)} groups "
          f"({100 * spares / max(cells, 1):.2f}% of {cells} cells){', ' + detail if detail else ''} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
