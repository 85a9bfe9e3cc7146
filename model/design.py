import argparse

import numpy as np

import arith

INPUT_RATE = 409.6
HALFBAND_RATE = 204.8
SCQAM_RATE = HALFBAND_RATE / arith.DECIMATION

# band edges in MHz at the halfband rate, and the stopband weight
OFDM_SETS = {
    "A": {"pass": 80.0, "stop": 96.0, "weight": 10.0},
    "B": {"pass": 72.0, "stop": 88.0, "weight": 10.0},
}
SCQAM_BANDS = {"pass": 3.0, "stop": SCQAM_RATE - 3.0, "weight": 100.0}


def least_squares(length, rate, pass_edge, stop_edge, weight):
    half = length // 2
    centre = (length - 1) / 2
    rows = []
    target = []
    scale = []
    for low, high, gain, band_weight in ((0.0, pass_edge, 1.0, 1.0),
                                         (stop_edge, rate / 2, 0.0, weight)):
        frequency = np.linspace(low, high, 800)
        omega = 2 * np.pi * frequency / rate
        rows.append(2 * np.cos(np.outer(omega, np.arange(half) - centre)))
        target.append(np.full(frequency.size, gain))
        scale.append(np.full(frequency.size, np.sqrt(band_weight)))
    matrix = np.vstack(rows)
    scale = np.concatenate(scale)
    half_taps, *_ = np.linalg.lstsq(matrix * scale[:, None], np.concatenate(target) * scale, rcond=None)
    return half_taps / (2 * half_taps.sum())


def quantize(half_taps):
    # Round to Q1.15 and put the residue on the centre tap, so the DC gain is
    # exactly one.
    taps = np.rint(np.asarray(half_taps) * 32768).astype(np.int64)
    taps[-1] += 16384 - int(taps.sum())
    return taps


def ofdm_set(name):
    bands = OFDM_SETS[name]
    half_taps = least_squares(32, HALFBAND_RATE, bands["pass"], bands["stop"], bands["weight"])
    return [int(t) for t in quantize(half_taps)]


def scqam_set():
    half_taps = least_squares(64, HALFBAND_RATE, SCQAM_BANDS["pass"], SCQAM_BANDS["stop"],
                              SCQAM_BANDS["weight"])
    half = quantize(half_taps)
    return [int(t) for t in np.concatenate([half, half[::-1]])]


def ofdm_impulse(taps):
    return np.concatenate([taps, taps[::-1]])


# responses

def gain_db(impulse, frequency, rate):
    impulse = np.asarray(impulse, dtype=float)
    lags = np.arange(len(impulse))
    response = np.exp(-2j * np.pi * np.outer(np.atleast_1d(frequency) / rate, lags)) @ impulse
    return 20 * np.log10(np.maximum(np.abs(response) / impulse.sum(), 1e-12))


def band_figures(impulse, rate, pass_edge, stop_edge):
    passband = gain_db(impulse, np.linspace(0, pass_edge, 4001), rate)
    stopband = gain_db(impulse, np.linspace(stop_edge, rate / 2, 8001), rate)
    return passband.max() - passband.min(), -stopband.max()


def halfband_report():
    impulse = arith.halfband_taps()
    rows = [("DC gain", f"{impulse.sum() / 2 ** arith.HALFBAND_SHIFT:.0f}")]
    for edge in (60.0, 80.0):
        ripple = gain_db(impulse, np.linspace(0, edge, 4001), INPUT_RATE)
        rows.append((f"ripple 0 to {edge:.0f} MHz", f"{ripple.max() - ripple.min():.3f} dB"))
    for frequency in (90.0, 96.0, 102.4):
        rows.append((f"gain at {frequency:g} MHz", f"{gain_db(impulse, frequency, INPUT_RATE)[0]:.2f} dB"))
    for edge in (108.8, 124.8):
        stop = gain_db(impulse, np.linspace(edge, INPUT_RATE / 2, 8001), INPUT_RATE)
        rows.append((f"rejection {edge:g} to 204.8 MHz", f"{-stop.max():.1f} dB"))
    return rows


def ofdm_report(name, taps):
    bands = OFDM_SETS[name]
    impulse = ofdm_impulse(np.asarray(taps))
    ripple, rejection = band_figures(impulse, HALFBAND_RATE, bands["pass"], bands["stop"])
    return [
        ("band edges", f"{bands['pass']:g} and {bands['stop']:g} MHz"),
        ("DC gain", f"{2 * sum(taps) / 32768:.4f}"),
        (f"ripple 0 to {bands['pass']:g} MHz", f"{ripple:.3f} dB"),
        ("gain at 96 MHz", f"{gain_db(impulse, 96.0, HALFBAND_RATE)[0]:.1f} dB"),
        (f"rejection {bands['stop']:g} to 102.4 MHz", f"{rejection:.1f} dB"),
        ("largest tap", f"{max(abs(t) for t in taps)}"),
    ]


def scqam_report(taps):
    impulse = np.asarray(taps)
    ripple, rejection = band_figures(impulse, HALFBAND_RATE, SCQAM_BANDS["pass"], SCQAM_BANDS["stop"])
    return [
        ("band edges", f"{SCQAM_BANDS['pass']:g} and {SCQAM_BANDS['stop']:g} MHz"),
        ("DC gain", f"{sum(taps) / 32768:.4f}"),
        (f"ripple 0 to {SCQAM_BANDS['pass']:g} MHz", f"{ripple:.3f} dB"),
        ("gain at 6.4 MHz", f"{gain_db(impulse, 6.4, HALFBAND_RATE)[0]:.1f} dB"),
        (f"rejection {SCQAM_BANDS['stop']:g} to 102.4 MHz", f"{rejection:.1f} dB"),
        ("largest tap", f"{max(abs(t) for t in taps)}"),
    ]


def print_rows(title, rows):
    print(title)
    for label, value in rows:
        print(f"  {label:32s} {value}")
    print()


def main():
    parser = argparse.ArgumentParser(description="coefficient sets and their responses")
    parser.parse_args()

    assert arith.derive_halfband_taps().tolist() == arith.halfband_taps().tolist()
    print_rows("halfband (409.6 Msps in)", halfband_report())

    for name in ("A", "B"):
        taps = ofdm_set(name)
        print_rows(f"OFDM set {name} (204.8 Msps)", ofdm_report(name, taps))
        print(f"  a[0..15] = {taps}\n")

    taps = scqam_set()
    print_rows("SC-QAM set (204.8 Msps in, 12.8 Msps out)", scqam_report(taps))
    print(f"  g[0..31] = {taps[:32]}  (g[63-k] = g[k])\n")


if __name__ == "__main__":
    main()
