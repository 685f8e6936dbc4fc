# Exponent code tables

MAX_CODE_LENGTH = 8
MAX_SYMBOLS = 32
MAX_CODED_EXPONENTS = 31
ESCAPE = "escape"

LIMIT_LSB = 0
LIMIT_BITS = 9
OFFSET_LSB = 72
SYMBOL_LSB = 136
ESC_SYMBOL_LSB = 392
ESC_ENABLE_BIT = 397
TABLE_INDEX_LSB = 508


class CodeTable:
    """Register image of one code table.

    limit and offset are indexed by code length, so entry 0 is unused and
    always 0.
    """

    def __init__(self, limit, offset, symbol, esc_symbol, esc_enable):
        self.limit = list(limit)
        self.offset = list(offset)
        self.symbol = list(symbol)
        self.esc_symbol = esc_symbol
        self.esc_enable = bool(esc_enable)
        if len(self.limit) != 9 or len(self.offset) != 9 or len(self.symbol) != MAX_SYMBOLS:
            raise ValueError("table fields have the wrong size")

    def __eq__(self, other):
        return (
            isinstance(other, CodeTable)
            and self.limit[1:] == other.limit[1:]
            and self.offset[1:] == other.offset[1:]
            and self.symbol == other.symbol
            and self.esc_symbol == other.esc_symbol
            and self.esc_enable == other.esc_enable
        )

    def __repr__(self):
        return (
            f"CodeTable(limit={self.limit[1:]}, offset={self.offset[1:]}, "
            f"symbol={self.symbol}, esc_symbol={self.esc_symbol}, "
            f"esc_enable={self.esc_enable})"
        )


def limited_code_lengths(weights, max_length=MAX_CODE_LENGTH):
    """Optimal code lengths of at most max_length bits (package-merge)."""
    count = len(weights)
    if count == 0:
        raise ValueError("no symbols to code")
    if count > (1 << max_length):
        raise ValueError(f"{count} symbols do not fit codes of {max_length} bits")
    if count == 1:
        return [1]

    # sort leaves, ties by position
    order = sorted(range(count), key=lambda index: (weights[index], index))
    leaves = [(weights[index], (index,)) for index in order]

    # package and merge once per extra bit of length
    items = list(leaves)
    for _ in range(max_length - 1):
        packages = []
        for position in range(0, len(items) - 1, 2):
            first = items[position]
            second = items[position + 1]
            packages.append((first[0] + second[0], first[1] + second[1]))
        items = sorted(leaves + packages, key=lambda item: item[0])

    # count how often each symbol is chosen
    lengths = [0] * count
    for _, members in items[: 2 * count - 2]:
        for index in members:
            lengths[index] += 1
    return lengths


def canonical_table(lengths):
    """Build the table registers from code lengths.

    lengths maps an exponent (0..255) or ESCAPE to its code length. Symbol
    indexes follow canonical order: shorter codes first, then by exponent,
    with the escape last among codes of its length.
    """
    if not lengths:
        raise ValueError("empty code")
    if len(lengths) > MAX_SYMBOLS:
        raise ValueError(f"{len(lengths)} symbols, at most {MAX_SYMBOLS} allowed")
    exponents = [key for key in lengths if key != ESCAPE]
    if len(exponents) > MAX_CODED_EXPONENTS and ESCAPE in lengths:
        raise ValueError("at most 31 exponents next to the escape")
    for key, length in lengths.items():
        if key != ESCAPE and not 0 <= key <= 255:
            raise ValueError(f"exponent {key} out of range")
        if not 1 <= length <= MAX_CODE_LENGTH:
            raise ValueError(f"code length {length} out of range")
    kraft = sum(1 << (MAX_CODE_LENGTH - length) for length in lengths.values())
    if kraft > (1 << MAX_CODE_LENGTH):
        raise ValueError("code lengths violate the Kraft inequality")

    # order symbols canonically
    def order_key(key):
        if key == ESCAPE:
            return (lengths[key], 1, 0)
        return (lengths[key], 0, key)

    ordered = sorted(lengths, key=order_key)

    # count codes per length
    count = [0] * (MAX_CODE_LENGTH + 1)
    for key in ordered:
        count[lengths[key]] += 1

    # derive first codes, limits and offsets
    limit = [0] * (MAX_CODE_LENGTH + 1)
    offset = [0] * (MAX_CODE_LENGTH + 1)
    first_code = 0
    first_symbol = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        if length > 1:
            first_code = (first_code + count[length - 1]) << 1
        limit[length] = (first_code + count[length]) << (MAX_CODE_LENGTH - length)
        offset[length] = (first_symbol - first_code) % 256
        first_symbol += count[length]

    # fill the symbol map
    symbol = [0] * MAX_SYMBOLS
    esc_symbol = 0
    esc_enable = False
    for index, key in enumerate(ordered):
        if key == ESCAPE:
            esc_symbol = index
            esc_enable = True
        else:
            symbol[index] = key
    return CodeTable(limit, offset, symbol, esc_symbol, esc_enable)


