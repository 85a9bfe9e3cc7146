#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

import eco_logic
from eco_logic import Simulator, read_liberty, read_netlist, tcl_word

FLOP = re.compile(r"^(DFFHQN|SDFH)x(\d+)_ASAP7_75t_(\w+)$")
TEST_PORTS = ("scan_en", "scan_mode")
CLOCK_PORTS = ("clk_dsp", "clk_cfg")

# a batch is one run of the simulator, and a net's signature is its words of every batch side by
# side. the kinds take turns: even bits, sparse ones, sparse zeros, and buses at a random
# magnitude, whose small values reach the addresses and counts that wide decodes look for.
KINDS = ("half", "low", "high", "magnitude")

# sparse bits are random bytes below a threshold, one of 256
THRESHOLD = {"low": 13, "high": 243}

# a signature with fewer ones or zeros than this says too little to stand for a net
INFORMATIVE = 24


class Fail(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    """escaped names lose the backslash in the database, and their brackets are escaped there"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def unit_of(register):
    match = re.match(r"^(\w+)\.", register)
    return match.group(1) if match else "top"


def read_buses(paths):
    buses = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():])
                if direction:
                    buses[cell.group(1)][bus.group(1)] = direction.group(1)
    return buses


class Netlist:
    def __init__(self, path, functions, directions, buses):
        self.path = path
        self.functions = functions
        self.directions = directions
        self.text = Path(path).read_text()
        self.instances, self.driver, self.loads = read_netlist(path, directions)
        self.read_buses(buses)
        self.read_ports()
        self.classify()

    def read_buses(self, buses):
        # bus pins of the memories are concatenations, which read_netlist leaves out
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
        concatenation = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
        for match in statement.finditer(self.text):
            cell = match.group(1)
            if cell not in buses or "{" not in match.group(3):
                continue
            name = match.group(2).strip()
            pins = self.instances[name][1]
            for pin in concatenation.finditer(match.group(3)):
                nets = [net.strip() for net in pin.group(2).split(",")]
                output = buses[cell].get(pin.group(1)) == "output"
                for index, net in enumerate(reversed(nets)):
                    bit = f"{pin.group(1)}[{index}]"
                    pins[bit] = net
                    if output:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        self.buses = buses

    def read_ports(self):
        self.ports = {"input": [], "output": []}
        declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
        for kind, high, low, name in declaration.findall(self.text):
            if not high:
                self.ports[kind].append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                self.ports[kind].extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))

    def classify(self):
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.ties = set()
        self.unknown = []
        for name, (cell, pins) in self.instances.items():
            if FLOP.match(cell):
                self.flops[bare(name)] = name
            elif cell.startswith("ICG"):
                self.gates[bare(name)] = name
            elif cell in self.buses:
                self.macros[bare(name)] = name
            elif cell.startswith(("TIELO", "TIEHI")):
                self.ties.add(name)
            else:
                outputs = [pin for pin, kind in self.directions.get(cell, {}).items() if kind == "output"]
                if not outputs or any(pin not in self.functions.get(cell, {}) for pin in outputs):
                    self.unknown.append(f"{bare(name)} ({cell})")
        self.macro_outputs = [(macro, pin, net) for macro, name in self.macros.items()
                              for pin, net in self.instances[name][1].items() if self.driver.get(net) == (name, pin)]
        self.clock_nets = self.find_clock_nets()

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin) or self.buses.get(cell, {}).get(pin.split("[")[0])

    def find_clock_nets(self):
        found = {net for net in CLOCK_PORTS if net in self.loads}
        found.update(self.instances[name][1]["GCLK"] for name in self.gates.values() if "GCLK" in self.instances[name][1])
        stack = list(found)
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if re.match(r"^(BUF|INV|HB)", cell) and pins.get("Y") not in found:
                    found.add(pins["Y"])
                    stack.append(pins["Y"])
        return found

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.classify()


def source_keys(netlists):
    keys = set()
    for netlist in netlists:
        keys.update(f"register:{register}" for register in netlist.flops)
        keys.update(f"port:{port}" for port in netlist.ports["input"])
        keys.update(f"macro:{macro}/{pin}" for macro, pin, net in netlist.macro_outputs)
    return sorted(keys)


def below(generator, threshold, bits):
    """words whose bits are set where a random number of so many bits lies below the threshold,
    from random words taken most significant first"""
    less = 0
    equal = eco_logic.MASK
    for bit in range(bits - 1, -1, -1):
        word = generator.getrandbits(eco_logic.WORDS)
        if (threshold >> bit) & 1:
            less |= equal & ~word
            equal &= word
        else:
            equal &= ~word
    return less & eco_logic.MASK


def source_words(keys, kind, generator):
    """a word of every source for one batch: states of registers, input bits and memory outputs"""
    words = eco_logic.WORDS
    if kind == "half":
        return {key: generator.getrandbits(words) for key in keys}
    if kind in THRESHOLD:
        return {key: below(generator, THRESHOLD[kind], 8) for key in keys}

    # each bus takes a value below 2 ** k in each word, k drawn from 0 to its width, so bit i may
    # be set where k > i. one random number of a word decides k for every bit of the bus.
    widths = defaultdict(int)
    for key in keys:
        base, index = bus_bit(key)
        widths[base] = max(widths[base], index + 1)
    allowed = {}
    for base, width in widths.items():
        state = generator.getstate()
        allowed[base] = []
        for bit in range(width):
            generator.setstate(state)
            allowed[base].append(below(generator, round(1024 * (width - bit) / (width + 1)), 10))
    return {key: generator.getrandbits(words) & allowed[bus_bit(key)[0]][bus_bit(key)[1]] for key in keys}


def strength(cell):
    """drive of a master from its name: x2 is 2, xp33 a third"""
    match = re.search(r"x(p?)(\d+)", cell)
    if not match:
        return 0.0
    return float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2))


def bus_bit(key):
    match = re.match(r"^(.*)\[(\d+)\](\$.*)?$", key)
    return (match.group(1), int(match.group(2))) if match else (key, 0)


class Signatures:
    """every driven net's words, batch after batch, from shared source words"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = defaultdict(int)
        self.batches = 0

    def add(self, words, clock, seed):
        netlist = self.netlist
        simulator = Simulator(netlist.instances, netlist.driver, netlist.functions, seed)
        for register, name in netlist.flops.items():
            output = netlist.pin(name, "QN")
            if output:
                simulator.set(output, eco_logic.MASK ^ words[f"register:{register}"])
        for port in netlist.ports["input"]:
            simulator.set(port, 0 if port in TEST_PORTS else words[f"port:{port}"])
        for macro, pin, net in netlist.macro_outputs:
            simulator.set(net, words[f"macro:{macro}/{pin}"])
        for net in netlist.clock_nets:
            simulator.set(net, clock)
        shift = eco_logic.WORDS * self.batches
        for net in set(netlist.driver) | set(netlist.ports["input"]):
            self.values[net] |= simulator.value(net) << shift
        self.batches += 1

    def __getitem__(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.full()
        if net not in self.values:
            raise Fail(f"{self.netlist.path}: net {bare(net)} has no driver")
        return self.values[net]

    def full(self):
        return (1 << (eco_logic.WORDS * self.batches)) - 1

    def informative(self, value):
        ones = bin(value).count("1")
        return INFORMATIVE <= ones <= eco_logic.WORDS * self.batches - INFORMATIVE


def simulate(netlists, batches, seed):
    generator = random.Random(seed)
    keys = source_keys(netlists)
    signatures = [Signatures(netlist) for netlist in netlists]
    for batch in range(batches):
        words = source_words(keys, KINDS[batch % len(KINDS)], generator)
        clock = generator.getrandbits(eco_logic.WORDS)
        for signature in signatures:
            signature.add(words, clock, seed * 1000 + batch)
    return signatures


def compare(released, synthesized, old, new):
    """registers whose next state differs, new registers, and what a change of cones cannot make"""
    problems = []
    changed = []
    for register in sorted(set(released.flops) - set(synthesized.flops)):
        problems.append(f"register {register} of the released netlist is missing from the synthesized netlist")
    for register in sorted(set(released.flops) & set(synthesized.flops)):
        if old[released.pin(released.flops[register], "D")] != new[synthesized.pin(synthesized.flops[register], "D")]:
            changed.append(register)
        enable = released.pin(released.flops[register], "SE")
        if enable and old[enable] != 0:
            problems.append(f"the scan enable of {register} is not low in functional mode")
    added = sorted(set(synthesized.flops) - set(released.flops))
    for gate in sorted(set(released.gates) ^ set(synthesized.gates)):
        problems.append(f"clock gate {gate} is in one netlist only")
    for gate in sorted(set(released.gates) & set(synthesized.gates)):
        if old[released.pin(released.gates[gate], "ENA")] != new[synthesized.pin(synthesized.gates[gate], "ENA")]:
            problems.append(f"the enable of clock gate {gate} changes")
    for macro in sorted(set(released.macros) ^ set(synthesized.macros)):
        problems.append(f"memory {macro} is in one netlist only")
    for macro in sorted(set(released.macros) & set(synthesized.macros)):
        old_pins = released.instances[released.macros[macro]][1]
        for pin, net in sorted(synthesized.instances[synthesized.macros[macro]][1].items()):
            if pin == "clk" or synthesized.driver.get(net) == (synthesized.macros[macro], pin):
                continue
            if pin not in old_pins or old[old_pins[pin]] != new[net]:
                problems.append(f"memory pin {macro}/{pin} changes")
    for port in synthesized.ports["output"]:
        if port not in released.ports["output"]:
            problems.append(f"output {port} is new")
        elif old[port] != new[port]:
            problems.append(f"output {port} changes")
    return changed, added, problems


class Plan:
    def __init__(self, released, synthesized, old, new, inverter):
        self.released = released
        self.synthesized = synthesized
        self.old = old
        self.new = new
        self.inverter = inverter
        self.cells = {}
        self.new_nets = []
        self.reconnect = []
        self.mapped = {}
        self.copied = {}
        self.matched = defaultdict(lambda: {"direct": 0, "inverted": 0, "copied": 0})
        self.counters = defaultdict(int)
        self.table = self.candidates()

    def candidates(self):
        """released nets by signature, best first: driven by a cell other than a hold or delay
        buffer, the strongest first, then by a port, then by a hold or delay buffer"""
        released = self.released
        table = defaultdict(list)
        for net in set(released.driver) | set(released.ports["input"]):
            if net in released.clock_nets or net in TEST_PORTS:
                continue
            value = self.old[net]
            if not self.old.informative(value):
                continue
            rank = 1
            drive = 0.0
            if net in released.driver:
                name, pin = released.driver[net]
                cell = released.instances[name][0]
                if bare(name).startswith("spare_") or name in released.ties or cell.startswith("ICG"):
                    continue
                rank = 2 if cell.startswith("HB") or bare(name).startswith("hold") else 0
                drive = strength(cell)
            table[value].append((rank, -drive, len(released.loads.get(net, [])), net))
        for entries in table.values():
            entries.sort()
        return table

    def add_cell(self, unit, master, kind, connections, name=None):
        if name is None:
            self.counters[unit] += 1
            name = f"eco_{unit.removeprefix('u_')}_{self.counters[unit]}"
        self.cells[name] = {"master": master, "unit": unit, "kind": kind, "pins": connections}
        return name

    def add_net(self, net):
        self.new_nets.append(net)
        return net

    def net(self, synthesized_net, unit):
        """the released or new net that carries a net of the synthesized netlist"""
        if synthesized_net in self.mapped:
            return self.mapped[synthesized_net]
        synthesized = self.synthesized
        if synthesized_net in synthesized.clock_nets:
            raise Fail(f"a cone reaches the clock net {bare(synthesized_net)}")
        value = self.new[synthesized_net]
        if self.new.informative(value):
            if value in self.table:
                self.matched[unit]["direct"] += 1
                self.mapped[synthesized_net] = self.table[value][0][-1]
                return self.mapped[synthesized_net]
            complement = self.new.full() ^ value
            if complement in self.table:
                self.matched[unit]["inverted"] += 1
                name = self.add_cell(unit, self.inverter, "gate", {"A": self.table[complement][0][-1]})
                self.cells[name]["pins"]["Y"] = self.add_net(f"{name}_y")
                self.mapped[synthesized_net] = f"{name}_y"
                return self.mapped[synthesized_net]
        if synthesized_net not in synthesized.driver:
            raise Fail(f"net {bare(synthesized_net)} of the synthesized netlist has no driver and no match")
        instance, pin = synthesized.driver[synthesized_net]
        cell, pins = synthesized.instances[instance]
        if FLOP.match(cell):
            raise Fail(f"register {bare(instance)} is missing from the released netlist")
        if bare(instance) in synthesized.macros:
            raise Fail(f"memory pin {bare(instance)}/{pin} has no match in the released netlist")
        if cell.startswith("ICG"):
            raise Fail(f"a cone reaches the clock gate {bare(instance)}")
        if instance in synthesized.ties:
            raise Fail(f"a cone reaches the tie cell {bare(instance)}")
        if pin not in synthesized.functions.get(cell, {}):
            raise Fail(f"cell {bare(instance)} ({cell}) has no known function on {pin}")

        # the gate is copied once, however many of its outputs are used
        self.matched[unit]["copied"] += 1
        if instance not in self.copied:
            inputs = {other_pin: self.net(other_net, unit) for other_pin, other_net in sorted(pins.items())
                      if synthesized.direction(cell, other_pin) == "input"}
            self.copied[instance] = self.add_cell(unit, cell, "gate", inputs)
        name = self.copied[instance]
        self.cells[name]["pins"][pin] = self.add_net(f"{name}_{pin.lower()}")
        self.mapped[synthesized_net] = self.cells[name]["pins"][pin]
        return self.mapped[synthesized_net]


def sweep(released, starts, kept, moved):
    """gates of the old next-state cones that are left without a load, recursively"""
    removed = set()
    outputs = set(released.ports["output"])
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in kept or net in outputs or net in released.clock_nets or net not in released.driver:
            continue
        if any(name not in removed and (name, pin) not in moved for name, pin in released.loads.get(net, [])):
            continue
        name, _ = released.driver[net]
        cell, pins = released.instances[name]
        if name in removed or FLOP.match(cell) or cell.startswith(("ICG", "TIE")) or name in released.ties \
                or bare(name) in released.macros or bare(name).startswith("spare_"):
            continue
        driven = [other for other_pin, other in pins.items() if released.driver.get(other) == (name, other_pin)]
        if any(other in kept or other in outputs or
               any(load not in removed for load, load_pin in released.loads.get(other, []))
               for other in driven if other != net):
            continue
        removed.add(name)
        stack.extend(other for other in pins.values() if other not in driven)
    return removed


def patched(released, plan, removed):
    """the released netlist with the plan applied"""
    result = object.__new__(Netlist)
    result.__dict__.update(released.__dict__)
    result.instances = {name: (cell, dict(pins)) for name, (cell, pins) in released.instances.items()
                        if name not in removed}
    for name, cell in plan.cells.items():
        result.instances[name] = (cell["master"], dict(cell["pins"]))
    for instance, pin, net in plan.reconnect:
        result.instances[instance][1][pin] = net
    result.rebuild()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="routed netlist of the released layout")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl file of the edits")
    parser.add_argument("--counts", required=True, help="counts of the cells to add and remove")
    parser.add_argument("--words", type=int, default=8192, help="words of a batch")
    parser.add_argument("--batches", type=int, default=len(KINDS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="master of an inverter on a complement")
    args = parser.parse_args()

    # the simulator takes its word count from its module, so it is widened there
    eco_logic.WORDS = args.words
    eco_logic.MASK = (1 << args.words) - 1

    functions, directions = read_liberty(args.liberty)
    buses = read_buses(args.liberty)
    try:
        released = Netlist(args.released, functions, directions, buses)
        synthesized = Netlist(args.synthesized, functions, directions, buses)
        for netlist in (released, synthesized):
            if netlist.unknown:
                raise Fail(f"{netlist.path}: no function known for {', '.join(netlist.unknown[:5])}")
        old, new = simulate([released, synthesized], args.batches, args.seed)
        changed, added, problems = compare(released, synthesized, old, new)
        if problems:
            raise Fail("; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else ""))
        plan = Plan(released, synthesized, old, new, args.inverter)

        # new registers become scan flops of the same drive and threshold under their own names
        for register in added:
            name = synthesized.flops[register]
            match = FLOP.match(synthesized.instances[name][0])
            scan = f"SDFHx{match.group(2)}_ASAP7_75t_{match.group(3)}"
            if scan not in functions:
                raise Fail(f"new register {register} is a {match.group(0)}, which has no scan twin")
            output = re.sub(r"\W+", "_", register.split("$")[0]).strip("_") + "_qn"
            plan.mapped[synthesized.pin(name, "QN")] = plan.add_net(output)
            plan.add_cell(unit_of(register), scan, "flop", {"QN": output}, name=name)
        for register in added:
            name = synthesized.flops[register]
            plan.cells[name]["pins"]["D"] = plan.net(synthesized.pin(name, "D"), unit_of(register))

        # changed registers keep their flop and take the new next state on D
        old_next = []
        for register in changed:
            flop = released.flops[register]
            old_next.append(released.pin(flop, "D"))
            plan.reconnect.append((flop, "D", plan.net(synthesized.pin(synthesized.flops[register], "D"),
                                                       unit_of(register))))
        kept = {net for cell in plan.cells.values() for net in cell["pins"].values()}
        removed = sweep(released, old_next, kept, {(flop, pin) for flop, pin, net in plan.reconnect})

        # the released netlist with the plan must match the synthesized one at every register, on
        # words of another seed
        result = patched(released, plan, removed)
        old, new = simulate([result, synthesized], len(KINDS), args.seed + 1)
        still, missing, problems = compare(result, synthesized, old, new)
        if still or missing or problems:
            raise Fail(f"with the plan applied {len(still)} registers still differ ({', '.join(still[:5])}), "
                       f"{len(missing)} are missing, and {len(problems)} other points differ")
    except Fail as failure:
        print(f"eco_cones: {failure}")
        print("eco_cones: FAIL")
        return 1

    with open(args.plan, "w") as handle:
        handle.write("set cell_eco_nets {\n")
        for net in plan.new_nets:
            handle.write(f"  {tcl_word(net)}\n")
        handle.write("}\nset cell_eco_cells {\n")
        for name, cell in plan.cells.items():
            pins = " ".join(f"{pin} {tcl_word(db_name(net))}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"  {{{tcl_word(db_name(name))} {cell['master']} {cell['unit']} {cell['kind']} {{{pins}}}}}\n")
        handle.write("}\nset cell_eco_reconnect {\n")
        for instance, pin, net in plan.reconnect:
            handle.write(f"  {{{tcl_word(db_name(instance))} {pin} {tcl_word(db_name(net))}}}\n")
        handle.write("}\nset cell_eco_remove {\n")
        for name in sorted(removed):
            handle.write(f"  {tcl_word(db_name(name))}\n")
        handle.write("}\n")

    flops = [name for name, cell in plan.cells.items() if cell["kind"] == "flop"]
    with open(args.counts, "w") as handle:
        handle.write(f"cells_added {len(plan.cells)}\n")
        handle.write(f"gates_added {len(plan.cells) - len(flops)}\n")
        handle.write(f"flops_added {len(flops)}\n")
        handle.write(f"cells_removed {len(removed)}\n")
        handle.write(f"registers_changed {len(changed)}\n")
        handle.write("# cell unit master\n")
        for name, cell in plan.cells.items():
            handle.write(f"{db_name(name)} {cell['unit']} {cell['master']}\n")

    for unit, counts in sorted(plan.matched.items()):
        print(f"eco_cones: {unit}: {counts['direct'] + counts['inverted']} cone nets matched released nets "
              f"({counts['inverted']} through an inverter), {counts['copied']} copied")
    print(f"eco_cones: {len(changed)} registers changed: {' '.join(changed)}")
    print(f"eco_cones: {len(flops)} flops and {len(plan.cells) - len(flops)} gates to add, {len(removed)} to remove")
    print("eco_cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
