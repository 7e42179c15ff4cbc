"""Checks of the prc_recip model: the exhaustive ulp bound, special operands and the generated table."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import recip  # noqa: E402


def test_seed_accuracy():
    assert recip.seed_bits() >= 12.5


def test_bound_over_every_mantissa():
    worst, low, high = recip.exhaustive_error()
    assert low >= 1 << 23 and high < 1 << 24
    assert worst <= recip.ULP_BOUND


def test_special_operands():
    one = 1 << 23
    assert recip.recip((0, 0, one)) == (0, 0, one)
    assert recip.recip((0, 7, one)) == (0, -7, one)
    assert recip.recip((0, 511, one)) == (0, -511, one)
    assert recip.recip((0, -512, one)) == recip.SF_MAX
    assert recip.recip((0, -512, one + 1))[1] == 511
    assert recip.recip((0, 511, (1 << 24) - 1))[1] == -512
    assert recip.recip((0, -512, 0)) == recip.SF_MAX
    assert recip.recip((1, 0, one)) == recip.SF_MAX
    assert recip.recip((0, 0, one - 1)) == recip.SF_MAX


def test_three_and_a_half():
    # 1 / 3.5 = 0.2857..., mantissa RNE(2^24 * 4 / 7) = 9586981, exponent -2
    assert recip.recip((0, 1, 0xE00000)) == (0, -2, 9586981)


def test_table_file_matches_generator():
    text = (ROOT / "rtl" / "prc_recip_table.sv").read_text()
    assert text == recip.table_module(), "rtl/prc_recip_table.sv is stale: run python3 model/recip.py --write rtl/prc_recip_table.sv"
