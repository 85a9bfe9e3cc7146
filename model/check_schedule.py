import argparse
import math
import sys
import time
from fractions import Fraction

import numpy as np

import arith
import schedule

LANE_CHOICES = (10, 12, 14)
PATTERNS = ("regular", "burst")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)
        print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


# arithmetic

def scalar_rhe_sat(value, shift):
    return max(-32768, min(32767, round(Fraction(value, 1 << shift))))


def scalar_rotate(v_i, v_q, phase):
    quadrant = ((phase + (1 << 29)) % (1 << 32)) >> 30
    residue = (phase - quadrant * (1 << 30)) % (1 << 32)
    if residue >= 1 << 31:
        residue -= 1 << 32
    turned = [(v_i, v_q), (v_q, -v_i), (-v_i, -v_q), (-v_q, v_i)][quadrant]
    x, y, z = turned[0] * 8, turned[1] * 8, -(residue >> 12)
    for i in range(16):
        angle = round((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi))
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return scalar_rhe_sat(x * 39797, 19), scalar_rhe_sat(y * 39797, 19)


def check_arithmetic(tally):
    rng = np.random.default_rng(7)

    # rounding
    values = [5, 6, 7, -5, -6, -7, 3, 1, -1, -3, 2 ** 20 + 2 ** 14, -(2 ** 20) - 2 ** 14]
    got = [int(v) for v in arith.rhe(values, 1)] + [int(arith.rhe(2 ** 20 + 2 ** 14, 15))]
    want = [round(Fraction(v, 2)) for v in values] + [round(Fraction(2 ** 20 + 2 ** 14, 2 ** 15))]
    tally.check("arithmetic: round-half-even", got == want)

    # halfband coefficients
    taps = arith.halfband_taps()
    ok = (taps.sum() == 1 << 18 and list(taps) == list(taps[::-1])
          and all(taps[k] == 0 for k in range(1, 31, 2) if k != 15))
    tally.check("arithmetic: halfband taps symmetric, zero at odd k, sum 2^18", ok)
    tally.check("arithmetic: halfband taps follow from Kaiser beta 5",
                arith.derive_halfband_taps(5.0).tolist() == taps.tolist())

    # stages against a scalar reading of the formulas
    count = 4096
    x_i = rng.integers(-2048, 2048, count)
    x_q = rng.integers(-2048, 2048, count)
    x_i[1000:1400] = 2047
    x_q[1000:1400] = -2048
    y_i, y_q = arith.halfband(x_i, x_q)
    picks = rng.choice(len(y_i), 200, replace=False)
    ok = all(int(y_i[m]) == scalar_rhe_sat(sum(int(taps[k]) * int(x_i[2 * m + 1 - k])
                                                for k in range(31) if 2 * m + 1 - k >= 0), 14)
             for m in picks)
    tally.check("arithmetic: halfband against the formula", ok)

    tally.check("arithmetic: CORDIC gain 39797", arith.cordic_gain() == arith.CORDIC_GAIN)
    v_i = rng.integers(-32768, 32768, 3000)
    v_q = rng.integers(-32768, 32768, 3000)
    special = [0, 1, (1 << 29) - 1, 1 << 29, (1 << 30) - 1, 1 << 30, 1 << 31, 3 << 30, (7 << 29) - 1,
               7 << 29, (1 << 32) - 1]
    phase = np.concatenate([rng.integers(0, 1 << 32, 3000 - len(special)), special])
    r_i, r_q = arith.rotate(v_i, v_q, phase)
    ok = all((int(r_i[j]), int(r_q[j])) == scalar_rotate(int(v_i[j]), int(v_q[j]), int(phase[j]))
             for j in range(0, 3000, 5))
    ok = ok and all((int(r_i[j]), int(r_q[j])) == scalar_rotate(int(v_i[j]), int(v_q[j]), int(phase[j]))
                    for j in range(3000 - len(special), 3000))
    tally.check("arithmetic: CORDIC against the steps", ok)
    exact = (v_i + 1j * v_q) * np.exp(-2j * np.pi * phase / 2 ** 32)
    inside = (np.abs(exact.real) < 32760) & (np.abs(exact.imag) < 32760)
    error = max(np.abs(r_i - exact.real)[inside].max(), np.abs(r_q - exact.imag)[inside].max())
    tally.check("arithmetic: CORDIC within 3 LSB of the exact rotation", error < 3, f"largest error {error:.2f} LSB")

    set_a = [int(t) for t in rng.integers(-32768, 32768, 16)]
    out_i, _ = arith.ofdm_filter(y_i, y_q, set_a)
    ok = all(int(out_i[n - 31]) == scalar_rhe_sat(sum(set_a[k] * (int(y_i[n - k]) + int(y_i[n - 31 + k]))
                                                      for k in range(16)), 15)
             for n in rng.integers(31, len(y_i), 200))
    tally.check("arithmetic: OFDM filter against the formula", ok)

    scqam_taps = [int(t) for t in rng.integers(-32768, 32768, 64)]
    z_i, z_q = arith.rotate(y_i, y_q, arith.phases(len(y_i), 0x12345679))
    out_i, out_q = arith.scqam_filter(z_i, z_q, scqam_taps)
    ok = all(int(out_q[p - 3]) == scalar_rhe_sat(sum(scqam_taps[k] * int(z_q[16 * p + 15 - k])
                                                     for k in range(64)), 15)
             for p in range(3, 3 + len(out_q)))
    tally.check("arithmetic: SC-QAM filter against the formula", ok)

    # channel moved to baseband
    samples = np.arange(8192)
    signal = 1000 * np.exp(2j * np.pi * (37.3 + 1.0) / 409.6 * samples)
    y_i, y_q = arith.halfband(np.rint(signal.real).astype(np.int64), np.rint(signal.imag).astype(np.int64))
    word = int(round(37.3 / 204.8 * 2 ** 32))
    z_i, z_q = arith.rotate(y_i, y_q, arith.phases(len(y_i), word))
    out_i, out_q = arith.scqam_filter(z_i, z_q, [2048] * 16 + [0] * 48)
    baseband = (out_i + 1j * out_q)[8:]
    offset = np.angle(baseband[1:] * np.conj(baseband[:-1])).mean() / (2 * np.pi) * 12.8
    tally.check("arithmetic: a tone 1 MHz above a channel leaves at +1 MHz", abs(offset - 1.0) < 1e-3,
                f"{offset:.4f} MHz")

    # store layout and swap compare
    word = arith.store_word(list(range(-8, 8)))
    ok = (word & 0xFFFF) == 0xFFF8 and (word >> 240) == 7 and arith.word_taps(word) == list(range(-8, 8))
    tally.check("arithmetic: store word layout", ok)
    ok = (arith.first_new_output(101, 31, 1000) == 50 and arith.first_new_output(0, 31, 1000) == 31
          and arith.first_new_output((1 << 32) - 10, 31, 1000) == 31
          and arith.first_new_output((1 << 31) - 100, 31, 1000) is None)
    tally.check("arithmetic: swap compare as a signed difference", ok)


