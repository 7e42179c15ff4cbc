"""Bit-exact model of the subband program, and the same algorithm in double precision."""

import functools
from dataclasses import dataclass

import numpy as np

from model.fixed import (
    CF, CF_ONE, CF_ZERO, SF, SF_ONE, SF_ZERO,
    cf2, cf_of_sf, conj, dot, dot_sf, dot_sum, is_cf_zero, is_sf_zero, normalize, product, rne,
    sadd, scale, scmp, sf_of_cf, sf_of_component, shalf, smax, smul, sneg,
)
from model.recip import recip as recip_tuple

USERS = 8
ANTENNAS = 64
WORDS = 256
OFF_THRESHOLD = -16
EPS_OFFSET = -14
PIVOT_OFFSET = -24
ROW_BOUND_BITS = 4
GRAM_BOUND_OFFSET = -10


@functools.lru_cache(maxsize=1 << 16)
def recip(x):
    return SF(*recip_tuple(tuple(x)))


@dataclass(frozen=True)
class Config:
    iterations: int = 4
    steps: int = 8
    per_slot: int = 35
    power: SF = SF_ONE
    sigma2: SF = SF(0, -7, 1 << 23)


RESET_CONFIG = Config()


@dataclass
class Result:
    header: int
    words: list
    clamp: bool
    exponents: list
    samples: list

    @property
    def packet(self):
        return [self.header] + self.words


def _noop(name, value):
    pass


class TraceLog:
    """Collects trace events in order; `values(name)` lists every value of one event."""

    def __init__(self):
        self.events = []

    def __call__(self, name, value):
        self.events.append((name, value))

    def values(self, name):
        return [value for event, value in self.events if event == name]


# Channel and packet words

def channel_from_words(words, exponent):
    """h[k][n] as CF from the 256 data words of a channel packet."""
    e = exponent - 16
    h = [[None] * ANTENNAS for _ in range(USERS)]
    for k in range(USERS):
        for p in range(32):
            word = words[32 * k + p]
            fields = [(word >> (16 * i)) & 0xFFFF for i in range(4)]
            fields = [value - 0x10000 if value & 0x8000 else value for value in fields]
            h[k][2 * p] = CF(fields[0], fields[1], e)
            h[k][2 * p + 1] = CF(fields[2], fields[3], e)
    return h


def words_from_samples(samples):
    """Pack samples[j][n] = (re, im) into 256 words, word 32j + p for antennas 2p and 2p+1."""
    words = []
    for j in range(USERS):
        for p in range(32):
            word = 0
            for half, n in enumerate((2 * p, 2 * p + 1)):
                re, im = samples[j][n]
                word |= (re & 0xFFFF) << (32 * half)
                word |= (im & 0xFFFF) << (32 * half + 16)
            words.append(word)
    return words


def precoder_header(index, clamp, exponents):
    header = (0x03 << 56) | ((index & 0x3F) << 50) | (int(clamp) << 49)
    for j, x in enumerate(exponents):
        header |= (x & 0x3F) << (6 * j)
    return header


# Matrix steps

def gram(h):
    e = h[0][0].e
    g = [[CF_ZERO] * USERS for _ in range(USERS)]
    for k in range(USERS):
        for j in range(k, USERS):
            sum_re = 0
            sum_im = 0
            for a, b in zip(h[k], h[j]):
                sum_re += a.re * b.re + a.im * b.im
                sum_im += a.im * b.re - a.re * b.im
            g[k][j] = normalize(sum_re, sum_im, 2 * e - 30)
            if j != k:
                g[j][k] = conj(g[k][j])
    return g


def matmul(g, b):
    return [[dot([product(g[k][m], b[m][j]) for m in range(USERS)]) for j in range(USERS)]
            for k in range(USERS)]


