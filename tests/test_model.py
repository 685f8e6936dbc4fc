# Reference model tests

import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import lane_cycles  # noqa: E402
from chunk_codec import (  # noqa: E402
    MODE_HUFFMAN,
    MODE_RAW,
    WEIGHTS,
    chunk_words,
    decode_chunk,
    encode_chunk,
    join_weight,
    pack_header,
    payload_order,
    rows_overlap,
    unpack_header,
)
from code_table import (  # noqa: E402
    ESCAPE,
    CodeTable,
    build_table,
    canonical_table,
    code_book,
    decode_codeword,
    limited_code_lengths,
    pack_table,
    unpack_table,
)
from dispatch import (  # noqa: E402
    BAD_LENGTH,
    BAD_MODE,
    BAD_TABLE,
    BAD_TAG,
    DELIVERED,
    DROPPED,
    EARLY_TLAST,
    LATE_TLAST,
    Dispatcher,
    classify_packet,
    header_error,
)
from weights import gaussian_weights, pick_exponents, weights_from_exponents  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def stream_from_text(bits):
    """Stream integer from bits written in stream order, first bit first."""
    bits = bits.replace(" ", "")
    return sum(int(bit) << position for position, bit in enumerate(bits))


def huffman_cost(weights):
    """Total cost of an unconstrained Huffman code."""
    import heapq

    heap = list(weights)
    heapq.heapify(heap)
    cost = 0
    while len(heap) > 1:
        merged = heapq.heappop(heap) + heapq.heappop(heap)
        cost += merged
        heapq.heappush(heap, merged)
    return cost


def table_for(weights, **options):
    histogram = [0] * 256
    for weight in weights:
        histogram[(weight >> 7) & 0xFF] += 1
    return build_table(histogram, **options)


def packet(chunk):
    beats = chunk.beats
    return [(index == len(beats) - 1, data) for index, data in enumerate(beats)]


class TableTest(unittest.TestCase):
    def test_two_symbol_table_by_hand(self):
        table = canonical_table({127: 1, 128: 1})
        self.assertEqual(table.limit[1:], [256] * 8)
        self.assertEqual(table.offset[1:], [0x00, 0xFE, 0xFA, 0xF2, 0xE2, 0xC2, 0x82, 0x02])
        self.assertEqual(table.symbol[:3], [127, 128, 0])
        self.assertFalse(table.esc_enable)
        self.assertEqual(pack_table(table), 0x807F0282C2E2F2FAFE00804020100804020100)

    def test_escape_codewords_by_hand(self):
        # exponent 120 is 0, 121 is 10, the escape is 11
        table = canonical_table({120: 1, 121: 2, ESCAPE: 2})
        self.assertEqual((table.esc_enable, table.esc_symbol), (True, 2))
        self.assertEqual(table.limit[1:3], [128, 256])
        stream = stream_from_text("0 10 11 10000000 0 11 00000001")
        expected = [(120, 1, False), (121, 2, False), (1, 10, True), (120, 1, False), (128, 10, True)]
        position = 0
        for exponent, length, escaped in expected:
            value, size, _, escape = decode_codeword(stream, position, table)
            self.assertEqual((value, size, escape), (exponent, length, escaped))
            position += size

    def test_no_limit_matches_takes_eight_bits(self):
        table = canonical_table({127: 1})
        self.assertEqual(table.limit[1:], [128] * 8)
        self.assertEqual(table.offset[8], 129)
        # 255 + 129 = 384, low eight bits 128, symbol 0
        self.assertEqual(decode_codeword(stream_from_text("11111111"), 0, table), (127, 8, 0, False))
        # 131 + 129 = 260, low eight bits 4, symbol 4 (unused, exponent 0)
        self.assertEqual(decode_codeword(stream_from_text("10000011"), 0, table), (0, 8, 4, False))

    def test_symbol_wraps_modulo_32(self):
        limit = [0, 0, 0, 256, 256, 256, 256, 256, 256]
        offset = [0, 0, 0, 30, 0, 0, 0, 0, 0]
        symbol = list(range(200, 232))
        table = CodeTable(limit, offset, symbol, 31, False)
        # code 011 gives 3 + 30 = 33, so symbol 1
        self.assertEqual(decode_codeword(stream_from_text("01100000"), 0, table), (201, 3, 1, False))

    def test_length_limit_and_optimality(self):
        rng = random.Random(11)
        for trial in range(40):
            count = rng.randrange(2, 33)
            if trial % 2:
                weights = [1 << rng.randrange(24) for _ in range(count)]
            else:
                weights = [rng.randrange(1, 1000) for _ in range(count)]
            lengths = limited_code_lengths(weights)
            self.assertLessEqual(max(lengths), 8)
            self.assertEqual(sum(1 << (8 - length) for length in lengths), 256)
            cost = sum(weight * length for weight, length in zip(weights, lengths))
            self.assertGreaterEqual(cost, huffman_cost(weights))

        # flat weights never need the limit, so the cost is Huffman's
        weights = [rng.randrange(500, 1000) for _ in range(32)]
        lengths = limited_code_lengths(weights)
        self.assertEqual(sum(w * n for w, n in zip(weights, lengths)), huffman_cost(weights))

    def test_geometric_weights_are_limited(self):
        weights = [1 << (30 - rank) for rank in range(31)]
        lengths = limited_code_lengths(weights)
        self.assertEqual(max(lengths), 8)
        self.assertEqual(lengths[:3], [1, 2, 4])

    def test_escape_only_when_needed(self):
        histogram = {100 + index: 10 + index for index in range(20)}
        self.assertFalse(build_table(histogram).esc_enable)
        self.assertTrue(build_table(histogram, escape=True).esc_enable)
        wide = {index: 5 + index for index in range(40)}
        table = build_table(wide)
        book = code_book(table)
        self.assertTrue(table.esc_enable)
        self.assertEqual(len(book), 32)
        self.assertNotIn(0, book)
        self.assertIn(39, book)
        with self.assertRaises(ValueError):
            build_table(wide, escape=False)

    def test_pack_round_trip(self):
        rng = random.Random(12)
        for _ in range(30):
            histogram = [rng.randrange(4) * rng.randrange(1000) for _ in range(256)]
            table = build_table(histogram, max_codes=rng.randrange(1, 32))
            index = rng.randrange(16)
            beat = pack_table(table, index, rng.getrandbits(110))
            self.assertEqual(unpack_table(beat), table)
            self.assertEqual(beat >> 508, index)


