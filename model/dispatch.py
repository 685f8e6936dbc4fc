# Dispatcher checks and stream model

from chunk_codec import (
    MAX_LENGTH,
    MIN_HUFFMAN_LENGTH,
    MODE_HUFFMAN,
    MODE_RAW,
    RAW_LENGTH,
    TAG,
    decode_chunk,
    packet_beats,
    unpack_header,
)

BAD_TAG = 0
BAD_MODE = 1
BAD_TABLE = 2
BAD_LENGTH = 3
EARLY_TLAST = 4
LATE_TLAST = 5
LENGTH_MISMATCH = 6

ERROR_NAMES = {
    BAD_TAG: "BAD_TAG",
    BAD_MODE: "BAD_MODE",
    BAD_TABLE: "BAD_TABLE",
    BAD_LENGTH: "BAD_LENGTH",
    EARLY_TLAST: "EARLY_TLAST",
    LATE_TLAST: "LATE_TLAST",
    LENGTH_MISMATCH: "LENGTH_MISMATCH",
}

DELIVERED = "delivered"
DROPPED = "dropped"


def header_error(header, table_valid):
    """First failing header check in table order, or None."""
    fields = unpack_header(header)
    if fields.tag != TAG:
        return BAD_TAG
    if fields.mode not in (MODE_HUFFMAN, MODE_RAW):
        return BAD_MODE
    if fields.mode == MODE_HUFFMAN and not (table_valid >> fields.table) & 1:
        return BAD_TABLE
    if fields.mode == MODE_HUFFMAN and not MIN_HUFFMAN_LENGTH <= fields.length <= MAX_LENGTH:
        return BAD_LENGTH
    if fields.mode == MODE_RAW and fields.length != RAW_LENGTH:
        return BAD_LENGTH
    return None


class Outcome:
    """Result of one packet: error bit (or None), delivered or dropped."""

    def __init__(self, error, outcome, beats_used, mismatch=False):
        self.error = error
        self.outcome = outcome
        self.beats_used = beats_used
        self.mismatch = mismatch

    @property
    def error_bits(self):
        bits = 0 if self.error is None else 1 << self.error
        if self.mismatch:
            bits |= 1 << LENGTH_MISMATCH
        return bits

    def __repr__(self):
        name = ERROR_NAMES.get(self.error, "none")
        return f"Outcome({name}, {self.outcome}, beats={self.beats_used}, mismatch={self.mismatch})"


def classify_packet(beats, table_valid, tables=None):
    """Classify the packet at the start of one TID's beats.

    beats is a list of (tlast, data). beats_used counts the beats the
    dispatcher takes for this packet, discarded ones included. With tables
    (index -> CodeTable) a delivered Huffman chunk is also decoded to find
    LENGTH_MISMATCH.
    """
    if not beats:
        raise ValueError("no beats")
    header = beats[0][1]

    # discard up to TLAST
    def through_tlast(start):
        for position in range(start, len(beats)):
            if beats[position][0]:
                return position + 1
        raise ValueError("packet has no TLAST beat")

    # check the header
    error = header_error(header, table_valid)
    if error is not None:
        return Outcome(error, DROPPED, through_tlast(0))

    # check TLAST against the derived count
    count = packet_beats(unpack_header(header).length)
    for position in range(count - 1):
        if position >= len(beats):
            raise ValueError("packet ends before its last beat")
        if beats[position][0]:
            return Outcome(EARLY_TLAST, DROPPED, position + 1)
    if count > len(beats):
        raise ValueError("packet ends before its last beat")
    if not beats[count - 1][0]:
        return Outcome(LATE_TLAST, DROPPED, through_tlast(count))

    # decode for the length check
    mismatch = False
    fields = unpack_header(header)
    if tables is not None and fields.mode == MODE_HUFFMAN:
        payload = [data for _, data in beats[1:count]]
        mismatch = decode_chunk(header, payload, tables[fields.table]).mismatch
    return Outcome(None, DELIVERED, count, mismatch)


class Dispatcher:
    """Stream-level model: packets per TID, sticky errors, chunks in header order."""

    def __init__(self, tables, table_valid=None):
        self.tables = dict(tables)
        if table_valid is None:
            table_valid = 0
            for index in self.tables:
                table_valid |= 1 << index
        self.table_valid = table_valid
        self.errors = 0
        self.chunks = []
        self.dropped = []
        self.state = {}
        self.headers = 0

    def beat(self, tid, tlast, data):
        state = self.state.get(tid)

        # discard the rest of a dropped packet
        if state is not None and state["kind"] == "discard":
            if tlast:
                del self.state[tid]
            return

        # take a header
        if state is None:
            self.headers += 1
            error = header_error(data, self.table_valid)
            if error is not None:
                self._drop(error, data, tid)
                if not tlast:
                    self.state[tid] = {"kind": "discard"}
                return
            fields = unpack_header(data)
            state = {
                "kind": "capture",
                "header": data,
                "payload": [],
                "count": packet_beats(fields.length),
                "order": self.headers,
                "table": self.tables.get(fields.table),
            }
            self.state[tid] = state
            if tlast:
                del self.state[tid]
                self._drop(EARLY_TLAST, data, tid)
            return

        # capture payload and check TLAST
        state["payload"].append(data)
        taken = 1 + len(state["payload"])
        if taken < state["count"]:
            if tlast:
                del self.state[tid]
                self._drop(EARLY_TLAST, state["header"], tid)
            return
        if not tlast:
            self.state[tid] = {"kind": "discard"}
            self._drop(LATE_TLAST, state["header"], tid)
            return
        del self.state[tid]
        decoded = decode_chunk(state["header"], state["payload"], state["table"])
        if decoded.mismatch:
            self.errors |= 1 << LENGTH_MISMATCH
        self.chunks.append({
            "header": state["header"],
            "tid": tid,
            "order": state["order"],
            "decoded": decoded,
        })

    def _drop(self, error, header, tid):
        self.errors |= 1 << error
        self.dropped.append({"header": header, "tid": tid, "error": error})

    def run(self, beats):
        for tid, tlast, data in beats:
            self.beat(tid, tlast, data)
        return self

    def words(self):
        """Expected output words, chunks in header order."""
        ordered = sorted(self.chunks, key=lambda chunk: chunk["order"])
        words = []
        for chunk in ordered:
            words.extend(chunk["decoded"].words)
        return words
