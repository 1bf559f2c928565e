#!/usr/bin/env python3
"""Segmented tables of the linearizer, the input-side luma and the PQ encoder, and their SystemVerilog package."""

import argparse
import math
import pathlib
import sys

LINEAR_BITS_RANGE = range(14, 19)
EOTF_GAMMA = 2.4
EXP_BIAS = 16
EXP_ZERO = 63

# Linearizer: octave of the code by its leading one, then sub-segments
LIN_OCTAVES = 10
LIN_SUBSEGMENT_BITS = 4
LIN_SEGMENTS = 1 << LIN_SUBSEGMENT_BITS
LIN_FRACTION_BITS = 9 - LIN_SUBSEGMENT_BITS
LIN_GUARD_BITS = 4

# Input-side luma: per-channel weighted EOTF by uniform segments of the code, 1/64 of a Y12 step
LUMA_SEGMENT_BITS = 6
LUMA_FRACTION_BITS = 10 - LUMA_SEGMENT_BITS
LUMA_VALUE_FRACTION = 6
BT709_LUMA = (0.2126, 0.7152, 0.0722)

# PQ encoder: octave by exponent, then sub-segments
PQ_SUBSEGMENT_BITS = 3
PQ_SEGMENTS = 1 << PQ_SUBSEGMENT_BITS
PQ_FRACTION_BITS = 8
PQ_VALUE_FRACTION = 2
PQ_UNIT = 1 << PQ_VALUE_FRACTION
PQ_FIRST_EXPONENT = 9
PQ_CODE_MAX = 4095
PQ_WHITE = 100.0

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "itm_tables_pkg.sv"


def eotf(code):
    return (code / 1023.0) ** EOTF_GAMMA


def pq_inverse_eotf(luminance):
    m1 = 2610.0 / 16384.0
    m2 = 2523.0 / 4096.0 * 128.0
    c1 = 3424.0 / 4096.0
    c2 = 2413.0 / 4096.0 * 32.0
    c3 = 2392.0 / 4096.0 * 32.0
    power = max(luminance, 0.0) ** m1
    return ((c1 + c2 * power) / (1.0 + c3 * power)) ** m2


def pq_code(value):
    """PQ code in 12-bit units of a linear value where 1.0 is 100 nits."""
    return min(PQ_CODE_MAX, PQ_CODE_MAX * pq_inverse_eotf(value / PQ_WHITE))


def lin_octave_shift(octave):
    """Octave scale 2^(W + k) that keeps every value of the octave below 2^W."""
    top = eotf(2 ** (octave + 1))
    return math.floor(-math.log2(top))


def linearizer_table(linear_bits, truncate=0):
    base_bits = linear_bits + LIN_GUARD_BITS
    entries = {}
    for octave in range(LIN_OCTAVES):
        shift = lin_octave_shift(octave)
        scale = 2.0 ** (base_bits + shift)
        if octave <= LIN_SUBSEGMENT_BITS:
            for offset in range(2 ** octave):
                base = round(eotf(2 ** octave + offset) * scale)
                index = octave * LIN_SEGMENTS + (offset << (LIN_SUBSEGMENT_BITS - octave))
                entries[index] = (base, 0)
            continue

        # Minimax line over the codes of each sub-segment
        width = 2 ** (octave - LIN_SUBSEGMENT_BITS)
        for segment in range(LIN_SEGMENTS):
            first = 2 ** octave + segment * width
            values = [eotf(first + j) for j in range(width)]
            slope = (values[-1] - values[0]) / (width - 1)
            errors = [values[j] - values[0] - slope * j for j in range(width)]
            offset = (max(errors) + min(errors)) / 2.0
            base = round((values[0] + offset) * scale)
            delta = round(slope * width * scale)
            entries[octave * LIN_SEGMENTS + segment] = (base, delta)

    if truncate:
        entries = {index: ((base >> truncate) << truncate, delta) for index, (base, delta) in entries.items()}

    delta_bits = max(delta for _, delta in entries.values()).bit_length()
    table = {
        "linear_bits": linear_bits,
        "base_bits": base_bits,
        "delta_bits": delta_bits,
        "shift": [lin_octave_shift(octave) for octave in range(LIN_OCTAVES)],
        "entries": entries,
    }
    check_linearizer(table)
    return table