class ChunkTest(unittest.TestCase):
    def test_two_symbol_chunk_by_hand(self):
        table = canonical_table({127: 1, 128: 1})
        weights = [join_weight(index & 0xFF, 127 + (index & 1)) for index in range(WEIGHTS)]
        chunk = encode_chunk(weights, table, 3, 0x1234)
        self.assertEqual(chunk.header, 0x12341000CC5)
        self.assertEqual(len(chunk.payload), 18)
        self.assertEqual(chunk.payload[1], int("AA" * 64, 16))
        self.assertEqual(chunk.payload[3], int("AA" * 64, 16))
        self.assertEqual(chunk.payload[0], int("".join(f"{byte:02x}" for byte in range(63, -1, -1)), 16))
        decoded = decode_chunk(chunk.header, chunk.payload, table)
        self.assertEqual(decoded.weights, weights)
        self.assertFalse(decoded.mismatch)
        words = decoded.words
        self.assertEqual(words[0][0], 0x1234)
        self.assertEqual(words[31][0], 0x1253)
        self.assertEqual(words[0][1] & 0xFFFF, weights[0])
        self.assertEqual(words[0][1] >> 496, weights[31])

    def test_header_fields(self):
        header = pack_header(MODE_RAW, 15, 8192, 0xFFFF, reserved=(1 << 468) - 1)
        self.assertEqual(unpack_header(header), (0xC5, 1, 15, 8192, 0xFFFF))
        self.assertEqual(header >> 44, (1 << 468) - 1)

    def test_payload_order(self):
        expected = [("raw", 0), ("exp", 0), ("raw", 1), ("exp", 1), ("raw", 2), ("exp", 2)]
        expected += [("raw", index) for index in range(3, 16)]
        self.assertEqual(payload_order(3), expected)
        for count in range(17):
            rule = []
            for beat in range(1, 17 + count):
                if beat <= 2 * count:
                    rule.append(("raw", (beat - 1) // 2) if beat % 2 else ("exp", beat // 2 - 1))
                else:
                    rule.append(("raw", beat - count - 1))
            self.assertEqual(payload_order(count), rule, count)

    def test_random_round_trips(self):
        rng = random.Random(21)
        for trial in range(24):
            if trial % 3 == 0:
                weights = gaussian_weights(rng)
            elif trial % 3 == 1:
                weights = [rng.getrandbits(16) for _ in range(WEIGHTS)]
            else:
                pool = [rng.randrange(256) for _ in range(rng.randrange(1, 40))]
                weights = weights_from_exponents(rng, pick_exponents(rng, pool))
            histogram = [0] * 256
            for weight in rng.sample(weights, 256):
                histogram[(weight >> 7) & 0xFF] += 1
            table = build_table(histogram, max_codes=rng.randrange(1, 32), escape=True)
            base = rng.getrandbits(16)
            chunk = encode_chunk(weights, table, trial % 16, base)
            decoded = decode_chunk(chunk.header, chunk.payload, unpack_table(pack_table(table)))
            self.assertEqual(decoded.weights, weights)
            self.assertFalse(decoded.mismatch)
            self.assertTrue(all(decoded.specified))
            self.assertEqual(decoded.words, chunk_words(weights, base))

    def test_escapes(self):
        rng = random.Random(22)
        table = build_table({120: 50, 121: 30, 122: 10}, escape=True)
        exponents = pick_exponents(rng, [120, 121, 122, 0, 255, 7])
        weights = weights_from_exponents(rng, exponents)
        chunk = encode_chunk(weights, table, 1, 0)
        self.assertEqual(chunk.fields.mode, MODE_HUFFMAN)
        self.assertEqual(chunk.escapes, sum(1 for exponent in exponents if exponent in (0, 255, 7)))
        decoded = decode_chunk(chunk.header, chunk.payload, table)
        self.assertEqual(decoded.weights, weights)
        self.assertEqual(sum(decoded.escaped), chunk.escapes)

    def test_raw_mode(self):
        rng = random.Random(23)
        weights = [rng.getrandbits(16) for _ in range(WEIGHTS)]
        chunk = encode_chunk(weights, None, 9, 0x40, mode=MODE_RAW)
        self.assertEqual(chunk.fields, (0xC5, MODE_RAW, 9, 8192, 0x40))
        self.assertEqual(len(chunk.payload), 32)
        first_exponent_beat = chunk.payload[1]
        self.assertEqual(first_exponent_beat & 0xFF, (weights[0] >> 7) & 0xFF)
        self.assertEqual((first_exponent_beat >> 8) & 0xFF, (weights[1] >> 7) & 0xFF)
        self.assertEqual(decode_chunk(chunk.header, chunk.payload, None).weights, weights)

    def test_raw_mode_chosen_for_long_streams(self):
        rng = random.Random(24)
        lengths = {exponent: 7 for exponent in range(112, 143)}
        lengths[ESCAPE] = 7
        table = canonical_table(lengths)
        exponents = [rng.randrange(256) if index % 4 == 0 else 120 for index in range(WEIGHTS)]
        weights = weights_from_exponents(rng, exponents)
        self.assertEqual(encode_chunk(weights, table, 0, 0).fields.mode, MODE_RAW)
        no_escape = canonical_table({120: 1})
        self.assertEqual(encode_chunk(weights, no_escape, 0, 0).fields.mode, MODE_RAW)
        with self.assertRaises(ValueError):
            encode_chunk(weights, no_escape, 0, 0, mode=MODE_HUFFMAN)

    def test_ignored_bits(self):
        rng = random.Random(25)
        weights = gaussian_weights(rng)
        table = table_for(weights)
        plain = encode_chunk(weights, table, 0, 0)
        noisy = encode_chunk(weights, table, 0, 0, header_reserved=rng.getrandbits(468),
                             padding=rng.getrandbits(512))
        self.assertNotEqual(plain.beats, noisy.beats)
        self.assertEqual(decode_chunk(noisy.header, noisy.payload, table).weights, weights)

    def test_length_mismatch(self):
        rng = random.Random(26)
        weights = gaussian_weights(rng)
        table = table_for(weights)
        actual = encode_chunk(weights, table, 0, 0).fields.length
        longer = encode_chunk(weights, table, 0, 0, length=actual + 3)
        decoded = decode_chunk(longer.header, longer.payload, table)
        self.assertTrue(decoded.mismatch)
        self.assertTrue(all(decoded.specified))
        self.assertEqual(decoded.weights, weights)
        shorter = encode_chunk(weights, table, 0, 0, length=actual - 3)
        decoded = decode_chunk(shorter.header, shorter.payload, table)
        self.assertTrue(decoded.mismatch)
        self.assertFalse(decoded.specified[-1])
        good = [index for index, flag in enumerate(decoded.specified) if flag]
        self.assertEqual(good, list(range(len(good))))
        self.assertEqual(decoded.weights[: len(good)], weights[: len(good)])

    def test_row_overlap(self):
        for first, second, overlap in ((0x0100, 0x011F, True), (0x0100, 0x0120, False),
                                       (0xFFF0, 0x000F, True), (0xFFF0, 0x0010, False),
                                       (0x0005, 0x0005, True)):
            self.assertEqual(rows_overlap(first, second), overlap, (first, second))
            self.assertEqual(rows_overlap(second, first), overlap, (second, first))


class DispatchTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(31)
        self.weights = gaussian_weights(rng)
        self.table = table_for(self.weights, escape=True)
        self.chunk = encode_chunk(self.weights, self.table, 2, 0x300)

    def header(self, **fields):
        values = {"mode": MODE_HUFFMAN, "table_index": 2, "length": 4000, "base": 0, "tag": 0xC5}
        values.update(fields)
        return pack_header(**values)

    def test_header_checks_in_order(self):
        valid = 1 << 2
        self.assertIsNone(header_error(self.header(), valid))
        self.assertEqual(header_error(self.header(tag=0x5C, mode=3, length=5), valid), BAD_TAG)
        self.assertEqual(header_error(self.header(mode=2, length=5), valid), BAD_MODE)
        self.assertEqual(header_error(self.header(table_index=3, length=5), valid), BAD_TABLE)
        self.assertEqual(header_error(self.header(length=1023), valid), BAD_LENGTH)
        self.assertEqual(header_error(self.header(length=8193), valid), BAD_LENGTH)
        self.assertIsNone(header_error(self.header(length=1024), valid))
        self.assertIsNone(header_error(self.header(length=8192), valid))
        # raw mode ignores TABLE and needs exactly 8,192 bits
        self.assertIsNone(header_error(self.header(mode=MODE_RAW, table_index=3, length=8192), valid))
        self.assertEqual(header_error(self.header(mode=MODE_RAW, length=8191), valid), BAD_LENGTH)

    def test_good_packet(self):
        outcome = classify_packet(packet(self.chunk), 1 << 2, {2: self.table})
        self.assertEqual((outcome.error, outcome.outcome), (None, DELIVERED))
        self.assertEqual(outcome.beats_used, len(self.chunk.beats))
        self.assertEqual(outcome.error_bits, 0)

    def test_bad_header_discards_to_tlast(self):
        beats = packet(self.chunk)
        beats[0] = (False, (beats[0][1] & ~0xFF) | 0x11)
        outcome = classify_packet(beats, 1 << 2)
        self.assertEqual((outcome.error, outcome.outcome), (BAD_TAG, DROPPED))
        self.assertEqual(outcome.beats_used, len(beats))
        self.assertEqual(classify_packet(beats, 0).error, BAD_TAG)
        beats[0] = (False, (beats[0][1] & ~0xFF) | 0xC5)
        self.assertEqual(classify_packet(beats, 0).error, BAD_TABLE)

    def test_tlast_errors(self):
        beats = packet(self.chunk)
        on_header = [(True, beats[0][1])]
        self.assertEqual(classify_packet(on_header, 1 << 2).error, EARLY_TLAST)
        early = beats[:5] + [(True, beats[5][1])]
        outcome = classify_packet(early, 1 << 2)
        self.assertEqual((outcome.error, outcome.beats_used), (EARLY_TLAST, 6))
        late = beats[:-1] + [(False, beats[-1][1]), (False, 0), (True, 0)]
        outcome = classify_packet(late, 1 << 2)
        self.assertEqual((outcome.error, outcome.outcome), (LATE_TLAST, DROPPED))
        self.assertEqual(outcome.beats_used, len(beats) + 2)

    def test_length_mismatch_is_delivered(self):
        actual = self.chunk.fields.length
        chunk = encode_chunk(self.weights, self.table, 2, 0x300, length=actual + 1)
        outcome = classify_packet(packet(chunk), 1 << 2, {2: self.table})
        self.assertEqual((outcome.error, outcome.outcome, outcome.mismatch), (None, DELIVERED, True))
        self.assertEqual(outcome.error_bits, 0x40)

    def test_stream_recovers_after_errors(self):
        rng = random.Random(32)
        other = encode_chunk(gaussian_weights(rng), self.table, 2, 0x500)
        bad = packet(self.chunk)
        bad[0] = (False, bad[0][1] ^ (0x3 << 8))
        late = packet(encode_chunk(self.weights, self.table, 2, 0x700))
        late[-1] = (False, late[-1][1])
        late.append((True, 0))

        # alternate the two TIDs beat by beat
        queues = [
            [(3, tlast, data) for tlast, data in bad + packet(self.chunk)],
            [(5, tlast, data) for tlast, data in late + packet(other)],
        ]
        stream = []
        while any(queues):
            for queue in queues:
                if queue:
                    stream.append(queue.pop(0))

        model = Dispatcher({2: self.table}).run(stream)
        self.assertEqual(model.errors, (1 << BAD_MODE) | (1 << LATE_TLAST))
        self.assertEqual([chunk["tid"] for chunk in model.chunks], [3, 5])
        self.assertEqual([chunk["decoded"].weights for chunk in model.chunks],
                         [self.weights, other.weights])
        self.assertEqual(len(model.words()), 64)

    def test_words_follow_header_order(self):
        first = packet(self.chunk)
        second = packet(encode_chunk(self.weights, self.table, 2, 0x900))
        # the second header comes first, the first packet ends first
        stream = [(1, second[0][0], second[0][1])]
        stream += [(0, tlast, data) for tlast, data in first]
        stream += [(1, tlast, data) for tlast, data in second[1:]]
        model = Dispatcher({2: self.table}).run(stream)
        self.assertEqual([address for address, _ in model.words()][::32], [0x900, 0x300])


class CycleTest(unittest.TestCase):
    def test_groups_by_hand(self):
        self.assertEqual(lane_cycles.decode_groups([16] * 5)[0], [3, 2])
        self.assertEqual(lane_cycles.decode_groups([3] * 5)[0], [4, 1])
        self.assertEqual(lane_cycles.decode_groups([8] * 9)[0], [4, 4, 1])
        # pointer 31 after the first group leaves room for 32 bits only
        self.assertEqual(lane_cycles.decode_groups([8, 8, 8, 7, 8, 8, 8, 16])[0], [4, 3, 1])

    def test_uniform_and_raw_reach_four_a_cycle(self):
        for name, (chunks, tables) in lane_cycles.all_cases(1, 16):
            result = lane_cycles.measure(chunks, tables, 0)
            if name.startswith("uniform") or name in ("raw", "gaussian"):
                self.assertEqual(result["cycles"], 256.0, name)
            if name.startswith("escapes"):
                self.assertEqual(result["escape_phases"], 32, name)
                self.assertEqual(result["escape_slots"], 4, name)
                self.assertGreater(result["throughput_pct"], 100.0, name)

    def test_switch_idle_cycle(self):
        chunks, tables = lane_cycles.uniform_case(random.Random(3), 3, 2)
        result = lane_cycles.measure(chunks, tables, 1)
        self.assertEqual(result["cycles"], 257.0)
        self.assertAlmostEqual(result["throughput_pct"], 100.0 * 256 / 257)


class GeneratorTest(unittest.TestCase):
    NAMES = ("mixed", "mismatch")
    KINDS = ("beats", "tables", "words", "count", "errors")

    def test_reproduces_committed_cases(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder])
            for name in self.NAMES:
                for kind in self.KINDS:
                    file_name = f"{name}_{kind}.hex"
                    with open(os.path.join(folder, file_name), "rb") as handle:
                        fresh = handle.read()
                    with open(os.path.join(CASES, file_name), "rb") as handle:
                        committed = handle.read()
                    self.assertEqual(fresh, committed, file_name)

    def test_case_file_formats(self):
        for name in self.NAMES:
            def lines(kind):
                with open(os.path.join(CASES, f"{name}_{kind}.hex")) as handle:
                    return handle.read().splitlines()

            beats = lines("beats")
            words = lines("words")
            tables = lines("tables")
            beat_count, word_count = (int(line, 16) for line in lines("count"))
            self.assertEqual(len(beats), beat_count)
            self.assertEqual(len(words), word_count)
            self.assertEqual(word_count % 32, 0)
            self.assertTrue(all(len(line) == 129 for line in beats))
            self.assertTrue(all(len(line) == 132 for line in words))
            self.assertEqual(len(tables), 17)
            self.assertTrue(all(len(line) == 128 for line in tables))
            self.assertEqual(len(lines("errors")), 1)

            # every TID ends on a TLAST beat
            last = {}
            for line in beats:
                flags = int(line[0], 16)
                last[flags & 7] = flags >> 3
            self.assertTrue(all(last.values()), name)

    def test_mixed_case_contents(self):
        with open(os.path.join(CASES, "mixed_errors.hex")) as handle:
            self.assertEqual(int(handle.read(), 16), 1 << BAD_TAG)
        with open(os.path.join(CASES, "mixed_beats.hex")) as handle:
            beats = [(int(line[0], 16), int(line[1:], 16)) for line in handle.read().split()]
        tids = {flags & 7 for flags, _ in beats}
        self.assertEqual(tids, set(range(8)))
        packets = sum(flags >> 3 for flags, _ in beats)
        self.assertEqual(packets, 11)


if __name__ == "__main__":
    unittest.main(verbosity=2)
