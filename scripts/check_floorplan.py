#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

UTILIZATION_RANGE = (55.0, 57.0)
RATIO_RANGE = (1.4, 1.6)
CHAINS = 16
CFG_CHAIN = 15
MEMORIES = {"fakeram7_128x64": "bank", "fakeram7_64x256": "store"}
MIRRORED = "FN"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HORIZONTAL = {"M2", "M4", "M6", "M8"}
PIN_LAYERS = ("M4", "M7")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
AND_GATE = re.compile(r"^AND2\w*_ASAP7")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "nets": {},
              "net_layers": {}}

    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", match.group(3))
        component = {"master": match.group(2), "status": place.group(1) if place else "UNPLACED"}
        if place and place.group(2) is not None:
            component["x"] = int(place.group(2)) / scale
            component["y"] = int(place.group(3)) / scale
            component["orient"] = place.group(4)
        design["components"][match.group(1)] = component

    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for statement in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        head, _, wiring = body.partition("+")
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["net_layers"][match.group(1)] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", wiring))
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def check_outline(check, plan, start):
    die = start["die"]
    planned = plan["die"]
    same = all(abs(a - b) < 0.001 for a, b in zip(die, planned))
    check.report("outline", same, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, planned "
                 f"{planned[2] - planned[0]:.3f} x {planned[3] - planned[1]:.3f} um")
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    check.report("outline ratio", RATIO_RANGE[0] <= ratio <= RATIO_RANGE[1] and width > height,
                 f"{ratio:.3f} east-west to north-south, allowed {RATIO_RANGE[0]} to {RATIO_RANGE[1]}")


def check_utilization(check, settings, plan, start, masters):
    allowed = UTILIZATION_RANGE
    if settings.get("FLOORPLAN_UTILIZATION"):
        goal = 100 * float(settings["FLOORPLAN_UTILIZATION"])
        allowed = (goal - 1.0, goal + 1.0)
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in start["components"].values():
        if component["master"] not in masters:
            raise ValueError(f"no LEF for {component['master']}")
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros += area(masters, component["master"])
        else:
            cells += area(masters, component["master"])
    utilization = 100 * (cells + macros) / core_area
    check.report("utilization at the start of placement",
                 allowed[0] <= utilization <= allowed[1],
                 f"{utilization:.2f}% ({cells:.1f} um2 of cells with taps and ties, {macros:.1f} um2 of macros, "
                 f"core {core_area:.1f} um2), allowed {allowed[0]:g} to {allowed[1]:g}%")


