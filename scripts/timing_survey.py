#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["u_rot", "u_sched", "u_sbuf", "u_hbd", "u_fmt", "u_cst", "u_xbar", "u_regs", "lane[*]"]
CLASSES = ["inside a unit", "memory to register", "unit to unit", "port", "clock-gate enable", "macro input"]
BIN_PS = 20
ABOVE_ZERO_PS = 100
WORST_SHOWN = 5
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
ENDPOINT_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REPEATER = re.compile(r"^(BUF|INV|HB)")
ADDER = re.compile(r"^(FA|HA)x")
# rows that end the clock part of the capture side
CAPTURE_CHECKS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "output external delay",
                  "data required time", "max_delay", "clock gating setup time")


class SurveyError(Exception):
    pass


def read_summary(folder):
    summary = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    return summary


def read_endpoints(folder):
    """Worst setup slack of each endpoint over its path groups."""
    slacks = {}
    failing = set()
    for line in (folder / "endpoints.txt").read_text().splitlines():
        match = ENDPOINT_LINE.match(line.strip())
        if not match:
            continue
        pin, slack, verdict = match.group(1), float(match.group(5)), match.group(6)
        slacks[pin] = min(slack, slacks.get(pin, slack))
        if verdict == "VIOLATED":
            failing.add(pin)
    if not slacks:
        raise SurveyError(f"{folder / 'endpoints.txt'} lists no endpoint")
    return slacks, failing


def parse_row(line):
    words = line.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    numbers = [float(word) for word in words[:count]]
    rest = words[count:]
    edge = None
    if rest and rest[0] in ("^", "v"):
        edge, rest = rest[0], rest[1:]
    row = {"text": " ".join(rest), "pin": None}
    if len(numbers) >= 2:
        row["delay"], row["time"] = numbers[-2], numbers[-1]
    elif len(numbers) == 1:
        row["delay"], row["time"] = None, numbers[0]
    if edge and len(rest) == 2 and rest[1].startswith("(") and rest[1].endswith(")"):
        row["pin"], row["cell"] = rest[0], rest[1][1:-1]
        ports = row["cell"] in ("in", "out")
        row["instance"] = None if ports else rest[0].rsplit("/", 1)[0]
    return row


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def header_value(block, key):
    match = re.search(rf"^{key}: (\S+)(.*)\n(\s+\(.*\))?", block, re.M)
    if not match:
        raise SurveyError(f"a path has no {key} line")
    description = (match.group(2).strip() or (match.group(3) or "").strip())
    return match.group(1), description


def parse_path(block):
    start, start_description = header_value(block, "Startpoint")
    end, end_description = header_value(block, "Endpoint")
    slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack_match:
        raise SurveyError(f"the path to {end} has no slack line")
    lines = block.splitlines()
    table = next(index for index, line in enumerate(lines) if line.startswith("----")) + 1
    arrival, required = [], []
    side = arrival
    for line in lines[table:]:
        if line.startswith("----"):
            break
        if not line.strip():
            continue
        row = parse_row(line)
        side.append(row)
        if row["text"] == "data arrival time":
            side = required
    path = {"start": start, "end": end, "slack": float(slack_match.group(1)),
            "failing": slack_match.group(2) == "VIOLATED",
            "start_port": "input port" in start_description,
            "end_port": "output port" in end_description,
            "end_gate": "clock gating" in end_description,
            "ideal": any(row["text"] == "clock network delay (ideal)" for row in arrival + required)}
    measure_arrival(path, arrival)
    measure_required(path, required)
    if path["ideal"]:
        path["launch"] = path["capture"] = None
    return path


