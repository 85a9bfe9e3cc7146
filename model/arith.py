import math

import numpy as np

HALFBAND_EVEN_TAPS = (-204, 772, -1889, 3847, -7145, 12940, -25420, 82635)
HALFBAND_CENTRE = 1 << 17
HALFBAND_SHIFT = 14
CORDIC_ITERATIONS = 16
CORDIC_GAIN = 39797
FILTER_SHIFT = 15
OFDM_FIRST = 31
SCQAM_FIRST = 3
DECIMATION = 16
MASK32 = (1 << 32) - 1


def sizes(lanes):
    if lanes not in (10, 12, 14):
        raise ValueError(f"LANES must be 10, 12 or 14, not {lanes}")
    banks = lanes // 2
    channels = banks - 4
    step = 2 if banks == 7 else 1
    return {
        "lanes": lanes,
        "banks": banks,
        "channels": channels,
        "per_channel": banks // channels,
        "offsets": [step * c for c in range(channels)],
    }


# rounding and saturation

def rhe(value, shift):
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat16(value):
    return np.clip(np.asarray(value, dtype=np.int64), -32768, 32767)


def fits(value, bits):
    value = np.asarray(value)
    if value.size == 0:
        return True
    return int(value.min()) >= -(1 << (bits - 1)) and int(value.max()) < (1 << (bits - 1))


# halfband decimator

def halfband_taps():
    taps = np.zeros(31, dtype=np.int64)
    taps[0:15:2] = HALFBAND_EVEN_TAPS
    taps[15] = HALFBAND_CENTRE
    taps[16:] = taps[14::-1]
    return taps


def derive_halfband_taps(beta=5.0):
    # The centre is pinned to 2^17 and tap 14 (and 16) takes the rounding
    # residue, so the even taps sum to exactly 2^17 and the DC gain is 16.
    lags = np.arange(31) - 15
    ideal = 0.5 * np.sinc(lags / 2) * np.kaiser(31, beta)
    ideal = ideal / ideal.sum() * (1 << 18)
    taps = np.rint(ideal).astype(np.int64)
    taps[1:15:2] = 0
    taps[15] = HALFBAND_CENTRE
    taps[14] = 0
    taps[14] = (1 << 16) - int(taps[0:15].sum())
    taps[16:] = taps[14::-1]
    return taps


def halfband(x_i, x_q):
    taps = halfband_taps()
    count = len(x_i) // 2
    out = []
    for part in (x_i, x_q):
        full = np.convolve(np.asarray(part, dtype=np.int64), taps)
        out.append(sat16(rhe(full[1:2 * count:2], HALFBAND_SHIFT)))
    return out[0], out[1]


# CORDIC rotator

def cordic_angles():
    return [int(math.floor((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
            for i in range(CORDIC_ITERATIONS)]


def cordic_gain():
    stretch = 1.0
    for i in range(CORDIC_ITERATIONS):
        stretch *= math.sqrt(1 + 2.0 ** (-2 * i))
    return int(math.floor((1 << 16) / stretch + 0.5))


def rotate(v_i, v_q, phase):
    v_i = np.asarray(v_i, dtype=np.int64)
    v_q = np.asarray(v_q, dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64) & MASK32

    # quadrant
    shifted = (phase + (1 << 29)) & MASK32
    quadrant = shifted >> 30
    residue = shifted - (quadrant << 30) - (1 << 29)
    turned_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [v_i, v_q, -v_i], -v_q)
    turned_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [v_q, -v_i, -v_q], v_i)

    # start
    x = turned_i << 3
    y = turned_q << 3
    z = -(residue >> 12)

    # iterations
    for i, angle in enumerate(cordic_angles()):
        positive = z >= 0
        x, y = (np.where(positive, x - (y >> i), x + (y >> i)),
                np.where(positive, y + (x >> i), y - (x >> i)))
        z = np.where(positive, z - angle, z + angle)
        assert fits(x, 22) and fits(y, 22)

    # gain
    return (sat16(rhe(x * CORDIC_GAIN, 19)), sat16(rhe(y * CORDIC_GAIN, 19)))


def phases(count, frequency_word):
    return (np.arange(count, dtype=np.int64) * int(frequency_word)) & MASK32


def rotate_channels(y_i, y_q, frequency_words):
    return [rotate(y_i, y_q, phases(len(y_i), word)) for word in frequency_words]


# OFDM filter

def ofdm_filter(y_i, y_q, taps):
    taps = [int(t) for t in taps]
    count = len(y_i)
    outputs = max(count - OFDM_FIRST, 0)
    out = []
    for part in (np.asarray(y_i, dtype=np.int64), np.asarray(y_q, dtype=np.int64)):
        accumulator = np.zeros(outputs, dtype=np.int64)
        for k in range(16):
            newer = part[OFDM_FIRST - k:count - k]
            older = part[k:k + outputs]
            preadd = newer + older
            assert fits(preadd, 17)
            accumulator += taps[k] * preadd
        assert fits(accumulator, 40)
        out.append(sat16(rhe(accumulator, FILTER_SHIFT)))
    return out[0], out[1]


# SC-QAM filter

def scqam_count(halfband_count):
    return max((halfband_count - DECIMATION) // DECIMATION + 1, 0)


def scqam_filter(z_i, z_q, taps):
    taps = [int(t) for t in taps]
    last = scqam_count(len(z_i))
    index = DECIMATION * np.arange(SCQAM_FIRST, last) + DECIMATION - 1
    out = []
    for part in (np.asarray(z_i, dtype=np.int64), np.asarray(z_q, dtype=np.int64)):
        accumulator = np.zeros(len(index), dtype=np.int64)
        for k in range(64):
            accumulator += taps[k] * part[index - k]
        assert fits(accumulator, 40)
        out.append(sat16(rhe(accumulator, FILTER_SHIFT)))
    return out[0], out[1]


# coefficient store

def store_word(taps):
    assert len(taps) == 16
    word = 0
    for i, tap in enumerate(taps):
        assert -32768 <= int(tap) <= 32767
        word |= (int(tap) & 0xFFFF) << (16 * i)
    return word


def store_words(scqam_taps, set_a, set_b):
    words = [store_word(scqam_taps[16 * w:16 * w + 16]) for w in range(4)]
    return words + [store_word(set_a), store_word(set_b)]


def word_taps(word):
    taps = []
    for i in range(16):
        tap = (word >> (16 * i)) & 0xFFFF
        taps.append(tap - 0x10000 if tap & 0x8000 else tap)
    return taps


# coefficient swap

def swap_reached(output, count):
    return ((2 * output + 1 - count) & MASK32) < (1 << 31)


def first_new_output(count, first, last):
    for output in range(first, last):
        if swap_reached(output, count):
            return output
    return None


# whole datapath

def channelize(x_i, x_q, frequency_words, scqam_taps, set_a, set_b):
    y_i, y_q = halfband(x_i, x_q)
    z = rotate_channels(y_i, y_q, frequency_words)
    return {
        "y": (y_i, y_q),
        "z": z,
        "ofdm": [ofdm_filter(y_i, y_q, set_a), ofdm_filter(y_i, y_q, set_b)],
        "scqam": [scqam_filter(z_i, z_q, scqam_taps) for z_i, z_q in z],
    }
