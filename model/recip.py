"""Bit-exact model of prc_recip. SF values are tuples (s, e, m) with value (-1)^s m 2^(e-23)."""

import argparse
import functools
import pathlib
import sys

import numpy as np

# Table split of the 23 fraction bits: x0 high, x1 middle, x2 low
X0_BITS = 5
X1_BITS = 4
X2_BITS = 4
INITIAL_INDEX_BITS = X0_BITS + X1_BITS
OFFSET_INDEX_BITS = X0_BITS + X2_BITS

# Seed y0 = Y0 2^-16, Y0 = 2^15 + initial + offset
SEED_FRACTION = 16
INITIAL_BITS = 15
OFFSET_BITS = 7

# Newton step widths
DELTA_BITS = 27
DELTA_SHIFT = 11
CORRECTION_BITS = DELTA_BITS - DELTA_SHIFT
RESULT_SHIFT = 20

# Exhaustive bound on abs(R - 2^47 / m), in output ulps
ULP_BOUND = 0.65

SF_MAX = (0, 511, (1 << 24) - 1)


def rne_shift(value, shift):
    """Round value / 2^shift half to even (Python int or numpy int64 array)."""
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def _indices(fraction):
    initial_index = fraction >> (23 - INITIAL_INDEX_BITS)
    high = fraction >> (23 - X0_BITS)
    low = (fraction >> (23 - X0_BITS - X1_BITS - X2_BITS)) & ((1 << X2_BITS) - 1)
    offset_index = (high << X2_BITS) | low
    return initial_index, offset_index


@functools.cache
def tables():
    """Seed tables as integer arrays (initial without its leading one, offset signed).

    The fit runs on every 128th mantissa. The initial value of each (x0, x1)
    segment centers the remaining error, and the offset of each (x0, x2) pair
    is the mean residual, refined four times. Both are then rounded to 2^-16.
    """
    mantissa = np.arange(1 << 23, 1 << 24, 128, dtype=np.int64) + 64
    fraction = mantissa - (1 << 23)
    target = (1 << 23) / mantissa.astype(np.float64)
    initial_index, offset_index = _indices(fraction)
    starts = np.searchsorted(initial_index, np.arange(1 << INITIAL_INDEX_BITS))
    offset = np.zeros(1 << OFFSET_INDEX_BITS)
    for _ in range(4):
        residual = target - offset[offset_index]
        initial = (np.maximum.reduceat(residual, starts) + np.minimum.reduceat(residual, starts)) / 2
        residual = target - initial[initial_index]
        offset = np.bincount(offset_index, weights=residual, minlength=offset.size)
        offset /= np.bincount(offset_index, minlength=offset.size)
    scale = float(1 << SEED_FRACTION)
    initial_int = np.round(initial * scale).astype(np.int64) - (1 << INITIAL_BITS)
    offset_int = np.round(offset * scale).astype(np.int64)
    assert initial_int.min() >= 0 and initial_int.max() < (1 << INITIAL_BITS)
    assert -(1 << (OFFSET_BITS - 1)) <= offset_int.min() and offset_int.max() < (1 << (OFFSET_BITS - 1))
    return initial_int, offset_int


def seed_bits(table=None):
    """Accuracy of the seed, -log2 of the largest abs(1 - X y0) over every mantissa."""
    initial, offset = tables() if table is None else table
    mantissa = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    initial_index, offset_index = _indices(mantissa - (1 << 23))
    seed = (1 << INITIAL_BITS) + initial[initial_index] + offset[offset_index]
    worst = np.abs(mantissa * seed - (1 << 39)).max()
    return 39 - float(np.log2(worst))


def recip_mantissa(mantissa, table=None):
    """Reciprocal mantissa R of m in [2^23, 2^24), about 2^47 / m (numpy vectorized).

    The exactly 2^23 case comes out as 2^24 here and is handled by recip().
    """
    initial, offset = tables() if table is None else table
    mantissa = np.asarray(mantissa, dtype=np.int64)
    initial_index, offset_index = _indices(mantissa - (1 << 23))

    # Seed
    seed = (1 << INITIAL_BITS) + initial[initial_index] + offset[offset_index]

    # Delta = m Y0 - 2^39, known to fit a signed DELTA_BITS word
    delta = mantissa * seed - (1 << 39)
    assert np.all(np.abs(delta) < (1 << (DELTA_BITS - 1)))
    correction = rne_shift(delta, DELTA_SHIFT)
    assert np.all(np.abs(correction) < (1 << (CORRECTION_BITS - 1)))

    # y1 = y0 - y0 (X y0 - 1), then one RNE to 24 bits
    total = (seed << (8 + RESULT_SHIFT)) - seed * correction
    return rne_shift(total, RESULT_SHIFT)


