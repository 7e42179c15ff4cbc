"""Transmitted power of the committed cases against the configured budget, and the power that the bisection reads."""

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import acceptance
from model.fixed import CF_EXP_MAX, is_cf_zero, scmp, sf_value, to_signed
from model.make_cases import CASES, read_hex
from model.prc_model import USERS, ANTENNAS, TraceLog, channel_from_words, matmul, run_subband
from model.stream import TYPE_PRECODER, parse

CASES_DIR = pathlib.Path(__file__).resolve().parent / "cases"

# Power budget of the specification: relative allowance, and the floor of columns sent at x_j = -32
ALLOWANCE = 2.0 ** -8
FLOOR = 2.0 ** -54
POWER_ACCURACY = 2.0 ** -9.5


def precoder_packets(words):
    """(x_j, samples) of every precoder packet of an output stream."""
    packets = []
    position = 0
    while position < len(words):
        header = words[position][0]
        assert header >> 56 == TYPE_PRECODER, f"word {position} is not a precoder header"
        exponents = [to_signed(header >> (6 * j), 6) for j in range(USERS)]
        body = [data for data, _ in words[position + 1:position + 257]]
        assert len(body) == 256 and words[position + 256][1] == 1, f"packet at word {position} is cut short"
        samples = np.zeros((USERS, ANTENNAS), dtype=complex)
        for j in range(USERS):
            for p in range(32):
                word = body[32 * j + p]
                for half in range(2):
                    re = to_signed(word >> (32 * half), 16)
                    im = to_signed(word >> (32 * half + 16), 16)
                    samples[j, 2 * p + half] = complex(re, im)
        packets.append((exponents, samples))
        position += 257
    return packets


def transmitted_power(exponents, samples):
    return sum(float(np.sum(np.abs(samples[j]) ** 2)) * 4.0 ** (exponents[j] - 15) for j in range(USERS))


def run_traced(subband):
    log = TraceLog()
    result = run_subband(channel_from_words(subband.words, subband.exponent), subband.config, subband.index, log)
    return result, log


# Output power

@pytest.mark.parametrize("name", sorted(CASES))
def test_output_power_within_budget(name):
    subbands, _ = parse(read_hex(CASES_DIR / f"{name}.in.hex"))
    packets = precoder_packets(read_hex(CASES_DIR / f"{name}.out.hex"))
    assert len(packets) == len(subbands)
    over = []
    for number, (subband, (exponents, samples)) in enumerate(zip(subbands, packets)):
        budget = sf_value(subband.config.power)
        power = transmitted_power(exponents, samples)
        if power > budget * (1 + ALLOWANCE) + FLOOR:
            over.append(f"packet {number} (subband {subband.index}): {power:.6g} against P = {budget:.6g}")
    assert not over, "; ".join(over)


def test_power_check_fails_on_an_overdriven_packet():
    subbands, _ = parse(read_hex(CASES_DIR / "workload.in.hex"))
    exponents, samples = precoder_packets(read_hex(CASES_DIR / "workload.out.hex"))[0]
    budget = sf_value(subbands[0].config.power)
    assert transmitted_power(exponents, samples) <= budget * (1 + ALLOWANCE)
    louder = [x + 1 if j == 0 else x for j, x in enumerate(exponents)]
    assert transmitted_power(louder, samples) > budget * (1 + ALLOWANCE)


# Power read by POWER

def power_readings(log):
    """Yield (event, power, B) for p0 and every POWER of the bisection."""
    b = None
    for event, value in log.events:
        if event == "solve_B":
            b = value
        elif event in ("p0", "power"):
            yield event, value, b


def saturated(entries):
    return any(a.e == CF_EXP_MAX for row in entries for a in row)


@pytest.mark.parametrize("name", sorted(CASES))
def test_power_reads_the_precoder(name):
    """A positive power lies within POWER_ACCURACY of trace(B^H G B) with the block's own G.

    A B or T with a saturated entry carries no value to compare, so its reading is left out.
    """
    misses = []
    for subband in parse(CASES[name]())[0]:
        result, log = run_traced(subband)
        gram = log.values("G")[0]
        g = acceptance.matrix(gram)
        for step, (event, power, entries) in enumerate(power_readings(log)):
            if saturated(entries) or saturated(matmul(gram, entries)):
                continue
            b = acceptance.matrix(entries)
            reference = float(np.real(np.trace(b.conj().T @ g @ b)))
            value = sf_value(power)
            if value <= 0:
                continue
            if abs(value - reference) > POWER_ACCURACY * abs(reference):
                misses.append(f"subband {subband.index} {event} {step}: {value:.6g} against {reference:.6g}")
    assert not misses, "; ".join(misses[:6]) + (f" and {len(misses) - 6} more" if len(misses) > 6 else "")