def solve(mu, g, gmax, delta, c, on, trace=_noop):
    """SOLVE(mu): LDL^H with the forward pass on diag(c), then back substitution.

    Returns (B, clamped).
    """
    a = [[CF_ZERO] * USERS for _ in range(USERS)]
    d = [SF_ONE] * USERS
    y = [[CF_ZERO] * USERS for _ in range(USERS)]

    # Form A
    for i in range(USERS):
        if on[i]:
            d[i] = sadd(sf_of_cf(g[i][i]), smul(mu, delta[i]))
            y[i][i] = c[i]
        for j in range(i):
            if on[i] and on[j]:
                a[i][j] = g[i][j]

    # Factor with forward pass
    d_min = scale(gmax, PIVOT_OFFSET)
    clamped = False
    r16 = [None] * USERS
    for j in range(USERS):
        low = on[j] and scmp(d[j], d_min) < 0
        if low:
            d[j] = d_min
            clamped = True
        r = recip(d[j])
        r16[j] = cf_of_sf(r)
        trace("pivot", (j, d[j], r, low))
        below = range(j + 1, USERS)
        lower = {i: dot([product(a[i][j], r16[j])]) for i in below}
        square = {i: dot([product(a[i][j], a[i][j], conj_b=True)]) for i in below}
        for i in below:
            d[i] = dot_sf([product(r16[j], square[i], negate=True)], initial=d[i])
        for i in below:
            for k in range(j + 1, i):
                pair = dot([product(a[i][j], a[k][j], conj_b=True)])
                a[i][k] = dot([product(r16[j], pair, negate=True)], initial=a[i][k])
        for i in below:
            for col in range(USERS):
                y[i][col] = dot([product(lower[i], y[j][col], negate=True)], initial=y[i][col])
        for i in below:
            a[i][j] = lower[i]

    # Back substitution
    b = [[CF_ZERO] * USERS for _ in range(USERS)]
    for i in reversed(range(USERS)):
        for col in range(USERS):
            terms = [product(y[i][col], r16[i])]
            terms += [product(a[k][i], b[k][col], conj_a=True, negate=True) for k in range(i + 1, USERS)]
            b[i][col] = dot(terms)
    trace("L", [row[:] for row in a])
    trace("solve_B", b)
    return b, clamped


def column_norm(b, t, j):
    """nv_j = Re (B^H T)_jj."""
    return dot_sf([product(b[k][j], t[k][j], conj_a=True) for k in range(USERS)])


def power_from_t(b, g):
    """trace(B^H G B) as the sum of the column norms of T = G B, the same sweep as the final T."""
    t = matmul(g, b)
    total = SF_ZERO
    for j in range(USERS):
        total = sadd(total, column_norm(b, t, j))
    return total


def power(b, mu, g, delta, c, on, clamped, trace=_noop):
    """POWER(B, mu): (p, R) with p = p1 - mu p2, or trace(B^H G B) when the identity cannot be trusted."""
    p1 = dot_sf([product(b[k][k], c[k], conj_a=True) for k in range(USERS)])
    p2 = SF_ZERO
    rows = [SF_ZERO] * USERS
    for k in range(USERS):
        if on[k]:
            rows[k] = dot_sf([product(b[k][j], b[k][j], conj_b=True) for j in range(USERS)])
    for k in reversed(range(USERS)):
        if on[k]:
            p2 = sadd(p2, smul(delta[k], rows[k]))
    damped = smul(mu, p2)
    p = sadd(p1, sneg(damped))

    # The error of the identity grows with sum_k A_kk q_k, which is sum_k G_kk q_k + mu p2
    weighted = dot_sf([product(g[k][k], cf_of_sf(rows[k])) for k in range(USERS) if on[k]])
    bound = sadd(weighted, damped)
    from_t = clamped or scmp(bound, scale(p, ROW_BOUND_BITS)) > 0
    trace("power_bound", (p, bound))
    trace("power_from_t", from_t)
    if from_t:
        p = power_from_t(b, g)
    return p, bound


def gram_margin(bound):
    """2^-10 R, which covers the rounding of G and of the reading."""
    return scale(bound, GRAM_BOUND_OFFSET)


