#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_shift import read_chains

OUTPUTS = ("ofdm_out_valid", "scq_out_valid", "cfg_ack", "scan_out_dsp", "scan_out_cfg")
TOGGLING = ("ofdm_out_valid", "scq_out_valid", "cfg_ack")
CHAINS = 16
CFG_CHAIN = 15
RESULT = re.compile(r"^FOUR_STATE output (\S+) checked (\d+) unknown (\d+) high (\d+) first_unknown_ns (\S+)$")
SCAN_BIT = re.compile(r"^FOUR_STATE scan_out (\d+) clock (\S+) checked (\d+) unknown (\d+) high (\d+) "
                      r"first_bad_ns (\S+)$")
SUMMARY = re.compile(r"^FOUR_STATE samples (\d+) acknowledges (\d+) end_ns (\S+)$")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\S+\s*\(", re.M)


def scan_out_problems(bits, netlist, chains):
    """scan_out low and known, bit by bit, on a netlist whose chains end on the ports."""
    problems = []
    try:
        lengths = read_chains(chains)
        flops = len(SCAN_FLOP.findall(Path(netlist).read_text()))
    except OSError as error:
        return [f"cannot read {error.filename}: {error.strerror}"], 0
    except ValueError as error:
        return [f"cannot read the chain order: {error}"], 0
    # a netlist without the chains (RTL, synthesis) ties scan_out low and would pass for nothing
    if flops != sum(lengths.values()):
        problems.append(f"the netlist {netlist} has {flops} scan flops and the chain order lists "
                        f"{sum(lengths.values())}, so its scan_out ports are not the ends of the chains")
    problems += [f"scan_out[{chain}] is not a port of the block" for chain in sorted(set(bits) - set(range(CHAINS)))]
    good = 0
    for chain in range(CHAINS):
        if chain not in bits:
            problems.append(f"scan_out[{chain}] has no result in the log")
            continue
        clock, checked, unknown, high, first = bits[chain]
        expected = "clk_cfg" if chain == CFG_CHAIN else "clk_dsp"
        if clock != expected:
            problems.append(f"scan_out[{chain}] was sampled on {clock}, its chain shifts on {expected}")
        elif checked == 0:
            problems.append(f"scan_out[{chain}] was never sampled")
        elif unknown or high:
            problems.append(f"scan_out[{chain}] (chain {chain}, {lengths.get(chain, 0)} flops, {clock}): "
                            f"unknown in {unknown:,} and high in {high:,} of {checked:,} samples, "
                            f"first at {first:.3f} ns")
        else:
            good += 1
    return problems, good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the four-state testbench")
    parser.add_argument("--design", required=True, help="what was simulated, for the report")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--scan-out-low", action="store_true",
                        help="every scan_out bit must also be known and low after reset (functional mode), "
                             "on a netlist with its scan chains")
    parser.add_argument("--netlist", help="with --scan-out-low: the simulated netlist")
    parser.add_argument("--chains", help="with --scan-out-low: the chain order that the netlist holds")
    args = parser.parse_args()
    if args.scan_out_low and not (args.netlist and args.chains):
        parser.error("--scan-out-low needs --netlist and --chains")

    try:
        lines = [line.strip() for line in Path(args.log).read_text().splitlines()]
    except OSError as error:
        print(f"four_state cannot read {args.log}: {error.strerror} FAIL")
        return 1
    results = {}
    bits = {}
    summary = None
    unparsed = []
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                       float(match.group(5)))
            continue
        match = SCAN_BIT.match(line)
        if match:
            bits[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                         int(match.group(5)), float(match.group(6)))
            continue
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
        elif line.startswith("FOUR_STATE"):
            unparsed.append(line)

    problems = []
    if args.status != 0:
        problems.append(f"the simulation exited with {args.status}")
    if summary is None or set(results) != set(OUTPUTS):
        print(f"four_state: {args.log} holds results for {len(results)} of {len(OUTPUTS)} outputs FAIL")
        return 1
    problems += [f"unparsed result line: {line}" for line in unparsed]
    for name in OUTPUTS:
        checked, unknown, high, first = results[name]
        if checked == 0:
            problems.append(f"{name} was never checked")
        # with --scan-out-low each scan_out bit is reported alone below
        if unknown and not (args.scan_out_low and name.startswith("scan_out")):
            problems.append(f"{name} unknown in {unknown} of {checked} samples, first at {first:.3f} ns")
    for name in TOGGLING:
        if results[name][2] == 0:
            problems.append(f"{name} never rose, so the traffic did not reach it")

    samples, acknowledges, end = summary
    print(f"four_state read {args.log} ({args.design}): {end:,.0f} ns, {samples:,} samples in, "
          + ", ".join(f"{name} high {results[name][2]}" for name in TOGGLING))
    for problem in problems:
        print(f"four_state: {problem}")
    checked = sum(result[0] for result in results.values())
    unknown = sum(result[1] for result in results.values())
    if args.scan_out_low:
        bit_problems, good = scan_out_problems(bits, args.netlist, args.chains)
        for problem in bit_problems:
            print(f"four_state: {problem}")
        verdict = "FAIL" if problems or bit_problems else "PASS"
        sampled = sum(bit[1] for bit in bits.values())
        print(f"four_state {args.design}: scan_out known and low in {good} of {CHAINS} bits over {sampled:,} "
              f"samples after reset in functional mode, {unknown} unknown of {checked:,} control output samples "
              f"{verdict}")
        return 1 if verdict == "FAIL" else 0
    verdict = "FAIL" if problems else "PASS"
    print(f"four_state {args.design}: {unknown} unknown of {checked:,} control output samples after reset "
          f"(valids, cfg_ack, scan_out) {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
