#!/usr/bin/env python3
"""Write the record vectors of the tail unit's test (tail_vectors.txt beside this script)."""

import hashlib
import hmac
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hash"))
import hash_model  # noqa: E402


def mac_length(sha256):
    return 32 if sha256 else 20


def hash_function(sha256):
    return hashlib.sha256 if sha256 else hashlib.sha1


def key_states(sha256, key):
    """Inner and outer chaining values after the HMAC key blocks."""
    block = key.ljust(64, b"\x00")
    states = []
    for pad in (0x36, 0x5C):
        state = hash_model.initial_state(sha256) + ([] if sha256 else [0, 0, 0])
        state = hash_model.compress(sha256, state, hash_model.block_words(bytes(x ^ pad for x in block)))
        states.append(state)
    return states


def mac_input(seq, record_type, version, data):
    return seq.to_bytes(8, "big") + bytes([record_type]) + version + len(data).to_bytes(2, "big") + data


def record_verdict(sha256, key, seq, record_type, version, plaintext):
    """TLS 1.2 CBC check of a decrypted record: range, every padding byte, then the MAC."""
    maclen = mac_length(sha256)
    pad = plaintext[-1]
    if len(plaintext) < maclen + 1 + pad:
        return False
    data_length = len(plaintext) - maclen - 1 - pad
    if any(x != pad for x in plaintext[len(plaintext) - pad - 1:]):
        return False
    data = plaintext[:data_length]
    tag = hmac.new(key, mac_input(seq, record_type, version, data), hash_function(sha256)).digest()
    return hmac.compare_digest(tag, plaintext[data_length:data_length + maclen])


def first_candidate(sha256, blocks):
    final_max = (13 + 16 * blocks - mac_length(sha256) - 1 + 8) // 64
    return final_max - 5


def bulk_state(sha256, inner, seq, record_type, version, data_length, plaintext, candidate):
    """State after inner blocks 0 .. c0 - 1, hashed as the lane's bulk engine does."""
    stream = seq.to_bytes(8, "big") + bytes([record_type]) + version + data_length.to_bytes(2, "big") + plaintext
    state = list(inner)
    for b in range(candidate):
        state = hash_model.compress(sha256, state, hash_model.block_words(stream[64 * b:64 * b + 64]))
    return state


def check_model(sha256, key, inner, outer, message):
    """The chaining values reproduce HMAC, so the states given to the unit are right."""
    state = list(inner)
    padded = hash_model.pad_message(message, prefix_bytes=64)
    for offset in range(0, len(padded), 64):
        state = hash_model.compress(sha256, state, hash_model.block_words(padded[offset:offset + 64]))
    digest = hash_model.digest_bytes(sha256, state)
    state = list(outer)
    padded = hash_model.pad_message(digest, prefix_bytes=64)
    state = hash_model.compress(sha256, state, hash_model.block_words(padded))
    assert hash_model.digest_bytes(sha256, state) == hmac.new(key, message, hash_function(sha256)).digest()