def feasible(p, bound, budget):
    """0 < p <= P - 2^-10 R."""
    limit = sadd(budget, sneg(gram_margin(bound)))
    return not is_sf_zero(p) and not p.s and scmp(p, limit) <= 0


def scale_search(p, budget, steps):
    """(beta, unusable): the largest bisection point with SMUL(SMUL(beta, beta), p) <= P, or 1 for p not positive."""
    if is_sf_zero(p) or p.s:
        return SF_ONE, True
    exponent = start_exponent(p, budget)
    lo = scale(SF_ONE, exponent - 1)
    hi = scale(SF_ONE, exponent)
    for _ in range(steps):
        mid = shalf(sadd(lo, hi))
        if scmp(smul(smul(mid, mid), p), budget) <= 0:
            lo = mid
        else:
            hi = mid
    return lo, False


def scaled(b, beta):
    beta16 = cf_of_sf(beta)
    return [[dot([product(b[i][j], beta16)]) for j in range(USERS)] for i in range(USERS)]


def start_exponent(p0, budget):
    """Smallest b with 2^(2b) p0 >= P, for a positive p0."""
    b = (budget.e - p0.e) // 2 - 2
    while scmp(SF(0, p0.e + 2 * b, p0.m), budget) < 0:
        b += 1
    return b


