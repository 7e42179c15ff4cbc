"""Stream-level model of prc: channel stream words in, precoder stream words and slot pulse counts out.

Timing is not modelled, so slot_strobe is left out of the pulse counts, and a drop
and a slot close are counted as two slot_error pulses although they merge into one
when they fall in the same cycle.
"""

from dataclasses import dataclass, field

from model.fixed import decode_config_value, encode_config_value
from model.prc_model import RESET_CONFIG, Config, channel_from_words, run_subband

SYNC = 0xB5
TYPE_NOP = 0x00
TYPE_CONFIG = 0x01
TYPE_CHANNEL = 0x02
TYPE_PRECODER = 0x03
LENGTH = {TYPE_NOP: 0, TYPE_CONFIG: 1, TYPE_CHANNEL: 256}


# Packet builders

def header_word(packet_type, length=None, sync=SYNC, field=0, iterations=0, steps=0, exponent=0):
    if length is None:
        length = LENGTH[packet_type]
    return ((packet_type << 56) | (sync << 48) | (length << 32) | ((field & 0x3F) << 24)
            | ((iterations & 0xF) << 20) | ((steps & 0xF) << 16) | (exponent & 0x1F))


def nop_packet():
    return [(header_word(TYPE_NOP), 1)]


def config_packet(config):
    header = header_word(TYPE_CONFIG, field=config.per_slot, iterations=config.iterations, steps=config.steps)
    data = (encode_config_value(config.power) << 32) | encode_config_value(config.sigma2)
    return [(header, 0), (data, 1)]


def channel_words(re, im):
    """256 data words from integer sample arrays re[k][n], im[k][n]."""
    words = []
    for k in range(8):
        for p in range(32):
            word = 0
            for half, n in enumerate((2 * p, 2 * p + 1)):
                word |= (int(re[k][n]) & 0xFFFF) << (32 * half)
                word |= (int(im[k][n]) & 0xFFFF) << (32 * half + 16)
            words.append(word)
    return words


def channel_packet(index, exponent, words):
    packet = [(header_word(TYPE_CHANNEL, field=index, exponent=exponent), 0)]
    packet += [(word, 0) for word in words]
    packet[-1] = (packet[-1][0], 1)
    return packet


# Parser

@dataclass
class Subband:
    index: int
    exponent: int
    config: Config
    words: list = field(default_factory=list)


@dataclass
class StreamResult:
    output: list
    done: int
    error: int
    drops: int
    subbands: list
    results: list


def _legal_config_fields(header, data):
    iterations = (header >> 20) & 0xF
    steps = (header >> 16) & 0xF
    per_slot = (header >> 24) & 0x3F
    power = (data >> 32) & 0xFFFFFFFF
    sigma2 = data & 0xFFFFFFFF
    return (iterations >= 1 and steps >= 1 and per_slot >= 1
            and (power >> 23) & 1 and (sigma2 >> 23) & 1)


def _config_from(header, data):
    return Config(iterations=(header >> 20) & 0xF, steps=(header >> 16) & 0xF, per_slot=(header >> 24) & 0x3F,
                  power=decode_config_value(data >> 32), sigma2=decode_config_value(data))


def parse(words):
    """Parser rules from reset: returns (subbands in arrival order, number of drops)."""
    state = "discard"
    config = RESET_CONFIG
    subbands = []
    drops = 0
    header = 0
    received = []

    def drop(last):
        nonlocal drops, state
        drops += 1
        state = "header" if last else "discard"

    for data, last in words:
        if state == "discard":
            if last:
                state = "header"
            continue

        if state == "header":
            packet_type = data >> 56
            length = (data >> 32) & 0xFFFF
            sync = (data >> 48) & 0xFF
            if sync != SYNC or packet_type not in LENGTH or length != LENGTH[packet_type]:
                drop(last)
                continue
            if length == 0:
                if not last:
                    drop(last)
                continue
            if last:
                drop(last)
                continue
            header = data
            received = []
            state = "body"
            continue

        # Packet body
        received.append(data)
        packet_type = header >> 56
        length = LENGTH[packet_type]
        if len(received) < length:
            if last:
                drop(last)
            continue
        if not last:
            drop(last)
            continue
        state = "header"
        if packet_type == TYPE_CONFIG:
            if _legal_config_fields(header, data):
                config = _config_from(header, data)
            else:
                drops += 1
        else:
            subbands.append(Subband((header >> 24) & 0x3F, header & 0x1F, config, received))
    return subbands, drops


def slot_counts(packets):
    """slot_done and slot_error pulses from closes, for (index, clamp, per_slot) in output order."""
    done = 0
    error = 0
    previous = None
    open_slot = False
    slot_clamp = False
    for index, clamp, per_slot in packets:

        # Header transferred
        if open_slot and previous is not None and index <= previous:
            done += 1
            error += 1
            open_slot = False
        if not open_slot:
            open_slot = True
            slot_clamp = False

        # Last word transferred
        slot_clamp |= clamp
        if index == per_slot - 1:
            done += 1
            error += int(slot_clamp)
            open_slot = False
        previous = index
    return done, error


def run_stream(words, trace=None):
    """Model the block from reset on a list of (data, last) input words."""
    subbands, drops = parse(words)
    output = []
    results = []
    for subband in subbands:
        h = channel_from_words(subband.words, subband.exponent)
        result = run_subband(h, subband.config, subband.index, trace)
        results.append(result)
        packet = result.packet
        output += [(word, int(position == len(packet) - 1)) for position, word in enumerate(packet)]
    done, close_errors = slot_counts([(s.index, r.clamp, s.config.per_slot) for s, r in zip(subbands, results)])
    return StreamResult(output, done, close_errors + drops, drops, subbands, results)


# Trace dump

def _format(value):
    from model.fixed import CF, SF, encode_cf, encode_sf
    if isinstance(value, CF):
        return f"{encode_cf(value):010x}"
    if isinstance(value, SF):
        return f"{encode_sf(value):09x}"
    if isinstance(value, bool):
        return str(int(value))
    if isinstance(value, (list, tuple)):
        if value and isinstance(value[0], list):
            return "\n  " + "\n  ".join(_format(row) for row in value)
        return " ".join(_format(item) for item in value)
    return str(value)


def main():
    import argparse

    from model.make_cases import read_hex
    from model.prc_model import TraceLog

    parser = argparse.ArgumentParser(description="run a channel stream through the model")
    parser.add_argument("stream", help="NAME.in.hex")
    parser.add_argument("--trace", type=int, metavar="N", help="print the intermediate values of subband N (arrival order)")
    args = parser.parse_args()
    words = read_hex(args.stream)
    subbands, drops = parse(words)
    result = run_stream(words)
    print(f"{len(subbands)} subbands, {drops} drops, done {result.done} error {result.error}")
    for position, (subband, outcome) in enumerate(zip(subbands, result.results)):
        print(f"subband {position}: index {subband.index} E_H {subband.exponent} {subband.config} "
              f"header {outcome.header:016x}")
    if args.trace is not None:
        subband = subbands[args.trace]
        log = TraceLog()
        run_subband(channel_from_words(subband.words, subband.exponent), subband.config, subband.index, log)
        print("CF as {e, im, re} (10 hex digits), SF as {s, e, m} (9 hex digits); pivot is j, D_j, r_j, clamped")
        for name, value in log.events:
            print(f"{name}: {_format(value)}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
