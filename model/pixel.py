"""Bit-exact per-pixel arithmetic of the ITM output path and the input-side luma.

Linear light is block floating point: a shared exponent E and three unsigned mantissas of
LINEAR_BITS (L) bits, value = m * 2^(16 - L - E), with 1.0 at SDR reference white (100 nits).
All functions accept Python ints or numpy int64 arrays.
"""

import functools

import numpy as np

import gen_tables

# Mantissa width of the block, the RTL parameter's default
LINEAR_BITS = 14

EXP_BIAS = gen_tables.EXP_BIAS
EXP_ZERO = gen_tables.EXP_ZERO

BT709_LUMA = gen_tables.BT709_LUMA

# BT.709 to BT.2020 (Rec. ITU-R BT.2087, Section 2)
BT2020_FROM_BT709 = (
    (0.6274, 0.3293, 0.0433),
    (0.0691, 0.9195, 0.0114),
    (0.0164, 0.0880, 0.8956),
)


def integer_weights(coefficients, total):
    """Coefficients scaled to integers that sum exactly to total (largest remainder)."""
    scaled = [c * total for c in coefficients]
    weights = [int(x) for x in scaled]
    order = sorted(range(len(scaled)), key=lambda i: scaled[i] - weights[i], reverse=True)
    for i in order[:total - sum(weights)]:
        weights[i] += 1
    return tuple(weights)


# Saturation luma in units of 2^-12, matrix 2^-14
SATURATION_WEIGHTS = integer_weights(BT709_LUMA, 1 << 12)
MATRIX = tuple(integer_weights(row, 1 << 14) for row in BT2020_FROM_BT709)

FACTOR_BITS = 12
BOOST_ONE = 1 << 14
LIN_INDEXES = gen_tables.LIN_OCTAVES * gen_tables.LIN_SEGMENTS


def _int(value):
    return np.asarray(value, dtype=np.int64)


def bit_length(value):
    value = _int(value)
    length = np.zeros_like(value)
    for step in (32, 16, 8, 4, 2, 1):
        large = value >= (1 << step)
        length = np.where(large, length + step, length)
        value = np.where(large, value >> step, value)
    return length + (value > 0)


def _shift_right(value, amount):
    amount = np.minimum(_int(amount), 63)
    return _int(value) >> amount


@functools.lru_cache(maxsize=None)
def _lin_arrays(linear_bits, truncate=0):
    table = gen_tables.linearizer_table(linear_bits, truncate)
    base = np.zeros(LIN_INDEXES, dtype=np.int64)
    delta = np.zeros(LIN_INDEXES, dtype=np.int64)
    for index, (entry_base, entry_delta) in table["entries"].items():
        base[index] = entry_base
        delta[index] = entry_delta
    exponent = np.array([EXP_BIAS + shift for shift in table["shift"]], dtype=np.int64)
    return base, delta, exponent


@functools.lru_cache(maxsize=None)
def _pq_arrays(truncate=0):
    table = gen_tables.pq_table(truncate)
    value = np.zeros(64 * gen_tables.PQ_SEGMENTS, dtype=np.int64)
    slope = np.zeros(64 * gen_tables.PQ_SEGMENTS, dtype=np.int64)
    for index, (entry_value, entry_slope) in table["entries"].items():
        value[index] = entry_value
        slope[index] = entry_slope
    return value, slope, table["last_exponent"]


def lin_interpolate(code, linear_bits=LINEAR_BITS, truncate=0):
    """Code to (interpolated table value, octave): the first three linearizer stages."""
    base, delta, _ = _lin_arrays(linear_bits, truncate)
    code = _int(code)
    octave = np.maximum(bit_length(code) - 1, 0)
    segment_bits = gen_tables.LIN_SUBSEGMENT_BITS
    fraction_bits = np.maximum(octave - segment_bits, 0)
    segment = np.where(octave >= segment_bits, code >> fraction_bits, code << np.maximum(segment_bits - octave, 0))
    segment &= gen_tables.LIN_SEGMENTS - 1
    fraction = (code & ((1 << fraction_bits) - 1)) << (gen_tables.LIN_FRACTION_BITS - fraction_bits)
    index = octave * gen_tables.LIN_SEGMENTS + segment
    value = base[index] + ((delta[index] * fraction) >> gen_tables.LIN_FRACTION_BITS)
    return np.where(code == 0, 0, value), octave


