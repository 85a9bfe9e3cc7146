import argparse
from pathlib import Path

import numpy as np

import arith
import design

REPOSITORY = Path(__file__).resolve().parent.parent
FRAME_SAMPLES = 512
PATTERN_CODE = {"regular": 0, "burst": 1}


def frequency_word(megahertz):
    return int(round(megahertz / design.HALFBAND_RATE * (1 << 32))) & arith.MASK32


def channel_frequencies(rng, channels):
    while True:
        centres = np.sort(rng.uniform(-90, 90, channels))
        if np.all(np.abs(centres) >= 3) and np.all(np.diff(centres) >= 6):
            return [float(f) for f in centres]


def tone(count, megahertz, amplitude, phase):
    t = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * megahertz / design.INPUT_RATE * t + phase))


def distinct_taps(taps, rng):
    # A symmetric set repeats every value, so each tap is moved by up to 3
    # until all 64 differ.
    while True:
        moved = [t + int(d) for t, d in zip(taps, rng.integers(-3, 4, len(taps)))]
        if len(set(moved)) == len(moved):
            return moved


def scaled(taps, factor):
    return [int(np.clip(round(t * factor), -32768, 32767)) for t in taps]


# cases

def busy_stream(rng, count, frequencies):
    signal = rng.uniform(-384, 384, count) + 1j * rng.uniform(-384, 384, count)
    for megahertz in frequencies:
        signal += tone(count, megahertz + rng.uniform(-1.5, 1.5), 96, rng.uniform(0, 2 * np.pi))
    signal += tone(count, 40.0, 64, 0.0)
    return np.rint(signal.real).astype(np.int64), np.rint(signal.imag).astype(np.int64)


def workload_coefficients(seed):
    rng = np.random.default_rng(seed)
    return distinct_taps(design.scqam_set(), rng), design.ofdm_set("A"), design.ofdm_set("B")


def workload_case(channels):
    rng = np.random.default_rng(11)
    count = 30 * FRAME_SAMPLES
    frequencies = channel_frequencies(rng, channels)
    x_i, x_q = busy_stream(rng, count, frequencies)
    return {
        "pattern": "regular",
        "samples": (x_i, x_q),
        "frequency_words": [frequency_word(f) for f in frequencies],
        "coefficients": workload_coefficients(12),
    }


def restart_case(channels):
    rng = np.random.default_rng(21)
    count = 4 * FRAME_SAMPLES
    frequencies = channel_frequencies(rng, channels)
    x_i, x_q = busy_stream(rng, count, frequencies)
    return {
        "pattern": "regular",
        "samples": (x_i, x_q),
        "frequency_words": [frequency_word(f) for f in frequencies],
        "coefficients": workload_coefficients(12),
    }


def limits_case(channels):
    rng = np.random.default_rng(31)
    count = 6 * FRAME_SAMPLES
    high, low = 2047, -2048
    x_i = rng.integers(low, high + 1, count)
    x_q = rng.integers(low, high + 1, count)

    # runs, steps and alternating extremes
    x_i[0:300], x_q[0:300] = high, high
    x_i[300:600], x_q[300:600] = low, low
    x_i[600:800] = np.where(np.arange(200) % 2, low, high)
    x_q[600:800] = np.where(np.arange(200) % 2, high, low)
    x_i[800:950], x_q[800:950] = low, high
    x_i[950:1100], x_q[950:1100] = high, low
    x_i[1800:2100], x_q[1800:2100] = high, low

    # halfband windows matched to the tap signs
    signs = np.sign(arith.halfband_taps()[::-1])
    for start, polarity in ((1201, 1), (1301, -1), (1401, 1)):
        window = np.where(signs >= 0, high, low) if polarity > 0 else np.where(signs >= 0, low, high)
        x_i[start:start + 31] = window
        x_q[start:start + 31] = window[::-1]

    set_a = scaled(design.ofdm_set("A"), 1.5)
    set_b = scaled(design.ofdm_set("A"), -1.5)
    set_b[15] = -32768
    scqam_taps = scaled(design.scqam_set(), 2.0)
    scqam_taps[0] = -32768
    scqam_taps[63] = 32767
    frequencies = [1.3, -2.1, 0.7][:channels]
    return {
        "pattern": "burst",
        "samples": (x_i, x_q),
        "frequency_words": [frequency_word(f) for f in frequencies],
        "coefficients": (scqam_taps, set_a, set_b),
    }


