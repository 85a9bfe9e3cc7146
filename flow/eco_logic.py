#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORDS = 1024
MASK = (1 << WORDS) - 1
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fake")


def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                following = body[pin.end():]
                following = following[:following.find("pin (")] if "pin (" in following else following
                direction = re.search(r'direction\s*:\s*"?(\w+)', following)
                pins[pin.group(1)] = direction.group(1) if direction else "internal"
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', following)
                if function and pins[pin.group(1)] == "output":
                    outputs[pin.group(1)] = function.group(1)
            directions[match.group(1)] = pins
            functions[match.group(1)] = outputs
    return functions, directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    body = text[text.find(");") + 2:]
    instances = {}
    driver = {}
    loads = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.']+)?\s*\)")
    for match in statement.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = match.group(2).strip()
        pins = {}
        for pin in connection.finditer(match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, driver, loads


class Simulator:
    def __init__(self, instances, driver, functions, seed):
        self.instances = instances
        self.driver = driver
        self.functions = functions
        self.random = random.Random(seed)
        self.values = {}

    def set(self, net, value):
        self.values[net] = value & MASK

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                continue
            if current not in self.driver:
                self.values[current] = self.random.getrandbits(WORDS)
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            function = self.functions.get(cell, {}).get(pin)
            if cell.startswith("TIELO"):
                self.values[current] = 0
                continue
            if cell.startswith("TIEHI"):
                self.values[current] = MASK
                continue
            if function is None or any(word in cell for word in SEQUENTIAL):
                self.values[current] = self.random.getrandbits(WORDS)
                continue
            inputs = re.findall(r"[A-Za-z_]\w*", function)
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] if p in pins else 0 for p in inputs}
            expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            self.values[current] = eval(expression, {}, scope) & MASK
            stack.pop()
        return self.values[net]


def register(instances, name):
    for instance in instances:
        bare = instance.lstrip("\\")
        if bare == name or bare.startswith(name + "$"):
            return instance
    return None


def cone(instances, driver, directions, net, found):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in found or current not in driver:
            continue
        cell, pins = instances[driver[current][0]]
        if any(word in cell for word in SEQUENTIAL):
            continue
        found.add(current)
        for pin, other in pins.items():
            if directions[cell].get(pin) == "input":
                stack.append(other)
    return found


def tcl_word(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--revision", type=int, required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the gates to add")
    args = parser.parse_args()

    functions, directions = read_liberty(args.liberty)
    instances, driver, loads = read_netlist(args.netlist, directions)
    gates = []
    problems = []

    # scan outputs
    # each port keeps its own driver, whose input becomes that of an AND with scan_mode
    simulator = Simulator(instances, driver, functions, seed=1)
    simulator.set("scan_en", 0)
    mode_nets = sorted(net for net in loads if net in driver or net == "scan_mode"
                       if simulator.value(net) == simulator.value("scan_mode"))
    for bit in range(16):
        port = f"scan_out[{bit}]"
        if port not in driver:
            problems.append(f"{port} has no driver")
            continue
        buffer, _ = driver[port]
        cell, pins = instances[buffer]
        data_pins = [pin for pin in pins if directions[cell].get(pin) == "input"]
        if not cell.startswith("BUF") or len(data_pins) != 1:
            problems.append(f"{port} is driven by {cell}, not a buffer")
            continue
        chain = pins[data_pins[0]]
        gates.append({"name": f"scan_hold{bit}_n", "function": "NAND2", "inputs": [chain, "@scan_mode"],
                      "loads": []})
        gates.append({"name": f"scan_hold{bit}", "function": "INV", "inputs": [f"scan_hold{bit}_n"],
                      "loads": [(buffer, data_pins[0])]})

    # identity register
    # the bits that the revision sets are ORed into the read word's next value with the
    # complement of the address decode that the identity already uses.
    simulator = Simulator(instances, driver, functions, seed=2)
    simulator.set("scan_en", 0)
    simulator.set("scan_mode", 0)
    address = []
    for index in range(12):
        flop = register(instances, f"u_regs.command_addr[{index}]")
        if flop is None:
            problems.append(f"no register u_regs.command_addr[{index}]")
            continue
        sparse = 0
        for word in range(WORDS):
            if simulator.random.random() < 0.08:
                sparse |= 1 << word
        cell, pins = instances[flop]
        simulator.set(pins["QN"], MASK ^ sparse)
        address.append(sparse)
    identity_address = MASK
    for word in address:
        identity_address &= MASK ^ word
    read_cone = set()
    read_flops = {}
    for index in range(32):
        flop = register(instances, f"u_regs.read_data[{index}]")
        if flop is None:
            problems.append(f"no register u_regs.read_data[{index}]")
            continue
        read_flops[index] = flop
        cone(instances, driver, directions, instances[flop][1]["D"], read_cone)
    decode = sorted(net for net in read_cone if simulator.value(net) == MASK ^ identity_address)
    if not decode:
        problems.append("no net in the read word's cone is the complement of the identity address decode")
    old_identity = 0x43485A00 + args.lanes
    new_identity = 0x43485A00 + (args.revision << 4) + args.lanes
    for index in range(32):
        if (old_identity >> index) & 1 == (new_identity >> index) & 1 or not decode:
            continue
        if (new_identity >> index) & 1 == 0:
            problems.append(f"bit {index} of the identity falls, which an OR cannot make")
            continue
        flop = read_flops[index]
        next_value = instances[flop][1]["D"]
        if simulator.value(next_value) & identity_address:
            problems.append(f"read_data[{index}] is already set at the identity address")
            continue
        source, _ = driver[next_value]
        cell, pins = instances[source]
        # where an inverter drives the register, its wire to the register stays, and its input
        # moves behind the new OR
        if cell.startswith("INV") and len(loads[next_value]) == 1:
            gates.append({"name": f"read_value{index}", "function": "NAND2", "inputs": [pins["A"], decode[0]],
                          "loads": []})
            gates.append({"name": f"read_value{index}_n", "function": "INV", "inputs": [f"read_value{index}"],
                          "loads": [(source, "A")]})
        else:
            gates.append({"name": f"read_value{index}_n", "function": "INV", "inputs": [next_value], "loads": []})
            gates.append({"name": f"read_value{index}", "function": "NAND2",
                          "inputs": [f"read_value{index}_n", decode[0]], "loads": [(flop, "D")]})

    if problems:
        for problem in problems:
            print(f"eco_logic: {problem}")
        print("eco_logic: FAIL")
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"set eco_mode_nets {{{' '.join(tcl_word(net) for net in mode_nets)}}}\n")
        handle.write("set eco_gates {\n")
        for gate in gates:
            inputs = " ".join(tcl_word(net) for net in gate["inputs"])
            gate_loads = " ".join(f"{{{tcl_word(inst.lstrip(chr(92)))} {pin}}}" for inst, pin in gate["loads"])
            handle.write(f"  {{{gate['name']} {gate['function']} {{{inputs}}} {{{gate_loads}}}}}\n")
        handle.write("}\n")
    print(f"eco_logic: {len(gates)} gates, {len(mode_nets)} nets carry scan_mode, identity decode net "
          f"{decode[0]} of {len(decode)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