def linearize(rgb10, linear_bits=LINEAR_BITS, truncate=0):
    """10-bit RGB to block float (E, [m_r, m_g, m_b])."""
    base_bits = linear_bits + gen_tables.LIN_GUARD_BITS
    _, _, octave_exponent = _lin_arrays(linear_bits, truncate)
    values = []
    exponents = []
    for code in rgb10:
        value, octave = lin_interpolate(code, linear_bits, truncate)
        leading = np.minimum(base_bits - bit_length(value), 3)
        exponents.append(np.where(value == 0, EXP_ZERO, octave_exponent[octave] + leading))
        values.append((value, octave))

    # Shared exponent of the largest channel, every channel shifted to it in one step
    exponent = np.minimum(np.minimum(exponents[0], exponents[1]), exponents[2])
    mantissas = []
    for value, octave in values:
        shift = gen_tables.LIN_GUARD_BITS + octave_exponent[octave] - exponent
        mantissas.append(np.where(value == 0, 0, _shift_right(value, shift)))
    return exponent, mantissas


@functools.lru_cache(maxsize=None)
def _luma_arrays():
    tables = gen_tables.luma_tables()
    return [(np.array([table[i][0] for i in range(len(table))], dtype=np.int64),
             np.array([table[i][1] for i in range(len(table))], dtype=np.int64)) for table in tables]


def luma_in(rgb10):
    """12-bit linear luma of 10-bit RGB: each channel's weighted share by table, summed and rounded."""
    fraction_bits = gen_tables.LUMA_FRACTION_BITS
    total = 0
    for code, (base, delta) in zip(rgb10, _luma_arrays()):
        code = _int(code)
        segment = code >> fraction_bits
        fraction = code & ((1 << fraction_bits) - 1)
        total = total + (base[segment] << fraction_bits) + delta[segment] * fraction
    shift = fraction_bits + gen_tables.LUMA_VALUE_FRACTION
    return (total + (1 << (shift - 1))) >> shift


def curve_gain(curve_word, y12):
    """u6.10 gain from a curve word {value, slope} and the low four luma bits."""
    curve_word = _int(curve_word)
    value = (curve_word >> 16) & 0xFFFF
    slope = curve_word & 0xFFFF
    slope = np.where(slope >= 0x8000, slope - 0x10000, slope)
    gain = value + ((slope * (_int(y12) & 15)) >> 4)
    return np.clip(gain, 0, 0xFFFF)


def scale_factor(gain, mask8, strength):
    """Curve gain times highlight boost, normalized to 12 bits: (mantissa, leading zeros)."""
    product = _int(gain) * (BOOST_ONE + _int(mask8) * _int(strength))
    leading = 33 - bit_length(product)
    mantissa = ((product << leading) >> (33 - FACTOR_BITS)) & ((1 << FACTOR_BITS) - 1)
    return mantissa, leading


def saturation_compensate(mantissas, saturation):
    """max(0, Y + (c - Y) * sat / 64) on the mantissas, L + 2 bits."""
    total = sum(weight * _int(m) for weight, m in zip(SATURATION_WEIGHTS, mantissas))
    luma_value = (total + (1 << 11)) >> 12
    result = []
    for m in mantissas:
        difference = _int(m) - luma_value
        scaled = (luma_value << 6) + difference * _int(saturation)
        result.append(np.maximum(scaled, 0) >> 6)
    return result