# output

def packed(i_part, q_part, bits):
    mask = (1 << bits) - 1
    return [((int(q) & mask) << bits) | (int(i) & mask) for i, q in zip(i_part, q_part)]


def write_lines(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def saturation(parts):
    values = np.concatenate([np.asarray(p) for p in parts])
    return int(np.sum(values == 32767)), int(np.sum(values == -32768))


def make_case(name, case, lanes, folder):
    size = arith.sizes(lanes)
    banks, channels, per_channel = size["banks"], size["channels"], size["per_channel"]
    x_i, x_q = case["samples"]
    assert x_i.min() >= -2048 and x_i.max() <= 2047 and x_q.min() >= -2048 and x_q.max() <= 2047
    scqam_taps, set_a, set_b = case["coefficients"]
    words = case["frequency_words"]
    result = arith.channelize(x_i, x_q, words, scqam_taps, set_a, set_b)

    halfband_count = len(x_i) // 2
    ofdm_count = (halfband_count - arith.OFDM_FIRST) // banks * banks
    batches = (arith.scqam_count(halfband_count) - arith.SCQAM_FIRST) // per_channel

    scq = []
    for batch in range(batches):
        for channel in range(channels):
            out_i, out_q = result["scqam"][channel]
            for k in range(per_channel):
                index = batch * per_channel + k
                scq.append((channel << 32) | packed([out_i[index]], [out_q[index]], 16)[0])

    folder.mkdir(parents=True, exist_ok=True)
    meta = [len(x_i), ofdm_count, len(scq), lanes, PATTERN_CODE[case["pattern"]],
            arith.OFDM_FIRST, arith.SCQAM_FIRST, 0]
    write_lines(folder / "meta.hex", meta, 8)
    write_lines(folder / "samples.hex", packed(x_i, x_q, 12), 6)
    write_lines(folder / "coef.hex", arith.store_words(scqam_taps, set_a, set_b), 64)
    write_lines(folder / "fcw.hex", words, 8)
    for index in (0, 1):
        out_i, out_q = result["ofdm"][index]
        write_lines(folder / f"ofdm_set{index}.hex", packed(out_i[:ofdm_count], out_q[:ofdm_count], 16), 8)
    write_lines(folder / "scq.hex", scq, 9)

    stages = {
        "halfband": result["y"],
        "rotator": [part for channel in result["z"] for part in channel],
        "OFDM set A": result["ofdm"][0],
        "OFDM set B": result["ofdm"][1],
        "SC-QAM": [part for channel in result["scqam"] for part in channel],
    }
    clipped = {stage: saturation(parts) for stage, parts in stages.items()}
    print(f"{name}: {len(x_i)} samples, {ofdm_count} OFDM outputs, {len(scq)} SC-QAM outputs, "
          f"{case['pattern']} pattern")
    print("  outputs at +32767 / -32768: " + ", ".join(f"{s} {h}/{l}" for s, (h, l) in clipped.items()))
    return clipped


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of the channelizer")
    parser.add_argument("--lanes", type=int, choices=(10, 12, 14), default=14)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    args = parser.parse_args()

    channels = arith.sizes(args.lanes)["channels"]
    workload = workload_case(channels)
    scqam_taps, set_a, set_b = workload["coefficients"]
    assert len(set(scqam_taps)) == 64 and set_a != set_b
    assert all(word != 0 for word in workload["frequency_words"])

    make_case("workload", workload, args.lanes, args.out / "workload")
    make_case("restart", restart_case(channels), args.lanes, args.out / "restart")
    clipped = make_case("limits", limits_case(channels), args.lanes, args.out / "limits")
    missing = [stage for stage, (high, low) in clipped.items() if high == 0 or low == 0]
    if missing:
        raise SystemExit(f"limits: no saturation at both ends in {', '.join(missing)}")


if __name__ == "__main__":
    main()
