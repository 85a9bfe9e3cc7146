#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

LANE_PREFIX = r"^(?P<lane_prefix>\w+\[(?P<lane>\d+)\]\.u_lane\.)"

# lane registers in data-flow order, with where their columns start in the lane array
LANE_COLUMNS = [
    ("operand_low", None, r"operand_low\[(?P<bit>\d+)\]"),
    ("operand_high", None, r"operand_high\[(?P<bit>\d+)\]"),
    ("preadd", 0.30, r"preadd\[(?P<bit>\d+)\]"),
    ("product", 0.66, r"u_mult\.product\[(?P<bit>\d+)\]"),
    ("accumulator", 0.84, r"acc\[(?P<bit>\d+)\]"),
]

# the crossbar output register holds a word of {newer, older} samples of {Q, I} for each
# pair. the I lane (2p) reads bits 15:0 and 47:32 of its pair's word, the Q lane (2p+1)
# the others, so each lane's strip takes its own half, in an older and a newer column at
# the west end.
CROSSBAR_REGISTER = r"^u_xbar\.pair_word\[(?P<index>\d+)\](\$\w*)?$"
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

PLACE_PROC = """\
set block [ord::get_db_block]
set ::slice_rows [dict create]
foreach row [$block getRows] {
  dict set ::slice_rows [lindex [$row getOrigin] 1] $row
}
set ::slice_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::slice_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc slice_free {bottom left right} {
  if {[dict exists $::slice_taken $bottom]} {
    foreach span [dict get $::slice_taken $bottom] {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# fixes a register on its planned site, or on the nearest free one in its row should a
# cell added since the plan stand there
proc place_slice_register {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "slice register $name is not in the design"
  }
  set bottom [ord::microns_to_dbu $y]
  if {![dict exists $::slice_rows $bottom]} {
    utl::error FLW 932 "no row at y $y for $name"
  }
  set row [dict get $::slice_rows $bottom]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set planned [ord::microns_to_dbu $x]
  for {set step 0} {$step < 60} {incr step} {
    foreach left [list [expr {$planned + $step * $site}] [expr {$planned - $step * $site}]] {
      if {[slice_free $bottom $left [expr {$left + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        dict lappend ::slice_taken $bottom [list $left [expr {$left + $width}]]
        return
      }
    }
  }
  utl::error FLW 933 "no free site near $x $y for $name"
}
"""


def read_lef_widths(paths):
    widths = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                name = words[1]
            elif words and words[0] == "SIZE" and name:
                widths[name] = float(words[1])
                name = None
    return widths


def read_registers(netlist):
    header = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    registers = {}
    for line in Path(netlist).read_text().splitlines():
        match = header.match(line)
        if match:
            registers[match.group(2).lstrip("\\")] = match.group(1)
    return registers