def measure_arrival(path, rows):
    edge_time = rows[0]["time"] if rows[0]["text"].startswith("clock ") else 0.0
    first = None
    if path["start_port"]:
        first = next(index for index, row in enumerate(rows) if row["text"] == "input external delay")
        path["launch"] = rows[first - 1]["time"] - edge_time if first > 0 else 0.0
        path["start_cell"] = "port"
        previous = None
    else:
        first = next(index for index, row in enumerate(rows) if row["pin"] and row["instance"] == path["start"])
        path["launch"] = rows[first]["time"] - edge_time
        path["start_cell"] = rows[first]["cell"]
        previous = path["start"]
    cell_delay = wire_delay = 0.0
    depth = repeaters = adders = 0
    instances = {}
    for row in rows[first + 1:]:
        if not row["pin"]:
            continue
        instance = row["instance"]
        if instance is not None:
            instances.setdefault(instance, row["cell"])
        if row["cell"] == "in" or (instance is not None and instance == previous):
            cell_delay += row["delay"]
            if instance is not None and instance != path["start"]:
                depth += 1
                repeaters += bool(REPEATER.match(row["cell"]))
                adders += bool(ADDER.match(row["cell"]))
        else:
            wire_delay += row["delay"]
        previous = instance
        path["end_pin"] = row["pin"]
        path["end_cell"] = row["cell"]
    path["cell_delay"], path["wire_delay"] = cell_delay, wire_delay
    path["depth"], path["repeaters"], path["adders"] = depth, repeaters, adders
    flavors = defaultdict(int)
    for cell in instances.values():
        flavor = FLAVOR.search(cell)
        if flavor:
            flavors[flavor.group(1)] += 1
    path["flavors"] = flavors


def measure_required(path, rows):
    path["capture"] = None
    path["crpr"] = path["setup"] = 0.0
    if rows and rows[0]["text"].startswith("clock ") and rows[0]["text"].endswith("edge)"):
        edge_time = rows[0]["time"]
        last = rows[0]["time"]
        for row in rows[1:]:
            if row["text"] in CAPTURE_CHECKS:
                break
            last = row["time"]
        path["capture"] = last - edge_time
    for row in rows:
        if row["text"] == "clock reconvergence pessimism":
            path["crpr"] = row["delay"]
        elif row["text"] in ("library setup time", "clock gating setup time"):
            path["setup"] = -row["delay"]


def unit_of(name):
    head = name.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "[*]", head)


def register_group(name):
    """A register's name without its bit and the synthesis suffix, with every index made a star."""
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def classify(path):
    if path["start_port"] or path["end_port"]:
        return "port"
    if path["end_gate"]:
        return "clock-gate enable"
    if path["end_cell"].startswith("fake"):
        return "macro input"
    if path["start_cell"].startswith("fake"):
        return "memory to register"
    if unit_of(path["start"]) != unit_of(path["end"]):
        return "unit to unit"
    return "inside a unit"


def read_paths(folder):
    worst = {}
    for block in split_paths((folder / "paths.txt").read_text()):
        path = parse_path(block)
        if not path["failing"]:
            continue
        known = worst.get(path["end_pin"])
        if known is None or path["slack"] < known["slack"]:
            worst[path["end_pin"]] = path
    for path in worst.values():
        path["class"] = classify(path)
        path["unit"] = "output ports" if path["end_port"] else unit_of(path["end"])
    return worst


def read_swaps(folder):
    swaps = {}
    lines = (folder / "swaps.txt").read_text().splitlines()
    names = lines[0].split()
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(names):
            raise SurveyError(f"swaps.txt: cannot read the row '{line}'")
        row = dict(zip(names, words))
        swaps[row["endpoint"]] = row
    return swaps


def total(paths):
    return len(paths), min(path["slack"] for path in paths), sum(path["slack"] for path in paths)


def print_histogram(slacks):
    values = list(slacks.values())
    low = min(BIN_PS * math.floor(min(values) / BIN_PS), 0)
    print(f"(a) endpoint setup slack, {BIN_PS} ps bins, {len(values)} endpoints")
    print(f"    {'from':>6} {'to':>6} {'count':>6}")
    for start in range(int(low), ABOVE_ZERO_PS, BIN_PS):
        count = sum(start <= value < start + BIN_PS for value in values)
        print(f"    {start:>6} {start + BIN_PS:>6} {count:>6}  {'#' * min(count, 60)}")
    print(f"    {len(values) - sum(value < ABOVE_ZERO_PS for value in values)} endpoints at {ABOVE_ZERO_PS} ps or more")
    worst = sorted(slacks.items(), key=lambda item: item[1])[:WORST_SHOWN]
    print("    worst endpoints: " + ", ".join(f"{pin} {slack:.1f}" for pin, slack in worst))


