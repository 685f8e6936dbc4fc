# Chunk encoder and decoder

from collections import namedtuple

from code_table import ESCAPE, code_book, decode_codeword

WEIGHTS = 1024
WORDS = 32
WORD_WEIGHTS = 32
BEAT_BITS = 512
BEAT_MASK = (1 << BEAT_BITS) - 1
RAW_BEATS = 16
WEIGHTS_PER_RAW_BEAT = 64

TAG = 0xC5
MODE_HUFFMAN = 0
MODE_RAW = 1
MIN_HUFFMAN_LENGTH = 1024
MAX_LENGTH = 8192
RAW_LENGTH = 8192
LENGTH_FIELD_MASK = (1 << 14) - 1
HEADER_USED_BITS = 44

Header = namedtuple("Header", "tag mode table length base")


class Chunk:
    """One encoded chunk: the header beat and its payload beats in send order."""

    def __init__(self, header, payload, weights, escapes):
        self.header = header
        self.payload = payload
        self.weights = weights
        self.escapes = escapes

    @property
    def beats(self):
        return [self.header] + self.payload

    @property
    def fields(self):
        return unpack_header(self.header)


class DecodedChunk:
    """Decoder result; specified[w] is False where the weight is unspecified."""

    def __init__(self, weights, specified, lengths, escaped, end, mismatch, base):
        self.weights = weights
        self.specified = specified
        self.lengths = lengths
        self.escaped = escaped
        self.end = end
        self.mismatch = mismatch
        self.base = base

    @property
    def words(self):
        return chunk_words(self.weights, self.base)


def pack_header(mode, table_index, length, base, tag=TAG, reserved=0):
    """Header beat; reserved fills the ignored bits [511:44]."""
    header = tag & 0xFF
    header |= (mode & 0x3) << 8
    header |= (table_index & 0xF) << 10
    header |= (length & LENGTH_FIELD_MASK) << 14
    header |= (base & 0xFFFF) << 28
    header |= (reserved << HEADER_USED_BITS) & BEAT_MASK
    return header


def unpack_header(header):
    return Header(
        tag=header & 0xFF,
        mode=(header >> 8) & 0x3,
        table=(header >> 10) & 0xF,
        length=(header >> 14) & LENGTH_FIELD_MASK,
        base=(header >> 28) & 0xFFFF,
    )


def exponent_beats(length):
    return (length + BEAT_BITS - 1) // BEAT_BITS


def packet_beats(length):
    return 1 + RAW_BEATS + exponent_beats(length)


def payload_order(exponent_count):
    """Kind and index of each payload beat, raw and exponent alternating.

    Beyond 16 exponent beats (a malformed LENGTH) the extra exponent beats
    simply follow.
    """
    order = []
    raw = 0
    exponent = 0
    while raw < RAW_BEATS or exponent < exponent_count:
        if raw < RAW_BEATS:
            order.append(("raw", raw))
            raw += 1
        if exponent < exponent_count:
            order.append(("exp", exponent))
            exponent += 1
    return order


def weight_exponent(weight):
    return (weight >> 7) & 0xFF


def raw_byte(weight):
    return ((weight >> 8) & 0x80) | (weight & 0x7F)


def join_weight(raw, exponent):
    return ((raw & 0x80) << 8) | ((exponent & 0xFF) << 7) | (raw & 0x7F)


def raw_plane(weights):
    beats = [0] * RAW_BEATS
    for index, weight in enumerate(weights):
        beat, slot = divmod(index, WEIGHTS_PER_RAW_BEAT)
        beats[beat] |= raw_byte(weight) << (8 * slot)
    return beats


def build_packet(mode, table_index, length, base, raw_beats, stream, tag=TAG,
                 header_reserved=0):
    """Header plus interleaved payload; E follows the header's LENGTH."""
    header = pack_header(mode, table_index, length, base, tag, header_reserved)
    count = exponent_beats(length & LENGTH_FIELD_MASK)
    exponent = [(stream >> (BEAT_BITS * index)) & BEAT_MASK for index in range(count)]
    payload = []
    for kind, index in payload_order(count):
        payload.append(raw_beats[index] if kind == "raw" else exponent[index])
    return header, payload


def huffman_stream(weights, table):
    """Exponent stream of a Huffman chunk, or None when an exponent has no code."""
    book = code_book(table)
    stream = 0
    position = 0
    escapes = 0
    for weight in weights:
        exponent = weight_exponent(weight)
        if exponent in book:
            code, length = book[exponent]
        elif ESCAPE in book:
            code, length = book[ESCAPE]
        else:
            return None, 0, 0

        # write the code, most significant bit first
        for step in range(length):
            stream |= ((code >> (length - 1 - step)) & 1) << (position + step)
        position += length

        # append the raw exponent, least significant bit first
        if exponent not in book:
            stream |= exponent << position
            position += 8
            escapes += 1
    return stream, position, escapes


