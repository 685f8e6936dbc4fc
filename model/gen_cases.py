#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

from chunk_codec import MODE_RAW, WEIGHTS, encode_chunk, rows_overlap
from code_table import ESCAPE, build_table, canonical_table, pack_table, unpack_table
from dispatch import Dispatcher
from weights import exponent_histogram, gaussian_weights, weights_from_exponents

DEFAULT_SEED = 7
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TABLE_COUNT = 16


def skewed_exponents(rng, exponents, count=WEIGHTS):
    """Exponent k of the list with probability about 2**-(k+1)."""
    values = []
    for _ in range(count):
        draw = rng.getrandbits(len(exponents) - 1)
        rank = len(exponents) - 1 - draw.bit_length() if draw else len(exponents) - 1
        values.append(exponents[rank])
    return values


def mixed_exponents(rng, coded, escape_one_in, count=WEIGHTS):
    """Mostly coded exponents, one in escape_one_in drawn from the rest."""
    others = [exponent for exponent in range(256) if exponent not in coded]
    values = []
    for _ in range(count):
        if rng.randrange(escape_one_in) == 0:
            values.append(others[rng.randrange(len(others))])
        else:
            values.append(coded[rng.randrange(len(coded))])
    return values


class Packet:
    def __init__(self, tid, beats, chunk=None, note=""):
        self.tid = tid
        self.beats = beats
        self.chunk = chunk
        self.note = note


def chunk_packet(tid, chunk, note):
    beats = chunk.beats
    tlast = [index == len(beats) - 1 for index in range(len(beats))]
    return Packet(tid, list(zip(tlast, beats)), chunk, note)


def interleave(rng, packets):
    """Beats of all TIDs, one TID chosen at random each beat, packets of a TID in order."""
    queues = {}
    for packet in packets:
        queue = queues.setdefault(packet.tid, [])
        queue.extend((packet.tid, tlast, data) for tlast, data in packet.beats)
    stream = []
    while queues:
        tids = sorted(queues)
        tid = tids[rng.randrange(len(tids))]
        stream.append(queues[tid].pop(0))
        if not queues[tid]:
            del queues[tid]
    return stream


def mixed_case(rng):
    """Interleaved chunks on five tables, a raw chunk and a bad-tag packet."""
    tables = {}
    reserved = {}

    # gaussian samples for tables 0 and 5
    samples = [gaussian_weights(rng) for _ in range(4)]
    tables[0] = build_table(exponent_histogram([samples[0], samples[1]]))
    tables[5] = build_table(exponent_histogram([samples[2], samples[3]]), max_codes=6)

    # skewed exponents need the length limit
    skewed = list(range(100, 131))
    tables[3] = build_table({exponent: 1 << (30 - rank) for rank, exponent in enumerate(skewed)})

    # uniform 5-bit codes with junk in the reserved bits
    uniform = list(range(112, 143))
    lengths = {exponent: 5 for exponent in uniform}
    lengths[ESCAPE] = 5
    tables[9] = canonical_table(lengths)
    reserved[9] = rng.getrandbits(110)

    # two exponents and the escape
    tables[14] = build_table({126: 600, 127: 400, 100: 24}, max_codes=2)

    packets = []

    def add(tid, table_index, base, weights, note, **options):
        chunk = encode_chunk(weights, tables.get(table_index), table_index, base, **options)
        packets.append(chunk_packet(tid, chunk, note))
        return chunk

    add(0, 0, 0x0100, samples[0], "gaussian, table 0")
    add(1, 5, 0x0200, samples[2], "gaussian, table 5 with escapes")
    random_weights = [rng.getrandbits(16) for _ in range(WEIGHTS)]
    add(2, 11, 0x0300, random_weights, "raw mode, random weights, TABLE 11 not loaded", mode=MODE_RAW)
    add(3, 9, 0x1000, weights_from_exponents(rng, mixed_exponents(rng, uniform, 10)),
        "uniform 5-bit codes with escapes, table 9")
    add(4, 14, 0x2345, weights_from_exponents(rng, mixed_exponents(rng, [126, 127], 40)),
        "two-symbol code with escapes, table 14, junk padding", padding=rng.getrandbits(512))
    add(5, 3, 0x7FE0, weights_from_exponents(rng, skewed_exponents(rng, skewed)),
        "skewed exponents, 8-bit length limit, table 3")

    # bad tag, then good traffic on the same TID
    bad = encode_chunk(samples[1], tables[0], 0, 0x4000)
    bad_header = (bad.header & ~0xFF) | 0x5C
    beats = [bad_header] + bad.payload
    tlast = [index == len(beats) - 1 for index in range(len(beats))]
    packets.append(Packet(6, list(zip(tlast, beats)), None, "bad tag 0x5C, dropped"))
    add(6, 0, 0x5000, samples[1], "gaussian, table 0, after the bad packet")

    add(7, 5, 0xFFF0, samples[3], "gaussian, table 5, rows wrap past 0xFFFF")
    exponents = mixed_exponents(rng, uniform, 6)
    exponents[1021:1023] = [0, 255]
    add(0, 9, 0x0040, weights_from_exponents(rng, exponents),
        "uniform 5-bit codes, escapes of exponents 0 and 255, second chunk of TID 0")
    add(1, 3, 0x8000, weights_from_exponents(rng, skewed_exponents(rng, skewed)),
        "skewed exponents, reserved header bits and padding set",
        header_reserved=rng.getrandbits(468), padding=rng.getrandbits(512))
    return tables, reserved, packets