def read_fixed_cells(def_path, widths):
    text = Path(def_path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    taken = {}
    for match in re.finditer(r"-\s+\S+\s+(\S+)[^;]*?\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        master = match.group(1)
        if master in widths and not master.startswith("fake"):
            left = int(match.group(2)) / scale
            taken.setdefault(round(int(match.group(3)) / scale, 4), []).append((left, left + widths[master]))
    return taken


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def snap(value, origin, pitch):
    return round(origin + math.floor((value - origin) / pitch + 1e-6) * pitch, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, with its taps")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sites", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    widths = read_lef_widths(args.lef)
    registers = read_registers(args.netlist)
    taps = read_fixed_cells(args.floorplan_def, widths)
    site = plan["site_width"]
    row_height = plan["row_height"]
    core_lx = plan["core"][0]
    lanes_lx, lanes_ux = plan["bands"]["lanes"]

    # registers of each column, by lane and bit
    lane_pattern = re.compile(LANE_PREFIX + r"(?P<rest>.*)$")
    column_patterns = [(column, re.compile(pattern + r"(\$\w*)?")) for column, _, pattern in LANE_COLUMNS]
    crossbar_pattern = re.compile(CROSSBAR_REGISTER)
    members = {}
    for name, master in registers.items():
        match = lane_pattern.match(name)
        if match:
            for column, pattern in column_patterns:
                bit = pattern.fullmatch(match.group("rest"))
                if bit:
                    members[name] = (int(match.group("lane")), column, int(bit.group("bit")), master)
            continue
        match = crossbar_pattern.match(name)
        if match:
            pair, bit = divmod(int(match.group("index")), 64)
            lane = 2 * pair + (1 if bit % 32 >= 16 else 0)
            column = "crossbar_newer" if bit >= 32 else "crossbar_older"
            members[name] = (lane, column, bit % 16, master)

    lanes = plan["lanes"]
    found = {(lane, column) for lane, column, _, _ in members.values()}
    columns = ["crossbar_older", "crossbar_newer"] + [column for column, _, _ in LANE_COLUMNS]
    missing = [f"lane {lane} {column}" for lane in range(lanes) for column in columns if (lane, column) not in found]
    if missing:
        sys.exit(f"slice: no registers found for {', '.join(missing[:8])}")

    # two bits a row, with some room beside the widest scan flop among them
    scan_widths = []
    for _, _, _, master in members.values():
        base, _, corner = master.partition("_ASAP7")
        scan_widths.append(widths[SCAN_SWAP.get(base, base) + "_ASAP7" + corner])
    slot = snap(max(scan_widths) + 4 * site + site / 2, 0.0, site)
    column_width = 2 * slot
    rows_needed = max(bit // 2 + 1 for _, _, bit, _ in members.values())
    strip_rows = plan["strip_rows"]
    if rows_needed > strip_rows:
        sys.exit(f"slice: a register needs {rows_needed} rows, a lane strip has {strip_rows}")
    first_row = (strip_rows - rows_needed) // 2

    # rows that the columns use in every lane strip
    rows = [round(strip[1] - (first_row + row + 1) * row_height, 4)
            for strip in plan["strips"] for row in range(rows_needed)]

    def clear_of_taps(left):
        for y in rows:
            for tap_left, tap_right in taps.get(y, []):
                if tap_left < left + column_width and tap_right > left:
                    return False
        return True

    # column places, west to east, each at its share of the lane array or after the last,
    # moved east to the first place clear of the tap cells
    column_x = {}
    x = lanes_lx
    shares = {"crossbar_older": None, "crossbar_newer": None}
    shares.update({column: share for column, share, _ in LANE_COLUMNS})
    for column in columns:
        if shares[column] is not None:
            x = max(x, lanes_lx + shares[column] * (lanes_ux - lanes_lx))
        x = snap(x, core_lx, site)
        while not clear_of_taps(x) and x < lanes_ux:
            x = round(x + site, 4)
        column_x[column] = x
        x = column_x[column] + column_width
    if x > lanes_ux:
        sys.exit(f"slice: the columns end at {x:.3f}, past the lane array at {lanes_ux:.3f}")

    sites = []
    for name, (lane, column, bit, _) in sorted(members.items(), key=lambda m: (m[1][0], columns.index(m[1][1]), m[1][2])):
        strip_top = plan["strips"][lane][1]
        y = round(strip_top - (first_row + bit // 2 + 1) * row_height, 4)
        x = round(column_x[column] + (bit % 2) * slot, 4)
        sites.append((database_name(name), lane, column, bit, x, y))

    with open(args.tcl, "w") as tcl:
        tcl.write(PLACE_PROC)
        tcl.write("\n")
        for name, _, _, _, x, y in sites:
            tcl.write(f"place_slice_register {{{name}}} {x:g} {y:g}\n")
        tcl.write(f'\nutl::info FLW 934 "slice placement: {len(sites)} registers fixed"\n')

    with open(args.sites, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "lane", "column", "bit", "x", "y"])
        for site_row in sites:
            writer.writerow(site_row)

    counts = {}
    for _, _, column, _, _, _ in sites:
        counts[column] = counts.get(column, 0) + 1
    print(f"slice: {len(sites)} registers in {lanes} lane strips of {strip_rows} rows, {rows_needed} rows used")
    for column in columns:
        print(f"slice: {column:15s} x {column_x[column]:8.3f} um, {counts[column]} registers")


if __name__ == "__main__":
    main()