def lin_value(table, code):
    """Interpolated value of one code, at the octave's own scale."""
    octave = code.bit_length() - 1
    fraction_bits = max(octave - LIN_SUBSEGMENT_BITS, 0)
    if octave >= LIN_SUBSEGMENT_BITS:
        segment = (code >> fraction_bits) & (LIN_SEGMENTS - 1)
    else:
        segment = (code << (LIN_SUBSEGMENT_BITS - octave)) & (LIN_SEGMENTS - 1)
    fraction = (code & ((1 << fraction_bits) - 1)) << (LIN_FRACTION_BITS - fraction_bits)
    base, delta = table["entries"][octave * LIN_SEGMENTS + segment]
    return base + ((delta * fraction) >> LIN_FRACTION_BITS)


def check_linearizer(table):
    # Every code must normalize with at most three leading zeros
    base_bits = table["base_bits"]
    for code in range(1, 1024):
        value = lin_value(table, code)
        if not (1 << (base_bits - 4)) <= value < (1 << base_bits):
            raise ValueError(f"linearizer value of code {code} out of range: {value}")


def luma_table(weight):
    """Entries (base, delta) of one channel's share of Y12, minimax line over each segment's codes."""
    width = 1 << LUMA_FRACTION_BITS
    scale = 4095.0 * weight * (1 << LUMA_VALUE_FRACTION)
    entries = {}
    for segment in range(1 << LUMA_SEGMENT_BITS):
        first = segment * width
        values = [scale * eotf(first + j) for j in range(width)]
        slope = (values[-1] - values[0]) / (width - 1)
        errors = [values[j] - values[0] - slope * j for j in range(width)]
        offset = (max(errors) + min(errors)) / 2.0
        entries[segment] = (max(round(values[0] + offset), 0), round(slope * width))
    return entries


def luma_tables():
    tables = [luma_table(weight) for weight in BT709_LUMA]

    # Rounded sum of the largest shares must stay a 12-bit code, so no clamp is needed
    largest = 0
    for table in tables:
        largest += max((base << LUMA_FRACTION_BITS) + delta * ((1 << LUMA_FRACTION_BITS) - 1)
                       for base, delta in table.values())
    shift = LUMA_FRACTION_BITS + LUMA_VALUE_FRACTION
    if (largest + (1 << (shift - 1))) >> shift > 4095:
        raise ValueError("luma tables exceed 4095")
    return tables


def pq_table(truncate=0):
    entries = {}
    exponent = PQ_FIRST_EXPONENT
    while pq_code(2.0 ** (16 - exponent)) >= 0.5:
        octave = 2.0 ** (15 - exponent)
        for segment in range(PQ_SEGMENTS):
            low = octave * (1 + segment / PQ_SEGMENTS)
            high = octave * (1 + (segment + 1) / PQ_SEGMENTS)
            first = pq_code(low)
            last = pq_code(high)
            samples = [pq_code(low + (high - low) * t / 256) - first - (last - first) * t / 256 for t in range(257)]
            offset = (max(samples) + min(samples)) / 2.0
            value = round((first + offset) * PQ_UNIT)
            slope = round((last - first) * PQ_UNIT)
            entries[exponent * PQ_SEGMENTS + segment] = (max(value, 0), slope)
        exponent += 1

    if truncate:
        entries = {index: ((value >> truncate) << truncate, slope) for index, (value, slope) in entries.items()}

    if exponent > 64:
        raise ValueError("PQ table needs more than a 6-bit exponent")
    return {
        "first_exponent": PQ_FIRST_EXPONENT,
        "last_exponent": exponent - 1,
        "value_bits": max(value for value, _ in entries.values()).bit_length(),
        "slope_bits": max(slope for _, slope in entries.values()).bit_length(),
        "entries": entries,
    }