# schedule

def print_occupancy(run, per_frame):
    size = arith.sizes(run.lanes)
    frames = run.steady_frames()
    banks = size["banks"]
    rows = [
        ("lane-cycles", "lane_cycles", run.lanes * schedule.FRAME_CYCLES),
        ("array busy cycles", "array", schedule.FRAME_CYCLES),
        ("bank reads", "bank_reads", banks * schedule.FRAME_CYCLES),
        ("bank writes", "bank_writes", banks * schedule.FRAME_CYCLES),
        ("store reads", "store_reads", schedule.FRAME_CYCLES),
    ]
    print(f"  per frame, frames 1 to {len(frames)} of {run.frames}")
    print(f"  {'resource':28s} {'mean':>8s} {'min':>7s} {'max':>7s} {'of':>7s} {'load':>7s}")
    for label, key, available in rows:
        values = [f[key] for f in frames]
        mean = sum(values) / len(values)
        print(f"  {label:28s} {mean:8.1f} {min(values):7d} {max(values):7d} {available:7d} {100 * mean / available:6.1f}%")
    for label, key, limit in (("largest OFDM queue fill", "ofdm_fill", run.ofdm_capacity),
                              ("largest channel queue fill", "scqam_fill", run.scqam_capacity),
                              ("largest OFDM delay", "ofdm_delay", None),
                              ("largest SC-QAM delay", "scqam_delay", None)):
        values = [f[key] for f in frames]
        note = f"of {limit}" if limit else "cycles"
        print(f"  {label:28s} {'':8s} {min(values):7d} {max(values):7d} {note:>7s}")
    if per_frame:
        print(f"  {'frame':>5s} {'lanes':>6s} {'array':>6s} {'reads':>6s} {'writes':>6s} {'store':>6s} "
              f"{'OFDM q':>6s} {'chan q':>6s} {'OFDM d':>6s} {'SCQ d':>6s}")
        for number, f in enumerate(run.stats[:run.frames]):
            print(f"  {number:5d} {f['lane_cycles']:6d} {f['array']:6d} {f['bank_reads']:6d} {f['bank_writes']:6d} "
                  f"{f['store_reads']:6d} {f['ofdm_fill']:6d} {f['scqam_fill']:6d} {f['ofdm_delay']:6d} {f['scqam_delay']:6d}")
    kilocycles = len(frames) * schedule.FRAME_CYCLES / 1000
    lane_load = sum(f["lane_cycles"] for f in frames) / kilocycles
    demand = 2 * (204.8 * schedule.OFDM_ISSUE + size["channels"] * 12.8 * schedule.SCQAM_ISSUE)
    ofdm_rate = sum(f["ofdm_outputs"] for f in frames) / kilocycles
    scqam_rate = sum(f["scqam_outputs"] for f in frames) / kilocycles
    print(f"  lane load {lane_load:.0f} of {run.lanes * 1000} lane-cycles per 1,000 cycles (demand {demand:.0f}); "
          f"outputs per 1,000 cycles: OFDM {ofdm_rate:.1f}, SC-QAM {scqam_rate:.1f} a channel")


