#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ("ofdm_out_valid", "scq_out_valid", "cfg_ack", "scan_out_dsp", "scan_out_cfg")
TOGGLING = ("ofdm_out_valid", "scq_out_valid", "cfg_ack")
RESULT = re.compile(r"^FOUR_STATE output (\S+) checked (\d+) unknown (\d+) high (\d+) first_unknown_ns (\S+)$")
SUMMARY = re.compile(r"^FOUR_STATE samples (\d+) acknowledges (\d+) end_ns (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the four-state testbench")
    parser.add_argument("--design", required=True, help="what was simulated, for the report")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        lines = [line.strip() for line in Path(args.log).read_text().splitlines()]
    except OSError as error:
        print(f"four_state cannot read {args.log}: {error.strerror} FAIL")
        return 1
    results = {}
    summary = None
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                       float(match.group(5)))
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)), float(match.group(3)))

    problems = []
    if args.status != 0:
        problems.append(f"the simulation exited with {args.status}")
    if summary is None or set(results) != set(OUTPUTS):
        print(f"four_state: {args.log} holds results for {len(results)} of {len(OUTPUTS)} outputs FAIL")
        return 1
    for name in OUTPUTS:
        checked, unknown, high, first = results[name]
        if checked == 0:
            problems.append(f"{name} was never checked")
        if unknown:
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
    verdict = "FAIL" if problems else "PASS"
    print(f"four_state {args.design}: {unknown} unknown of {checked:,} control output samples after reset "
          f"(valids, cfg_ack, scan_out) {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
