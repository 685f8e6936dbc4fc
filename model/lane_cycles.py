#!/usr/bin/env python3
# Lane decode cycle model

import argparse
import random
import sys

from chunk_codec import MODE_RAW, WEIGHTS, decode_chunk, encode_chunk
from code_table import ESCAPE, build_table, canonical_table
from weights import exponent_histogram, gaussian_weights, pick_exponents, weights_from_exponents

WINDOW_BITS = 64
WINDOW_STEP = 32
GROUP_CODEWORDS = 4
LAST_OFFSET = WINDOW_BITS - 1


def decode_groups(lengths):
    """Codewords per group (one group a cycle) for one chunk.

    The pointer stays in 0..31 of a 64-bit window that steps by 32 bits. A
    codeword joins the group only if the group's next offset stays within the
    window, and a group holds at most four codewords.
    """
    groups = []
    starts = []
    pointer = 0
    index = 0
    while index < len(lengths):
        offset = pointer
        size = 0
        while (index < len(lengths) and size < GROUP_CODEWORDS
               and offset + lengths[index] <= LAST_OFFSET):
            starts.append((offset, size))
            offset += lengths[index]
            index += 1
            size += 1
        if size == 0:
            raise ValueError(f"codeword of {lengths[index]} bits cannot start at {pointer}")
        groups.append(size)
        pointer = offset - WINDOW_STEP if offset >= WINDOW_STEP else offset
    return groups, starts


class ChunkCycles:
    def __init__(self, decoded, switch_idle):
        groups, starts = decode_groups(decoded.lengths)
        self.groups = len(groups)
        self.cycles = self.groups + switch_idle
        self.escapes = sum(decoded.escaped)
        self.ideal = WEIGHTS / GROUP_CODEWORDS + self.escapes
        self.escape_phases = set()
        self.escape_slots = set()
        for (offset, slot), escaped in zip(starts, decoded.escaped):
            if escaped:
                self.escape_phases.add(offset % WINDOW_STEP)
                self.escape_slots.add(slot)


def measure(chunks, tables, switch_idle):
    """Totals over a run of chunks decoded back to back in one lane."""
    results = []
    for chunk in chunks:
        table = tables.get(chunk.fields.table)
        decoded = decode_chunk(chunk.header, chunk.payload, table)
        if decoded.weights != chunk.weights or decoded.mismatch:
            raise AssertionError("chunk does not decode to its weights")
        results.append(ChunkCycles(decoded, switch_idle))
    ideal = sum(result.ideal for result in results)
    cycles = sum(result.cycles for result in results)
    phases = set()
    slots = set()
    for result in results:
        phases |= result.escape_phases
        slots |= result.escape_slots
    return {
        "chunks": len(results),
        "escapes": sum(result.escapes for result in results) / len(results),
        "ideal": ideal / len(results),
        "groups": sum(result.groups for result in results) / len(results),
        "cycles": cycles / len(results),
        "throughput_pct": 100.0 * ideal / cycles,
        "plain_pct": 100.0 * len(results) * WEIGHTS / GROUP_CODEWORDS / cycles,
        "escape_phases": len(phases),
        "escape_slots": len(slots),
    }


def uniform_case(rng, code_length, count):
    """31 exponents and the escape, every code of one length; no escapes sent."""
    exponents = list(range(112, 143))
    if code_length == 3:
        exponents = list(range(120, 128))
        lengths = {exponent: 3 for exponent in exponents}
    else:
        lengths = {exponent: code_length for exponent in exponents}
        lengths[ESCAPE] = code_length
    table = canonical_table(lengths)
    chunks = []
    for index in range(count):
        weights = weights_from_exponents(rng, pick_exponents(rng, exponents))
        chunks.append(encode_chunk(weights, table, 1, 32 * index))
    return chunks, {1: table}


def escape_case(rng, count, long_codes=False):
    """Escapes on short codes (one weight in 8) or on 7-bit codes (one in 16).

    The 7-bit case escapes less often so that its stream stays within 8,192
    bits and the chunk is not sent raw.
    """
    one_in = 16 if long_codes else 8
    if long_codes:
        coded = list(range(112, 143))
        lengths = {exponent: 7 for exponent in coded}
        lengths[ESCAPE] = 7
        table = canonical_table(lengths)
    else:
        coded = list(range(118, 126))
        histogram = {exponent: 8 + 3 * position for position, exponent in enumerate(coded)}
        table = build_table(histogram, escape=True)
    others = [exponent for exponent in range(256) if exponent not in coded]
    chunks = []
    for index in range(count):
        exponents = []
        for _ in range(WEIGHTS):
            if rng.randrange(one_in) == 0:
                exponents.append(others[rng.randrange(len(others))])
            else:
                exponents.append(coded[rng.randrange(len(coded))])
        weights = weights_from_exponents(rng, exponents)
        chunks.append(encode_chunk(weights, table, 2, 32 * index))
        if chunks[-1].fields.mode == MODE_RAW:
            raise AssertionError("escape chunk fell back to raw mode")
    return chunks, {2: table}


def raw_case(rng, count):
    table = canonical_table({127: 1})
    chunks = []
    for index in range(count):
        chunks.append(encode_chunk(gaussian_weights(rng), table, 3, 32 * index, mode=MODE_RAW))
    return chunks, {3: table}


def gaussian_case(rng, count):
    samples = [gaussian_weights(rng) for _ in range(count)]
    table = build_table(exponent_histogram(samples))
    chunks = [encode_chunk(weights, table, 4, 32 * index) for index, weights in enumerate(samples)]
    return chunks, {4: table}


def all_cases(seed, count):
    rng = random.Random(seed)
    return [
        ("uniform_3bit", uniform_case(rng, 3, count)),
        ("uniform_5bit", uniform_case(rng, 5, count)),
        ("uniform_7bit", uniform_case(rng, 7, count)),
        ("escapes", escape_case(rng, count)),
        ("escapes_7bit", escape_case(rng, count, long_codes=True)),
        ("raw", raw_case(rng, count)),
        ("gaussian", gaussian_case(rng, count)),
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Model a lane's decode cycles and print throughput.")
    parser.add_argument("--chunks", type=int, default=16, help="chunks per case (default 16)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    parser.add_argument("--switch-idle", type=int, default=1, choices=(0, 1),
                        help="idle cycles at each chunk switch (default 1, the allowed worst case)")
    args = parser.parse_args(argv)

    print(f"lane cycle model: {args.chunks} chunks a case, seed {args.seed}, "
          f"{args.switch_idle} idle cycle at each chunk switch")
    header = (f"{'case':<14}{'escapes':>9}{'ideal':>9}{'groups':>9}{'cycles':>9}"
              f"{'throughput_pct':>16}{'plain_pct':>11}{'esc_phases':>12}{'esc_slots':>11}")
    print(header)
    for name, (chunks, tables) in all_cases(args.seed, args.chunks):
        result = measure(chunks, tables, args.switch_idle)
        print(f"{name:<14}{result['escapes']:>9.1f}{result['ideal']:>9.1f}{result['groups']:>9.1f}"
              f"{result['cycles']:>9.1f}{result['throughput_pct']:>16.2f}{result['plain_pct']:>11.2f}"
              f"{result['escape_phases']:>9}/32{result['escape_slots']:>9}/4")
    print("figures are per chunk; ideal = weights/4 + escapes, plain_pct counts weights/4 only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
