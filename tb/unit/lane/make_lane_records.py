#!/usr/bin/env python3
"""Write the stimulus and the expected egress of the lane's unit testbench.

The stimulus file holds the number of beats, then one 66-bit word a line: bit 65 selects ctx_ (1) or rec_ (0), bit 64
is rec_last and bits 63:0 the beat. The expected file holds the number of records and then, for each record, the status header without its latency field, the number of
released blocks, the tail segment's byte count, then the released and the tail words (64 bits, low half first).
"""

import argparse
import hashlib
import hmac
import random
import struct

# AES after FIPS-197

SBOX = [0] * 256


def _xtime(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def _build_sbox():
    for value in range(256):
        b = _gf_power(value, 254)
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        SBOX[value] = s ^ 0x63


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _gf_power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = _gf_multiply(result, a)
        a = _gf_multiply(a, a)
        exponent >>= 1
    return result


def expand_key(key):
    words = len(key) // 4
    rounds = words + 6
    schedule = [list(key[4 * i:4 * i + 4]) for i in range(words)]
    rcon = 1
    for i in range(words, 4 * (rounds + 1)):
        temp = list(schedule[i - 1])
        if i % words == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif words > 6 and i % words == 4:
            temp = [SBOX[b] for b in temp]
        schedule.append([a ^ b for a, b in zip(schedule[i - words], temp)])
    return [sum(schedule[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


def encrypt_block(round_keys, block):
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for r in range(1, len(round_keys)):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if r != len(round_keys) - 1:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                t = a[0] ^ a[1] ^ a[2] ^ a[3]
                mixed += [a[i] ^ t ^ _xtime(a[i] ^ a[(i + 1) % 4]) for i in range(4)]
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[r])]
    return bytes(state)


def check_aes():
    # FIPS-197 Appendix C.1 and C.3
    plain = bytes.fromhex("00112233445566778899aabbccddeeff")
    cases = (("000102030405060708090a0b0c0d0e0f", "69c4e0d86a7b0430d8cdb78070b4c55a"),
             ("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f",
              "8ea2b7ca516745bfeafc49904b496089"))
    for key, cipher in cases:
        assert encrypt_block(expand_key(bytes.fromhex(key)), plain).hex() == cipher


# SHA-1 and SHA-256 compression, for the HMAC chaining states of the context row

SHA256_K = [
    0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
    0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
    0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
    0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
    0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
    0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
    0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
    0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2]
SHA256_IV = [0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a, 0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19]
SHA1_IV = [0x67452301, 0xefcdab89, 0x98badcfe, 0x10325476, 0xc3d2e1f0]
MASK = 0xFFFFFFFF


def _rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK


def _rotl(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK


def sha256_compress(state, block):
    w = list(struct.unpack(">16L", block))
    for t in range(16, 64):
        s0 = _rotr(w[t - 15], 7) ^ _rotr(w[t - 15], 18) ^ (w[t - 15] >> 3)
        s1 = _rotr(w[t - 2], 17) ^ _rotr(w[t - 2], 19) ^ (w[t - 2] >> 10)
        w.append((w[t - 16] + s0 + w[t - 7] + s1) & MASK)
    a, b, c, d, e, f, g, h = state
    for t in range(64):
        t1 = (h + (_rotr(e, 6) ^ _rotr(e, 11) ^ _rotr(e, 25)) + ((e & f) ^ (~e & g)) + SHA256_K[t] + w[t]) & MASK
        t2 = ((_rotr(a, 2) ^ _rotr(a, 13) ^ _rotr(a, 22)) + ((a & b) ^ (a & c) ^ (b & c))) & MASK
        a, b, c, d, e, f, g, h = (t1 + t2) & MASK, a, b, c, (d + t1) & MASK, e, f, g
    return [(x + y) & MASK for x, y in zip(state, (a, b, c, d, e, f, g, h))]


def sha1_compress(state, block):
    w = list(struct.unpack(">16L", block))
    for t in range(16, 80):
        w.append(_rotl(w[t - 3] ^ w[t - 8] ^ w[t - 14] ^ w[t - 16], 1))
    a, b, c, d, e = state
    for t in range(80):
        if t < 20:
            f, k = (b & c) | (~b & d), 0x5a827999
        elif t < 40:
            f, k = b ^ c ^ d, 0x6ed9eba1
        elif t < 60:
            f, k = (b & c) | (b & d) | (c & d), 0x8f1bbcdc
        else:
            f, k = b ^ c ^ d, 0xca62c1d6
        a, b, c, d, e = (_rotl(a, 5) + f + e + k + w[t]) & MASK, a, _rotl(b, 30), c, d
    return [(x + y) & MASK for x, y in zip(state, (a, b, c, d, e))]


def hmac_states(mac_key, sha256):
    compress = sha256_compress if sha256 else sha1_compress
    start = SHA256_IV if sha256 else SHA1_IV
    padded = mac_key.ljust(64, b"\0")
    inner = compress(start, bytes(b ^ 0x36 for b in padded))
    outer = compress(start, bytes(b ^ 0x5C for b in padded))
    return inner, outer


def check_hmac_states(mac_key, sha256, message):
    """Finish HMAC from the chaining states and compare with the hmac module."""
    compress = sha256_compress if sha256 else sha1_compress
    inner, outer = hmac_states(mac_key, sha256)
    words = 8 if sha256 else 5

    def finish(state, data):
        total = 64 + len(data)
        data = data + b"\x80" + b"\0" * ((55 - len(data)) % 64) + struct.pack(">Q", 8 * total)
        for i in range(0, len(data), 64):
            state = compress(state, data[i:i + 64])
        return struct.pack(">%dL" % words, *state)

    digest = finish(outer, finish(inner, message))
    expected = hmac.new(mac_key, message, hashlib.sha256 if sha256 else hashlib.sha1).digest()
    assert digest == expected


# Records

TYPE_APPLICATION = 23
TYPE_ALERT = 21
VERSION = 0x0303


class Record:
    def __init__(self, rng, conn, seq, aes256, sha256, data_bytes, pad, defect, segment_blocks,
                 content_type=TYPE_APPLICATION):
        self.conn = conn
        self.content_type = content_type
        self.seq = seq
        self.aes256 = aes256
        self.sha256 = sha256
        self.defect = defect
        self.segment_blocks = segment_blocks
        self.key = bytes(rng.randrange(256) for _ in range(32 if aes256 else 16))
        self.mac_key = bytes(rng.randrange(256) for _ in range(32 if sha256 else 20))
        self.iv = bytes(rng.randrange(256) for _ in range(16))
        maclen = 32 if sha256 else 20

        if defect == "range":
            # Random plaintext whose last byte leaves no room for the MAC
            self.blocks = max(1, (data_bytes + 15) // 16)
            plain = bytearray(rng.randrange(256) for _ in range(16 * self.blocks))
            plain[-1] = min(255, max(0, 16 * self.blocks - maclen) + rng.randrange(40))
            data = b""
        else:
            data_bytes += -(data_bytes + maclen + 1 + pad) % 16
            data = bytes(rng.randrange(256) for _ in range(data_bytes))
            header = struct.pack(">QBHH", seq, content_type, VERSION, len(data))
            mac = hmac.new(self.mac_key, header + data, hashlib.sha256 if sha256 else hashlib.sha1).digest()
            check_hmac_states(self.mac_key, sha256, header + data)
            plain = bytearray(data + mac + bytes([pad]) * (pad + 1))
            if defect == "tag":
                plain[len(data) + rng.randrange(maclen)] ^= 1 << rng.randrange(8)
            if defect == "padding" and pad > 0:
                plain[len(plain) - 2 - rng.randrange(pad)] ^= 0x40
            self.blocks = len(plain) // 16
        self.plain = bytes(plain)

        # Verdict and data length as the lane must report them
        pb = self.plain[-1]
        in_range = 16 * self.blocks >= maclen + 1 + pb
        self.length = 16 * self.blocks - maclen - 1 - pb if in_range else 0
        good = in_range and defect in ("none", "abort")
        if defect == "abort":
            self.verdict = 2
        else:
            self.verdict = 0 if good else 1

        # CBC encryption
        round_keys = expand_key(self.key)
        chain = self.iv
        cipher = [self.iv]
        for i in range(self.blocks):
            block = bytes(a ^ b for a, b in zip(self.plain[16 * i:16 * i + 16], chain))
            chain = encrypt_block(round_keys, block)
            cipher.append(chain)
        self.cipher = cipher

    def context_beats(self):
        inner, outer = hmac_states(self.mac_key, self.sha256)
        row = int.from_bytes(self.key.ljust(32, b"\0"), "little")
        for j, word in enumerate(inner):
            row |= word << (256 + 32 * j)
        for j, word in enumerate(outer):
            row |= word << (512 + 32 * j)
        row |= self.seq << 768
        row |= int(self.aes256) << 832
        row |= int(self.sha256) << 833
        row |= (self.conn >> 8) << 840
        return [(row >> (64 * k)) & ((1 << 64) - 1) for k in range(16)]

    def record_beats(self):
        """Segments as (last, beat) pairs, two beats a 128-bit beat."""
        beats = []
        n = self.blocks
        length = 16 * (n + 1)
        first_copy = self.cipher[n - 1]
        remaining = list(range(n + 1))
        first = True
        while remaining:
            count = min(len(remaining), self.segment_blocks)
            part, remaining = remaining[:count], remaining[count:]
            last = not remaining
            fail = self.defect == "abort" and last
            descriptor = (self.conn | int(first) << 16 | int(last) << 17 | int(fail) << 18 | count << 24
                          | self.content_type << 32 | (VERSION >> 8) << 40 | (VERSION & 0xFF) << 48
                          | (length >> 8) << 56 | (length & 0xFF) << 64)
            wide = [descriptor]
            if first:
                wide += [int.from_bytes(first_copy, "little"), int.from_bytes(self.cipher[n], "little")]
            wide += [int.from_bytes(self.cipher[i], "little") for i in part]
            for k, value in enumerate(wide):
                beats.append((0, value & ((1 << 64) - 1)))
                beats.append((int(k == len(wide) - 1), value >> 64))
            first = False
        return beats

    def expected_words(self):
        released = max(0, self.blocks - 18)
        header = (self.conn | 1 << 16 | self.verdict << 20 | int(self.sha256) << 24 | int(self.aes256) << 25
                  | self.length << 32)
        tail_count = self.length - 16 * released if self.verdict == 0 else 0
        words = [header, released, tail_count]
        for i in range(released):
            block = self.plain[16 * i:16 * i + 16]
            words += [int.from_bytes(block[:8], "little"), int.from_bytes(block[8:], "little")]
        tail_blocks = (tail_count + 15) // 16
        for i in range(released, released + tail_blocks):
            block = bytearray(self.plain[16 * i:16 * i + 16])
            for j in range(16):
                if 16 * (i - released) + j >= tail_count:
                    block[j] = 0
            words += [int.from_bytes(block[:8], "little"), int.from_bytes(block[8:], "little")]
        return words


def build(mix, seed):
    rng = random.Random(seed)
    records = []
    seq = rng.randrange(1 << 40)

    def add(aes256, sha256, data_bytes, pad, defect="none", segment=64, conn=None, content_type=TYPE_APPLICATION):
        nonlocal seq
        conn = conn if conn is not None else (rng.randrange(1 << 14) << 2) | 1
        records.append(Record(rng, conn, seq, aes256, sha256, data_bytes, pad, defect, segment, content_type))
        seq += 1

    if mix == "long":
        # 16 KB of data, a 32-byte MAC and 16 bytes of padding make the plan's 1,027 blocks
        for _ in range(4):
            add(True, True, 16384, 15)
    elif mix == "short":
        # One connection: a 16 KB record, a 100-byte record, a close_notify alert, then 20 of the shortest records
        # of each suite
        conn = 0x0101
        add(True, True, 16384, 15, conn=conn)
        add(True, True, 100, 0, conn=conn)
        add(True, True, 2, 0, conn=conn, content_type=TYPE_ALERT)
        for aes256 in (False, True):
            for sha256 in (False, True):
                for _ in range(20):
                    add(aes256, sha256, 0, 0, conn=conn)
    elif mix == "mixed":
        # Every suite with pads 0, 15 and 255, good and bad tags
        for aes256 in (False, True):
            for sha256 in (False, True):
                for pad in (0, 15, 255):
                    add(aes256, sha256, rng.randrange(300, 900), pad)
                    add(aes256, sha256, rng.randrange(300, 900), pad, "tag", segment=rng.randrange(1, 65))
        # A long record, then short ones behind it
        add(True, True, 3000, 7, segment=rng.randrange(8, 65))
        add(True, True, 60, 3)
        add(False, False, 1, 6)
        for _ in range(6):
            add(rng.random() < 0.5, rng.random() < 0.5, rng.randrange(0, 40), rng.randrange(0, 16))
        # Defects: padding byte, pad out of range, an aborted record
        add(True, True, 500, 200, "padding")
        add(False, False, 300, 9, "padding")
        add(True, True, 32, 0, "range")
        add(False, False, 16, 0, "range")
        add(True, False, 700, 30, "abort", segment=20)
        add(False, True, 1200, 100, segment=33)
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mix", choices=("mixed", "long", "short"), default="mixed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    _build_sbox()
    check_aes()
    records = build(args.mix, args.seed)
    command = "make_lane_records.py --mix %s --seed %d" % (args.mix, args.seed)

    beats = []
    for record in records:
        beats += [1 << 65 | beat for beat in record.context_beats()]
        beats += [last << 64 | beat for last, beat in record.record_beats()]
    with open(args.stimulus, "w") as stimulus:
        stimulus.write("// generated by %s\n" % command)
        stimulus.write("%017x\n" % len(beats))
        for beat in beats:
            stimulus.write("%017x\n" % beat)
    with open(args.expected, "w") as expected:
        expected.write("// generated by %s\n" % command)
        expected.write("%016x\n" % len(records))
        for record in records:
            for word in record.expected_words():
                expected.write("%016x\n" % word)
    print("%d records, %d blocks" % (len(records), sum(r.blocks for r in records)))


if __name__ == "__main__":
    main()