@pytest.mark.parametrize("name", sorted(CASES))
def test_bisection_keeps_a_feasible_precoder(name):
    """Each update keeps the B of the update before, a B whose reading was feasible (0 < p <= P - 2^-10 R), or,
    in the first update only, the start scaled by a gamma with gamma^2 p_F <= P."""
    from model.fixed import sadd, scale, smul, sneg
    from model.prc_model import scaled

    def feasible(p, bound, budget):
        return p is not None and p.m != 0 and not p.s and scmp(p, sadd(budget, sneg(scale(bound, -10)))) <= 0

    failures = []
    for subband in parse(CASES[name]())[0]:
        result, log = run_traced(subband)
        budget = subband.config.power
        update = None
        previous = None
        gamma = None
        updates = 0
        bound_of_start = log.values("fallback_power")[0]
        for event, value in log.events:
            if event == "T" and update is None and previous is not None:
                update = []
            elif event == "gamma":
                gamma = value
            elif event == "solve_B" and update is not None:
                update.append([value, None, None])
            elif event == "power_bound" and update is not None:
                update[-1][2] = value[1]
            elif event == "power" and update is not None:
                update[-1][1] = value
            elif event == "B":
                if update is not None:
                    kept = [(p, bound) for b, p, bound in update if b == value]
                    allowed = [feasible(p, bound, budget) for p, bound in kept]
                    allowed.append(value == previous and (updates > 0 or bound_of_start is None))
                    if gamma is not None:
                        allowed.append(updates == 0 and not kept and bound_of_start is not None
                                       and scmp(smul(smul(gamma, gamma), bound_of_start), budget) <= 0
                                       and value == scaled(previous, gamma))
                    if not any(allowed):
                        failures.append(f"subband {subband.index}: kept B read {[sf_value(p) for p, _ in kept]}")
                    updates += 1
                previous = value
                update = None
                gamma = None
        p0 = log.values("p0")[0]
        if p0.m == 0 or p0.s:
            if not result.clamp:
                failures.append(f"subband {subband.index}: start power {sf_value(p0):.6g} without clamp status")
    assert not failures, "; ".join(failures)


# Premises of the rule and of the allowance

@pytest.mark.parametrize("name", sorted(CASES))
def test_identity_error_within_bound(name):
    """Without a clamp, p1 - mu p2 lies within 2^-13.5 R of trace(B^H G B)."""
    for subband in parse(CASES[name]())[0]:
        result, log = run_traced(subband)
        errors = acceptance.identity_errors(log)
        assert max(errors) <= acceptance.IDENTITY_BOUND, f"subband {subband.index}: 2^{np.log2(max(errors)):.2f}"


# Listed miss: with the trailing update that rounds P_ikj, column 3 of
# lost_column has a shift of 8, one below what Power budget takes
SHIFT_MISSES = {}


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(strict=True, reason=SHIFT_MISSES[name])) if name in SHIFT_MISSES
    else name for name in sorted(CASES)])
def test_output_shift(name):
    """The alignment floors of the output stay 8 binades or more below the sample step."""
    for subband in parse(CASES[name]())[0]:
        result, log = run_traced(subband)
        h = channel_from_words(subband.words, subband.exponent)
        shift = acceptance.output_shift(h, log, result.exponents)
        assert shift is None or shift >= acceptance.SHIFT_BOUND, f"subband {subband.index}: shift {shift}"


# Columns sent at x_j = -32

@pytest.mark.parametrize("name", sorted(CASES))
def test_lost_column_sets_clamp_status(name):
    """A user that is on and whose (B^H T)_jj reads zero or negative is reported in the clamp status."""
    failures = []
    for subband in parse(CASES[name]())[0]:
        result, log = run_traced(subband)
        norms = log.values("nv")
        c = log.values("c")[-1]
        lost = [j for j in range(USERS) if (norms[j].m == 0 or norms[j].s) and not is_cf_zero(c[j])]
        if lost and not result.clamp:
            failures.append(f"subband {subband.index}: users {lost} sent at x = -32 without clamp status")
    assert not failures, "; ".join(failures)


# Clamped pivots

def test_clamped_solve_reads_power_from_t():
    """SOLVE at a mu far below the pivot floor of two identical users clamps, and POWER then reads trace(B^H G B)."""
    from model.fixed import CF_ONE, SF_ONE, SF_ZERO, dot_sf, product, sadd, scale, smax, smul, sneg, sf_of_cf
    from model.prc_model import gram, power, power_from_t, solve

    subband = parse(CASES["pivot_clamp"]())[0][0]
    g = gram(channel_from_words(subband.words, subband.exponent))
    gmax = SF_ZERO
    for k in range(USERS):
        gmax = smax(gmax, sf_of_cf(g[k][k]))
    delta = [SF_ONE] * USERS
    c = [CF_ONE] * USERS
    on = [True] * USERS
    mu = scale(gmax, -40)
    b, clamped = solve(mu, g, gmax, delta, c, on)
    assert clamped

    log = TraceLog()
    value, _ = power(b, mu, g, delta, c, on, clamped, log)
    assert log.values("power_from_t") == [True]
    assert value == power_from_t(b, g)
    b_value = acceptance.matrix(b)
    reference = float(np.real(np.trace(b_value.conj().T @ acceptance.matrix(g) @ b_value)))
    assert abs(sf_value(value) - reference) <= POWER_ACCURACY * reference

    # The identity on the same B is far off
    p1 = dot_sf([product(b[k][k], c[k], conj_a=True) for k in range(USERS)])
    p2 = SF_ZERO
    for k in range(USERS):
        p2 = sadd(p2, dot_sf([product(b[k][j], b[k][j], conj_b=True) for j in range(USERS)]))
    identity = sf_value(sadd(p1, sneg(smul(mu, p2))))
    assert abs(identity - reference) > 0.5 * reference
