#!/usr/bin/env python3
"""Reference model of the record path and generator of the testbench's record vectors.

We build TLS 1.2 CBC records as the sender would (MAC, then padding, then CBC encryption), cut them into receive
segments exactly as the interface specification defines them, and decide each record as a lane must (verdict, data
length, released and held data, egress segments). The vector sets in tests/cases/records are written from here.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aes  # noqa: E402
import sha  # noqa: E402

BLOCK = 16
MAX_SEGMENT_BLOCKS = 64
HELD_BLOCKS = 18
MIN_RECORD_LENGTH = 32
MAX_RECORD_LENGTH = 18432
TLS_VERSION = 0x0303
APPLICATION_DATA = 23
ALERT = 21

VERDICT_GOOD = 0
VERDICT_BAD = 1
VERDICT_ABORTED = 2
VERDICT_NONE = 3

KIND_DATA = 0
KIND_STATUS = 1
KIND_TAIL = 2


def suite_name(aes256, sha256):
    return "AES-%d/SHA-%s" % (256 if aes256 else 128, "256" if sha256 else "1")


def mac_length(sha256):
    return 32 if sha256 else 20


def pattern(start, step, length):
    """Record data of the vector sets, which the testbench recomputes byte by byte."""
    return bytes((start + step * i + (i >> 7)) & 0xFF for i in range(length))


class Connection:
    """One connection's keys and the context row that the manager holds for it."""

    def __init__(self, conn_id, aes256, sha256, rng, next_seq=None):
        self.conn_id = conn_id
        self.aes256 = aes256
        self.sha256 = sha256
        self.hash = sha.Hash("sha256" if sha256 else "sha1")
        self.aes_key = rng.randbytes(32 if aes256 else 16)
        # AES-128 uses only the low half of the key field, so the high half carries noise
        self.key_field = self.aes_key if aes256 else self.aes_key + rng.randbytes(16)
        self.mac_key = rng.randbytes(mac_length(sha256))
        self.inner, self.outer = self.hash.key_states(self.mac_key)
        self.next_seq = rng.getrandbits(40) if next_seq is None else next_seq

    def take_seq(self):
        seq = self.next_seq
        self.next_seq += 1
        return seq

    def row(self, seq):
        """The 1,024-bit context row with the given sequence number."""
        value = int.from_bytes(self.key_field, "little")
        for j, word in enumerate(self.inner):
            value |= word << (256 + 32 * j)
        for j, word in enumerate(self.outer):
            value |= word << (512 + 32 * j)
        value |= (seq & (2 ** 64 - 1)) << 768
        value |= int(self.aes256) << 832
        value |= int(self.sha256) << 833
        value |= ((self.conn_id >> 8) & 0xFF) << 840
        return value