def print_groups(paths):
    print("(b) failing endpoints by unit (the endpoint's) and by class")
    print(f"    {'unit':<16} {'count':>6} {'WNS':>8} {'TNS':>10}")
    by_unit = defaultdict(list)
    for path in paths:
        by_unit[path["unit"]].append(path)
    for unit in UNITS + sorted(set(by_unit) - set(UNITS)):
        if unit in by_unit:
            count, wns, tns = total(by_unit[unit])
            print(f"    {unit:<16} {count:>6} {wns:>8.1f} {tns:>10.1f}")
    lanes = defaultdict(int)
    for path in paths:
        if path["unit"] == "lane[*]":
            lanes[path["end"].split(".", 1)[0]] += 1
    if lanes:
        ranked = sorted(lanes.items(), key=lambda item: (-item[1], item[0]))
        print("    lanes: " + ", ".join(f"{lane} {count}" for lane, count in ranked))
    groups = defaultdict(int)
    for path in paths:
        groups[register_group(path["end"])] += 1
    ranked = sorted(groups.items(), key=lambda item: (-item[1], item[0]))
    print("    register groups: " + ", ".join(f"{group} {count}" for group, count in ranked))
    print(f"    {'class':<20} {'count':>6} {'WNS':>8} {'TNS':>10}")
    for name in CLASSES:
        members = [path for path in paths if path["class"] == name]
        if members:
            count, wns, tns = total(members)
            print(f"    {name:<20} {count:>6} {wns:>8.1f} {tns:>10.1f}")
        else:
            print(f"    {name:<20} {0:>6} {'':>8} {'':>10}")
    crossings = defaultdict(int)
    for path in paths:
        if path["class"] == "unit to unit":
            crossings[f"{unit_of(path['start'])} to {unit_of(path['end'])}"] += 1
    if crossings:
        print("    unit to unit: " + ", ".join(f"{pair} {count}" for pair, count in sorted(crossings.items())))


def clock_figure(value):
    return "none" if value is None else f"{value:.1f}"


def load_figure(row):
    wire, pins = float(row["wire_ff"]), float(row["pin_ff"])
    return f"load {wire + pins:.1f} fF, of which wire {wire:.1f} fF ({100.0 * wire / max(wire + pins, 1e-9):.0f}%)"


def print_worst(paths, swaps):
    worst = {}
    for path in paths:
        if path["class"] not in worst or path["slack"] < worst[path["class"]]["slack"]:
            worst[path["class"]] = path
    print("(c) worst path of each class (ps; skew is launch less capture, so a positive skew costs setup)")
    for name in CLASSES:
        if name not in worst:
            continue
        path = worst[name]
        flavors = path["flavors"]
        row = swaps.get(path["end_pin"])
        if row is None:
            raise SurveyError(f"swaps.txt has no row for {path['end_pin']}")
        if path["ideal"]:
            clocks = "ideal clocks"
        elif path["launch"] is None or path["capture"] is None:
            clocks = f"launch clock {clock_figure(path['launch'])}, capture clock {clock_figure(path['capture'])}"
        else:
            skew = path["launch"] - path["capture"]
            clocks = (f"launch clock {path['launch']:.1f}, capture clock {path['capture']:.1f}, skew {skew:.1f}, "
                      f"reconvergence credit {path['crpr']:.1f}, skew less the credit {skew - path['crpr']:.1f}")
        print(f"    {name}: {path['start']} to {path['end_pin']}, slack {path['slack']:.1f}")
        print(f"      cell {path['cell_delay']:.1f}, wire {path['wire_delay']:.1f}, {clocks}, setup {path['setup']:.1f}")
        print(f"      depth {path['depth']} cells ({path['repeaters']} buffers and inverters), "
              f"by threshold L {flavors['L']}, R {flavors['R']}, SL {flavors['SL']}; {load_figure(row)}")
    print("(d) the same paths with their own cells swapped to SLVT, then also one drive strength up (ps)")
    print(f"    {'class':<20} {'slack':>7} {'SLVT':>7} {'its end':>7} {'sized':>7} {'its end':>7} "
          f"{'cells':>5} {'to SL':>5} {'up':>4} {'kept':>4}")
    for name in CLASSES:
        if name not in worst:
            continue
        row = swaps[worst[name]["end_pin"]]
        print(f"    {name:<20} {row['slack']:>7} {row['slvt']:>7} {row['slvt_end']:>7} {row['sized']:>7} "
              f"{row['sized_end']:>7} {row['cells']:>5} {row['to_sl']:>5} {row['upsized']:>4} {row['kept']:>4}")