def build_table(histogram, max_codes=MAX_CODED_EXPONENTS, escape=None):
    """Length-limited canonical Huffman table from an exponent histogram.

    histogram maps exponent to count (a dict or a list of 256 counts). The
    max_codes most frequent exponents get codes and all others share the
    escape. escape=None adds an escape only when some present exponent has no
    code, True always adds one, False refuses to drop any exponent.
    """
    if isinstance(histogram, dict):
        items = histogram.items()
    else:
        items = enumerate(histogram)
    present = [(count, exponent) for exponent, count in items if count > 0]
    if not 1 <= max_codes <= MAX_CODED_EXPONENTS:
        raise ValueError("max_codes must be 1..31")

    # pick the coded exponents
    present.sort(key=lambda item: (-item[0], item[1]))
    coded = present[:max_codes]
    rest = present[max_codes:]
    if escape is None:
        escape = bool(rest)
    if rest and not escape:
        raise ValueError("exponents without a code need an escape")
    if not coded and not escape:
        raise ValueError("empty histogram")

    # weigh the symbols, escape last
    keys = [exponent for _, exponent in coded]
    weights = [count for count, _ in coded]
    if escape:
        keys.append(ESCAPE)
        weights.append(sum(count for count, _ in rest))

    lengths = limited_code_lengths(weights)
    return canonical_table(dict(zip(keys, lengths)))


def pack_table(table, index=0, reserved=0):
    """512-bit table beat; reserved fills bits [507:398] for testing."""
    beat = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        if not 0 <= table.limit[length] <= 256:
            raise ValueError("LIMIT out of range")
        beat |= table.limit[length] << (LIMIT_LSB + LIMIT_BITS * (length - 1))
        beat |= (table.offset[length] & 0xFF) << (OFFSET_LSB + 8 * (length - 1))
    for position in range(MAX_SYMBOLS):
        beat |= (table.symbol[position] & 0xFF) << (SYMBOL_LSB + 8 * position)
    beat |= (table.esc_symbol & 0x1F) << ESC_SYMBOL_LSB
    beat |= int(table.esc_enable) << ESC_ENABLE_BIT
    beat |= (reserved & ((1 << (TABLE_INDEX_LSB - ESC_ENABLE_BIT - 1)) - 1)) << (ESC_ENABLE_BIT + 1)
    beat |= (index & 0xF) << TABLE_INDEX_LSB
    return beat


def unpack_table(beat):
    """Table registers from a 512-bit table beat; reserved bits are ignored."""
    limit = [0] * (MAX_CODE_LENGTH + 1)
    offset = [0] * (MAX_CODE_LENGTH + 1)
    for length in range(1, MAX_CODE_LENGTH + 1):
        limit[length] = (beat >> (LIMIT_LSB + LIMIT_BITS * (length - 1))) & 0x1FF
        offset[length] = (beat >> (OFFSET_LSB + 8 * (length - 1))) & 0xFF
    symbol = [(beat >> (SYMBOL_LSB + 8 * position)) & 0xFF for position in range(MAX_SYMBOLS)]
    esc_symbol = (beat >> ESC_SYMBOL_LSB) & 0x1F
    esc_enable = (beat >> ESC_ENABLE_BIT) & 1
    return CodeTable(limit, offset, symbol, esc_symbol, esc_enable)


def decode_codeword(stream, position, table):
    """Apply the decode rule at one stream position.

    stream is an integer whose bit i is stream bit i. Returns
    (exponent, codeword length, symbol, escaped).
    """
    # read eight bits, first stream bit most significant
    value = 0
    for step in range(MAX_CODE_LENGTH):
        value = (value << 1) | ((stream >> (position + step)) & 1)

    # find the code length; no match means eight bits
    length = MAX_CODE_LENGTH
    for candidate in range(1, MAX_CODE_LENGTH + 1):
        if value < table.limit[candidate]:
            length = candidate
            break

    symbol = (((value >> (MAX_CODE_LENGTH - length)) + table.offset[length]) & 0xFF) & 0x1F
    if table.esc_enable and symbol == table.esc_symbol:
        exponent = (stream >> (position + length)) & 0xFF
        return exponent, length + 8, symbol, True
    return table.symbol[symbol], length, symbol, False


def code_book(table):
    """Encoder view of a canonical table: exponent -> (code, length).

    The escape, when enabled, is returned under the key ESCAPE. Each code is
    checked against the decode rule, so a table that is not canonical raises.
    """
    book = {}
    previous_limit = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        shift = MAX_CODE_LENGTH - length
        limit = table.limit[length]
        if limit < previous_limit or limit % (1 << shift):
            raise ValueError(f"LIMIT[{length}] is not canonical")
        first_code = previous_limit >> shift
        count = (limit - previous_limit) >> shift
        first_symbol = (table.offset[length] + first_code) & 0xFF
        for step in range(count):
            symbol = first_symbol + step
            if symbol >= MAX_SYMBOLS:
                raise ValueError(f"symbol index {symbol} out of range")
            code = first_code + step
            if table.esc_enable and symbol == table.esc_symbol:
                key = ESCAPE
            else:
                key = table.symbol[symbol]
            if key not in book or book[key][1] > length:
                book[key] = (code, length)
        previous_limit = limit

    # check every code against the decode rule
    for key, (code, length) in book.items():
        stream = 0
        for step in range(length):
            stream |= ((code >> (length - 1 - step)) & 1) << step
        exponent, decoded_length, _, escaped = decode_codeword(stream, 0, table)
        if escaped != (key == ESCAPE) or (not escaped and exponent != key):
            raise ValueError(f"code {code:0{length}b} does not decode to its symbol")
        if decoded_length != length + (8 if escaped else 0):
            raise ValueError(f"code {code:0{length}b} decodes with the wrong length")
    return book