def recip(x):
    """RECIP of an SF tuple. Zero, negative or unnormalized input gives the largest SF."""
    sign, exponent, mantissa = x
    if sign or mantissa < (1 << 23) or mantissa >= (1 << 24):
        return SF_MAX
    if mantissa == 1 << 23:
        result_mantissa = 1 << 23
        result_exponent = -exponent
    else:
        result_mantissa = int(recip_mantissa(mantissa))
        result_exponent = -exponent - 1
    if result_exponent > 511:
        return SF_MAX
    return (0, result_exponent, result_mantissa)


def exhaustive_error(table=None):
    """Largest abs(R - 2^47 / m) in ulps over every mantissa above 2^23, and the result range."""
    worst = 0.0
    low = 1 << 24
    high = 0
    chunk = 1 << 21
    for start in range((1 << 23) + 1, 1 << 24, chunk):
        mantissa = np.arange(start, min(start + chunk, 1 << 24), dtype=np.int64)
        result = recip_mantissa(mantissa, table)
        # R m - 2^47 is exact in int64; divide once for the ulp figure
        error = np.abs(result * mantissa - (1 << 47)) / mantissa
        worst = max(worst, float(error.max()))
        low = min(low, int(result.min()))
        high = max(high, int(result.max()))
    return worst, low, high


def check(table=None):
    worst, low, high = exhaustive_error(table)
    assert low >= (1 << 23) and high < (1 << 24), f"result mantissa out of range: {low} to {high}"
    assert worst <= ULP_BOUND, f"reciprocal error {worst:.6f} ulp exceeds {ULP_BOUND}"
    return worst


def _table_lines(name, data_bits, values):
    digits = (data_bits + 3) // 4
    words = [f"{data_bits}'h{int(value) & ((1 << data_bits) - 1):0{digits}x}" for value in values]
    lines = [f"  localparam logic [{data_bits - 1}:0] {name} [{len(words)}] = '{{"]
    for row in range(0, len(words), 8):
        tail = "," if row + 8 < len(words) else ""
        lines.append("    " + ", ".join(words[row:row + 8]) + tail)
    lines.append("  };")
    return lines


def table_module():
    """Text of rtl/prc_recip_table.sv. Constant arrays rather than case statements keep
    synthesis from turning the lookup into a ROM that absorbs the index register."""
    initial, offset = tables()
    lines = [
        "// Generated by model/recip.py; do not edit.",
        "module prc_recip_table (",
        f"  input  logic [{INITIAL_INDEX_BITS - 1}:0] initial_index,",
        f"  input  logic [{OFFSET_INDEX_BITS - 1}:0] offset_index,",
        f"  output logic [{INITIAL_BITS - 1}:0] initial_value,",
        f"  output logic [{OFFSET_BITS - 1}:0] offset_value",
        ");",
        "",
        "  // Initial value without its leading one, at 2^-16",
    ]
    lines += _table_lines("INITIAL", INITIAL_BITS, initial)
    lines += ["", "  // Offset in two's complement, at 2^-16"]
    lines += _table_lines("OFFSET", OFFSET_BITS, offset)
    lines += [
        "",
        "  assign initial_value = INITIAL[initial_index];",
        "  assign offset_value = OFFSET[offset_index];",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="prc_recip model: exhaustive check and table generation")
    parser.add_argument("--write", metavar="PATH", help="write the table module (rtl/prc_recip_table.sv)")
    args = parser.parse_args()
    worst = check()
    print(f"seed good to {seed_bits():.3f} bits")
    print(f"max error {worst:.6f} ulp over all 2^23 mantissas (bound {ULP_BOUND})")
    if args.write:
        pathlib.Path(args.write).write_text(table_module())
        print(f"wrote {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
