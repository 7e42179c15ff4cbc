"""Switched-off users against the clamp status and POWER's reading from T."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.fixed import SF, scmp
from model.make_cases import read_hex
from model.prc_model import USERS, TraceLog, channel_from_words, run_subband
from model.stream import TYPE_PRECODER, parse

CASES_DIR = pathlib.Path(__file__).resolve().parent / "cases"
CLAMP_BIT = 49


def subbands(name):
    return parse(read_hex(CASES_DIR / f"{name}.in.hex"))[0]


def run_traced(subband):
    log = TraceLog()
    result = run_subband(channel_from_words(subband.words, subband.exponent), subband.config, subband.index, log)
    return result, log


# Committed files

# off_user_4 switches a user off below 2^24 and passes, so the checks are not
# failing on every case with an off user
@pytest.mark.parametrize("name", ["off_user_4", "weak_off_user"])
def test_off_user_leaves_clamp_status_clear(name):
    words = read_hex(CASES_DIR / f"{name}.out.hex")
    headers = [words[position][0] for position in range(0, len(words), 257)]
    assert all(header >> 56 == TYPE_PRECODER for header in headers)
    assert len(headers) == len(subbands(name))
    set_in = [index for index, header in enumerate(headers) if header >> CLAMP_BIT & 1]
    assert not set_in, f"clamp status set in packets {set_in}: " + ", ".join(f"{h:016x}" for h in headers)


@pytest.mark.parametrize("name", ["off_user_4", "weak_off_user"])
def test_off_user_gives_no_slot_error(name):
    counts = (CASES_DIR / f"{name}.txt").read_text().split()
    assert counts[0] == "done" and counts[2] == "error", counts
    done, error = int(counts[1]), int(counts[3])
    assert done >= 1, "no slot closed"
    assert error == 0, f"slot_error pulses {error} times"


# Model trace

def test_off_user_pivot_reads_no_power_from_t():
    """Only the start power of weak_off_user reads from T, although user 7 is off above gmax = 2^24."""
    (subband,) = subbands("weak_off_user")
    result, log = run_traced(subband)

    # Premises: user 7 is off at the end and its placeholder pivot of 1.0 lies below the floor
    assert log.values("on")[-1] == [True] * (USERS - 1) + [False]
    assert scmp(log.values("gmax")[0], SF(0, 24, 1 << 23)) > 0

    readings = log.values("power_from_t")
    assert len(readings) == 1 + subband.config.iterations * subband.config.steps
    assert sum(readings) == 1, f"{sum(readings)} of {len(readings)} POWERs read from T"
