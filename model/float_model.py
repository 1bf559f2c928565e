"""Floating-point reference of the ITM pixel arithmetic: exact EOTF and PQ, no quantization."""

import numpy as np

import gen_tables
import pixel

PQ_M1 = 2610.0 / 16384.0
PQ_M2 = 2523.0 / 4096.0 * 128.0
PQ_C1 = 3424.0 / 4096.0
PQ_C2 = 2413.0 / 4096.0 * 32.0
PQ_C3 = 2392.0 / 4096.0 * 32.0


def pq_inverse_eotf(luminance):
    """Normalized luminance (1.0 = 10,000 nits) to PQ signal in [0, 1]."""
    power = np.clip(luminance, 0.0, 1.0) ** PQ_M1
    return ((PQ_C1 + PQ_C2 * power) / (1.0 + PQ_C3 * power)) ** PQ_M2


def pq_eotf(signal):
    power = np.clip(signal, 0.0, 1.0) ** (1.0 / PQ_M2)
    return (np.maximum(power - PQ_C1, 0.0) / (PQ_C2 - PQ_C3 * power)) ** (1.0 / PQ_M1)


def linearize(rgb10):
    return [(np.asarray(code, dtype=np.float64) / 1023.0) ** gen_tables.EOTF_GAMMA for code in rgb10]


def curve_gain(curve_word, y12):
    curve_word = np.asarray(curve_word, dtype=np.int64)
    value = (curve_word >> 16) & 0xFFFF
    slope = curve_word & 0xFFFF
    slope = np.where(slope >= 0x8000, slope - 0x10000, slope)
    return (value + slope * (np.asarray(y12) & 15) / 16.0) / 1024.0


def pixel_path(rgb10, y12, mask8, curve_word, saturation, strength):
    """PQ BT.2020 signal in [0, 1] per channel."""
    linear = linearize(rgb10)
    gain = curve_gain(curve_word, y12)

    expanded = [c * gain for c in linear]
    luma = sum(w * c for w, c in zip(pixel.BT709_LUMA, expanded))
    compensated = [np.maximum(luma + (c - luma) * saturation / 64.0, 0.0) for c in expanded]
    boosted = [c * (1.0 + np.asarray(mask8) * strength / 16384.0) for c in compensated]

    wide = [sum(a * c for a, c in zip(row, boosted)) for row in pixel.BT2020_FROM_BT709]
    return [pq_inverse_eotf(c * 0.01) for c in wide]
