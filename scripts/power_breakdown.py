#!/usr/bin/env python3
"""Power of a routed layout by group and by unit, from the sign-off's instance power table.

The table gives each instance's internal, switching and leakage power on the workload. The
memories' fixed figures of the specification are added per macro, as the sign-off adds them.
A cell without a unit in its name (a repair buffer or a cell that synthesis named) takes the
unit of the first registers that it reaches through the netlist, and of its driver where it
reaches none.
"""
import argparse
import collections
import csv
import re
import sys
import tomllib

UNITS = (
    ("halfband", ("u_hbd.",)),
    ("rotator", ("u_rot.",)),
    ("banks", ("u_sbuf.bank", "u_sbuf.bank_word")),
    ("write queues", ("u_sbuf.",)),
    ("crossbar", ("u_xbar.",)),
    ("lanes", ("lane[", "pair[")),
    ("store", ("u_cst.",)),
    ("scheduler", ("u_sched.",)),
    ("formatter", ("u_fmt.",)),
    ("register port", ("u_regs.",)),
    ("resets", ("u_reset_",)),
)
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "FILL")


def unit_of_name(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    if name.startswith("spare_"):
        return "spare cells"
    return None


def group_of(cell, name, clock_cells):
    if cell.startswith("fake"):
        return "memories"
    if cell.startswith("ICG") or name in clock_cells:
        return "clock network"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "combinational"


def read_netlist(path):
    """Cells of a flat netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name.lstrip("\\")] = (cell, {pin: net.strip() for pin, net in pins.items()})
    return cells


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out")


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the run read")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the memories' fixed power")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run, for the memories' accesses")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    import json
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit("power breakdown: the report has no power_mw, so the power check did not run")
    limits = tomllib.load(open(args.limits, "rb"))
    fixed = limits.get("power", {}).get("macro_mw", {})

    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit("power breakdown: the instance table has no power columns")
    cells = read_netlist(args.netlist)

    # nets of the clock tree: from each clock port through buffers and clock gates
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    clock_cells = set()
    frontier = ["clk_dsp", "clk_cfg"]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if cell.startswith(("BUF", "INV", "ICG", "CKINV")) or name.startswith("clkbuf"):
                clock_cells.add(name)
                for out_pin, out_net in cells[name][1].items():
                    if is_output(out_pin) and out_net not in seen:
                        seen.add(out_net)
                        frontier.append(out_net)

    # units of unnamed cells, forward to the registers that they feed, else back to a driver
    unit = {}
    for name in cells:
        unit[name] = unit_of_name(name)
    for name in clock_cells:
        if unit[name] is None:
            unit[name] = "clock tree"

    def forward_unit(start):
        queue = collections.deque([start])
        visited = {start}
        counts = collections.Counter()
        while queue and len(visited) < 4000:
            name = queue.popleft()
            for pin, net in cells[name][1].items():
                if not is_output(pin):
                    continue
                for load, _ in loads.get(net, []):
                    if load in visited:
                        continue
                    visited.add(load)
                    if unit.get(load) and (cells[load][0].startswith(("SDF", "DFF", "fake"))
                                           or load in clock_cells or unit_of_name(load)):
                        counts[unit[load]] += 1
                    else:
                        queue.append(load)
            if counts:
                break
        return counts.most_common(1)[0][0] if counts else None

    for name in cells:
        if unit[name] is None:
            unit[name] = forward_unit(name)
    for name in cells:
        if unit[name] is None:
            for pin, net in cells[name][1].items():
                if not is_output(pin) and net in drivers and unit.get(drivers[net]):
                    unit[name] = unit[drivers[net]]
                    break
    for name in cells:
        if unit[name] is None:
            unit[name] = "ports and ties"

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.Counter())
    leakage = 0.0
    missing = 0
    macro_count = collections.Counter()
    for row in rows:
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        if cell.startswith(SKIPPED) or "TAPCELL" in name:
            continue
        if name not in cells:
            missing += 1
            continue
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leak = float(row["leakage_w"]) * 1e3
        group = group_of(cell, name, clock_cells)
        entry = by_group[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        leakage += leak
        by_unit[unit[name]][group] += internal + switching + leak
        if cell.startswith("fake"):
            macro_count[cell] += 1
    if missing:
        sys.exit(f"power breakdown: {missing} instances of the table are not in the netlist")

    fixed_mw = sum(fixed.get(cell, 0.0) * count for cell, count in macro_count.items())
    table_mw = sum(e[1] + e[2] + e[3] for e in by_group.values())
    total = figures["power_mw"]
    print(f"power breakdown{': ' + args.title if args.title else ''}")
    print(f"sign-off power_mw {total:.3f}, macro_power_mw {figures.get('macro_power_mw', float('nan')):.3f}, "
          f"logic {total - figures.get('macro_power_mw', float('nan')):.3f} mW")
    print(f"instance table {table_mw:.3f} mW, memories' fixed figures {fixed_mw:.3f} mW, "
          f"sum {table_mw + fixed_mw:.3f} mW")
    if abs(table_mw + fixed_mw - total) > 0.01 * total:
        sys.exit("power breakdown: the table and the fixed figures do not add up to power_mw")

    print()
    print(f"{'group':16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for group in ("clock network", "registers", "combinational", "memories"):
        count, internal, switching, leak = by_group[group]
        extra = fixed_mw if group == "memories" else 0.0
        subtotal = internal + switching + leak + extra
        print(f"{group:16} {count:7d} {internal:9.3f} {switching:9.3f} {leak:8.3f} {subtotal:8.3f} "
              f"{100 * subtotal / total:5.1f}%")
    print(f"{'':16} {'':7} {'':9} {'':9} {'':8} memories include {fixed_mw:.1f} mW of fixed figures")
    print(f"leakage of every cell and memory: {leakage:.3f} mW")

    print()
    groups = ("clock network", "registers", "combinational", "memories")
    print(f"{'unit':16} " + " ".join(f"{g:>13}" for g in groups) + f" {'total':>8}")
    order = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))
    for name in order:
        values = by_unit[name]
        print(f"{name:16} " + " ".join(f"{values[g]:13.3f}" for g in groups) + f" {sum(values.values()):8.3f}")


    if args.activity:
        print_memory_accesses(args.activity, figures.get("period_ns", 1.0))


# accesses per 1,000 cycles from the duty of each macro's enables over the workload. a bank
# writes only with ce_in high, so its reads are the rest. the store's we_in follows the
# register port's command, so only its accesses are counted.
def print_memory_accesses(path, period_ns):
    duty = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            duty[match.group(1).replace("\\", "")] = float(match.group(3))
    macros = sorted(name[:-len(".ce_in")] for name in duty if name.endswith("memory.ce_in"))
    if not macros:
        sys.exit("power breakdown: the activity file has no memory enables")
    print()
    print(f"{'memory':28} {'accesses':>9} {'reads':>7} {'writes':>7} {'idle':>7}  per 1,000 cycles of the workload")
    for name in macros:
        accesses = 1000 * duty[name + ".ce_in"]
        if name.startswith("u_sbuf."):
            writes = 1000 * duty.get(name + ".we_in", float("nan"))
            print(f"{name:28} {accesses:9.1f} {accesses - writes:7.1f} {writes:7.1f} {1000 - accesses:7.1f}")
        else:
            print(f"{name:28} {accesses:9.1f} {'':>7} {'':>7} {1000 - accesses:7.1f}")


if __name__ == "__main__":
    main()
