#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign"}
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP", "fake")
OUTPUTS = {"Y", "QN", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    if "module" not in text:
        return {}
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in DECLARATIONS:
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)})
    return instances


def read_chains(path):
    chains = collections.defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, _, _, name = line.split()
        chains[int(chain)].append(name.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan links and hold buffers by clock gate and leaf")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--gates", action="store_true", help="list each clock gate with its flop count")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if not instances or not chains:
        sys.exit(f"nothing read from {args.netlist} or {args.chains}")
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, master)

    # the clock gate above a clock pin, through buffers and inverters
    def gate_of(net):
        for _ in range(64):
            if net not in driver:
                break
            name, master = driver[net]
            if master.startswith("ICG"):
                return name
            if not re.match(r"(BUF|INV|HB)", master):
                break
            net = instances[name][1]["A"]
        return ""

    # hold buffers between a scan input and the flop that drives it
    def holds_before(net):
        found = []
        for _ in range(256):
            if net not in driver:
                break
            name, master = driver[net]
            if not re.match(r"(BUF|HB)", master):
                break
            if name.startswith("hold"):
                found.append(name)
            net = instances[name][1]["A"]
        return found

    flops = {name: pins for name, (master, pins) in instances.items() if master.startswith("SDFH")}
    missing = [name for chain in chains.values() for name in chain if name not in flops]
    if missing:
        sys.exit(f"{len(missing)} flops of the chains are not in the netlist, {missing[0]} first")
    gate = {name: gate_of(pins["CLK"]) for name, pins in flops.items()}

    links = across_leaves = across_gates = 0
    scan_holds = set()
    for chain in chains.values():
        for previous, current in zip(chain, chain[1:]):
            links += 1
            across_leaves += flops[previous]["CLK"] != flops[current]["CLK"]
            across_gates += gate[previous] != gate[current]
        for name in chain:
            scan_holds.update(holds_before(flops[name]["SI"]))

    leaves = collections.Counter(pins["CLK"] for pins in flops.values())
    groups = collections.Counter(gate.values())
    print(f"cells {sum(1 for master, _ in instances.values() if not master.startswith(NOT_CELLS))}")
    print(f"hold_buffers {sum(1 for name in instances if name.startswith('hold'))}")
    print(f"hold_buffers_at_scan_inputs {len(scan_holds)}")
    print(f"scan_links {links}")
    print(f"links_across_leaves {across_leaves}")
    print(f"links_across_gates {across_gates}")
    print(f"clock_gates {len([name for name in groups if name])}, flops without a gate {groups['']}")
    print(f"leaves {len(leaves)}, flops a leaf {min(leaves.values())} to {max(leaves.values())}")
    if args.gates:
        for name, count in groups.most_common():
            print(f"gate {count:6d} {name or '(none)'}")


if __name__ == "__main__":
    main()
