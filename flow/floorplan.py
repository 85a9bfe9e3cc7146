#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.56
ASPECT = 1.5
CORE_MARGIN = 2.16
ROW_STEP = 8
MACRO_HALO = 1.08
HOLD_BUFFERS = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
HOLD_DENSITY = 0.6
TAP_DISTANCE = 25.0
STORE_CHANNEL_MIN = 4.32
BANK_CHANNEL_MIN = 4.32
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
BANK_MACRO = "fakeram7_128x64"
STORE_MACRO = "fakeram7_64x256"
PIN_LAYERS = {"left": ["M4", "M6"], "right": ["M4", "M6"], "top": ["M5", "M7"], "bottom": ["M5", "M7"]}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
M5_TRACK_OFFSET = 0.012
# pin placement keeps pins two tracks apart by default
PIN_TRACKS_APART = 2


def read_lef(paths, tied=()):
    sizes = {}
    inputs = {}
    site = None
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = (words[0], words[1])
                inputs[words[1]] = 0
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if name[0] == "MACRO":
                    sizes[name[1]] = size
                elif name[1].startswith("asap7sc7p5t"):
                    site = size
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in tied):
                    inputs[name[1]] += 1
                pin = None
    if site is None:
        sys.exit("floorplan: no core site in the LEF files")
    return sizes, inputs, site


def read_setting(config, name, default=None):
    for line in Path(config).read_text().splitlines():
        match = re.match(rf"^\s*(export\s+)?{name}\s*[:?]?=\s*(.*)$", line)
        if match:
            return match.group(2).split()
    if default is not None:
        return default
    sys.exit(f"floorplan: {config} does not set {name}")


def read_instances(netlist):
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = []
    current = None
    for line in Path(netlist).read_text().splitlines():
        match = header.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            current = (match.group(2).lstrip("\\"), match.group(1), [])
            instances.append(current)
        elif current is not None:
            current[2].extend(net.strip() for _, net in connection.findall(line))
            if line.strip().startswith(");"):
                current = None
    if not instances:
        sys.exit(f"floorplan: no instances read from {netlist}")
    return instances