def expansion(exponent, mantissas, y12, mask8, curve_word, saturation, strength, linear_bits=LINEAR_BITS):
    """Curve gain, saturation compensation and highlight boost on a block float pixel.

    The gain and the boost are one scalar, applied after saturation compensation, which is
    homogeneous in the pixel value, so the order matches gain, saturation, boost exactly in
    real arithmetic.
    """
    gain = curve_gain(curve_word, y12)
    factor, factor_leading = scale_factor(gain, mask8, strength)
    compensated = saturation_compensate(mantissas, saturation)
    products = [c * factor for c in compensated]

    # Products have L + 14 bits, normalized as one block
    frame = 2 + FACTOR_BITS
    combined = products[0] | products[1] | products[2]
    leading = linear_bits + frame - bit_length(combined)
    out_exponent = _int(exponent) + factor_leading + leading - 11
    zero = (combined == 0) | (out_exponent > EXP_ZERO)
    mask = (1 << linear_bits) - 1
    out = [np.where(zero, 0, ((p << leading) >> frame) & mask) for p in products]
    return np.where(zero, EXP_ZERO, out_exponent), out


def color_matrix(exponent, mantissas, linear_bits=LINEAR_BITS):
    """BT.709 to BT.2020 on the mantissas, rounded; the exponent is kept."""
    out = []
    for row in MATRIX:
        total = sum(coefficient * _int(m) for coefficient, m in zip(row, mantissas))
        out.append((total + (1 << 13)) >> 14)
    return _int(exponent), out


def pq_encode(exponent, mantissas, linear_bits=LINEAR_BITS, truncate=0):
    """Each channel normalized on its own, then the PQ table by exponent and sub-segment."""
    value_table, slope_table, last_exponent = _pq_arrays(truncate)
    codes = []
    for m in mantissas:
        m = _int(m)
        leading = linear_bits - bit_length(m)
        normal = m << leading
        channel_exponent = _int(exponent) + leading
        segment_bits = gen_tables.PQ_SUBSEGMENT_BITS
        fraction_bits = gen_tables.PQ_FRACTION_BITS
        segment = (normal >> (linear_bits - 1 - segment_bits)) & (gen_tables.PQ_SEGMENTS - 1)
        fraction = (normal >> (linear_bits - 1 - segment_bits - fraction_bits)) & ((1 << fraction_bits) - 1)
        index = np.clip(channel_exponent, 0, 63) * gen_tables.PQ_SEGMENTS + segment
        shift = fraction_bits + gen_tables.PQ_VALUE_FRACTION
        total = (value_table[index] << fraction_bits) + slope_table[index] * fraction
        code = (total + (1 << (shift - 1))) >> shift
        code = np.minimum(code, 4095)
        code = np.where(channel_exponent < gen_tables.PQ_FIRST_EXPONENT, 4095, code)
        code = np.where((m == 0) | (channel_exponent > last_exponent), 0, code)
        codes.append(code)
    return codes


def _field(cfg, name):
    if isinstance(cfg, dict):
        return cfg[name]
    return getattr(cfg, name)


def pixel_path(rgb10, y12, mask8, curve_word, saturation, strength, linear_bits=LINEAR_BITS, truncate=0):
    """Vectorized output path: linearizer, expansion, matrix, PQ."""
    exponent, mantissas = linearize(rgb10, linear_bits, truncate)
    exponent, mantissas = expansion(exponent, mantissas, y12, mask8, curve_word, saturation, strength, linear_bits)
    exponent, mantissas = color_matrix(exponent, mantissas, linear_bits)
    return pq_encode(exponent, mantissas, linear_bits, truncate)


def pixel_out(rgb10, y12, mask8, curve_word, cfg, linear_bits=LINEAR_BITS):
    """12-bit PQ BT.2020 (r, g, b) of one output pixel."""
    codes = pixel_path(rgb10, y12, mask8, curve_word, _field(cfg, "saturation"),
                       _field(cfg, "highlight_strength"), linear_bits)
    return tuple(int(code) for code in codes)