def make_case(rng, sha256, blocks, pad, kind, flip=None):
    maclen = mac_length(sha256)
    size = 16 * blocks
    key = bytes(rng.getrandbits(8) for _ in range(rng.choice([16, 20, 32, 48])))
    seq = rng.getrandbits(64)
    record_type = rng.choice([23, 23, 22, 21])
    version = bytes(rng.choice([[3, 3], [3, 1], [3, 2], [rng.getrandbits(8), rng.getrandbits(8)]]))
    inner, outer = key_states(sha256, key)

    if kind == "matching":
        # Out of range by one, with the MAC of an empty record and every byte from maclen - 1 on equal to the pad,
        # so only the range flag fails it
        assert pad == size - maclen
        while True:
            tag = hmac.new(key, mac_input(seq, record_type, version, b""), hash_function(sha256)).digest()
            if tag[maclen - 1] == pad:
                break
            seq = rng.getrandbits(64)
        plaintext = tag + bytes([pad] * (size - maclen))
        data_length = 0
        range_ok = False
    elif kind == "range":
        assert size < maclen + 1 + pad
        plaintext = bytes(rng.getrandbits(8) for _ in range(size - 1)) + bytes([pad])
        data_length = 0
        range_ok = False
    else:
        data_length = size - maclen - 1 - pad
        assert data_length >= 0
        data = bytes(rng.getrandbits(8) for _ in range(data_length))
        message = mac_input(seq, record_type, version, data)
        tag = bytearray(hmac.new(key, message, hash_function(sha256)).digest())
        check_model(sha256, key, inner, outer, message)
        padding = bytearray([pad] * (pad + 1))
        if kind == "tag":
            tag[rng.randrange(maclen) if flip is None else flip] ^= 1 << rng.randrange(8)
        if kind == "padding":
            padding[rng.randrange(pad) if flip is None else flip] ^= 1 << rng.randrange(8)
        plaintext = data + bytes(tag) + bytes(padding)
        range_ok = True
    assert len(plaintext) == size

    candidate = first_candidate(sha256, blocks)
    if candidate > 0:
        bulk = bulk_state(sha256, inner, seq, record_type, version, data_length, plaintext, candidate)
    else:
        bulk = [rng.getrandbits(32) for _ in range(8)]
    expected = record_verdict(sha256, key, seq, record_type, version, plaintext)
    assert expected == (kind == "good")
    if range_ok:
        final = (13 + data_length + 8) // 64
        assert candidate <= final <= candidate + 5 and 64 * candidate <= 13 + 16 * blocks - maclen - 1 - 255

    def state_text(state):
        return "".join(f"{x:08x}" for x in reversed(list(state) + [0] * (8 - len(state))))

    type_version = record_type | (version[0] << 8) | (version[1] << 16)
    lines = [f"case {int(sha256)} {blocks} {data_length} {int(range_ok)} {pad} {seq:016x} {type_version:06x} "
             f"{state_text(inner)} {state_text(outer)} {state_text(bulk)} {candidate} {int(expected)} {kind}"]
    for i in range(blocks):
        lines.append(f"{int.from_bytes(plaintext[16 * i:16 * i + 16], 'little'):032x}")
    return lines


def cases_for(rng, sha256, blocks):
    """Pads 0, 15 and 255 where they fit, the largest that fits, a bad tag, a bad padding byte and a pad
    out of range."""
    largest = min(255, 16 * blocks - mac_length(sha256) - 1)
    cases = []
    if largest >= 0:
        for pad in sorted({0, min(15, largest), largest}):
            cases.append((pad, "good"))
        cases.append((rng.randint(0, largest), "tag"))
        if largest >= 1:
            cases.append((rng.randint(1, largest), "padding"))
    if largest < 255:
        cases.append((rng.randint(max(largest + 1, 0), 255), "range"))
    return cases


def main():
    rng = random.Random(5246)
    lines = []
    for sha256 in (True, False):
        for blocks in list(range(1, 31)) + [rng.randrange(31, 200) for _ in range(4)]:
            for pad, kind in cases_for(rng, sha256, blocks):
                lines += make_case(rng, sha256, blocks, pad, kind)
        # Every position of the 0x80 marker within a block, and the same near the top of the pad range
        for pad in range(64):
            lines += make_case(rng, sha256, 24, pad, "good")
        for pad in range(192, 256):
            if (13 + 16 * 70 - mac_length(sha256) - 1 - pad) % 64 in set(range(50, 60)) | {0, 63}:
                lines += make_case(rng, sha256, 70, pad, "good")
        # A wrong bit in each tag byte, and in the first padding byte
        for position in range(mac_length(sha256)):
            lines += make_case(rng, sha256, 6 + position % 8, 3, "tag", flip=position)
        for blocks in (3, 9, 18, 40):
            lines += make_case(rng, sha256, blocks, rng.randint(1, 15), "padding", flip=0)
        # A record that fails on its range flag alone
        blocks = 3 if sha256 else 2
        lines += make_case(rng, sha256, blocks, 16 * blocks - mac_length(sha256), "matching")
        # 16 KB record and the longest record
        for blocks, pad, kind in [(1027, 255, "good"), (1151, 0, "good"), (1151, 200, "padding")]:
            lines += make_case(rng, sha256, blocks, pad, kind)

    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tail_vectors.txt")
    with open(path, "w") as out:
        out.write("# generated by make_tail_vectors.py, do not edit\n")
        out.write("# case sha256 n d range_ok pb seq type_version inner outer bulk c0 ok kind, "
                  "then n plaintext blocks (byte 0 lowest)\n")
        for line in lines:
            out.write(line + "\n")


if __name__ == "__main__":
    main()
