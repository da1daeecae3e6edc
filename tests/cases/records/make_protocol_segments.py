#!/usr/bin/env python3
"""Write protocol_segments.hex, the protocol run's second vector set: segments that end early and a discarded
record of three segments."""

import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import tlsrx_model as model  # noqa: E402

GROUP = 1


def cut_record(vectors, connection, blocks, sizes, keep, mark_last):
    """A record whose first segment ends after its first keep record blocks, by rx_last on the last beat kept or,
    without mark_last, by the next segment's descriptor. The dispatcher fills the missing blocks with zeros, so the
    lane decides the record with those blocks at zero."""
    record = vectors.record(connection, blocks=blocks)
    segments = model.receive_segments(record, sizes)
    if sizes[0] <= keep or len(sizes) < 2:
        raise ValueError("the cut must leave blocks missing from a segment ahead of the last")
    first = segments[0][:3 + keep]
    first[-1] = (first[-1][0], mark_last, first[-1][2])
    lane_blocks = list(record.blocks)
    for index in range(keep, sizes[0]):
        lane_blocks[index] = bytes(model.BLOCK)
    result = model.lane_decide(connection.row(record.seq), record.content_type, record.version, lane_blocks)
    # The last two blocks arrive whole, so the pad byte and the data length stay, and the MAC fails
    if result.verdict != model.VERDICT_BAD or result.d != len(record.data):
        raise AssertionError("a record with zero blocks in its first segment must be bad with its data length")
    if record.n > model.HELD_BLOCKS:
        raise ValueError("a cut record must release nothing, since its released data would not be the pattern")
    vectors.add(record, [first] + segments[1:], verdict=model.VERDICT_BAD, group=GROUP, errors=1)


def main():
    vectors = model.VectorSet("protocol_segments", 111)
    suites = model.SUITES
    conns = [vectors.connection(0x0E00 + lane, suites[lane][0], suites[lane][1]) for lane in range(4)]

    def good(lane):
        model.short_record(vectors, conns[lane], GROUP)

    # Lane 0: the first segment ends with rx_last after three of its five blocks
    good(0)
    cut_record(vectors, conns[0], 10, [5, 6], 3, True)
    good(0)

    # Lane 1: the first segment ends after two of its six blocks, at the next segment's descriptor
    good(1)
    cut_record(vectors, conns[1], 12, [6, 7], 2, False)
    good(1)

    # Lane 2: a segment one block short at the next descriptor, then a cut record right behind it
    good(2)
    cut_record(vectors, conns[2], 17, [7, 6, 5], 6, False)
    cut_record(vectors, conns[2], 8, [4, 5], 1, True)
    good(2)

    # Lane 3: a record length off the 16-byte grid in three segments, whose middle and last segments are discarded
    # without an error of their own
    good(3)
    dropped = vectors.connection(0x0F13, True, False)
    record = vectors.record(dropped, blocks=62)
    vectors.add(record, model.receive_segments(record, [20, 20, 23], header_length=1000), group=GROUP,
                verdict=model.VERDICT_NONE, seq_use=model.SEQ_UNKNOWN, errors=1)
    good(3)

    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "protocol_segments.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(vectors.lines("python3 tests/cases/records/make_protocol_segments.py")) + "\n")
    summary = vectors.summary
    print("protocol_segments %d records %d beats, good %d bad %d discarded %d errors %d"
          % (summary["records"], summary["beats"], summary["good"], summary["bad"], summary["discarded"],
             summary["protocol_errors"]))


if __name__ == "__main__":
    main()
