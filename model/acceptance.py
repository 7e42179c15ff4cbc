"""Sum-rate acceptance of the fixed-point program against the same program in double precision.

Every channel is drawn with unit-variance entries for its strongest user, then
quantized to Q1.15 with the E_H that puts its largest component magnitude in
[0.5, 1) of the range. Both programs and the rate evaluation use that quantized
channel. P = 1 and sigma^2 = 10^(-SNR/10) rounded to the configuration format,
so SNR is the transmit power over the noise for a unit-gain antenna path. The
fixed-point V is the de-quantized output packet. Each point compares the mean
over its channels of sum_k log2(1 + SINR_k), evaluated in double precision.
"""

import argparse
import multiprocessing
import sys
import time

import numpy as np

from model import channels
from model.fixed import cf_value, dot_sum, product, sf_from_float, sf_value
from model.prc_model import (
    ANTENNAS, USERS, Config, TraceLog, channel_from_samples, dequantize, run_double, run_subband,
)

SNRS_DB = (0, 10, 20, 30)
SPREADS_DB = (0, 10, 20, 30)
TOLERANCE = 0.03
HIGH_SNR_DB = 40
IDENTITY_BOUND = 2.0 ** -13.5
SHIFT_BOUND = 8
POWER_LIMIT = 1.0 + 2.0 ** -8 + 2.0 ** -54


def matrix(entries):
    return np.array([[cf_value(a) for a in row] for row in entries])


def identity_errors(log):
    """abs(p_I - trace(B^H G B)) / R of every POWER on the B of an unclamped SOLVE."""
    g = matrix(log.values("G")[0])
    errors = []
    clamped = False
    b = None
    for event, value in log.events:
        if event == "pivot":
            clamped |= value[3]
        elif event == "solve_B":
            b = matrix(value)
            solve_clamped = clamped
            clamped = False
        elif event == "power_bound" and not solve_clamped:
            identity, bound = sf_value(value[0]), sf_value(value[1])
            reference = float(np.real(np.trace(b.conj().T @ g @ b)))
            if bound > 0:
                errors.append(abs(identity - reference) / bound)
            elif identity != reference:
                errors.append(np.inf)
    return errors


def output_shift(h, log, exponents):
    """Smallest x_j - 14 - E over the output samples of columns not held at -32 or 31."""
    b = log.values("B")[-1]
    smallest = None
    for j in range(USERS):
        if exponents[j] in (-32, 31):
            continue
        for n in range(ANTENNAS):
            total = dot_sum([product(h[k][n], b[k][j], conj_a=True) for k in range(USERS)])
            if total is not None:
                shift = exponents[j] - 14 - total[2]
                smallest = shift if smallest is None else min(smallest, shift)
    return smallest


def evaluate(job):
    """Rates of one channel: (snr, model, spread, fixed rate, double rate, fixed power, weights ok,
    identity errors, POWER evaluations from T, POWER evaluations, smallest output shift)."""
    snr_db, model, spread_db, seed = job
    rng = np.random.default_rng(seed)
    h = channels.draw(rng, model, spread_db)
    re, im, exponent = channels.quantize(h)
    sigma2 = sf_from_float(10.0 ** (-snr_db / 10.0))
    config = Config(power=sf_from_float(1.0), sigma2=sigma2)
    log = TraceLog()
    h_cf = channel_from_samples(re, im, exponent)
    result = run_subband(h_cf, config, trace=log)
    h_quantized = channels.dequantize(re, im, exponent)
    noise = sf_value(sigma2)
    v_fixed = dequantize(result)
    v_double = run_double(h_quantized, noise, 1.0, config.iterations, config.steps)
    weights_ok = all(w.s == 0 and w.m != 0 and w.e < 511 for weights in log.values("w") for w in weights)
    from_t = log.values("power_from_t")
    return (snr_db, model, spread_db, channels.sum_rate(h_quantized, v_fixed, noise),
            channels.sum_rate(h_quantized, v_double, noise), float(np.sum(np.abs(v_fixed) ** 2)), weights_ok,
            max(identity_errors(log), default=0.0), sum(from_t), len(from_t), output_shift(h_cf, log, result.exponents))


def jobs(count, snrs):
    for snr_db in snrs:
        for model_index, model in enumerate(channels.MODELS):
            for i in range(count):
                spread = SPREADS_DB[i % len(SPREADS_DB)]
                yield (snr_db, model, spread, 1_000_000 * snr_db + 10_000 * model_index + i)


def main():
    parser = argparse.ArgumentParser(description="fixed-point against double-precision sum rate")
    parser.add_argument("--count", type=int, default=100, help="channels per SNR and channel model")
    parser.add_argument("--quick", action="store_true", help="12 channels per SNR and channel model")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    count = 12 if args.quick else args.count
    high_count = 4 if args.quick else 10

    start = time.time()
    work = list(jobs(count, SNRS_DB)) + list(jobs(high_count, (HIGH_SNR_DB,)))
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(evaluate, work, chunksize=4)

    failed = False
    print(f"{'SNR dB':>6} {'model':>10} {'channels':>8} {'fixed':>8} {'double':>8} {'ratio':>7} "
          f"{'worst':>7} {'max power':>9}  result")
    for snr_db in SNRS_DB + (HIGH_SNR_DB,):
        for model in channels.MODELS + ("all",):
            rows = [r for r in results if r[0] == snr_db and (model == "all" or r[1] == model)]
            fixed = np.array([r[3] for r in rows])
            double = np.array([r[4] for r in rows])
            ratio = fixed.mean() / double.mean()
            worst = float(np.min(fixed / double))
            power = max(r[5] for r in rows)
            if snr_db == HIGH_SNR_DB:
                verdict = "info"
            else:
                verdict = "pass" if abs(ratio - 1.0) <= TOLERANCE else "FAIL"
                failed |= verdict == "FAIL"
            print(f"{snr_db:6d} {model:>10} {len(rows):8d} {fixed.mean():8.3f} {double.mean():8.3f} {ratio:7.4f} "
                  f"{worst:7.4f} {power:9.5f}  {verdict}")

    high = [r for r in results if r[0] == HIGH_SNR_DB]
    weights_ok = all(r[6] for r in high)
    print(f"R13 at {HIGH_SNR_DB} dB: w_k finite and positive in every iteration of {len(high)} channels: "
          f"{'pass' if weights_ok else 'FAIL'}")
    failed |= not weights_ok
    gamma = max(r[7] for r in results)
    from_t = sum(r[8] for r in results)
    evaluations = sum(r[9] for r in results)
    shifts = [r[10] for r in results if r[10] is not None]
    print(f"POWER identity: largest abs(p_I - trace(B^H G B)) / R = 2^{np.log2(gamma):.1f} "
          f"(bound 2^{np.log2(IDENTITY_BOUND):.1f})")
    print(f"POWER from T: {from_t} of {evaluations} evaluations, at most {max(r[8] for r in results)} in one subband")
    print(f"Output: smallest shift x_j - 14 - E = {min(shifts)} (bound {SHIFT_BOUND})")
    largest = max(r[5] for r in results)
    print(f"Packet power: largest {largest:.5f} P (bound P (1 + 2^-8) + 2^-54)")
    failed |= gamma > IDENTITY_BOUND or min(shifts) < SHIFT_BOUND or largest > POWER_LIMIT
    print(f"{len(results)} channels in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