def boxes_overlap(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and
            a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def component_box(masters, component):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(check, plan, placed, masters):
    core = plan["core"]
    halo = plan["macro_halo"]
    macros = {name: c for name, c in placed["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    memories = plan.get("memories", MEMORIES)
    in_order = lambda n: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", n)]
    banks = sorted((n for n, c in macros.items() if memories.get(c["master"]) == "bank"), key=in_order)
    stores = sorted((n for n, c in macros.items() if memories.get(c["master"]) == "store"), key=in_order)
    store = plan.get("store", {"band": "west", "origin": core[:2]})
    store_origins = store.get("origins", [store["origin"]])
    check.report("macro count", len(banks) == plan["banks"] and len(stores) == len(store_origins)
                 and len(macros) == len(banks) + len(stores),
                 f"{len(banks)} banks and {len(stores)} coefficient store macros of {len(macros)} macros, "
                 f"planned {plan['banks']} and {len(store_origins)}")

    # every macro mirrored, pins east, unless the plan faces some west (N, unmirrored)
    planned = dict(zip(banks, plan.get("bank_orients", [])))
    planned.update(zip(stores, store.get("orients", [])))
    planned = {name: {"MY": MIRRORED, "R0": "N"}.get(orient, orient) for name, orient in planned.items()}
    problems = []
    boxes = {}
    for name, component in macros.items():
        if component["status"] != "FIXED" or "x" not in component:
            problems.append(f"{name} is {component['status']}")
            continue
        box = component_box(masters, component)
        boxes[name] = box
        orient = planned.get(name, MIRRORED)
        if component["orient"] != orient:
            problems.append(f"{name} is {component['orient']}, planned {orient}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} lies outside the core")
    column_banks = plan.get("column_banks", [plan["first_column_banks"], plan["banks"] - plan["first_column_banks"]])
    column_of = [column for column, count in enumerate(column_banks) for _ in range(count)]
    for index, name in enumerate(banks):
        if name not in boxes:
            continue
        band = f"column{column_of[index]}" if index < len(column_of) else "column?"
        left, right = plan["bands"].get(band, [0.0, 0.0])
        if not (left - 1e-6 <= boxes[name][0] and boxes[name][2] <= right + 1e-6):
            problems.append(f"{name} is not in its bank column {band} ({left} to {right} um)")
    for name, origin in zip(stores, store_origins):
        if name in boxes and (abs(boxes[name][0] - origin[0]) > 1e-3 or abs(boxes[name][1] - origin[1]) > 1e-3):
            problems.append(f"{name} is at {boxes[name][0]:.3f}, {boxes[name][1]:.3f} um, "
                            f"planned {origin[0]:.3f}, {origin[1]:.3f} um in the {store['band']} band")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if boxes_overlap(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    check.report("macro places and orientation", not problems, "; ".join(problems[:6]) or
                 f"{len(boxes)} macros fixed in the core, oriented as planned, banks in their columns, "
                 f"store at its place in the {store['band']} band")

    intruders = []
    for name, component in placed["components"].items():
        if name in macros or "x" not in component:
            continue
        box = component_box(masters, component)
        for macro, macro_box in boxes.items():
            keep_out = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if boxes_overlap(box, keep_out):
                intruders.append(f"{name} in the halo of {macro}")
    check.report("macro halos", not intruders, "; ".join(intruders[:6]) or
                 f"no cell within {halo} um of a macro")


def port_names(plan_ports, pins):
    names = []
    for base in plan_ports:
        bits = [name for name in pins if re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
        names.extend(bits if bits else [base] if base in pins else [])
    return names


def check_pins(check, plan, placed):
    die = placed["die"]
    pins = placed["pins"]
    planned = set()
    problems = []
    for group, entry in plan["pins"].items():
        names = port_names(entry["ports"], pins)
        if not names:
            problems.append(f"group {group} matches no port")
        low, high = entry["range"]
        layers = plan["pin_layers"][entry["edge"]]
        for name in names:
            planned.add(name)
            pin = pins[name]
            if pin["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            on_edge = {"left": abs(pin["x"] - die[0]) < 0.2, "right": abs(pin["x"] - die[2]) < 0.2,
                       "bottom": abs(pin["y"] - die[1]) < 0.2, "top": abs(pin["y"] - die[3]) < 0.2}[entry["edge"]]
            along = pin["y"] if entry["edge"] in ("left", "right") else pin["x"]
            if not on_edge:
                problems.append(f"{name} is not on the {entry['edge']} edge")
            elif not low - 0.1 <= along <= high + 0.1:
                problems.append(f"{name} at {along:.3f} um is outside {low} to {high} um of the {entry['edge']} edge")
            if pin["layer"] not in layers:
                problems.append(f"{name} is on {pin['layer']}, planned {' or '.join(layers)}")
    unplanned = sorted(set(pins) - planned)
    if unplanned:
        problems.append(f"ports without a planned edge: {' '.join(unplanned[:6])}")
    check.report("pins by edge and layer", not problems, "; ".join(problems[:6]) or
                 f"{len(planned)} ports on their planned edges and layers")


def read_pin_order(path):
    order = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order.append((edge, name))
    return order


def along_edge(pin, die):
    for edge, (coordinate, side) in {"left": ("x", die[0]), "right": ("x", die[2]),
                                     "bottom": ("y", die[1]), "top": ("y", die[3])}.items():
        if abs(pin[coordinate] - side) < 0.2:
            return edge, pin["y"] if coordinate == "x" else pin["x"]
    return None, None


def check_pin_order(check, order, placed, source):
    die = placed["die"]
    problems = []
    edges = {}
    for name, pin in placed["pins"].items():
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        edge, position = along_edge(pin, die)
        edges.setdefault(edge, []).append((position, name))
    listed = {name for _, name in order}
    unlisted = sorted(set(placed["pins"]) - listed)
    if unlisted:
        problems.append(f"ports missing from the order: {' '.join(unlisted[:6])}")
    for edge in ("left", "right", "bottom", "top"):
        places = sorted(edges.get(edge, []))
        for (first, first_name), (second, second_name) in zip(places, places[1:]):
            if abs(second - first) < 0.001:
                problems.append(f"{first_name} and {second_name} share {first:.3f} um on the {edge} edge")
        wanted = [name for side, name in order if side == edge]
        found = [name for _, name in places]
        if found != wanted:
            index = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            problems.append(f"the {edge} edge holds {len(found)} pins, the order {len(wanted)}, first differing "
                            f"at place {index + 1}: {' '.join(found[index:index + 2]) or 'none'} "
                            f"where the order has {' '.join(wanted[index:index + 2]) or 'none'}")
    unplaced_edge = edges.get(None, [])
    if unplaced_edge:
        problems.append(f"pins on no edge: {' '.join(name for _, name in unplaced_edge[:6])}")
    check.report("pin order along the edges", not problems, "; ".join(problems[:6]) or
                 f"{len(order)} pins in the order of {source} along every edge")


def check_pin_slots(check, plan, placed):
    slots = plan.get("pin_slots")
    if not slots:
        check.report("pins in their slots", False, "a pin order is set, but the floorplan has no pin slots")
        return
    die = placed["die"]
    problems = []
    for name, slot in slots.items():
        pin = placed["pins"].get(name)
        if pin is None or pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        edge, position = along_edge(pin, die)
        low, high = slot["range"]
        if edge != slot["edge"] or not low - 1e-6 <= position <= high + 1e-6:
            problems.append(f"{name} at {position:.3f} um of the {edge} edge, slot {slot['edge']} {low} to {high} um")
    check.report("pins in their slots", not problems, "; ".join(problems[:6]) or
                 f"{len(slots)} pins each in its own slot")


def check_layers(check, settings, placed):
    problems = []
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2") or settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                        f"planned M1 or M2 to M7")
    for variable, horizontal in (("IO_PLACER_H", True), ("IO_PLACER_V", False)):
        for layer in settings.get(variable, "").split():
            if layer not in LAYER_ORDER:
                problems.append(f"{variable} names {layer}")
                continue
            if not LAYER_ORDER.index(PIN_LAYERS[0]) <= LAYER_ORDER.index(layer) <= LAYER_ORDER.index(PIN_LAYERS[1]):
                problems.append(f"{variable} names {layer}, outside M4 to M7")
            if (layer in HORIZONTAL) != horizontal:
                problems.append(f"{variable} names {layer}, which runs the other way")
    high = [name for name, layers in placed["net_layers"].items() if layers & {"M8", "M9", "Pad"}]
    high += [name for name, pin in placed["pins"].items() if pin["layer"] in ("M8", "M9", "Pad")]
    if high:
        problems.append(f"signals above M7: {' '.join(high[:6])}")
    check.report("routing layers", not problems, "; ".join(problems[:6]) or
                 f"routing settings {settings.get('MIN_ROUTING_LAYER')} to M7, no signal above M7, "
                 "pins on M4 to M7 across their edges")


def check_chains(check, settings, placed, masters):
    components = placed["components"]
    nets = placed["nets"]
    patterns = settings.get("SYNCHRONIZER_PATTERNS", "").split()
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    def is_output(owner, pin):
        if owner == "PIN":
            return False
        master = masters[components[owner]["master"]]
        return master["pins"].get(pin) == "OUTPUT"

    def port_behind(net, depth=0):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                return pin
            if is_output(owner, pin) and PASS_THROUGH.match(components[owner]["master"]) and depth < 16:
                return port_behind(pin_net.get((owner, "A")), depth + 1)
        return None

    # an AND2 that scan_mode enables on its other input passes the chain on to scan_out
    def scan_mode_gate(owner, pin):
        if not AND_GATE.match(components[owner]["master"]) or pin not in ("A", "B"):
            return False
        return port_behind(pin_net.get((owner, "B" if pin == "A" else "A"))) == "scan_mode"

    def successors(net, seen=None):
        seen = seen or set()
        found_si, found_ports = [], []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                found_ports.append(pin)
                continue
            master = components[owner]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found_si.append(owner)
            elif (PASS_THROUGH.match(master) or scan_mode_gate(owner, pin)) and not is_output(owner, pin):
                for out_pin, direction in masters[master]["pins"].items():
                    out_net = pin_net.get((owner, out_pin))
                    if direction == "OUTPUT" and out_net and out_net not in seen:
                        seen.add(out_net)
                        more_si, more_ports = successors(out_net, seen)
                        found_si += more_si
                        found_ports += more_ports
        return found_si, found_ports

    clock_of_net = {}

    def clock_root(net, depth=0):
        if net in clock_of_net:
            return clock_of_net[net]
        root = None
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                root = pin
                break
            if is_output(owner, pin):
                master = components[owner]["master"]
                source = "CLK" if master.startswith("ICG") else "A" if PASS_THROUGH.match(master) else None
                if source and (owner, source) in pin_net and depth < 64:
                    root = clock_root(pin_net[(owner, source)], depth + 1)
                break
        clock_of_net[net] = root
        return root

    def plain(name):
        return name.replace("\\", "")

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    problems = []
    chained = {}
    lengths = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in placed["pins"]:
            problems.append(f"no port {start}")
            continue
        net = placed["pins"][start]["net"]
        members = []
        clocks = set()
        while True:
            found_si, found_ports = successors(net)
            if len(found_si) > 1:
                problems.append(f"chain {chain} forks after {members[-1] if members else start}")
                break
            if not found_si:
                if f"scan_out[{chain}]" not in found_ports:
                    problems.append(f"chain {chain} ends after {len(members)} flops without reaching scan_out[{chain}]")
                break
            flop = found_si[0]
            if flop in chained:
                problems.append(f"{flop} is in chains {chained[flop]} and {chain}")
                break
            chained[flop] = chain
            members.append(flop)
            clocks.add(clock_root(pin_net.get((flop, "CLK"))))
            if any(fnmatch.fnmatchcase(plain(flop), pattern) for pattern in patterns):
                problems.append(f"synchronizer flop {flop} is in chain {chain}")
            net = pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"{flop} in chain {chain} has no QN net")
                break
        lengths[chain] = len(members)
        expected = "clk_cfg" if chain == CFG_CHAIN else "clk_dsp"
        if clocks and clocks != {expected}:
            problems.append(f"chain {chain} is clocked by {' and '.join(sorted(str(c) for c in clocks))}, "
                            f"planned {expected} alone")

    missed = sorted(scan_flops - set(chained))
    if missed:
        problems.append(f"{len(missed)} scan flops in no chain, such as {missed[0]}")
    plain_flops = [name for name, c in components.items() if c["master"].startswith("DFF")
                   and not any(fnmatch.fnmatchcase(plain(name), p) for p in patterns)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan that are no synchronizer, such as {plain_flops[0]}")
    dsp_lengths = [lengths[c] for c in range(CHAINS) if c != CFG_CHAIN and c in lengths]
    if dsp_lengths and max(dsp_lengths) - min(dsp_lengths) > 1:
        problems.append(f"clk_dsp chains hold {min(dsp_lengths)} to {max(dsp_lengths)} flops")
    summary = ", ".join(f"{c}:{lengths.get(c, 0)}" for c in range(CHAINS))
    check.report("scan chains", not problems, "; ".join(problems[:6]) or
                 f"{CHAINS} chains, none mixing clocks or holding a synchronizer (lengths {summary})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-def", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed-def", required=True, help="placed DEF")
    parser.add_argument("--pin-order", help="order of the pins along the edges, instead of PIN_ORDER")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        plan = json.loads(Path(args.floorplan).read_text())
        masters = read_lefs(args.lef)
        start = read_def(args.start_def)
        placed = read_def(args.placed_def)
        if not start["components"] or not placed["components"] or not placed["pins"] or not placed["nets"]:
            raise ValueError("a DEF without components, pins or nets")
        unknown = {c["master"] for d in (start, placed) for c in d["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"no LEF for {' '.join(sorted(unknown)[:4])}")
        order_path = args.pin_order
        if not order_path and settings.get("PIN_ORDER"):
            order_path = settings["PIN_ORDER"].replace("$(FLOW_DIR)", str(Path(args.config).resolve().parent))
        order = read_pin_order(order_path) if order_path else None
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    check = Check()
    check_outline(check, plan, start)
    check_utilization(check, settings, plan, start, masters)
    check_macros(check, plan, placed, masters)
    check_pins(check, plan, placed)
    if order is not None:
        check_pin_order(check, order, placed, order_path)
    if settings.get("PIN_ORDER") or settings.get("PIN_PLACES"):
        check_pin_slots(check, plan, placed)
    check_layers(check, settings, placed)
    check_chains(check, settings, placed, masters)
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'}, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