def print_estimate(paths, swaps, summary):
    rows = [swaps[path["end_pin"]] for path in paths]
    for label, column in (("SLVT", "slvt_end"), ("SLVT and one size up", "sized_end")):
        closed = sum(float(row[column]) >= 0 for row in rows)
        print(f"    {label}, each path alone: {closed} of {len(rows)} failing endpoints then meet setup")
    cells, slvt_cells = int(summary["cells"]), int(summary["slvt_cells"])
    print(f"    the failing paths hold {summary['path_cells']} cells; {summary['joint_slvt_cells']} of them are not SLVT "
          f"(share {100.0 * slvt_cells / cells:.1f}% now, "
          f"{100.0 * (slvt_cells + int(summary['joint_slvt_cells'])) / cells:.1f}% with them)")
    for label, key in (("SLVT", "slvt"), ("SLVT and one size up", "sized")):
        print(f"    {label}, every failing path at once ({summary[f'joint_{key}_cells']} cells changed): "
              f"WNS {summary[f'joint_{key}_setup_wns_ps']}, TNS {summary[f'joint_{key}_setup_tns_ps']}, "
              f"{summary[f'joint_{key}_setup_failing']} failing, hold WNS {summary[f'joint_{key}_hold_wns_ps']}")


def print_shares(paths, swaps):
    wire_load = sum(float(swaps[path["end_pin"]]["wire_ff"]) for path in paths)
    pin_load = sum(float(swaps[path["end_pin"]]["pin_ff"]) for path in paths)
    cell = sum(path["cell_delay"] for path in paths)
    wire = sum(path["wire_delay"] for path in paths)
    depths = sorted(path["depth"] for path in paths)
    repeaters = sum(path["repeaters"] for path in paths)
    clocked = [path for path in paths if path["launch"] is not None and path["capture"] is not None]
    skews = [path["launch"] - path["capture"] for path in clocked]
    net_skews = sorted(path["launch"] - path["capture"] - path["crpr"] for path in clocked)
    print("(e) the failing paths together")
    print(f"    wire {100.0 * wire / (cell + wire):.1f}% of cell and wire delay, depth "
          f"{depths[0]} to {depths[-1]} (median {depths[len(depths) // 2]}), "
          f"{100.0 * repeaters / max(1, sum(depths)):.1f}% of the cells buffers and inverters")
    print(f"    wire {100.0 * wire_load / max(wire_load + pin_load, 1e-9):.1f}% of the load that the failing paths drive")
    print(f"    {sum(path['adders'] > 0 for path in paths)} paths through full or half adders, "
          f"{sum(path['adders'] >= 5 for path in paths)} through five or more")
    if not skews:
        print("    no failing path has a propagated clock at both ends")
    else:
        skews.sort()
        print(f"    skew {skews[0]:.1f} to {skews[-1]:.1f} ps (median {skews[len(skews) // 2]:.1f}), "
              f"{sum(skew > 0 for skew in skews)} paths with a launch later than their capture; less the reconvergence "
              f"credit {net_skews[0]:.1f} to {net_skews[-1]:.1f} ps (median {net_skews[len(net_skews) // 2]:.1f})")