def mismatch_case(rng):
    """A good chunk and one whose LENGTH is 40 bits past its last codeword."""
    samples = [gaussian_weights(rng) for _ in range(2)]
    tables = {0: build_table(exponent_histogram(samples))}
    packets = []
    good = encode_chunk(samples[0], tables[0], 0, 0x0A00)
    packets.append(chunk_packet(0, good, "gaussian, table 0"))
    actual = encode_chunk(samples[1], tables[0], 0, 0x0B00).fields.length
    long = encode_chunk(samples[1], tables[0], 0, 0x0B00, length=actual + 40)
    packets.append(chunk_packet(1, long, f"LENGTH {actual + 40}, codewords end at {actual}"))
    return tables, {}, packets


def check_rows(packets):
    bases = [packet.chunk.fields.base for packet in packets if packet.chunk is not None]
    for first in range(len(bases)):
        for second in range(first + 1, len(bases)):
            if rows_overlap(bases[first], bases[second]):
                raise AssertionError(f"rows of 0x{bases[first]:04x} and 0x{bases[second]:04x} overlap")


def write_case(out, name, rng, tables, reserved, packets):
    check_rows(packets)
    stream = interleave(rng, packets)

    # table beats through pack and unpack, as the bench loads them
    mask = 0
    table_beats = [0] * TABLE_COUNT
    for index, table in tables.items():
        mask |= 1 << index
        table_beats[index] = pack_table(table, 0, reserved.get(index, 0))
    loaded = {index: unpack_table(table_beats[index]) for index in tables}

    # expected results from the stream model
    model = Dispatcher(loaded, mask).run(stream)
    words = model.words()
    expected = {packet.chunk.fields.base: packet.chunk.weights for packet in packets if packet.chunk}
    decoded = {chunk["decoded"].base: chunk["decoded"].weights for chunk in model.chunks}
    if decoded != expected:
        raise AssertionError("the stream model does not return the encoded weights")

    files = {
        "beats": [f"{(tlast << 3) | tid:x}{data:0128x}" for tid, tlast, data in stream],
        "tables": [f"{mask:0128x}"] + [f"{beat:0128x}" for beat in table_beats],
        "words": [f"{address:04x}{data:0128x}" for address, data in words],
        "count": [f"{len(stream):08x}", f"{len(words):08x}"],
        "errors": [f"{model.errors:02x}"],
    }
    for kind, lines in files.items():
        path = os.path.join(out, f"{name}_{kind}.hex")
        with open(path, "w", newline="\n") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"{name}: {len(packets)} packets, {len(stream)} beats, {len(words)} words, "
          f"tables mask 0x{mask:04x}, errors 0x{model.errors:02x}")
    for packet in packets:
        if packet.chunk is not None:
            fields = packet.chunk.fields
            mode = "raw" if fields.mode == MODE_RAW else "huffman"
            detail = (f"base 0x{fields.base:04x} {mode:<7} LENGTH {fields.length:>4} "
                      f"escapes {packet.chunk.escapes:>3}")
        else:
            detail = "not a chunk"
        print(f"  tid {packet.tid} {len(packet.beats):>2} beats  {detail}  {packet.note}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write reference-model cases for the testbench.")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder (default tests/cases)")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED, help=f"random seed (default {DEFAULT_SEED})")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    for name, build in (("mixed", mixed_case), ("mismatch", mismatch_case)):
        tables, reserved, packets = build(rng)
        write_case(args.out, name, rng, tables, reserved, packets)
    print(f"cases written to {os.path.normpath(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