def read_ports(netlist):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
    ports = []
    for line in Path(netlist).read_text().splitlines():
        match = declaration.match(line)
        if not match:
            continue
        if match.group(2) is None:
            ports.append(match.group(4))
        else:
            high, low = int(match.group(2)), int(match.group(3))
            ports.extend(f"{match.group(4)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
    return ports


def setting_path(config, value):
    path = value.replace("$(FLOW_DIR)", str(Path(config).resolve().parent))
    if "$" in path:
        sys.exit(f"floorplan: cannot resolve {value} from {config}")
    return Path(path)


def read_pin_order(path):
    order = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in PIN_LAYERS or not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", words[1]):
            sys.exit(f"floorplan: {path} line {number} is not an edge and a port name: {line}")
        order.append((words[0], words[1]))
    return order


# one slot a pin inside its group's range, in the order along the edge. a gap of one
# track keeps neighbouring slots apart, so that two pins on different layers never share
# a place along the edge.
def plan_pin_slots(pins, order, ports, path):
    names = [name for _, name in order]
    doubled = sorted({name for name in names if names.count(name) > 1})
    missing = sorted(set(ports) - set(names))
    unknown = sorted(set(names) - set(ports))
    if doubled or missing or unknown:
        sys.exit(f"floorplan: {path} lists {' '.join(doubled[:4])} twice, misses {' '.join(missing[:4])} "
                 f"and names {' '.join(unknown[:4])}, which the netlist lacks")

    group_of = {base: group for group, entry in pins.items() for base in entry["ports"]}
    members = {group: [] for group in pins}
    last = {}
    for edge, name in order:
        group = group_of.get(name.split("[")[0])
        if group is None:
            sys.exit(f"floorplan: port {name} belongs to no pin group")
        if pins[group]["edge"] != edge:
            sys.exit(f"floorplan: {path} puts {name} on the {edge} edge, its group {group} is on the {pins[group]['edge']}")
        previous = last.get(edge)
        if previous and previous != group and (members[group] or pins[group]["range"][0] < pins[previous]["range"][0]):
            sys.exit(f"floorplan: {path} interleaves or reverses the groups {previous} and {group} on the {edge} edge")
        last[edge] = group
        members[group].append(name)

    slots = {}
    for group, entry in pins.items():
        layers = PIN_LAYERS[entry["edge"]]
        gap = max(TRACK_PITCH[layer] for layer in layers)
        least = 2 * PIN_TRACKS_APART * gap
        low, high = entry["range"]
        step = (high - low) / len(members[group])
        if step - gap < least:
            sys.exit(f"floorplan: {len(members[group])} pins of {group} leave slots of {step - gap:.3f} um, "
                     f"less than the {least:.3f} um of two pin places")
        for index, name in enumerate(members[group]):
            slots[name] = {"edge": entry["edge"],
                           "range": [round(low + index * step, 3), round(low + (index + 1) * step - gap, 3)]}
    return {name: slots[name] for name in names}


def read_pin_places(path, die):
    places = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "die":
            if any(abs(float(value) - want) > 0.0005 for value, want in zip(words[1:], die)) or len(words) != 5:
                sys.exit(f"floorplan: {path} was written for the die {' '.join(words[1:])}, this one is {die}")
            continue
        if len(words) != 6 or words[1] not in sum(PIN_LAYERS.values(), []):
            sys.exit(f"floorplan: {path} line {number} is not a port, a pin layer and a box: {line}")
        x0, y0, x1, y1 = (float(value) for value in words[2:])
        if x0 <= die[0]:
            edge, position = "left", (y0 + y1) / 2
        elif x1 >= die[2]:
            edge, position = "right", (y0 + y1) / 2
        elif y0 <= die[1]:
            edge, position = "bottom", (x0 + x1) / 2
        elif y1 >= die[3]:
            edge, position = "top", (x0 + x1) / 2
        else:
            sys.exit(f"floorplan: {path} puts {words[0]} on no edge of the die")
        if words[1] not in PIN_LAYERS[edge]:
            sys.exit(f"floorplan: {path} puts {words[0]} on {words[1]} on the {edge} edge")
        places[words[0]] = (edge, round(position, 4))
    return places


# each pin's slot is its own place, and each group's range spans its pins
def pin_slots_from_places(pins, places, ports, path):
    missing = sorted(set(ports) - set(places))
    unknown = sorted(set(places) - set(ports))
    if missing or unknown:
        sys.exit(f"floorplan: {path} misses {' '.join(missing[:4])} and names {' '.join(unknown[:4])}, "
                 f"which the netlist lacks")
    group_of = {base: group for group, entry in pins.items() for base in entry["ports"]}
    spans = {}
    for name, (edge, position) in places.items():
        group = group_of.get(name.split("[")[0])
        if group is None:
            sys.exit(f"floorplan: port {name} belongs to no pin group")
        if pins[group]["edge"] != edge:
            sys.exit(f"floorplan: {path} puts {name} on the {edge} edge, its group {group} is on the {pins[group]['edge']}")
        low, high = spans.get(group, (position, position))
        spans[group] = (min(low, position), max(high, position))
    for group, (low, high) in spans.items():
        pins[group]["range"] = [low, high]
    return {name: {"edge": edge, "range": [position, position]} for name, (edge, position) in sorted(places.items())}


def unit_of(name):
    first = name.split(".")[0]
    if re.match(r"^\w+\[\d+\]$", first) and ".u_lane." in name:
        return "lanes"
    if first.startswith("u_") and "." in name:
        return first
    return None


# synthesis names only registers and macros by their hierarchy, so every other cell joins
# the unit of the nearest named cell, found through nets of low fanout.
def attribute_units(instances, fanout_limit=32):
    on_net = {}
    for index, (_, _, nets) in enumerate(instances):
        for net in nets:
            on_net.setdefault(net, []).append(index)
    units = [unit_of(name) for name, _, _ in instances]
    frontier = [index for index, unit in enumerate(units) if unit]
    while frontier:
        reached = []
        for index in frontier:
            for net in instances[index][2]:
                members = on_net[net]
                if len(members) > fanout_limit:
                    continue
                for other in members:
                    if units[other] is None:
                        units[other] = units[index]
                        reached.append(other)
        frontier = reached
    return [unit or "top" for unit in units]


def scan_master(master, name, sync_patterns):
    base, _, corner = master.partition("_ASAP7")
    if base in SCAN_SWAP and not any(fnmatch.fnmatchcase(name, p) for p in sync_patterns):
        return SCAN_SWAP[base] + "_ASAP7" + corner
    return master


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    if args.lanes not in (10, 12, 14):
        sys.exit(f"floorplan: LANES = {args.lanes}, not 10, 12 or 14")
    banks = args.lanes // 2

    sync_patterns = read_setting(args.config, "SYNCHRONIZER_PATTERNS")
    # a cost-reduced outline starts placement at a higher utilization than the requirements' 56%
    utilization_goal = float(read_setting(args.config, "FLOORPLAN_UTILIZATION", [str(UTILIZATION)])[0])
    if not 0.4 <= utilization_goal <= 0.8:
        sys.exit(f"floorplan: FLOORPLAN_UTILIZATION = {utilization_goal}, not between 0.4 and 0.8")
    store_band = read_setting(args.config, "FLOORPLAN_STORE", ["west"])[0]
    if store_band not in ("west", "spine"):
        sys.exit(f"floorplan: FLOORPLAN_STORE = {store_band}, not west or spine")

    # the memories: one macro a bank, and a store of one macro, or of four that each hold a
    # quarter of the word, in two stacks of two facing each other across one channel
    bank_master = read_setting(args.config, "BANK_MACRO", [BANK_MACRO])[0]
    store_master = read_setting(args.config, "STORE_MACRO", [STORE_MACRO])[0]
    store_parts = int(read_setting(args.config, "STORE_MACROS", ["1"])[0])
    memory_settings = read_setting(args.config, "BANK_MACRO", []) != []
    south_gap = float(read_setting(args.config, "BANK_SOUTH_GAP", ["0"])[0])

    # banks a column, west to east. by default the first column takes the odd bank.
    column_banks = [int(value) for value in read_setting(args.config, "BANK_COLUMNS", [])]
    if not column_banks:
        column_banks = [math.ceil(banks / 2), banks // 2]
    if sum(column_banks) != banks or min(column_banks) < 1:
        sys.exit(f"floorplan: BANK_COLUMNS = {column_banks} for {banks} banks")
    column_names = [f"column{index}" for index in range(len(column_banks))]
    if store_parts not in (1, 4) or (store_parts == 4 and store_band != "west"):
        sys.exit(f"floorplan: a store of {store_parts} macros in the {store_band} band")

    # the side of each column's banks on which their pins lie. a column whose pins face east
    # and the next, whose pins face west, share one channel between them.
    column_pins = read_setting(args.config, "BANK_COLUMN_PINS", ["east"] * len(column_banks))
    if len(column_pins) != len(column_banks) or set(column_pins) - {"east", "west"}:
        sys.exit(f"floorplan: BANK_COLUMN_PINS = {column_pins} for {len(column_banks)} bank columns")
    shared = [(pins == "east" and index + 1 < len(column_pins) and column_pins[index + 1] == "west") or
              (pins == "west" and index > 0 and column_pins[index - 1] == "east")
              for index, pins in enumerate(column_pins)]
    # macro inputs that the wrappers tie to a constant take no hold buffer
    tied_pins = read_setting(args.config, "MACRO_TIED_PINS", [])
    sizes, inputs, (site_w, row_h) = read_lef(args.lef, tied_pins)
    instances = read_instances(args.netlist)

    # measured cell area after the scan swap
    unit_area = {}
    macros = []
    ties = 0
    lane_indexes = set()
    units = attribute_units(instances)
    for (name, master, _), unit in zip(instances, units):
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        if master in (bank_master, store_master):
            macros.append((name, master))
            continue
        if master.startswith("TIE"):
            ties += 1
        width, height = sizes[scan_master(master, name, sync_patterns)]
        unit_area[unit] = unit_area.get(unit, 0.0) + width * height
        match = re.match(r"^\w+\[(\d+)\]\.u_lane\.", name)
        if match:
            lane_indexes.add(int(match.group(1)))
    bank_count = sum(1 for _, m in macros if m == bank_master)
    store_count = sum(1 for _, m in macros if m == store_master)
    if bank_count != banks or store_count != store_parts:
        sys.exit(f"floorplan: {bank_count} banks and {store_count} store macros, expected {banks} and {store_parts}")
    if lane_indexes and lane_indexes != set(range(args.lanes)):
        sys.exit(f"floorplan: the netlist has lanes {sorted(lane_indexes)}, LANES = {args.lanes}")

    bank_w, bank_h = sizes[bank_master]
    store_w, store_h = sizes[store_master]

    # room in front of each macro's pins for about five hold buffers an input
    buffer_area = sizes[HOLD_BUFFER][0] * sizes[HOLD_BUFFER][1]
    hold_room = {}
    for master, height in ((bank_master, bank_h), (store_master, store_h)):
        width = inputs[master] * HOLD_BUFFERS * buffer_area / HOLD_DENSITY / height
        hold_room[master] = math.ceil(width / (4 * site_w)) * 4 * site_w
    cell_area = sum(unit_area.values())
    macro_area = bank_count * bank_w * bank_h + store_count * store_w * store_h
    tap_w, tap_h = sizes.get("TAPCELL_ASAP7_75t_L", (0.108, 0.27))

    # core from utilization, with end caps on each row piece and taps in a checkerboard
    # over every second row
    core_area = (cell_area + macro_area) / utilization_goal
    for _ in range(4):
        width = math.sqrt(core_area * ASPECT)
        rows = round(core_area / width / row_h)
        macro_rows = (bank_count * bank_h + store_count * store_h) / row_h
        taps = 2 * rows + macro_rows + rows * width / (4 * TAP_DISTANCE)
        core_area = (cell_area + taps * tap_w * tap_h + macro_area) / utilization_goal
    # eight rows (2.16 um) is the least step on both the row grid and the M4 tracks, so
    # macros flush with the core's edges keep their pins on track.
    rows = ROW_STEP * round(math.sqrt(core_area / ASPECT) / row_h / ROW_STEP)
    core_h = round(rows * row_h, 4)
    core_w = snap(core_area / core_h, site_w)
    # a layout that replaces a released one keeps its core
    fixed_core = read_setting(args.config, "FLOORPLAN_CORE", [])
    if fixed_core:
        core_w, core_h = (float(value) for value in fixed_core)
        rows = round(core_h / row_h)
        if abs(rows * row_h - core_h) > 1e-6 or rows % ROW_STEP or abs(snap(core_w, site_w) - core_w) > 1e-6:
            sys.exit(f"floorplan: FLOORPLAN_CORE {core_w} x {core_h} um is off the row and site grid")
    taps = round(2 * rows + macro_rows + rows * core_w / (4 * TAP_DISTANCE))
    tap_area = taps * tap_w * tap_h
    utilization = (cell_area + tap_area + macro_area) / (core_w * core_h)

    # band widths from the units' areas at one density
    free_area = core_w * core_h - macro_area
    density = (cell_area + tap_area) / free_area
    per_height = lambda area: area / density / core_h
    lanes_area = unit_area.get("lanes", 0.0)
    west_units = ("u_hbd", "u_rot", "u_cst") if store_band == "west" else ("u_hbd", "u_rot")
    spine_units = ("u_xbar", "u_sched", "u_cst") if store_band == "spine" else ("u_xbar", "u_sched")
    west_area = sum(unit_area.get(u, 0.0) for u in west_units)
    spine_area = sum(unit_area.get(u, 0.0) for u in spine_units)
    east_area = unit_area.get("u_fmt", 0.0)
    column_area = unit_area.get("u_sbuf", 0.0) / len(column_banks)
    first_column_banks = column_banks[0]
    widths = {"west": per_height(west_area)}
    for name, count, half in zip(column_names, column_banks, shared):
        channel = BANK_CHANNEL_MIN / 2 if half else BANK_CHANNEL_MIN
        widths[name] = max(bank_w + 2 * MACRO_HALO + hold_room[bank_master] + channel,
                           per_height(column_area) + count * bank_w * bank_h / core_h)
    widths.update({"spine": per_height(spine_area), "lanes": per_height(lanes_area), "east": per_height(east_area)})

    # the store's band is a macro band. in the west band the store stands on the core's
    # edge, so it needs a halo on its east side alone.
    store_halos = 1 if store_band == "west" else 2
    store_least = store_w + store_halos * MACRO_HALO + hold_room[store_master] + STORE_CHANNEL_MIN
    # four store macros stand in a west stack flush with the core's edge and an east stack that
    # faces it, with both hold strips in the channel between them
    store_facing = store_w + 2 * MACRO_HALO + hold_room[store_master]
    if store_parts == 4:
        store_least += store_facing
    widths[store_band] = max(store_least, widths[store_band] + store_count * store_w * store_h / core_h)

    # the logic bands share what the macro bands leave. the register port, resets and glue
    # spread over every band, and a macro column wider than its own logic needs takes some
    # of its neighbours'.
    fixed = tuple(band for band in widths if band in (*column_names, store_band))
    # the west band of a four-macro store shares the squeeze with the logic bands, down to the
    # width that the store itself needs
    if store_parts == 4:
        fixed = tuple(column_names)
        stretch = (core_w - sum(widths[b] for b in fixed)) / sum(widths[b] for b in widths if b not in fixed)
        if widths[store_band] * stretch < store_least:
            widths[store_band] = store_least
            fixed = (*column_names, store_band)
    stretch = (core_w - sum(widths[b] for b in fixed)) / sum(widths[b] for b in widths if b not in fixed)
    if stretch < 0.8:
        sys.exit(f"floorplan: the macro bands leave the logic bands {100 * stretch:.0f}% of their area")
    for band in widths:
        if band not in fixed:
            widths[band] *= stretch

    core_lx = core_ly = CORE_MARGIN
    bands = {}
    x = core_lx
    for band in ("west", *column_names, "spine", "lanes", "east"):
        right = core_lx + core_w if band == "east" else snap(x + widths[band], site_w)
        bands[band] = [round(x, 4), round(right, 4)]
        x = right
    core_ux = round(core_lx + core_w, 4)
    core_uy = round(core_ly + core_h, 4)
    die = [0.0, 0.0, round(core_ux + CORE_MARGIN, 4), round(core_uy + CORE_MARGIN, 4)]

    # lane strips from the north
    strip_rows = rows // args.lanes
    spare = rows - strip_rows * args.lanes
    strips = []
    top = core_ly + (rows - spare // 2) * row_h
    for lane in range(args.lanes):
        strips.append([round(top - (lane + 1) * strip_rows * row_h, 4), round(top - lane * strip_rows * row_h, 4)])

    # coefficient store, mirrored so that its pins face east. in the spine it stands at the
    # middle of the core height and as far east as its hold strip and channel allow.
    macro_step = ROW_STEP * row_h
    on_site = lambda x: round(core_lx + math.ceil((x - core_lx) / site_w - 1e-6) * site_w, 4)
    on_step = lambda y: round(core_ly + math.floor((y - core_ly) / macro_step + 1e-6) * macro_step, 4)
    if store_band == "west":
        store_origin = [core_lx, core_ly]
        store_origins = [store_origin]
        store_orients = ["MY"]
        if store_parts == 4:
            east_x = on_site(core_lx + store_w + 2 * MACRO_HALO + 2 * hold_room[store_master] + STORE_CHANNEL_MIN)
            # the upper macro of a stack stands on the next step of the grid, so its pins
            # stay on the M4 tracks
            upper_y = round(core_ly + math.ceil(store_h / macro_step - 1e-6) * macro_step, 4)
            store_origins = [[core_lx, core_ly], [core_lx, upper_y], [east_x, core_ly], [east_x, upper_y]]
            store_orients = ["MY", "MY", "R0", "R0"]
    else:
        store_lx = bands["spine"][1] - STORE_CHANNEL_MIN - hold_room[store_master] - MACRO_HALO - store_w
        store_lx = max(core_lx + math.floor((store_lx - core_lx) / site_w + 1e-6) * site_w,
                       bands["spine"][0] + MACRO_HALO)
        store_ly = core_ly + round((core_h - store_h) / 2 / macro_step) * macro_step
        store_origin = [round(store_lx, 4), round(store_ly, 4)]
        store_origins = [store_origin]

    # pin plan: edge, range along it in um, ports
    # the sample input takes the west edge above the store, or all of it
    store_top = max(y for _, y in store_origins) + store_h if store_band == "west" else core_ly
    sample_low = store_top + MACRO_HALO if store_band == "west" else core_ly
    lane_lx = bands["lanes"][0]
    north_low = bands["column0"][0]
    pins = {
        "sample_input": {"edge": "left", "range": [round(sample_low + 2.0, 3), round(core_uy - 2.0, 3)],
                         "ports": ["smp_in_valid", "smp_in_data"]},
        "ofdm_output": {"edge": "right", "range": [round((core_ly + core_uy) / 2 + 2.0, 3), round(core_uy - 2.0, 3)],
                        "ports": ["ofdm_out_valid", "ofdm_out_data"]},
        "scqam_output": {"edge": "right", "range": [round(core_ly + 2.0, 3), round((core_ly + core_uy) / 2 - 2.0, 3)],
                         "ports": ["scq_out_valid", "scq_out_tag", "scq_out_data"]},
        "clocks": {"edge": "top", "range": [round(lane_lx - 2.0, 3), round(lane_lx + 2.0, 3)],
                   "ports": ["clk_dsp", "clk_cfg"]},
        "register_port": {"edge": "top", "range": [round(north_low, 3), round(lane_lx - 3.0, 3)],
                          "ports": ["rst_dsp_n", "rst_cfg_n", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata",
                                    "cfg_ack", "cfg_rdata"]},
        "scan": {"edge": "bottom", "range": [round(bands["west"][1] + 2.0, 3), round(core_ux - 2.0, 3)],
                 "ports": ["scan_en", "scan_mode", "scan_in", "scan_out"]},
    }

    # pin slots in the order of a given layout
    pin_order = read_setting(args.config, "PIN_ORDER", [])
    slots = {}
    if pin_order:
        order_path = setting_path(args.config, pin_order[0])
        slots = plan_pin_slots(pins, read_pin_order(order_path), read_ports(args.netlist), order_path)

    # or every pin at the place of a released layout, each group spanning its own pins
    pin_places = read_setting(args.config, "PIN_PLACES", [])
    if pin_places:
        places_path = setting_path(args.config, pin_places[0])
        slots = pin_slots_from_places(pins, read_pin_places(places_path, die), read_ports(args.netlist), places_path)

    plan = {
        "lanes": args.lanes,
        "banks": banks,
        "site_width": site_w,
        "row_height": row_h,
        "die": die,
        "core": [core_lx, core_ly, core_ux, core_uy],
        "rows": rows,
        "cell_area": round(cell_area, 3),
        "tap_area_estimate": round(tap_area, 3),
        "macro_area": round(macro_area, 3),
        "utilization_estimate": round(utilization, 4),
        "unit_area": {u: round(a, 3) for u, a in sorted(unit_area.items())},
        "tie_cells": ties,
        "bands": bands,
        "macro_halo": MACRO_HALO,
        "hold_room": {master: round(width, 4) for master, width in hold_room.items()},
        "first_column_banks": first_column_banks,
        "strips": strips,
        "strip_rows": strip_rows,
        "pins": pins,
        "pin_layers": PIN_LAYERS,
        "store": {"band": store_band, "origin": store_origin, "orientation": "MY"},
    }
    # banks of a column from the north edge down to the south gap, on the eight-row grid,
    # at the west side of a column whose pins face east and the east side of one facing west
    bank_origins = []
    bank_orients = []
    for name, count, facing in zip(column_names, column_banks, column_pins):
        if facing == "east":
            x = on_site(bands[name][0] + MACRO_HALO)
            # the router left spacing faults on M4 at every pin of a mirrored register file
            # whose pins had an M5 track 8 nm inside their outer edge, so a column with a track
            # less than 16 nm inside moves east by a site or two
            while (x + bank_w - M5_TRACK_OFFSET + 1e-6) % TRACK_PITCH["M5"] < 0.016 - 1e-6:
                x = round(x + site_w, 4)
        else:
            x = on_site(bands[name][1] - MACRO_HALO - bank_w - site_w + 1e-6)
        highest = on_step(core_uy - bank_h)
        lowest = core_ly + math.ceil(south_gap / macro_step - 1e-6) * macro_step
        for index in range(count):
            y = highest if count == 1 else highest - index * (highest - lowest) / (count - 1)
            bank_origins.append([x, on_step(y)])
            bank_orients.append("MY" if facing == "east" else "R0")

    if memory_settings:
        plan["memories"] = {bank_master: "bank", store_master: "store"}
        plan["column_banks"] = column_banks
        plan["column_pins"] = column_pins
        plan["store"]["origins"] = store_origins
        plan["store"]["orients"] = store_orients
        plan["bank_origins"] = bank_origins
        plan["bank_orients"] = bank_orients
    if pin_order:
        plan["pin_order"] = str(order_path)
    if pin_places:
        plan["pin_places"] = str(places_path)
    if slots:
        plan["pin_slots"] = slots

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    with open(out / "floorplan.mk", "w") as make:
        make.write(f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n")
        make.write(f"export CORE_AREA = {core_lx:g} {core_ly:g} {core_ux:g} {core_uy:g}\n")
        make.write(f"export MACRO_ROWS_HALO_X = {MACRO_HALO:g}\n")
        make.write(f"export MACRO_ROWS_HALO_Y = {MACRO_HALO:g}\n")

    with open(out / "floorplan.tcl", "w") as tcl:
        values = {
            "lanes": args.lanes, "banks": banks, "core_lx": core_lx, "core_ly": core_ly,
            "core_ux": core_ux, "core_uy": core_uy, "halo": MACRO_HALO,
            "hold_room_bank": round(hold_room[bank_master], 4), "hold_room_store": round(hold_room[store_master], 4),
            "first_column_banks": first_column_banks,
        }
        if memory_settings:
            values.update({"bank_macro": bank_master, "store_macro": store_master,
                           "column_banks": f"{{{' '.join(map(str, column_banks))}}}",
                           "store_origins": "{" + " ".join(f"{{{x:g} {y:g}}}" for x, y in store_origins) + "}",
                           "store_orients": "{" + " ".join(store_orients) + "}",
                           "bank_origins": "{" + " ".join(f"{{{x:g} {y:g}}}" for x, y in bank_origins) + "}",
                           "bank_orients": "{" + " ".join(bank_orients) + "}"})
        for band, (left, right) in bands.items():
            values[f"{band}_lx"] = left
            values[f"{band}_ux"] = right
        values["store_lx"], values["store_ly"] = store_origin
        for group, pin in pins.items():
            values[f"pins_{group}"] = f"{pin['edge']}:{pin['range'][0]:g}-{pin['range'][1]:g}"
        for key, value in values.items():
            tcl.write(f"set ::floorplan({key}) {value}\n")
        # braces keep the brackets of bus bits from command substitution
        for name, slot in slots.items():
            tcl.write(f"set {{::floorplan(pin,{name})}} {slot['edge']}:{slot['range'][0]:g}-{slot['range'][1]:g}\n")

    print(f"floorplan: LANES {args.lanes}, cells {cell_area:.1f} um2 after scan, taps {tap_area:.1f}, "
          f"macros {macro_area:.1f}")
    print(f"floorplan: core {core_w:.3f} x {core_h:.3f} um ({rows} rows), ratio {core_w / core_h:.3f}, "
          f"utilization {100 * utilization:.2f}%, logic bands at {100 * stretch:.0f}% of their area")
    for band, (left, right) in bands.items():
        print(f"floorplan: {band:8s} {left:8.3f} to {right:8.3f} um, {right - left:7.3f} wide")
    print(f"floorplan: coefficient store in the {store_band} band at {store_origin[0]:.3f}, {store_origin[1]:.3f} um")
    if slots:
        print(f"floorplan: {len(slots)} pin slots in the order of {places_path if pin_places else order_path}")


if __name__ == "__main__":
    main()