def describe_failures(run):
    counts = ", ".join(f"{kind} {count}" for kind, count in sorted(run.failure_count.items()))
    lines = [f"  failures: {counts}"] + [f"    {message}" for message in run.failures[:6]]
    return "\n".join(lines)


def check_patterns(tally, args, options):
    for lanes in args.lanes:
        for pattern in args.patterns:
            run = schedule.Schedule(lanes, pattern, args.frames, **options)
            ok = run.run()
            tally.check(f"schedule: LANES={lanes} {pattern}", ok,
                        f"{run.slots * run.layout.banks} OFDM outputs, {run.scqam_batches} SC-QAM batches")
            if not ok:
                print(describe_failures(run))
            print_occupancy(run, args.per_frame)


def check_swaps(tally, args, options):
    for lanes in args.lanes:
        banks = arith.sizes(lanes)["banks"]
        for slot in (40, 41):
            slot_start = arith.OFDM_FIRST + (1 if args.even_slots else 0) + slot * banks
            for parity, pattern in (("odd", "regular"), ("even", "regular"), ("odd", "burst"), ("even", "burst")):
                if pattern not in args.patterns:
                    continue
                inside = [n for n in range(slot_start + 1, slot_start + banks) if n % 2 == (parity == "odd")]
                first_new = inside[0]
                run = schedule.Schedule(lanes, pattern, 4, swap_count=2 * first_new + 1, **options)
                ok = run.run()
                split = (slot_start, first_new - slot_start) in run.splits
                tally.check(f"swap: LANES={lanes} {pattern}, first new output {first_new} ({parity})",
                            ok and split and run.swap_done is not None,
                            f"slot {slot_start} split after {first_new - slot_start} pairs, "
                            f"done in cycle {run.swap_done}")
                if not ok:
                    print(describe_failures(run))


def main():
    parser = argparse.ArgumentParser(description="arithmetic and cycle schedule checks of the channelizer model")
    parser.add_argument("--lanes", type=int, nargs="+", choices=LANE_CHOICES, default=list(LANE_CHOICES))
    parser.add_argument("--patterns", nargs="+", choices=PATTERNS, default=list(PATTERNS))
    parser.add_argument("--frames", type=int, default=30)
    parser.add_argument("--even-slots", action="store_true",
                        help="start OFDM slots on even outputs (a deliberately bad schedule)")
    parser.add_argument("--hold", type=int, nargs=2, metavar=("OFDM", "CHANNEL"), default=list(schedule.HOLD),
                        help="start no OFDM batch while the OFDM queue holds more than OFDM samples "
                             "or a channel queue more than CHANNEL words")
    parser.add_argument("--per-frame", action="store_true", help="print every frame's figures")
    parser.add_argument("--ofdm-queue", type=int, default=schedule.OFDM_QUEUE)
    parser.add_argument("--scqam-queue", type=int, default=schedule.SCQAM_QUEUE)
    args = parser.parse_args()

    started = time.time()
    tally = Tally()
    options = {"even_slots": args.even_slots, "hold": args.hold,
               "ofdm_queue": args.ofdm_queue, "scqam_queue": args.scqam_queue}

    check_arithmetic(tally)
    check_patterns(tally, args, options)
    check_swaps(tally, args, options)

    print(f"run time {time.time() - started:.1f} s")
    print(f"checks: {tally.passed} passed, {len(tally.failed)} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