def raw_stream(weights):
    stream = 0
    for index, weight in enumerate(weights):
        stream |= weight_exponent(weight) << (8 * index)
    return stream


def encode_chunk(weights, table, table_index, base, mode=None, header_reserved=0,
                 padding=0, length=None):
    """Encode 1,024 BF16 weights.

    mode=None takes Huffman mode unless the stream would exceed 8,192 bits or
    an exponent has no code, and raw mode then. padding fills the ignored bits
    of the last exponent beat. length overrides the header's LENGTH (for
    malformed or mismatching chunks).
    """
    if len(weights) != WEIGHTS:
        raise ValueError(f"a chunk holds {WEIGHTS} weights, not {len(weights)}")

    # pick the mode
    stream, stream_length, escapes = (None, 0, 0)
    if mode in (None, MODE_HUFFMAN):
        stream, stream_length, escapes = huffman_stream(weights, table)
        if mode is None and (stream is None or stream_length > MAX_LENGTH):
            mode = MODE_RAW
        elif mode is None:
            mode = MODE_HUFFMAN
        elif stream is None:
            raise ValueError("an exponent has neither a code nor an escape")
    if mode == MODE_RAW:
        stream = raw_stream(weights)
        stream_length = RAW_LENGTH
        escapes = 0

    # fill ignored bits above LENGTH in the last exponent beat
    if length is None:
        length = stream_length
    count = exponent_beats(length)
    spare = count * BEAT_BITS - length
    if padding and spare > 0:
        stream &= (1 << length) - 1
        stream |= (padding & ((1 << spare) - 1)) << length

    header, payload = build_packet(mode, table_index, length, base, raw_plane(weights),
                                   stream, header_reserved=header_reserved)
    return Chunk(header, payload, list(weights), escapes)


def split_payload(payload, exponent_count):
    if len(payload) != RAW_BEATS + exponent_count:
        raise ValueError(f"expected {RAW_BEATS + exponent_count} payload beats, got {len(payload)}")
    raw = [0] * RAW_BEATS
    exponent = [0] * exponent_count
    for (kind, index), beat in zip(payload_order(exponent_count), payload):
        if kind == "raw":
            raw[index] = beat
        else:
            exponent[index] = beat
    return raw, exponent


def decode_chunk(header, payload, table):
    """Decode an accepted chunk with the table registers its slot copied."""
    fields = unpack_header(header)
    if fields.mode not in (MODE_HUFFMAN, MODE_RAW):
        raise ValueError(f"mode {fields.mode} cannot be decoded")
    count = exponent_beats(fields.length)
    raw, exponent = split_payload(payload, count)

    # assemble the stream; bits at or above LENGTH are ignored
    stream = 0
    for index, beat in enumerate(exponent):
        stream |= beat << (BEAT_BITS * index)
    stream &= (1 << fields.length) - 1

    # find each exponent
    exponents = []
    lengths = []
    escaped = []
    position = 0
    specified = []
    for index in range(WEIGHTS):
        if fields.mode == MODE_RAW:
            exponents.append((stream >> (8 * index)) & 0xFF)
            lengths.append(8)
            escaped.append(False)
            position += 8
        else:
            value, length, _, escape = decode_codeword(stream, position, table)
            exponents.append(value)
            lengths.append(length)
            escaped.append(escape)
            position += length
        specified.append(position <= fields.length)

    # join signs, exponents and mantissas
    weights = []
    for index in range(WEIGHTS):
        beat, slot = divmod(index, WEIGHTS_PER_RAW_BEAT)
        weights.append(join_weight((raw[beat] >> (8 * slot)) & 0xFF, exponents[index]))

    mismatch = fields.mode == MODE_HUFFMAN and position != fields.length
    return DecodedChunk(weights, specified, lengths, escaped, position, mismatch, fields.base)


def chunk_words(weights, base):
    """Output words (address, data) in order k = 0..31."""
    words = []
    for word in range(WORDS):
        data = 0
        for slot in range(WORD_WEIGHTS):
            data |= (weights[WORD_WEIGHTS * word + slot] & 0xFFFF) << (16 * slot)
        words.append(((base + word) & 0xFFFF, data))
    return words


def rows_overlap(first_base, second_base):
    return (first_base - second_base) % 65536 < WORDS or (second_base - first_base) % 65536 < WORDS
