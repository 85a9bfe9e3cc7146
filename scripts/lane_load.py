#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.005
OFDM_PER_KCYCLE = 204.8
SCQAM_PER_KCYCLE = 12.8
OFDM_TAP_CYCLES = 16
SCQAM_TAP_CYCLES = 64
FRAME_CYCLES = 1250
RESULT = re.compile(r"^LANE_LOAD lanes (\d+) window_cycles (\d+) lane_cycles (\d+) frames (\d+) first_cycle (\d+)$")


def expected_load(lanes):
    channels = lanes // 2 - 4
    return 2 * (OFDM_PER_KCYCLE * OFDM_TAP_CYCLES + channels * SCQAM_PER_KCYCLE * SCQAM_TAP_CYCLES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the workload run with the lane counter")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        lines = [line.strip() for line in Path(args.log).read_text().splitlines()]
    except OSError as error:
        print(f"lane_load cannot read {args.log}: {error.strerror} FAIL")
        return 1
    results = [RESULT.match(line) for line in lines if line.startswith("LANE_LOAD")]
    results = [match for match in results if match]
    problems = []
    if args.status != 0:
        problems.append(f"the simulation exited with {args.status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("the workload run did not end with BENCH PASS")
    if len(results) != 1:
        print(f"lane_load: {args.log} holds {len(results)} LANE_LOAD lines, expected one FAIL")
        return 1

    lanes, window, lane_cycles, frames, first = (int(value) for value in results[0].groups())
    if window == 0 or window % FRAME_CYCLES:
        problems.append(f"the window of {window} cycles is not a whole number of frames")
    measured = 1000.0 * lane_cycles / window if window else 0.0
    expected = expected_load(lanes)
    deviation = round((measured - expected) / expected, 6) + 0.0
    if abs(deviation) > TOLERANCE:
        problems.append(f"{100 * deviation:+.2f}% from the expected load")
    print(f"lane_load read {args.log}: workload at LANES = {lanes}, {frames} frames from cycle {first:,}, "
          f"{lane_cycles:,} lane-cycles with a tap in {window:,} cycles")
    for problem in problems:
        print(f"lane_load: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"lane_load {measured:,.1f} of {1000 * lanes:,} lane-cycles per 1,000 cycles, expected "
          f"{expected:,.1f} ({100 * deviation:+.2f}%, limit {100 * TOLERANCE:g}%) {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