def sv_case_function(name, width, index_bits, entries, fields):
    lines = [f"  function automatic logic [{width - 1}:0] {name}(logic [{index_bits - 1}:0] index);"]
    lines.append("    case (index)")
    for index in sorted(entries):
        packed = 0
        for value, bits in zip(entries[index], fields):
            packed = (packed << bits) | value
        lines.append(f"      {index_bits}'d{index}: return {width}'h{packed:x};")
    lines.append(f"      default: return {width}'h0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines


def render_package():
    lin_tables = {bits: linearizer_table(bits) for bits in LINEAR_BITS_RANGE}
    pq = pq_table()
    lin_width = max(t["base_bits"] + t["delta_bits"] for t in lin_tables.values())
    pq_width = pq["value_bits"] + pq["slope_bits"]
    lin_index_bits = 4 + LIN_SUBSEGMENT_BITS
    luma = luma_tables()
    luma_base_bits = max(base for table in luma for base, _ in table.values()).bit_length()
    luma_delta_bits = max(delta for table in luma for _, delta in table.values()).bit_length()

    out = [
        "// Generated by model/gen_tables.py; edit the generator, not this file",
        "package itm_tables_pkg;",
        "",
        "  // Linearizer entries {base, delta}, indexed by {octave, sub-segment}",
        f"  localparam int LIN_ENTRY_BITS = {lin_width};",
        f"  localparam int LIN_SUBSEGMENT_BITS = {LIN_SUBSEGMENT_BITS};",
        f"  localparam int LIN_FRACTION_BITS = {LIN_FRACTION_BITS};",
        f"  localparam int LIN_GUARD_BITS = {LIN_GUARD_BITS};",
        "",
        "  function automatic int lin_delta_bits(int linear_bits);",
        "    case (linear_bits)",
    ]
    for bits, table in lin_tables.items():
        out.append(f"      {bits}: return {table['delta_bits']};")
    out += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "",
        "  // Exponent of an octave's scale, before its leading zeros are added",
        "  function automatic logic [5:0] lin_octave_exponent(logic [3:0] octave);",
        "    case (octave)",
    ]
    for octave, shift in enumerate(lin_tables[16]["shift"]):
        out.append(f"      4'd{octave}: return 6'd{EXP_BIAS + shift};")
    out += [
        "      default: return 6'd0;",
        "    endcase",
        "  endfunction",
        "",
    ]
    for bits, table in lin_tables.items():
        fields = (table["base_bits"], table["delta_bits"])
        out += sv_case_function(f"lin_entry_{bits}", lin_width, lin_index_bits, table["entries"], fields)
        out.append("")
    out += [
        f"  function automatic logic [{lin_width - 1}:0] lin_entry(int linear_bits, logic [{lin_index_bits - 1}:0] index);",
        "    case (linear_bits)",
    ]
    for bits in lin_tables:
        out.append(f"      {bits}: return lin_entry_{bits}(index);")
    out += [
        f"      default: return {lin_width}'h0;",
        "    endcase",
        "  endfunction",
        "",
        f"  // Luma entries {{base, delta}} per channel in 1/{1 << LUMA_VALUE_FRACTION} of a Y12 step, indexed by the top code bits",
        f"  localparam int LUMA_SEGMENT_BITS = {LUMA_SEGMENT_BITS};",
        f"  localparam int LUMA_FRACTION_BITS = {LUMA_FRACTION_BITS};",
        f"  localparam int LUMA_VALUE_FRACTION = {LUMA_VALUE_FRACTION};",
        f"  localparam int LUMA_BASE_BITS = {luma_base_bits};",
        f"  localparam int LUMA_DELTA_BITS = {luma_delta_bits};",
        f"  localparam int LUMA_ENTRY_BITS = {luma_base_bits + luma_delta_bits};",
        "",
    ]
    for name, table in zip(("red", "green", "blue"), luma):
        out += sv_case_function(f"luma_entry_{name}", luma_base_bits + luma_delta_bits, LUMA_SEGMENT_BITS, table,
                                (luma_base_bits, luma_delta_bits))
        out.append("")
    out += [
        f"  // PQ entries {{value, slope}} in 1/{PQ_UNIT} code, indexed by {{exponent, sub-segment}}",
        f"  localparam int PQ_SUBSEGMENT_BITS = {PQ_SUBSEGMENT_BITS};",
        f"  localparam int PQ_FRACTION_BITS = {PQ_FRACTION_BITS};",
        f"  localparam int PQ_VALUE_FRACTION = {PQ_VALUE_FRACTION};",
        f"  localparam int PQ_VALUE_BITS = {pq['value_bits']};",
        f"  localparam int PQ_SLOPE_BITS = {pq['slope_bits']};",
        f"  localparam int PQ_ENTRY_BITS = {pq_width};",
        f"  localparam int PQ_FIRST_EXPONENT = {pq['first_exponent']};",
        f"  localparam int PQ_LAST_EXPONENT = {pq['last_exponent']};",
        "",
    ]
    out += sv_case_function("pq_entry", pq_width, 6 + PQ_SUBSEGMENT_BITS, pq["entries"], (pq["value_bits"], pq["slope_bits"]))
    out += ["", "endpackage", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed package with a fresh one")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    args = parser.parse_args()

    text = render_package()
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"{args.output} differs from a fresh generation", file=sys.stderr)
            return 1
        print(f"{args.output} is up to date")
        return 0
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
