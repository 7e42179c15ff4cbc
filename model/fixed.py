"""CF and SF number formats and the exact arithmetic primitives of the datapath."""

import math
from collections import namedtuple

CF = namedtuple("CF", "re im e")
SF = namedtuple("SF", "s e m")

CF_ZERO = CF(0, 0, -128)
SF_ZERO = SF(0, -512, 0)
SF_ONE = SF(0, 0, 1 << 23)
CF_ONE = CF(16384, 0, 1)

CF_EXP_MIN = -128
CF_EXP_MAX = 127
SF_EXP_MIN = -512
SF_EXP_MAX = 511
MANTISSA_MAX = (1 << 24) - 1
ACCUMULATOR_BITS = 40
ALIGN_LIMIT = 48


def rne(value, shift):
    """Round value / 2^shift half to even; a shift of zero or less is an exact left shift."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def fits16(value):
    return -32768 <= value <= 32767


# Normalization

def normalize(xr, xi, f):
    """N(X, f): CF of the exact complex integer (xr + j xi) 2^f."""
    if xr == 0 and xi == 0:
        return CF_ZERO
    length = max(abs(xr).bit_length(), abs(xi).bit_length())
    n = length - 16
    while True:
        re = rne(xr, n)
        im = rne(xi, n)
        if fits16(re) and fits16(im):
            break
        n += 1
    e = f + n + 15
    if e > CF_EXP_MAX:
        re = 0 if re == 0 else (32767 if re > 0 else -32768)
        im = 0 if im == 0 else (32767 if im > 0 else -32768)
        return CF(re, im, CF_EXP_MAX)
    # Exponent -128 is reserved for the zero
    if e <= CF_EXP_MIN:
        return CF_ZERO
    return CF(re, im, e)


def normalize_sf(x, f):
    """NS(x, f): SF of the exact integer x 2^f."""
    if x == 0:
        return SF_ZERO
    sign = 1 if x < 0 else 0
    magnitude = abs(x)
    n = magnitude.bit_length() - 24
    m = rne(magnitude, n)
    if m > MANTISSA_MAX:
        n += 1
        m = rne(magnitude, n)
    e = f + n + 23
    if e > SF_EXP_MAX:
        return SF(sign, SF_EXP_MAX, MANTISSA_MAX)
    if e < SF_EXP_MIN:
        return SF_ZERO
    return SF(sign, e, m)


# Conversions

def is_cf_zero(a):
    return a.e == CF_EXP_MIN


def is_sf_zero(x):
    return x.m == 0


def signed_mantissa(x):
    return -x.m if x.s else x.m


def sf_of_cf(a):
    """SF of the real part, exact."""
    return normalize_sf(a.re, a.e - 15)


def sf_of_component(value, e):
    """SF of one 16-bit component of a CF with exponent e, exact."""
    return normalize_sf(value, e - 15)


def cf_of_sf(x):
    """CF(x): rounds the 24-bit mantissa to 16 bits."""
    return normalize(signed_mantissa(x), 0, x.e - 23)


def cf2(x, y):
    """CF2(x, y): one rounding of the exact complex value x + j y."""
    if is_sf_zero(x) and is_sf_zero(y):
        return CF_ZERO
    if is_sf_zero(x):
        return normalize(0, signed_mantissa(y), y.e - 23)
    if is_sf_zero(y):
        return normalize(signed_mantissa(x), 0, x.e - 23)
    base = min(x.e, y.e)
    xr = signed_mantissa(x) << (x.e - base)
    xi = signed_mantissa(y) << (y.e - base)
    return normalize(xr, xi, base - 23)


def conj(a):
    """Stored conjugate; -(-32768) saturates to 32767."""
    im = -a.im
    if im > 32767:
        im = 32767
    return CF(a.re, im, a.e)


def cf_value(a):
    """Exact value as a Python complex (for checks and de-quantization)."""
    if is_cf_zero(a):
        return 0j
    return complex(a.re, a.im) * 2.0 ** (a.e - 15)


def sf_value(x):
    if is_sf_zero(x):
        return 0.0
    return signed_mantissa(x) * 2.0 ** (x.e - 23)


def sf_from_float(value):
    """Nearest SF of a float (test and configuration helper)."""
    if value == 0:
        return SF_ZERO
    mantissa, exponent = math.frexp(value)
    scaled = int(mantissa * (1 << 53))
    return normalize_sf(scaled, exponent - 53)


# Dot product

def product(a, b, conj_a=False, conj_b=False, negate=False):
    """A DOT product term: CF operands, optional conjugates (exact) and negation."""
    return (a, b, conj_a, conj_b, negate)


def dot_sum(products=(), initial=None):
    """Exact lane sum of a DOT: returns (S_re, S_im, E) or None when every term is left out.

    The value of the sum is (S_re + j S_im) 2^(E - 1).
    """
    terms = []
    if initial is not None:
        if isinstance(initial, SF):
            if not is_sf_zero(initial):
                terms.append((signed_mantissa(initial), 0, initial.e - 23))
        elif not is_cf_zero(initial):
            terms.append((initial.re << 15, initial.im << 15, initial.e - 30))
    for a, b, conj_a, conj_b, negate in products:
        if is_cf_zero(a) or is_cf_zero(b):
            continue
        ar, ai = a.re, a.im
        br, bi = b.re, b.im
        if conj_a:
            ai = -ai
        if conj_b:
            bi = -bi
        pr = ar * br - ai * bi
        pi = ar * bi + ai * br
        if negate:
            pr = -pr
            pi = -pi
        terms.append((pr, pi, a.e + b.e - 30))
    if not terms:
        return None
    top = max(f for _, _, f in terms)
    sum_re = 0
    sum_im = 0
    for pr, pi, f in terms:
        shift = min(top - f, ALIGN_LIMIT) - 1
        if shift < 0:
            sum_re += pr << 1
            sum_im += pi << 1
        else:
            sum_re += pr >> shift
            sum_im += pi >> shift
    limit = 1 << (ACCUMULATOR_BITS - 1)
    assert -limit <= sum_re < limit and -limit <= sum_im < limit, "accumulator overflow"
    return sum_re, sum_im, top


def dot(products=(), initial=None):
    """DOT with a CF result."""
    total = dot_sum(products, initial)
    if total is None:
        return CF_ZERO
    sum_re, sum_im, top = total
    return normalize(sum_re, sum_im, top - 1)


def dot_sf(products=(), initial=None):
    """DOT with an SF result (real part)."""
    total = dot_sum(products, initial)
    if total is None:
        return SF_ZERO
    sum_re, _, top = total
    return normalize_sf(sum_re, top - 1)


# Scalar operations

def smul(x, y):
    return normalize_sf(signed_mantissa(x) * signed_mantissa(y), x.e + y.e - 46)


def sadd(x, y):
    if is_sf_zero(x):
        return y if not is_sf_zero(y) else SF_ZERO
    if is_sf_zero(y):
        return x
    base = min(x.e, y.e)
    total = (signed_mantissa(x) << (x.e - base)) + (signed_mantissa(y) << (y.e - base))
    return normalize_sf(total, base - 23)


def sneg(x):
    if is_sf_zero(x):
        return SF_ZERO
    return SF(1 - x.s, x.e, x.m)


def scale(x, offset):
    """Exponent plus offset; saturates or flushes like NS, and a zero stays zero."""
    if is_sf_zero(x):
        return SF_ZERO
    return normalize_sf(signed_mantissa(x), x.e - 23 + offset)


def shalf(x):
    return scale(x, -1)


def scmp(x, y):
    """Exact comparison: -1, 0 or 1 as x is below, equal to or above y."""
    if is_sf_zero(x) and is_sf_zero(y):
        return 0
    if is_sf_zero(x):
        return -1 if not y.s else 1
    if is_sf_zero(y):
        return 1 if not x.s else -1
    base = min(x.e, y.e)
    difference = (signed_mantissa(x) << (x.e - base)) - (signed_mantissa(y) << (y.e - base))
    return (difference > 0) - (difference < 0)


def smax(x, y):
    return x if scmp(x, y) >= 0 else y


# Bus encodings

def encode_sf(x):
    """35-bit bus word {s, e[9:0], m[23:0]}."""
    return (x.s << 34) | ((x.e & 0x3FF) << 24) | x.m


def decode_sf(word):
    e = (word >> 24) & 0x3FF
    if e >= 512:
        e -= 1024
    return SF((word >> 34) & 1, e, word & 0xFFFFFF)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_cf(a):
    """40-bit bus word {e[7:0], im[15:0], re[15:0]}."""
    return ((a.e & 0xFF) << 32) | ((a.im & 0xFFFF) << 16) | (a.re & 0xFFFF)


def decode_cf(word):
    return CF(to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 8))


def encode_config_value(x):
    """32-bit configuration value {e[7:0], m[23:0]} of a positive SF."""
    assert x.s == 0 and x.m >> 23 == 1 and -128 <= x.e <= 127
    return ((x.e & 0xFF) << 24) | x.m


def decode_config_value(word):
    return SF(0, to_signed(word >> 24, 8), word & 0xFFFFFF)