def output_exponent(nv):
    if is_sf_zero(nv) or nv.s:
        return -32
    if nv.m == 1 << 23:
        x = -(-nv.e // 2)
    else:
        x = -(-(nv.e + 1) // 2)
    return max(-32, min(31, x))


def saturate16(value):
    return max(-32768, min(32767, value))


def users_on(gain, live):
    """A user is on when a_k is nonzero and g_k is at least 2^-16 of the largest g_k."""
    gain_max = SF_ZERO
    for value in gain:
        gain_max = smax(gain_max, value)
    threshold = scale(gain_max, OFF_THRESHOLD)
    return [alive and scmp(value, threshold) >= 0 for value, alive in zip(gain, live)]


# Subband program

def run_subband(h, config, index=0, trace=None):
    """Run the subband program on h[k][n] (CF) and return the precoder packet as a Result."""
    trace = trace or _noop
    budget = config.power
    sigma2 = config.sigma2
    clamp = False

    # Gram
    g = gram(h)
    gmax = SF_ZERO
    for k in range(USERS):
        gmax = smax(gmax, sf_of_cf(g[k][k]))
    trace("G", g)
    trace("gmax", gmax)

    # Zero-forcing start
    eps = scale(gmax, EPS_OFFSET)
    on = [True] * USERS
    delta = [SF_ONE] * USERS
    c = [CF_ONE] * USERS
    trace("mu", eps)
    b0, clamped = solve(eps, g, gmax, delta, c, on, trace)
    clamp |= clamped
    p0, bound0 = power(b0, eps, g, delta, c, on, clamped, trace)
    trace("p0", p0)
    margin0 = gram_margin(bound0)
    fallback_power = None
    if is_sf_zero(p0) or p0.s:
        clamp = True
        p0 = margin0
    else:
        fallback_power = sadd(p0, margin0)
    trace("p0_bound", p0)
    margin = budget
    beta, unusable = scale_search(p0, budget, config.steps)
    clamp |= unusable
    trace("beta", beta)
    b = scaled(b0, beta)
    trace("B", b)
    if fallback_power is not None:
        fallback_power = smul(smul(beta, beta), fallback_power)
    trace("fallback_power", fallback_power)

    # Iterations
    budget_inverse = recip(budget)
    for iteration in range(config.iterations):
        t = matmul(g, b)
        trace("T", t)
        u = [None] * USERS
        w = [None] * USERS
        gain = [SF_ZERO] * USERS
        delta = [SF_ZERO] * USERS
        c = [CF_ZERO] * USERS
        live = [False] * USERS
        for k in range(USERS):
            q = dot_sf([product(t[k][j], t[k][j], conj_b=True) for j in range(USERS) if j != k])
            z = dot_sf([product(t[k][k], t[k][k], conj_b=True)])
            interference = sadd(q, sigma2)
            total = sadd(interference, z)
            total_inverse = recip(total)
            u_re = smul(sf_of_component(t[k][k].re, t[k][k].e), total_inverse)
            u_im = smul(sf_of_component(t[k][k].im, t[k][k].e), total_inverse)
            u[k] = (u_re, u_im)
            w[k] = smul(total, recip(interference))
            a = sadd(smul(u_re, u_re), smul(u_im, u_im))
            if is_sf_zero(a):
                continue
            live[k] = True
            gain[k] = smul(w[k], a)
            delta[k] = recip(gain[k])
            a_inverse = recip(a)
            c[k] = cf2(smul(u_re, a_inverse), smul(u_im, a_inverse))
        trace("u", u)
        trace("w", w)
        trace("g", gain)

        # Users on
        on = users_on(gain, live)
        for k in range(USERS):
            if not on[k]:
                delta[k] = SF_ZERO
                c[k] = CF_ZERO
        trace("on", on)
        trace("Delta", delta)
        trace("c", c)
        weight_sum = SF_ZERO
        for k in range(USERS):
            if on[k]:
                weight_sum = sadd(weight_sum, w[k])
        mu_hi = smul(weight_sum, budget_inverse)

        # Bisection, from the B of the iteration before
        best = b
        kept = False
        lo = SF_ZERO
        hi = mu_hi
        for _ in range(config.steps):
            mid = shalf(sadd(lo, hi))
            trace("mu", mid)
            candidate, clamped = solve(mid, g, gmax, delta, c, on, trace)
            clamp |= clamped
            p, bound = power(candidate, mid, g, delta, c, on, clamped, trace)
            trace("power", p)
            if feasible(p, bound, budget):
                hi = mid
                best = candidate
                margin = gram_margin(bound)
                kept = True
            else:
                lo = mid

        # SOLVE(mu_hi) only when no step was kept, and only if its power reads feasible
        if not kept:
            trace("mu", mu_hi)
            candidate, clamped = solve(mu_hi, g, gmax, delta, c, on, trace)
            clamp |= clamped
            p, bound = power(candidate, mu_hi, g, delta, c, on, clamped, trace)
            trace("power", p)
            if feasible(p, bound, budget):
                best = candidate
                margin = gram_margin(bound)
                kept = True

        # Nothing kept from the start: send it scaled on its bound instead
        if not kept and fallback_power is not None:
            gamma, unusable = scale_search(fallback_power, budget, config.steps)
            clamp |= unusable
            trace("gamma", gamma)
            best = scaled(b, gamma)
            margin = budget
        fallback_power = None
        b = best
        trace("B", b)
        trace("margin", margin)

    # Final T and output exponents
    t = matmul(g, b)
    trace("T", t)
    exponents = []
    for j in range(USERS):
        nv = column_norm(b, t, j)
        trace("nv", nv)
        if is_sf_zero(nv) or nv.s:
            exponents.append(-32)
        else:
            exponents.append(output_exponent(sadd(nv, margin)))

        # A user that is on but reads no power is sent at x = -32 and saturates
        if (is_sf_zero(nv) or nv.s) and not is_cf_zero(c[j]):
            clamp = True
    trace("x", exponents)

    # Output samples
    samples = [[None] * ANTENNAS for _ in range(USERS)]
    for j in range(USERS):
        for n in range(ANTENNAS):
            total = dot_sum([product(h[k][n], b[k][j], conj_a=True) for k in range(USERS)])
            if total is None:
                samples[j][n] = (0, 0)
                continue
            sum_re, sum_im, top = total
            shift = exponents[j] - top - 14
            samples[j][n] = (saturate16(rne(sum_re, shift)), saturate16(rne(sum_im, shift)))
    trace("clamp", clamp)
    header = precoder_header(index, clamp, exponents)
    return Result(header, words_from_samples(samples), clamp, exponents, samples)


def dequantize(result):
    """V (64 x 8 complex) of a Result."""
    v = np.zeros((ANTENNAS, USERS), dtype=complex)
    for j in range(USERS):
        scale_j = 2.0 ** (result.exponents[j] - 15)
        for n in range(ANTENNAS):
            re, im = result.samples[j][n]
            v[n, j] = complex(re, im) * scale_j
    return v


def channel_matrix(h):
    """H (8 x 64 complex) of CF samples."""
    out = np.zeros((USERS, ANTENNAS), dtype=complex)
    for k in range(USERS):
        for n in range(ANTENNAS):
            out[k, n] = complex(h[k][n].re, h[k][n].im) * 2.0 ** (h[k][n].e - 15)
    return out


# Double precision

def run_double(h_matrix, sigma2, budget, iterations=4, steps=8, trace=None):
    """The same program in complex128 with exact division; returns V (64 x 8)."""
    trace = trace or _noop
    g = h_matrix @ h_matrix.conj().T
    users = g.shape[0]
    gmax = float(np.max(g.diagonal().real))
    eye = np.eye(users)

    def solve_double(mu, delta, c, on):
        a = g + mu * np.diag(delta)
        mask = np.array(on)
        a[~mask, :] = 0
        a[:, ~mask] = 0
        a[~mask, ~mask] = 1
        return np.linalg.solve(a, np.diag(c))

    def power_double(b, mu, delta, c):
        p1 = float(np.sum(np.conj(b.diagonal()) * c).real)
        p2 = float(np.sum(delta * np.sum(np.abs(b) ** 2, axis=1)))
        return p1 - mu * p2

    # Zero-forcing start
    eps = gmax * 2.0 ** EPS_OFFSET
    ones = np.ones(users)
    b0 = solve_double(eps, ones, ones.astype(complex), [True] * users)
    p0 = power_double(b0, eps, ones, ones)
    if p0 > 0:
        exponent = int(np.floor(np.log2(budget / p0) / 2)) - 2
        while 4.0 ** exponent * p0 < budget:
            exponent += 1
        lo = 2.0 ** (exponent - 1)
        hi = 2.0 ** exponent
        for _ in range(steps):
            mid = (lo + hi) / 2
            if mid * mid * p0 <= budget:
                lo = mid
            else:
                hi = mid
        beta = lo
    else:
        beta = 1.0
    trace("p0", p0)
    trace("beta", beta)
    b = beta * b0
    trace("B", b)

    # Iterations
    for _ in range(iterations):
        t = g @ b
        z = np.abs(t.diagonal()) ** 2
        q = np.sum(np.abs(t) ** 2, axis=1) - z
        interference = q + sigma2
        total = interference + z
        u = t.diagonal() / total
        w = total / interference
        a = np.abs(u) ** 2
        gain = w * a
        on = (a > 0) & (gain >= gain.max() * 2.0 ** OFF_THRESHOLD)
        delta = np.where(on, 1 / np.where(on, gain, 1), 0)
        c = np.where(on, u / np.where(on, a, 1), 0)
        mu_hi = float(np.sum(w[on])) / budget
        trace("w", w)
        trace("on", list(on))
        trace("mu", mu_hi)
        best = solve_double(mu_hi, delta, c, list(on))
        lo = 0.0
        hi = mu_hi
        for _ in range(steps):
            mid = (lo + hi) / 2
            trace("mu", mid)
            candidate = solve_double(mid, delta, c, list(on))
            trace("power", power_double(candidate, mid, delta, c))
            if power_double(candidate, mid, delta, c) <= budget:
                hi = mid
                best = candidate
            else:
                lo = mid
        b = best
        trace("B", b)
    return h_matrix.conj().T @ b


def channel_from_samples(re, im, exponent):
    """h[k][n] as CF from integer sample arrays."""
    e = exponent - 16
    return [[CF(int(re[k][n]), int(im[k][n]), e) for n in range(ANTENNAS)] for k in range(USERS)]
