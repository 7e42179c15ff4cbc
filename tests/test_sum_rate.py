"""Sum rate of the committed precoder packets against the same program in double precision."""

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from model import acceptance, channels
from model.fixed import sf_value
from model.make_cases import read_hex
from model.prc_model import channel_from_words, channel_matrix, run_double
from model.stream import parse
from test_power_budget import precoder_packets, transmitted_power

CASES_DIR = pathlib.Path(__file__).resolve().parent / "cases"


def precoder(exponents, samples):
    """V (64 x 8) of a precoder packet."""
    return (samples * 2.0 ** (np.array(exponents)[:, None] - 15)).T


def rates(name, change=None):
    """(fixed-point rate, double-precision rate, power over P) of every precoder packet of a case.

    change, when given, maps the (exponents, samples) of each packet before its rate is taken.
    """
    subbands, _ = parse(read_hex(CASES_DIR / f"{name}.in.hex"))
    packets = precoder_packets(read_hex(CASES_DIR / f"{name}.out.hex"))
    assert len(packets) == len(subbands), f"{len(packets)} precoder packets for {len(subbands)} subbands"
    rows = []
    for subband, packet in zip(subbands, packets):
        exponents, samples = change(*packet) if change else packet
        config = subband.config
        h = channel_matrix(channel_from_words(subband.words, subband.exponent))
        sigma2 = sf_value(config.sigma2)
        budget = sf_value(config.power)
        v_double = run_double(h, sigma2, budget, config.iterations, config.steps)
        rows.append((channels.sum_rate(h, precoder(exponents, samples), sigma2), channels.sum_rate(h, v_double, sigma2),
                     transmitted_power(exponents, samples) / budget))
    return rows


def short_packets(rows):
    # Only a loss counts. The double-precision program is no upper bound, since
    # WMMSE from another start can reach a better stationary point, and on two
    # identical users the fixed-point program often does.
    return [f"packet {number}: {fixed:.2f} against {double:.2f} bit/s/Hz at {power:.3f} P"
            for number, (fixed, double, power) in enumerate(rows) if fixed < (1 - acceptance.TOLERANCE) * double]


# Singular channels

@pytest.mark.parametrize("name", ["zero_user", "identical_users", "pivot_clamp"])
def test_sum_rate_near_double_precision(name):
    short = short_packets(rates(name))
    assert not short, "; ".join(short)


# Checks of the check

def test_rate_check_passes_on_regular_channels():
    assert not short_packets(rates("workload"))


def test_rate_check_fails_on_a_quiet_packet():
    quiet = rates("workload", lambda exponents, samples: ([x - 2 for x in exponents], samples))
    assert len(short_packets(quiet)) == len(quiet)