def row_beats(row, width=128):
    mask = (1 << width) - 1
    return [(row >> (width * k)) & mask for k in range(1024 // width)]


def row_fields(row):
    """Unpack a context row as a lane sees it."""
    key_field = (row & (2 ** 256 - 1)).to_bytes(32, "little")
    aes256 = bool((row >> 832) & 1)
    sha256 = bool((row >> 833) & 1)
    words = 8 if sha256 else 5
    inner = tuple((row >> (256 + 32 * j)) & 0xFFFFFFFF for j in range(words))
    outer = tuple((row >> (512 + 32 * j)) & 0xFFFFFFFF for j in range(words))
    seq = (row >> 768) & (2 ** 64 - 1)
    return {"key": key_field if aes256 else key_field[:16], "aes256": aes256, "sha256": sha256,
            "inner": inner, "outer": outer, "seq": seq, "tag": (row >> 840) & 0xFF}


class Record:
    """A TLS 1.2 CBC record as the sender builds it (RFC 5246 section 6.2.3.2)."""

    def __init__(self, connection, seq, data, pad, rng, content_type=APPLICATION_DATA, fault=None,
                 blocks=None):
        self.connection = connection
        self.seq = seq
        self.data = data
        self.pad = pad
        self.content_type = content_type
        self.version = TLS_VERSION
        self.fault = fault
        algorithm = connection.hash
        maclen = mac_length(connection.sha256)

        if fault == "pad_range":
            # A plaintext whose pad byte leaves no room for the MAC
            if blocks is None:
                raise ValueError("pad_range needs the block count")
            if BLOCK * blocks >= maclen + 1 + pad:
                raise ValueError("pad byte is in range")
            plaintext = bytearray(pattern(0x5A, 1, BLOCK * blocks - 1)) + bytes([pad])
            self.data = b""
        else:
            header = seq.to_bytes(8, "big") + bytes([content_type]) + self.version.to_bytes(2, "big")
            mac_input = header + len(data).to_bytes(2, "big") + data
            mac = bytearray(algorithm.hmac_from_states(connection.inner, connection.outer, mac_input))
            padding = bytearray([pad] * (pad + 1))
            if fault == "bad_tag":
                mac[rng.randrange(maclen)] ^= 1 << rng.randrange(8)
            elif fault == "bad_pad_byte":
                if pad == 0:
                    raise ValueError("a pad of zero has no padding byte to spoil")
                padding[rng.randrange(pad)] ^= 1 << rng.randrange(8)
            elif fault is not None:
                raise ValueError(fault)
            plaintext = bytearray(data) + mac + padding
            if len(plaintext) % BLOCK:
                raise ValueError("data, MAC and padding do not fill whole blocks")
        self.plaintext = bytes(plaintext)
        self.iv = rng.randbytes(BLOCK)
        ciphertext = aes.cbc_encrypt(connection.aes_key, self.iv, self.plaintext)
        self.blocks = [self.iv] + [ciphertext[i:i + BLOCK] for i in range(0, len(ciphertext), BLOCK)]

    @property
    def n(self):
        return len(self.blocks) - 1

    @property
    def length(self):
        return BLOCK * len(self.blocks)

    def header_bytes(self, length=None):
        length = self.length if length is None else length
        return bytes([self.content_type]) + self.version.to_bytes(2, "big") + length.to_bytes(2, "big")


def data_for_length(sha256, blocks, pad):
    """Data length that fills the given number of plaintext blocks with this pad."""
    d = BLOCK * blocks - mac_length(sha256) - 1 - pad
    if d < 0:
        raise ValueError("no room for the MAC")
    return d


def descriptor(conn_id, first, last, blocks, header=b"", fail=False):
    value = conn_id & 0xFFFF
    value |= int(first) << 16
    value |= int(last) << 17
    value |= int(fail) << 18
    value |= (blocks & 0x7F) << 24
    for i, byte in enumerate(header):
        value |= byte << (8 * (4 + i))
    return value


def block_value(block):
    return int.from_bytes(block, "little")


def receive_segments(record, sizes=None, header_length=None):
    """The record's receive segments as lists of beats (first, last, 128-bit data)."""
    total = len(record.blocks)
    if sizes is None:
        sizes = [min(MAX_SEGMENT_BLOCKS, total - i) for i in range(0, total, MAX_SEGMENT_BLOCKS)]
    if sum(sizes) != total:
        raise ValueError("segment sizes do not cover the record")
    segments = []
    position = 0
    for index, size in enumerate(sizes):
        first = index == 0
        last = index == len(sizes) - 1
        header = record.header_bytes(header_length) if first else b""
        beats = [descriptor(record.connection.conn_id, first, last, size, header)]
        if first:
            beats.append(block_value(record.blocks[-2]))
            beats.append(block_value(record.blocks[-1]))
        beats += [block_value(b) for b in record.blocks[position:position + size]]
        position += size
        segments.append([(k == 0, k == len(beats) - 1, beat) for k, beat in enumerate(beats)])
    return segments


class LaneResult:
    def __init__(self, verdict, d, plaintext, mac_ok, pad_ok, well_formed):
        self.verdict = verdict
        self.d = d
        self.plaintext = plaintext
        self.mac_ok = mac_ok
        self.pad_ok = pad_ok
        self.well_formed = well_formed

    @property
    def released_blocks(self):
        return max(0, len(self.plaintext) // BLOCK - HELD_BLOCKS)

    @property
    def released(self):
        return self.plaintext[:BLOCK * self.released_blocks]

    @property
    def tail(self):
        return self.plaintext[BLOCK * self.released_blocks:self.d]


def lane_decide(row, content_type, version, blocks):
    """Decide a record from its context row (sequence number included) and ciphertext blocks C0 to Cn."""
    fields = row_fields(row)
    algorithm = sha.Hash("sha256" if fields["sha256"] else "sha1")
    maclen = mac_length(fields["sha256"])
    iv = blocks[0]
    plaintext = aes.cbc_decrypt(fields["key"], iv, b"".join(blocks[1:]))
    total = len(plaintext)
    pad = plaintext[-1]
    well_formed = total >= maclen + 1 + pad
    if well_formed:
        d = total - maclen - 1 - pad
        pad_ok = all(b == pad for b in plaintext[total - pad - 1:])
        header = fields["seq"].to_bytes(8, "big") + bytes([content_type]) + version.to_bytes(2, "big")
        mac_input = header + d.to_bytes(2, "big") + plaintext[:d]
        expected = algorithm.hmac_from_states(fields["inner"], fields["outer"], mac_input)
        mac_ok = expected == plaintext[d:d + maclen]
    else:
        d = 0
        pad_ok = False
        mac_ok = False
    verdict = VERDICT_GOOD if (well_formed and pad_ok and mac_ok) else VERDICT_BAD
    return LaneResult(verdict, d, plaintext, mac_ok, pad_ok, well_formed)


def egress_header(conn_id, kind, count, verdict=0, sha256=False, aes256=False, latency=0):
    value = conn_id & 0xFFFF
    value |= kind << 16
    if kind == KIND_STATUS:
        value |= verdict << 20
        value |= int(sha256) << 24
        value |= int(aes256) << 25
        value |= (latency & 0xFFFF) << 48
    value |= (count & 0xFFFF) << 32
    return value


def data_beats(data):
    padded = data + bytes(-len(data) % BLOCK)
    return [block_value(padded[i:i + BLOCK]) for i in range(0, len(padded), BLOCK)]


def egress_segments(conn_id, result, sha256, aes256, latency):
    """The record on the egress stream, with released data cut into segments of 64 blocks.

    Only the data segments' boundaries are free in the specification, so the testbench checks their contents as
    one byte stream and this cut is just one legal choice.
    """
    segments = []
    released = result.released
    for i in range(0, len(released), BLOCK * MAX_SEGMENT_BLOCKS):
        chunk = released[i:i + BLOCK * MAX_SEGMENT_BLOCKS]
        segments.append([egress_header(conn_id, KIND_DATA, len(chunk))] + data_beats(chunk))
    segments.append([egress_header(conn_id, KIND_STATUS, result.d, result.verdict, sha256, aes256, latency)])
    if result.verdict == VERDICT_GOOD:
        segments.append([egress_header(conn_id, KIND_TAIL, len(result.tail))] + data_beats(result.tail))
    return segments


# Vector files

WORD_DIGITS = 34
TAG_BEAT = 0
TAG_RECORD = 1
TAG_CONTEXT = 2
TAG_ROW = 3
TAG_SEQ = 4
TAG_END = 15

SEQ_NONE = 0
SEQ_ONE = 1
SEQ_UNKNOWN = 2


def word(tag, value, first=False, last=False):
    return (tag << 132) | (int(last) << 129) | (int(first) << 128) | value


class VectorSet:
    """Records, receive beats and context rows of one testbench run, in the bench's word format."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.connections = {}
        self.entries = []
        self.summary = {"records": 0, "beats": 0, "good": 0, "bad": 0, "aborted": 0, "discarded": 0,
                        "protocol_errors": 0}

    def connection(self, conn_id, aes256, sha256, next_seq=None):
        if conn_id in self.connections:
            raise ValueError("connection %04x defined twice" % conn_id)
        connection = Connection(conn_id, aes256, sha256, self.rng, next_seq)
        connection.first_seq = connection.next_seq
        self.connections[conn_id] = connection
        return connection

    def record(self, connection, d=None, pad=None, blocks=None, fault=None, content_type=APPLICATION_DATA,
               data=None, seq=None, start=None, step=None):
        """A record of pattern data, checked against the lane model. Give d and pad, or blocks and pad."""
        maclen = mac_length(connection.sha256)
        if pad is None and blocks is not None:
            top = BLOCK * blocks - maclen - 1
            pad = self.rng.randrange(min(256, top + 1)) if top >= 0 else self.rng.randrange(256)
        elif pad is None:
            pad = (-(d + maclen + 1)) % BLOCK
            pad += BLOCK * self.rng.randrange((255 - pad) // BLOCK + 1)
        if fault == "pad_range":
            data = b""
            start, step = 0, 1
        elif data is None:
            if d is None:
                d = data_for_length(connection.sha256, blocks, pad)
            if (d + maclen + 1 + pad) % BLOCK:
                raise ValueError("data length %d and pad %d do not fill whole blocks" % (d, pad))
            start = self.rng.randrange(256) if start is None else start
            step = self.rng.randrange(1, 256, 2) if step is None else step
            data = pattern(start, step, d)
        if seq is None:
            seq = connection.take_seq()
        record = Record(connection, seq, data, pad, self.rng, content_type, fault, blocks)
        record.start = start
        record.step = step
        result = lane_decide(connection.row(seq), content_type, record.version, record.blocks)
        expected = VERDICT_GOOD if fault is None else VERDICT_BAD
        if result.verdict != expected:
            raise AssertionError("lane model gives verdict %d for a %s record" % (result.verdict, fault))
        if fault == "pad_range" and result.d != 0:
            raise AssertionError("out-of-range pad must give d = 0")
        if fault != "pad_range" and result.d != len(data):
            raise AssertionError("lane model gives the wrong data length")
        if result.plaintext[:result.d] != pattern(start, step, result.d):
            raise AssertionError("record data is not the bench pattern")
        record.result = result
        return record

    def add(self, record, segments=None, verdict=None, group=0, seq_use=SEQ_ONE, errors=0, d=None):
        """Append a record and the beats that the sender sends for it."""
        if segments is None:
            segments = receive_segments(record)
        beats = [beat for segment in segments for beat in segment]
        if verdict is None:
            verdict = record.result.verdict
        entry_d = record.result.d if d is None else d
        n = record.n
        connection = record.connection
        header = connection.conn_id
        header |= len(beats) << 16
        header |= (n & 0xFFFF) << 32
        header |= (entry_d & 0xFFFF) << 48
        header |= (record.start & 0xFF) << 64
        header |= (record.step & 0xFF) << 72
        header |= verdict << 80
        header |= int(connection.sha256) << 84
        header |= int(connection.aes256) << 85
        header |= seq_use << 86
        header |= errors << 88
        header |= group << 96
        self.entries.append(word(TAG_RECORD, header))
        self.entries.append(word(TAG_SEQ, record.seq))
        for first, last, value in beats:
            self.entries.append(word(TAG_BEAT, value, first, last))
        self.summary["records"] += 1
        self.summary["beats"] += len(beats)
        self.summary[{VERDICT_GOOD: "good", VERDICT_BAD: "bad", VERDICT_ABORTED: "aborted",
                      VERDICT_NONE: "discarded"}[verdict]] += 1
        self.summary["protocol_errors"] += errors

    def lines(self, command):
        out = ["// Generated by %s, do not edit. Set %s." % (command, self.name)]
        out.append("// Word tag [135:132]: 0 receive beat ([129] last, [128] first), 1 record, 2 connection, "
                   "3 row beat, 4 sequence number, 15 end.")
        for conn_id in sorted(self.connections):
            connection = self.connections[conn_id]
            out.append("%0*x" % (WORD_DIGITS, word(TAG_CONTEXT, conn_id)))
            for beat in row_beats(connection.row(connection.first_seq)):
                out.append("%0*x" % (WORD_DIGITS, word(TAG_ROW, beat)))
        for entry in self.entries:
            out.append("%0*x" % (WORD_DIGITS, entry))
        out.append("%0*x" % (WORD_DIGITS, word(TAG_END, 0)))
        return out


# Vector sets, one for each testbench run that sends records

SUITES = ((False, False), (False, True), (True, False), (True, True))


def min_blocks(sha256):
    """Blocks of the shortest well-formed record."""
    return -(-(mac_length(sha256) + 1) // BLOCK)


def full_record(vectors, connection, group=0, shortest=False):
    """A record of 16 KB of data, with a pad byte that fills the last block, the smallest such pad if asked."""
    pads = [p for p in range(256) if (16384 + mac_length(connection.sha256) + 1 + p) % 16 == 0]
    pad = pads[0] if shortest else vectors.rng.choice(pads)
    vectors.add(vectors.record(connection, d=16384, pad=pad), group=group)


def set_workload():
    vectors = VectorSet("workload", 101)
    connections = []
    for lane in range(4):
        connections.append((vectors.connection(0x0A10 + lane, True, True),
                            vectors.connection(0x1B20 + lane, True, True)))
    # The smallest pad, as a sender would choose, so the lane period is that of the plain 16 KB record
    for index in range(3):
        for lane in range(4):
            first, second = connections[lane]
            full_record(vectors, second if index == 1 else first, shortest=True)
    return vectors


def set_suites():
    vectors = VectorSet("suites", 102)
    for lane, (aes256, sha256) in enumerate(SUITES):
        connection = vectors.connection(0x0100 + lane, aes256, sha256)
        maclen = mac_length(sha256)
        # Equal lengths, pads 0, 15 and 255, good and bad tags
        for pad in (0, 15, 255):
            for fault in (None, "bad_tag"):
                vectors.add(vectors.record(connection, blocks=20, pad=pad, fault=fault))
        # Bad padding byte and out-of-range pads
        vectors.add(vectors.record(connection, blocks=20, pad=255, fault="bad_pad_byte"))
        vectors.add(vectors.record(connection, blocks=20, pad=15, fault="bad_pad_byte"))
        vectors.add(vectors.record(connection, blocks=2, pad=200, fault="pad_range"))
        edge = min_blocks(sha256)
        vectors.add(vectors.record(connection, blocks=edge, pad=BLOCK * edge - maclen, fault="pad_range"))
        # Empty data at the edge of the range, and the release boundary at 18 blocks
        vectors.add(vectors.record(connection, blocks=edge, pad=BLOCK * edge - maclen - 1))
        vectors.add(vectors.record(connection, blocks=HELD_BLOCKS))
        vectors.add(vectors.record(connection, blocks=HELD_BLOCKS + 1, pad=255))
        vectors.add(vectors.record(connection, blocks=HELD_BLOCKS + 1, pad=0, fault="bad_tag"))
        vectors.add(vectors.record(connection, blocks=1, pad=0, fault="pad_range"))
    return vectors


def set_short():
    vectors = VectorSet("short", 103)
    for lane, (aes256, sha256) in enumerate(SUITES):
        connection = vectors.connection(0x0200 + lane, aes256, sha256)
        full_record(vectors, connection)
        maclen = mac_length(sha256)
        pad = (-(100 + maclen + 1)) % BLOCK + BLOCK * vectors.rng.randrange(4)
        vectors.add(vectors.record(connection, d=100, pad=pad))
        # close_notify: a two-byte alert, warning level and description zero
        pad = (-(2 + maclen + 1)) % BLOCK
        vectors.add(vectors.record(connection, d=2, pad=pad, content_type=ALERT, start=1, step=255))
        blocks = min_blocks(sha256)
        for index in range(20):
            pad = vectors.rng.randrange(BLOCK * blocks - maclen)
            vectors.add(vectors.record(connection, blocks=blocks, pad=pad))
    # Two connections of different suites alternating on lane 2, back to back
    first = vectors.connection(0x0312, True, False)
    second = vectors.connection(0x0422, False, True)
    for index, blocks in enumerate((3, 40, 20, 3, 19, 2, 64, 3)):
        connection = first if index % 2 == 0 else second
        blocks = max(blocks, min_blocks(connection.sha256))
        top = BLOCK * blocks - mac_length(connection.sha256) - 1
        pad = vectors.rng.randrange(min(256, top + 1))
        vectors.add(vectors.record(connection, blocks=blocks, pad=pad))
    return vectors


def set_stall():
    vectors = VectorSet("stall", 104)
    for lane in range(4):
        aes256, sha256 = SUITES[(lane + 3) % 4]
        connection = vectors.connection(0x0300 + 0x40 * lane + lane, aes256, sha256)
        for blocks in (40, 96, 25, 150):
            vectors.add(vectors.record(connection, blocks=blocks, pad=vectors.rng.randrange(256),
                                       fault="bad_tag" if blocks == 25 else None))
    return vectors


def short_record(vectors, connection, group, blocks=None, fault=None):
    if blocks is None:
        blocks = vectors.rng.randrange(min_blocks(connection.sha256), 8)
    top = BLOCK * blocks - mac_length(connection.sha256) - 1
    pad = vectors.rng.randrange(min(256, top + 1))
    vectors.add(vectors.record(connection, blocks=blocks, pad=pad, fault=fault), group=group)


def set_cache():
    vectors = VectorSet("cache", 105)
    # Misses and evictions: three tags on set 0x05, all on lane 1
    tags = [vectors.connection(0x0105 + 0x100 * k, k % 2 == 1, k != 1) for k in range(3)]
    others = [vectors.connection(0x0040 + lane, lane >= 2, lane % 2 == 1) for lane in (0, 2, 3)]
    for connection in others:
        short_record(vectors, connection, 0)
    for index in (0, 1, 0, 2, 1, 0, 0, 2):
        short_record(vectors, tags[index], 0)
    # Invalidate sweeps: one record a step on the lane's connection of the step
    sweep = [vectors.connection(0x0060 + lane, lane in (1, 3), lane in (2, 3)) for lane in range(4)]
    for step in range(64):
        short_record(vectors, sweep[step % 4], 1, blocks=2 if sweep[step % 4].sha256 is False else 3)
    for step in range(64):
        short_record(vectors, sweep[step % 4], 2, blocks=3)
        short_record(vectors, sweep[step % 4], 2, blocks=3)
    # After the flush
    for connection in tags + others + sweep:
        short_record(vectors, connection, 3)
    return vectors


def set_protocol():
    vectors = VectorSet("protocol", 106)
    rng = vectors.rng
    lane_conn = [vectors.connection(0x0500 + lane, lane % 2 == 0, lane >= 2) for lane in range(4)]
    other = [vectors.connection(0x0600 + lane, lane % 2 == 1, lane < 2) for lane in range(4)]

    def good(lane, blocks=None):
        short_record(vectors, lane_conn[lane], 0, blocks)

    # Lane 0: a second first segment while a record is open, from another connection and then from the same one
    good(0)
    record = vectors.record(other[0], blocks=150)
    vectors.add(record, receive_segments(record, [64, 64, 23])[:1], verdict=VERDICT_ABORTED, errors=1)
    good(0)
    record = vectors.record(lane_conn[0], blocks=100)
    vectors.add(record, receive_segments(record, [64, 37])[:1], verdict=VERDICT_ABORTED, errors=1)
    good(0, 30)

    # Lane 1: a segment of 65 blocks, and a segment with more blocks than the record has left
    good(1)
    record = vectors.record(lane_conn[1], blocks=200)
    segments = receive_segments(record, [64, 64, 64, 9])
    oversize = [(True, False, descriptor(lane_conn[1].conn_id, False, False, 65))]
    oversize += [(False, k == 64, block_value(record.blocks[128 + k])) for k in range(65)]
    vectors.add(record, [segments[0], segments[1], oversize], verdict=VERDICT_ABORTED, errors=1)
    good(1)
    record = vectors.record(lane_conn[1], blocks=9)
    segments = receive_segments(record, [4, 6])
    surplus = [(True, False, descriptor(lane_conn[1].conn_id, False, True, 8))]
    surplus += [(False, k == 7, block_value(record.blocks[(4 + k) % 10])) for k in range(8)]
    vectors.add(record, [segments[0], surplus], verdict=VERDICT_ABORTED, errors=1)
    good(1)

    # Lane 2: a short last segment, and a continuation that claims zero blocks
    good(2)
    record = vectors.record(lane_conn[2], blocks=9)
    segments = receive_segments(record, [4, 6])
    short = [(True, False, descriptor(lane_conn[2].conn_id, False, True, 3))]
    short += [(False, k == 2, block_value(record.blocks[4 + k])) for k in range(3)]
    vectors.add(record, [segments[0], short], verdict=VERDICT_ABORTED, errors=1)
    good(2)
    record = vectors.record(lane_conn[2], blocks=70)
    segments = receive_segments(record, [64, 7])
    empty = [(True, True, descriptor(lane_conn[2].conn_id, False, False, 0))]
    vectors.add(record, [segments[0], empty], verdict=VERDICT_ABORTED, errors=1)
    good(2)

    # Lane 3: a continuation with no open record, and record lengths out of the rules
    good(3)
    record = vectors.record(other[3], blocks=5, seq=0)
    stray = [(True, False, descriptor(other[3].conn_id, False, True, 2)),
             (False, False, block_value(record.blocks[0])), (False, True, block_value(record.blocks[1]))]
    vectors.add(record, [stray], verdict=VERDICT_NONE, seq_use=SEQ_NONE, errors=1)
    good(3)
    for length, sizes in ((40, [3]), (16, [2]), (18448, [64, 20])):
        conn = vectors.connection(0x0700 + 0x10 * len(vectors.connections) + 3, True, True)
        blocks = sum(sizes) - 1
        record = vectors.record(conn, blocks=blocks, fault="pad_range" if blocks < 3 else None)
        vectors.add(record, receive_segments(record, sizes, header_length=length), verdict=VERDICT_NONE,
                    seq_use=SEQ_UNKNOWN, errors=1)
        good(3)
    return vectors


def set_resets():
    vectors = VectorSet("resets", 107)
    conn_index = [0]

    def fresh(lane):
        conn_index[0] += 1
        aes256, sha256 = SUITES[(conn_index[0] + lane) % 4]
        return vectors.connection(0x0800 + 0x10 * conn_index[0] + lane, aes256, sha256)

    # Groups 0, 2, 3, 4 and 16 run across resets, and 1, 5 and 17 follow them. The random resets take groups 6
    # and 7, 8 and 9, and so on up to 15.
    for group in range(18):
        for lane in range(4):
            connection = fresh(lane)
            if group in (0, 2, 3, 4, 16) or (6 <= group < 16 and group % 2 == 0):
                for blocks in (64, 20, 5):
                    vectors.add(vectors.record(connection, blocks=blocks), group=group)
            else:
                short_record(vectors, connection, group)
                short_record(vectors, connection, group, blocks=30)
    return vectors


def set_reset_sweep():
    vectors = VectorSet("reset_sweep", 108)
    # Core reset after each refill beat: groups 10 to 17 hold a record of X that is lost, a record of Y on the
    # same set and X again with the number that the manager still holds. Groups 30 to 37 repeat this for the
    # resets that land while the manager goes on sending beats.
    for group in list(range(10, 18)) + list(range(30, 38)):
        beat = group % 10
        aes256, sha256 = SUITES[beat % 4]
        lane = beat % 4
        x = vectors.connection(0x0A00 + 0x100 * (group // 10) + 0x10 * beat + lane, aes256, sha256)
        y = vectors.connection(0x1A00 + 0x100 * (group // 10) + 0x10 * beat + lane, not aes256, sha256)
        lost = vectors.record(x, blocks=3)
        vectors.add(lost, group=group)
        short_record(vectors, y, group)
        vectors.add(vectors.record(x, blocks=4, seq=lost.seq), group=group)
    # Core resets at the start of receive and egress streaming, one record of 40 blocks a step on a fresh connection
    for step in range(24):
        lane = step % 4
        aes256, sha256 = SUITES[step % 4]
        connection = vectors.connection(0x2C00 + 0x10 * step + lane, aes256, sha256)
        vectors.add(vectors.record(connection, blocks=40), group=23)
    # Traffic after the crossing sweeps
    for group in (20, 21, 22):
        for lane in range(4):
            aes256, sha256 = SUITES[(lane + group) % 4]
            connection = vectors.connection(0x0B00 + 0x10 * group + lane, aes256, sha256)
            short_record(vectors, connection, group)
    return vectors


def set_ring():
    vectors = VectorSet("ring", 109)
    connections = [vectors.connection(0x0900 + lane, lane % 2 == 1, lane >= 2) for lane in range(4)]
    for lane in range(4):
        short_record(vectors, connections[lane], 0)
        short_record(vectors, connections[lane], 0, fault="bad_tag")
        short_record(vectors, connections[lane], 0)
    stranger = vectors.connection(0x0955, False, False)
    record = vectors.record(stranger, blocks=4, seq=0)
    stray = [(True, False, descriptor(0x0955, False, True, 1)), (False, True, block_value(record.blocks[0]))]
    vectors.add(record, [stray], verdict=VERDICT_NONE, seq_use=SEQ_NONE, errors=1)
    for lane in range(4):
        short_record(vectors, connections[lane], 1, blocks=20)
    for lane in range(4):
        short_record(vectors, connections[lane], 2)
    return vectors


def set_mbist():
    vectors = VectorSet("mbist", 110)
    long = vectors.connection(0x0C00, True, True)
    full_record(vectors, long, group=0)
    for lane in range(4):
        connection = vectors.connection(0x0C10 + lane, lane % 2 == 0, True)
        short_record(vectors, connection, 1)
    # Records offered at each cycle offset of a start request, one on a fresh connection each
    for step in range(16):
        aes256, sha256 = SUITES[step % 4]
        connection = vectors.connection(0x0D00 + 0x10 * step + step % 4, aes256, sha256)
        short_record(vectors, connection, 2)
    return vectors


# Directed cache cases: each file of tests/cases/cache becomes step words that the bench interprets, and each
# connection gets one short record for every number that the cases may hand out

TAG_STEP = 5
TAG_CASE = 6
TAG_CASE_VALUE = 7
CASE_DIRECTORY = "tests/cases/cache"

EVENTS = {"fetch": 1, "writeback": 2, "resync": 3, "beat": 4, "sync": 5, "status": 6, "done": 7}
ACTIONS = {"record": 1, "invalidate": 2, "flush": 3, "dispatch": 4, "wait_clear": 5, "core_reset": 6,
           "manager": 7, "expect": 8}
MANAGER_VERBS = {"hold": 1, "release": 2, "step": 3, "accept": 4, "abandon": 5}
EXPECT_VERBS = {"busy": 1, "request": 2, "writeback": 3, "quiet": 4, "manager": 5}
CASE_SUITES = {0x0105: (False, True), 0x0305: (True, False), 0x0006: (True, True)}


def parse_case(path):
    """The steps of one case file, once for each value of its sweep."""
    sweep = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if text[0] == "sweep":
                sweep = (text[1], int(text[2]), int(text[3]))
            elif text[0] == "segments":
                continue
            else:
                lines.append(text)
    values = [None] if sweep is None else list(range(sweep[1], sweep[2] + 1))
    runs = []
    for value in values:
        steps = []
        for text in lines:
            if sweep is not None:
                text = [str(value) if token == sweep[0] else ("+%d" % value if token == "+" + sweep[0] else token)
                        for token in text]
            steps.append(compile_step(text, path))
        runs.append((value, steps))
    return runs


def case_segments(path):
    """The segment sizes that a case file gives a connection's records, by connection."""
    shapes = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].split()
            if text and text[0] == "segments":
                shapes[int(text[1], 16)] = [int(size) for size in text[2:]]
    return shapes


def compile_step(text, path):
    event = 0
    event_conn = 0
    event_index = 0
    position = 0
    if text[0].startswith("@"):
        event = EVENTS[text[0][1:]]
        position = 1
        if text[0][1:] in ("fetch", "writeback", "status"):
            event_conn = int(text[1], 16)
            position = 2
        elif text[0][1:] == "beat":
            event_conn = int(text[1], 16)
            event_index = int(text[2])
            position = 3
    if not text[position].startswith("+"):
        raise ValueError("%s: step without a delay: %s" % (path, " ".join(text)))
    delay = int(text[position][1:])
    action = text[position + 1]
    arguments = text[position + 2:]
    verb = 0
    conn = 0
    number = 0
    if action in ("record", "invalidate"):
        conn = int(arguments[0], 16)
    elif action in ("dispatch", "wait_clear", "core_reset"):
        number = int(arguments[0])
    elif action == "manager":
        verb = MANAGER_VERBS[arguments[0]]
        number = int(arguments[1]) if len(arguments) > 1 else 0
    elif action == "expect":
        verb = EXPECT_VERBS[arguments[0]]
        if arguments[0] == "busy" or arguments[0] == "quiet":
            number = int(arguments[1])
        elif arguments[0] == "request":
            number = EVENTS[arguments[1]]
            conn = int(arguments[2], 16) if len(arguments) > 2 else 0
        else:
            conn = int(arguments[1], 16)
            number = int(arguments[2])
    elif action != "flush":
        raise ValueError("%s: unknown action %s" % (path, action))
    value = int(event != 0)
    value |= (delay & 0xFFFF) << 8
    value |= event << 24
    value |= event_conn << 32
    value |= event_index << 48
    value |= ACTIONS[action] << 56
    value |= conn << 64
    value |= (number & 0xFFFFFFFF) << 80
    value |= verb << 112
    return value


def set_cache_cases():
    vectors = VectorSet("cache_cases", 111)
    names = sorted(f for f in os.listdir(CASE_DIRECTORY) if f.endswith(".txt"))
    cases = [(name[:-4], parse_case(os.path.join(CASE_DIRECTORY, name))) for name in names]
    # Every record step may take a new number, so this many records bound what a connection can need
    needed = {}
    for name, runs in cases:
        for value, steps in runs:
            for step in steps:
                if (step >> 56) & 0xFF == ACTIONS["record"]:
                    conn = (step >> 64) & 0xFFFF
                    needed[conn] = needed.get(conn, 0) + 1
    # Records are short and in one segment, unless a case gives their connection segment sizes
    shapes = {}
    for name in names:
        for conn, sizes in case_segments(os.path.join(CASE_DIRECTORY, name)).items():
            if shapes.get(conn, sizes) != sizes:
                raise ValueError("cases give connection %04x two segment shapes" % conn)
            shapes[conn] = sizes
    for conn in sorted(needed):
        aes256, sha256 = CASE_SUITES.get(conn, (True, True))
        connection = vectors.connection(conn, aes256, sha256)
        for index in range(needed[conn]):
            if conn in shapes:
                record = vectors.record(connection, blocks=sum(shapes[conn]) - 1)
                vectors.add(record, receive_segments(record, shapes[conn]), group=40)
            else:
                vectors.add(vectors.record(connection, blocks=3), group=40)
    for name, runs in cases:
        label = name.encode()[:16]
        for value, steps in runs:
            vectors.entries.append(word(TAG_CASE, int.from_bytes(label.rjust(16, b"\0"), "big")))
            vectors.entries.append(word(TAG_CASE_VALUE, 0xFFFFFFFF if value is None else value))
            for step in steps:
                vectors.entries.append(word(TAG_STEP, step))
    vectors.summary["cases"] = sum(len(runs) for name, runs in cases)
    return vectors


SETS = {"workload": set_workload, "suites": set_suites, "short": set_short, "stall": set_stall,
        "cache": set_cache, "protocol": set_protocol, "resets": set_resets, "reset_sweep": set_reset_sweep,
        "ring": set_ring, "mbist": set_mbist, "cache_cases": set_cache_cases}


def cross_check():
    """Compare the model's AES and HMAC against the cryptography package, where it is installed."""
    try:
        from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
    except ImportError:
        return "cryptography package not installed, cross-check skipped"
    import hmac as hmac_module
    rng = random.Random(7)
    count = 0
    for key_length in (16, 32):
        for blocks in (1, 3, 17):
            key = rng.randbytes(key_length)
            iv = rng.randbytes(16)
            plaintext = rng.randbytes(16 * blocks)
            encryptor = Cipher(algorithms.AES(key), modes.CBC(iv)).encryptor()
            expected = encryptor.update(plaintext) + encryptor.finalize()
            if aes.cbc_encrypt(key, iv, plaintext) != expected:
                raise AssertionError("AES-CBC differs from the cryptography package")
            if aes.cbc_decrypt(key, iv, expected) != plaintext:
                raise AssertionError("AES-CBC decryption does not invert encryption")
            count += 1
    for sha256 in (False, True):
        connection = Connection(0x1234, True, sha256, rng)
        record = Record(connection, 77, rng.randbytes(300), 3 if sha256 else 15, rng)
        name = "sha256" if sha256 else "sha1"
        header = (77).to_bytes(8, "big") + bytes([APPLICATION_DATA]) + TLS_VERSION.to_bytes(2, "big")
        mac = hmac_module.new(connection.mac_key, header + (300).to_bytes(2, "big") + record.data, name).digest()
        if record.plaintext[300:300 + mac_length(sha256)] != mac:
            raise AssertionError("record MAC differs from the hmac module")
        count += 1
    return "cross-check against the cryptography package: %d cases agree" % count


def self_test():
    aes_cases = aes.self_test()
    sha_cases = sha.self_test()
    print("FIPS-197 Appendix C: %d keys agree" % aes_cases)
    print("SHA-1 and SHA-256 against hashlib and hmac: %d cases agree" % sha_cases)
    print(cross_check())
    rng = random.Random(5)
    connection = Connection(0x0102, False, True, rng)
    # A record that the lane must reject if its sequence number is off by one
    record = Record(connection, 9, pattern(3, 5, 60), 3, rng)
    row = connection.row(9)
    good = lane_decide(row, APPLICATION_DATA, TLS_VERSION, record.blocks)
    stale = lane_decide(connection.row(8), APPLICATION_DATA, TLS_VERSION, record.blocks)
    if good.verdict != VERDICT_GOOD or stale.verdict != VERDICT_BAD:
        raise AssertionError("sequence number does not enter the MAC")
    segments = receive_segments(record)
    if segments[0][1][2] != block_value(record.blocks[-2]) or segments[0][2][2] != block_value(record.blocks[-1]):
        raise AssertionError("copy blocks are out of place")
    # A 40-block record releases 22 blocks, then its status, then a tail of d - 352 bytes
    data = pattern(1, 3, 40 * BLOCK - 33 - 7)
    record = Record(connection, 10, data, 7, rng)
    result = lane_decide(connection.row(10), APPLICATION_DATA, TLS_VERSION, record.blocks)
    egress = egress_segments(connection.conn_id, result, True, False, 400)
    status = egress[1][0]
    if (len(egress) != 3 or len(egress[0]) != 23 or (status >> 32) & 0xFFFF != len(data)
            or (status >> 16) & 0xF != KIND_STATUS or (egress[2][0] >> 32) & 0xFFFF != len(data) - 22 * BLOCK):
        raise AssertionError("egress segments are not released data, status and tail")
    print("record, lane, segment and egress checks agree")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("selftest", help="check AES, SHA and the record path against known answers")
    write = sub.add_parser("vectors", help="write the testbench's record vectors")
    write.add_argument("--out", default="tests/cases/records")
    write.add_argument("sets", nargs="*", default=sorted(SETS))
    args = parser.parse_args()
    if args.command == "selftest":
        self_test()
        return
    os.makedirs(args.out, exist_ok=True)
    command = "python3 model/tlsrx_model.py vectors"
    for name in args.sets:
        vectors = SETS[name]()
        path = os.path.join(args.out, name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(vectors.lines(command)) + "\n")
        summary = vectors.summary
        print("%-12s %4d records %6d beats %3d connections  good %d bad %d aborted %d discarded %d errors %d"
              % (name, summary["records"], summary["beats"], len(vectors.connections), summary["good"],
                 summary["bad"], summary["aborted"], summary["discarded"], summary["protocol_errors"]))


if __name__ == "__main__":
    main()
