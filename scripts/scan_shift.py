#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
CFG_CHAIN = 15
RESULT = re.compile(r"^SCAN chain (\d+) clock (\S+) length (\d+) compared (\d+) mismatches (\d+) "
                    r"unknown (\d+) first_bad (-?\d+)$")


def read_chains(path):
    lengths = {}
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path}:{number}: expected 'chain position clock instance'")
        chain, position, clock = int(words[0]), int(words[1]), words[2]
        if position != lengths.get(chain, 0):
            raise ValueError(f"{path}:{number}: position {position} of chain {chain} is out of order")
        lengths[chain] = position + 1
        clocks.setdefault(chain, set()).add(clock)
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing or len(lengths) != CHAINS:
        raise ValueError(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain, names in clocks.items():
        expected = "clk_cfg" if chain == CFG_CHAIN else "clk_dsp"
        if names != {expected}:
            raise ValueError(f"{path}: chain {chain} is listed on {' and '.join(sorted(names))}, planned {expected}")
    return lengths


def write_plusargs(args):
    lengths = read_chains(args.chains)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(f"+chain_length_{c}={lengths[c]}\n" for c in range(CHAINS)))
    return 0


def judge(args):
    lengths = read_chains(args.chains)
    netlist = Path(args.netlist).read_text()
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", netlist, re.M))
    results = {}
    shifts = None
    for line in Path(args.log).read_text().splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = [match.group(2)] + [int(v) for v in match.groups()[2:]]
        elif line.startswith("SCAN shifts "):
            shifts = int(line.split()[2])

    problems = []
    if args.status != 0:
        problems.append(f"the simulation exited with {args.status}")
    if shifts is None or len(results) != CHAINS:
        problems.append(f"the log holds {len(results)} of {CHAINS} chain results")
    chained = sum(lengths.values())
    if scan_flops != chained:
        problems.append(f"the netlist has {scan_flops} scan flops and the chain order lists {chained}")
    mismatched = unknown = compared = 0
    for chain, (clock, length, count, mismatches, unknowns, first_bad) in sorted(results.items()):
        compared += count
        mismatched += mismatches
        unknown += unknowns
        if length != lengths[chain]:
            problems.append(f"chain {chain} ran with length {length}, listed {lengths[chain]}")
        if mismatches or unknowns or count < 1:
            problems.append(f"chain {chain} on {clock} ({length} flops): {mismatches} wrong and {unknowns} unknown "
                            f"of {count} bits, the first at shift {first_bad}")

    dsp = [lengths[c] for c in range(CHAINS) if c != CFG_CHAIN]
    print(f"scan_shift read {args.netlist} ({scan_flops} scan flops) and {args.chains}; "
          f"{shifts if shifts is not None else 'no'} shifts a chain, each bit checked after the chain's length, "
          f"inverted on odd chains")
    for problem in problems[:8]:
        print(f"scan_shift: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"scan_shift {args.netlist}: {CHAINS} chains (15 of {min(dsp)} to {max(dsp)} flops on clk_dsp, "
          f"{lengths[CFG_CHAIN]} on clk_cfg), {compared:,} bits out, {mismatched} wrong, {unknown} unknown {verdict}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plusargs = commands.add_parser("plusargs", help="chain lengths for the shift testbench")
    plusargs.add_argument("--chains", required=True, help="chain order written by the flow")
    plusargs.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="the shift testbench's log against the chain order")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--netlist", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        return write_plusargs(args) if args.command == "plusargs" else judge(args)
    except (OSError, ValueError) as error:
        print(f"scan_shift cannot read its inputs: {error} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
