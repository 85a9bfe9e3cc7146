#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)
PIN = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M | re.S)
SLOT = re.compile(r'^set \{?::floorplan\(pin,(\S+?)\)\}? (bottom|top|left|right):([0-9.]+)-([0-9.]+)$', re.M)
CORE = re.compile(r'^set ::floorplan\(core_(lx|ly|ux|uy)\) ([0-9.]+)$', re.M)


def plain(name):
    return name.replace('\\', '')


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    places = {plain(name): (int(x) / units, int(y) / units) for name, _, x, y in COMPONENT.findall(components)}
    pins = text[text.index('\nPINS'):text.index('END PINS')]
    ports = {plain(name): (int(x) / units, int(y) / units)
             for name, x, y in PIN.findall(pins)}
    return places, ports


def slot_centres(path):
    text = open(path).read()
    core = {side: float(value) for side, value in CORE.findall(text)}
    centres = {}
    for port, edge, low, high in SLOT.findall(text):
        middle = (float(low) + float(high)) / 2
        centres[port] = {'bottom': (middle, core['ly']), 'top': (middle, core['uy']),
                         'left': (core['lx'], middle), 'right': (core['ux'], middle)}[edge]
    return centres


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description='distance of each chain end from its scan pin slot')
    parser.add_argument('--def', dest='def_path', required=True, help='placed or routed layout')
    parser.add_argument('--floorplan', required=True, help='floorplan regions with the pin slots')
    parser.add_argument('--chains', required=True, help='chain order written by the flow')
    parser.add_argument('--limit', type=float,
                        help='most distance in um of a clk_dsp chain end from its placed pin, for a verdict')
    args = parser.parse_args()

    chains = defaultdict(list)
    clocks = {}
    for line in open(args.chains):
        if line.startswith('#') or not line.strip():
            continue
        chain, position, clock, name = line.split()
        chains[int(chain)].append((int(position), plain(name)))
        clocks[int(chain)] = clock
    places, ports = read_def(args.def_path)
    centres = slot_centres(args.floorplan)
    missing = [f'scan_{side}[{chain}]' for chain in chains for side in ('in', 'out')
               if f'scan_{side}[{chain}]' not in centres]
    if missing:
        sys.exit(f'scan ends: {args.floorplan} gives no slot to {", ".join(missing)}')

    # flop origins against the slot centres on the core edge, and against the placed pins
    print('# chain clock length first_flop to_scan_in_slot_um to_scan_in_pin_um '
          'last_flop to_scan_out_slot_um to_scan_out_pin_um')
    worst = {}
    judged = []
    for chain, flops in sorted(chains.items()):
        flops.sort()
        first, last = flops[0][1], flops[-1][1]
        scan_in, scan_out = f'scan_in[{chain}]', f'scan_out[{chain}]'
        to_in = distance(places[first], centres[scan_in])
        to_out = distance(places[last], centres[scan_out])
        pin_in = distance(places[first], ports[scan_in]) if scan_in in ports else float('nan')
        pin_out = distance(places[last], ports[scan_out]) if scan_out in ports else float('nan')
        print(f'{chain} {clocks[chain]} {len(flops)} {first} {to_in:.1f} {pin_in:.1f} {last} {to_out:.1f} {pin_out:.1f}')
        worst[clocks[chain]] = max(worst.get(clocks[chain], 0), to_in, to_out)
        if clocks[chain] == 'clk_dsp':
            judged += [(pin_in, chain, 'first', first, scan_in), (pin_out, chain, 'last', last, scan_out)]
    print('scan ends: ' + ', '.join(f'{clock} ends within {value:.1f} um of their slots'
                                    for clock, value in sorted(worst.items())))
    if args.limit is None:
        return

    for chain in sorted(chain for chain, clock in clocks.items() if clock != 'clk_dsp'):
        print(f'scan ends: chain {chain} on {clocks[chain]} is exempt, since its flops sit by the register port '
              f'on the north edge and its pins are on the south edge')
    if not judged:
        sys.exit('scan ends: no chain on clk_dsp to judge FAIL')
    # a pin that the layout does not place fails, as nan compares false
    far = [end for end in judged if not end[0] <= args.limit]
    for length, chain, side, flop, port in far:
        if math.isnan(length):
            print(f'scan ends: chain {chain} {side} flop {flop}, but the layout does not place {port}')
        else:
            print(f'scan ends: chain {chain} {side} flop {flop} is {length:.1f} um from its placed pin {port}, '
                  f'more than {args.limit:g} um')
    if far:
        print(f'scan ends: {len(far)} of {len(judged)} clk_dsp chain ends beyond {args.limit:g} um of their pins FAIL')
        sys.exit(1)
    length, chain, side, flop, port = max(judged)
    print(f'scan ends: every clk_dsp chain end within {args.limit:g} um of its pin, the farthest the {side} flop '
          f'of chain {chain} at {length:.1f} um from {port} PASS')


if __name__ == '__main__':
    main()