def print_comparison(paths, folder):
    """Slack in another survey of the endpoints that fail in this one."""
    slacks, _ = read_endpoints(folder)
    summary = read_summary(folder)
    found = [(path, slacks[path["end_pin"]]) for path in paths if path["end_pin"] in slacks]
    print(f"(f) the {len(paths)} failing endpoints in {summary['database']} ({summary['parasitics']}, "
          f"clocks {summary['clocks']}), {len(found)} of them found there")
    if not found:
        return
    values = sorted(slack for _, slack in found)
    print(f"    slack there {values[0]:.1f} to {values[-1]:.1f} ps (median {values[len(values) // 2]:.1f}), "
          f"{sum(value < 0 for value in values)} failing")
    low = min(BIN_PS * math.floor(values[0] / BIN_PS), 0)
    high = BIN_PS * (math.floor(values[-1] / BIN_PS) + 1)
    for start in range(int(low), int(high), BIN_PS):
        count = sum(start <= value < start + BIN_PS for value in values)
        print(f"    {start:>6} {start + BIN_PS:>6} {count:>6}  {'#' * min(count, 60)}")
    changes = sorted(slack - path["slack"] for path, slack in found)
    print(f"    slack here less slack there: {-changes[-1]:.1f} to {-changes[0]:.1f} ps "
          f"(median {-changes[len(changes) // 2]:.1f})")
    by_group = defaultdict(list)
    for path, slack in found:
        by_group[register_group(path["end"])].append((path["slack"], slack))
    ranked = sorted(by_group.items(), key=lambda item: (-len(item[1]), item[0]))
    print(f"    {'register group':<44} {'count':>5} {'worst here':>10} {'worst there':>11}")
    for group, pairs in ranked:
        print(f"    {group:<44} {len(pairs):>5} {min(here for here, _ in pairs):>10.1f} "
              f"{min(there for _, there in pairs):>11.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path, help="output folder of scripts/timing_survey.tcl")
    parser.add_argument("--compare", type=Path, help="output folder of another survey, of a layout with the same names")
    args = parser.parse_args()

    try:
        summary = read_summary(args.folder)
        slacks, failing = read_endpoints(args.folder)
        worst = read_paths(args.folder)
        swaps = read_swaps(args.folder)
        if set(worst) != failing:
            raise SurveyError(f"endpoints.txt has {len(failing)} failing endpoints and paths.txt {len(worst)} paths "
                              f"to failing endpoints")
        if set(swaps) != failing:
            raise SurveyError(f"swaps.txt has {len(swaps)} rows for {len(failing)} failing endpoints")
        for key in ("setup_wns_ps", "setup_tns_ps"):
            if summary[key] != summary[f"{key}_restored"]:
                raise SurveyError(f"{key} was {summary[key]} before the swaps and {summary[key + '_restored']} after")
    except (OSError, KeyError, StopIteration, AttributeError, SurveyError) as error:
        print(f"timing_survey: cannot read {args.folder}: {error!r} FAIL")
        return 1

    paths = sorted(worst.values(), key=lambda path: path["slack"])
    print(f"{summary['database']}")
    print(f"constraints {summary['constraints']}, parasitics {summary['parasitics']}, clocks {summary['clocks']}")
    print(f"{summary['cells']} standard cells, {100.0 * int(summary['slvt_cells']) / int(summary['cells']):.1f}% SLVT")
    print(f"setup WNS {summary['setup_wns_ps']} ps, TNS {summary['setup_tns_ps']} ps, {len(failing)} failing "
          f"endpoints of {len(slacks)}; hold WNS {summary['hold_wns_ps']} ps, TNS {summary['hold_tns_ps']} ps, "
          f"{summary['hold_failing']} failing")
    print_histogram(slacks)
    if not paths:
        print("no endpoint fails setup")
        return 0
    print_groups(paths)
    print_worst(paths, swaps)
    print_estimate(paths, swaps, summary)
    print_shares(paths, swaps)
    if args.compare:
        try:
            print_comparison(paths, args.compare)
        except (OSError, KeyError, SurveyError) as error:
            print(f"timing_survey: cannot read {args.compare}: {error!r} FAIL")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
