#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r'^(BUF|HB)\w*_ASAP7')
INVERTER = re.compile(r'^INV\w*_ASAP7')
NAND = re.compile(r'^NAND2\w*_ASAP7')
AND = re.compile(r'^AND2\w*_ASAP7')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)')


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '')


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    cells = {}
    pins_of = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = cell
        pins_of[name] = pins
        for pin in ('Y', 'QN', 'Q'):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, pins_of, drivers


# the flop or input port behind buffers and inverters, the inverters passed, and whether a
# NAND2 or AND2 with scan_mode on its other input gates the path
def source(net, cells, pins_of, drivers):
    inversions = 0
    gated = False
    while net in drivers:
        name, pin = drivers[net]
        if INVERTER.match(cells[name]):
            inversions += 1
        elif (NAND.match(cells[name]) or AND.match(cells[name])) and not gated:
            sides = [pins_of[name][input] for input in ('A', 'B')]
            modes = [side for side in sides if source_only_buffers(side, cells, pins_of, drivers) == 'scan_mode']
            if len(modes) != 1:
                return name, inversions, gated
            inversions += 1 if NAND.match(cells[name]) else 0
            gated = True
            net = sides[1] if modes[0] == sides[0] else sides[0]
            continue
        elif not BUFFER.match(cells[name]):
            return name, inversions, gated
        net = pins_of[name]['A']
    return net, inversions, gated


def source_only_buffers(net, cells, pins_of, drivers):
    while net in drivers:
        name, pin = drivers[net]
        if not BUFFER.match(cells[name]):
            return name
        net = pins_of[name]['A']
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    chains = defaultdict(list)
    clocks = {}
    for line in open(args.chains):
        if line.startswith('#') or not line.strip():
            continue
        chain, position, clock, instance = line.split()
        chains[int(chain)].append((int(position), plain(instance)))
        clocks.setdefault(int(chain), set()).add(clock)

    cells, pins_of, drivers = read_netlist(args.netlist)
    errors = []
    ports = {}
    gates = {}
    for chain, flops in sorted(chains.items()):
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            errors.append(f'chain {chain}: positions are not 0 to {len(flops) - 1}')
        if len(clocks[chain]) != 1:
            errors.append(f'chain {chain}: mixes clocks {sorted(clocks[chain])}')
        names = [name for _, name in flops]
        missing = [name for name in names if name not in pins_of]
        if missing:
            errors.append(f'chain {chain}: {len(missing)} flops not in the netlist, first {missing[0]}')
            continue
        scan_in = f'scan_in[{chain}]'
        scan_out = f'scan_out[{chain}]'
        head, inversions, gated = source(pins_of[names[0]]['SI'], cells, pins_of, drivers)
        if head != scan_in or gated:
            errors.append(f'chain {chain}: the first flop {names[0]} is fed by {head}, not {scan_in}')
        for previous, flop in zip(names, names[1:]):
            feed, count, gated = source(pins_of[flop]['SI'], cells, pins_of, drivers)
            if feed != previous or gated:
                errors.append(f'chain {chain}: {flop} is fed by {feed}, not {previous}')
                break
            inversions += count
        tail, count, gated = source(scan_out, cells, pins_of, drivers)
        if tail != names[-1]:
            errors.append(f'chain {chain}: {scan_out} is driven by {tail}, not the last flop {names[-1]}')
        # every scan flop drives the chain from QN
        inversions += count + len(names)
        ports[chain] = (scan_in, scan_out, 'inverted' if inversions % 2 else 'true')
        gates[chain] = 'scan_mode' if gated else 'none'

    if errors:
        for error in errors:
            print(f'scan chains: {error}', file=sys.stderr)
        sys.exit(1)

    with open(args.out, 'w') as out:
        # from release 1.1 on each scan_out is held low unless scan_mode is high
        gated = any(gate != 'none' for gate in gates.values())
        out.write('# chain clock length scan_in scan_out scan_out_polarity' + (' scan_out_gate' if gated else '') + '\n')
        for chain, flops in sorted(chains.items()):
            clock, = clocks[chain]
            out.write(f'chain {chain} {clock} {len(flops)} {" ".join(ports[chain])}' + (f' {gates[chain]}' if gated else '') + '\n')
        out.write('# chain position clock instance, in shift order from scan_in\n')
        for chain, flops in sorted(chains.items()):
            clock, = clocks[chain]
            for position, name in flops:
                out.write(f'{chain} {position} {clock} {name}\n')
    lengths = sorted({len(flops) for flops in chains.values()})
    print(f'scan chains: {len(chains)} chains of {", ".join(map(str, lengths))} flops, every link traced')


if __name__ == '__main__':
    main()
