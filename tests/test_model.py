"""Checks of the reference model: primitives, stream rules, the committed cases and a short acceptance run."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import acceptance
from model.fixed import (
    CF, CF_ZERO, SF, SF_ONE, SF_ZERO,
    cf2, cf_of_sf, conj, decode_cf, decode_sf, dot, dot_sf, dot_sum, encode_cf, encode_sf, normalize,
    normalize_sf, product, rne, sadd, scale, scmp, sf_of_cf, shalf, smul, sneg,
)
from model.make_cases import CASES, hex_lines, read_hex
from model.prc_model import Config, output_exponent, recip, users_on
from model.stream import (
    TYPE_CHANNEL, TYPE_CONFIG, TYPE_NOP, channel_packet, config_packet, header_word, nop_packet, parse,
    slot_counts,
)

CASES_DIR = pathlib.Path(__file__).resolve().parent / "cases"


# Rounding and normalization

def test_rne_ties_to_even():
    assert [rne(x, 1) for x in (1, 3, 5, 7, -1, -3, -5, -7)] == [0, 2, 2, 4, 0, -2, -2, -4]
    assert [rne(x, 2) for x in (2, 3, 6, 10, -6)] == [0, 1, 2, 2, -2]
    assert rne(3, -4) == 48


def test_normalize_cf():
    assert normalize(32768, 0, 0) == CF(16384, 0, 16)
    assert normalize(-32768, 0, 0) == CF(-32768, 0, 15)
    # 32767.5 rounds to 32768, which does not fit, so one more shift
    assert normalize(65535, 0, 0) == CF(16384, 0, 17)
    # small values shift left
    assert normalize(3, 1, 0) == CF(24576, 8192, 2)
    assert normalize(0, 0, 50) == CF_ZERO


def test_normalize_cf_limits():
    assert normalize(1, 0, 200) == CF(32767, 0, 127)
    assert normalize(-1, 1, 200) == CF(-32768, 32767, 127)
    assert normalize(16384, 0, -142) == CF(16384, 0, -127)
    # exponent -128 belongs to the zero
    assert normalize(16384, 0, -143) == CF_ZERO
    assert normalize(1, 0, -300) == CF_ZERO


def test_normalize_sf():
    assert normalize_sf(1, 0) == SF_ONE
    assert normalize_sf(-3, -1) == SF(1, 0, 3 << 22)
    # 2^24 - 0.5 rounds to 2^24, so the mantissa moves one more place
    assert normalize_sf((1 << 25) - 1, 0) == SF(0, 25, 1 << 23)
    assert normalize_sf((1 << 25) - 3, 0) == SF(0, 24, (1 << 24) - 2)
    assert normalize_sf(-1, 600) == SF(1, 511, (1 << 24) - 1)
    assert normalize_sf(1, -600) == SF_ZERO
    assert normalize_sf(0, 5) == SF_ZERO


def test_conversions():
    assert sf_of_cf(CF(-32768, 5, 3)) == SF(1, 3, 1 << 23)
    assert sf_of_cf(CF_ZERO) == SF_ZERO
    # 24 to 16 bits: 16384.25 down, 16384.5 to even, 16385.5 to even
    assert cf_of_sf(SF(0, 0, (1 << 23) + (1 << 7))) == CF(16384, 0, 1)
    assert cf_of_sf(SF(0, 0, (1 << 23) + (1 << 8))) == CF(16384, 0, 1)
    assert cf_of_sf(SF(1, 0, (1 << 23) + (3 << 8))) == CF(-16386, 0, 1)
    assert cf_of_sf(SF(0, 0, (1 << 23) + (1 << 8) + 1)) == CF(16385, 0, 1)
    assert cf_of_sf(SF_ZERO) == CF_ZERO
    assert conj(CF(1, -32768, 0)) == CF(1, 32767, 0)
    assert conj(CF(1, 5, 0)) == CF(1, -5, 0)
    assert cf2(SF_ONE, sneg(SF_ONE)) == CF(16384, -16384, 1)
    assert cf2(SF_ZERO, SF_ZERO) == CF_ZERO


# Dot product

def test_dot_alignment_floors():
    one = CF(16384, 0, 1)
    small = CF(-1, 0, -2)
    total = dot_sum([product(one, one), product(small, CF(1, 0, 0))])
    # P = 2^28 at f = -28 and P = -1 at f = -31: floor(-1 / 4) = -1
    assert total == ((1 << 29) - 1, 0, -28)


def test_dot_term_exclusion():
    one = CF(16384, 0, 1)
    tiny = CF(16384, 0, -40)
    assert dot_sum([product(one, tiny), product(CF_ZERO, one)]) == (1 << 29, 0, -69)
    # a zero channel sample is not a CF zero, so it sets E
    assert dot_sum([product(one, tiny), product(CF(0, 0, 20), one)]) == (0, 0, -9)
    # a CF zero with a large partner would otherwise set E and floor the small term away
    assert dot([product(CF_ZERO, CF(16384, 0, 127)), product(tiny, one)]) == CF(16384, 0, -40)
    assert dot([]) == CF_ZERO
    assert dot_sf([product(CF_ZERO, one)], initial=SF_ZERO) == SF_ZERO


def test_dot_initial_terms_and_conjugate():
    one = CF(16384, 0, 1)
    assert dot([product(one, one, negate=True)], initial=CF(16384, 0, 2)) == one
    assert dot_sf([product(one, one)], initial=SF_ONE) == SF(0, 1, 1 << 23)
    corner = CF(-32768, -32768, 0)
    # conjugate inside DOT is exact: |corner|^2 = 2^31 at scale -30
    assert dot_sum([product(corner, corner, conj_b=True)]) == (1 << 32, 0, -30)
    assert dot([product(CF(0, 16384, 1), CF(0, 16384, 1), conj_a=True)]) == one


# Scalar operations

def test_scalar_operations():
    half = SF(0, -1, 1 << 23)
    ulp = SF(0, -24, 1 << 23)
    assert smul(SF(0, 1, 3 << 22), SF(1, 0, 1 << 23)) == SF(1, 1, 3 << 22)
    assert smul(SF_ZERO, SF_ONE) == SF_ZERO
    # 1 + 2^-24 is a tie and rounds to 1, 1 + 3 2^-24 rounds up
    assert sadd(SF_ONE, ulp) == SF_ONE
    assert sadd(SF_ONE, SF(0, -23, 3 << 22)) == SF(0, 0, (1 << 23) + 2)
    assert sadd(SF_ONE, SF(0, -24, (1 << 23) + 1)) == SF(0, 0, (1 << 23) + 1)
    assert sadd(SF_ONE, sneg(SF_ONE)) == SF_ZERO
    assert sadd(SF_ZERO, half) == half
    assert sneg(SF_ZERO) == SF_ZERO
    assert shalf(SF_ONE) == half
    assert shalf(SF_ZERO) == SF_ZERO
    assert shalf(SF(0, -512, 1 << 23)) == SF_ZERO
    assert scale(SF_ONE, 600) == SF(0, 511, (1 << 24) - 1)
    assert scmp(SF_ZERO, sneg(half)) == 1
    assert scmp(half, SF(0, -2, 1 << 23)) == 1
    assert scmp(sneg(SF_ONE), sneg(half)) == -1
    assert scmp(SF_ONE, SF_ONE) == 0


def test_recip_and_output_exponent():
    assert recip(SF_ONE) == SF_ONE
    assert recip(SF(0, 1, 1 << 23)) == SF(0, -1, 1 << 23)
    assert recip(SF_ZERO) == SF(0, 511, (1 << 24) - 1)
    assert output_exponent(SF_ONE) == 0
    assert output_exponent(SF(0, 0, (1 << 23) + 1)) == 1
    assert output_exponent(SF(0, 2, 1 << 23)) == 1
    assert output_exponent(SF(0, -3, 3 << 22)) == -1
    assert output_exponent(SF(1, 0, 1 << 23)) == -32
    assert output_exponent(SF(0, -200, 1 << 23)) == -32


def test_users_on():
    gains = [SF_ONE, SF(0, -16, 1 << 23), SF(0, -17, (1 << 24) - 1), SF(0, 3, 1 << 23), SF_ZERO]
    live = [True, True, True, False, False]
    # the largest gain is 8, so the threshold is 2^-13
    assert users_on(gains, live) == [True, False, False, False, False]
    assert users_on(gains[:3], [True] * 3) == [True, True, False]


def test_bus_encodings():
    assert encode_sf(SF(1, -1, 0x800000)) == (1 << 34) | (0x3FF << 24) | 0x800000
    assert encode_sf(SF_ZERO) == 0x200 << 24
    assert encode_cf(CF(-1, 2, -128)) == 0x800002FFFF
    for value in (SF(1, -512, 0x812345), SF(0, 511, 0xFFFFFF), SF_ZERO):
        assert decode_sf(encode_sf(value)) == value
    for value in (CF(-32768, 32767, 127), CF(5, -7, -3), CF_ZERO):
        assert decode_cf(encode_cf(value)) == value


# Stream rules

def zero_channel(index):
    return channel_packet(index, 16, [0] * 256)


def indices(words):
    subbands, drops = parse(words)
    return [subband.index for subband in subbands], drops


def test_discard_after_reset():
    assert indices(zero_channel(1) + zero_channel(2)) == ([2], 0)
    assert indices(nop_packet() + zero_channel(1)) == ([1], 0)
    # reset in mid-packet: the rest of it goes, then the no-operation packet is parsed
    assert indices(zero_channel(1)[100:] + nop_packet() + zero_channel(2)) == ([2], 0)


def test_drop_rules():
    start = nop_packet()
    short = zero_channel(1)[:50]
    short[-1] = (short[-1][0], 1)
    assert indices(start + short + zero_channel(2)) == ([2], 1)
    long = zero_channel(1)
    long[-1] = (long[-1][0], 0)
    assert indices(start + long + zero_channel(3) + zero_channel(4)) == ([4], 1)
    bad_sync = [(header_word(TYPE_CHANNEL, sync=0xB4), 1)]
    assert indices(start + bad_sync + zero_channel(5)) == ([5], 1)
    bad_length = [(header_word(TYPE_NOP, length=1), 0), (0, 1)]
    assert indices(start + bad_length + zero_channel(6)) == ([6], 1)
    # a no-operation packet without chan_last costs the words through the next chan_last
    nop_open = [(header_word(TYPE_NOP), 0)]
    assert indices(start + nop_open + zero_channel(7) + zero_channel(8)) == ([8], 1)
    early = [(header_word(TYPE_CONFIG, field=3, iterations=1, steps=1), 1)]
    assert indices(start + early + zero_channel(9)) == ([9], 1)


def test_configuration_copies():
    first = Config(1, 2, 5, SF_ONE, SF(0, -3, 1 << 23))
    second = Config(3, 4, 6, SF(0, 1, 1 << 23), SF(0, -9, 1 << 23))
    words = nop_packet() + zero_channel(0) + config_packet(first) + zero_channel(1) + config_packet(second)
    words += zero_channel(2)
    bad = config_packet(Config(0, 4, 6, SF_ONE, SF_ONE))
    words += bad + zero_channel(3)
    subbands, drops = parse(words)
    assert drops == 1
    assert [subband.config for subband in subbands] == [Config(), first, second, second]


def test_slot_counts():
    assert slot_counts([(0, False, 3), (1, False, 3), (2, False, 3)]) == (1, 0)
    assert slot_counts([(0, False, 3), (1, True, 3), (2, False, 3)]) == (1, 1)
    # index 2 lost, so the next slot's index 0 closes the slot short
    assert slot_counts([(0, False, 3), (1, False, 3), (0, False, 3), (1, False, 3), (2, False, 3)]) == (2, 1)
    assert slot_counts([(0, False, 1), (0, False, 1)]) == (2, 0)
    assert slot_counts([(4, False, 35), (5, False, 35)]) == (0, 0)


# Committed cases

@pytest.mark.parametrize("name", sorted(CASES))
def test_cases_match_model(name):
    from model.stream import run_stream
    words = CASES[name]()
    assert read_hex(CASES_DIR / f"{name}.in.hex") == words
    result = run_stream(words)
    assert (CASES_DIR / f"{name}.out.hex").read_text() == hex_lines(result.output)
    assert (CASES_DIR / f"{name}.txt").read_text() == f"done {result.done} error {result.error}\n"


def test_negative_c_case():
    from model.prc_model import TraceLog, channel_from_words, run_subband
    subbands, _ = parse(CASES["negative_c"]())
    subband = subbands[0]
    log = TraceLog()
    run_subband(channel_from_words(subband.words, subband.exponent), subband.config, subband.index, log)
    c = log.values("c")[0][3]
    # the larger part sits at -32768 and the other one is odd, so the next candidate would round it
    assert c.im == -32768 and c.re < 0 and c.re % 2 == 1


def test_framing_counts():
    assert (CASES_DIR / "framing.txt").read_text().split() == ["done", "1", "error", "6"]


# Acceptance

def test_acceptance_smoke():
    jobs = [job for job in acceptance.jobs(2, (10, 30))]
    rows = [acceptance.evaluate(job) for job in jobs]
    fixed = sum(row[3] for row in rows)
    double = sum(row[4] for row in rows)
    assert abs(fixed / double - 1) <= acceptance.TOLERANCE
    assert all(row[5] <= 1.0 for row in rows)
