"""SHA-1 and SHA-256 compression with a free chaining value, checked against hashlib by its users."""

MASK = 0xFFFFFFFF


def _rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK


def _rotl(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK


def _primes(count):
    found = []
    candidate = 2
    while len(found) < count:
        if all(candidate % p for p in found):
            found.append(candidate)
        candidate += 1
    return found


def _root_fraction(value, degree):
    # Integer root of value * 2^(32 * degree), low 32 bits are the fraction
    scaled = value << (32 * degree)
    root = int(round(scaled ** (1.0 / degree)))
    while root ** degree > scaled:
        root -= 1
    while (root + 1) ** degree <= scaled:
        root += 1
    return root & MASK


K256 = [_root_fraction(p, 3) for p in _primes(64)]
IV256 = [_root_fraction(p, 2) for p in _primes(8)]
K1 = [0x5A827999, 0x6ED9EBA1, 0x8F1BBCDC, 0xCA62C1D6]
IV1 = [0x67452301, 0xEFCDAB89, 0x98BADCFE, 0x10325476, 0xC3D2E1F0]


def compress_256(state, words):
    w = list(words)
    for t in range(16, 64):
        s0 = _rotr(w[t - 15], 7) ^ _rotr(w[t - 15], 18) ^ (w[t - 15] >> 3)
        s1 = _rotr(w[t - 2], 17) ^ _rotr(w[t - 2], 19) ^ (w[t - 2] >> 10)
        w.append((s1 + w[t - 7] + s0 + w[t - 16]) & MASK)
    a, b, c, d, e, f, g, h = state[:8]
    for t in range(64):
        big1 = _rotr(e, 6) ^ _rotr(e, 11) ^ _rotr(e, 25)
        choose = (e & f) ^ (~e & g)
        t1 = (h + big1 + choose + K256[t] + w[t]) & MASK
        big0 = _rotr(a, 2) ^ _rotr(a, 13) ^ _rotr(a, 22)
        majority = (a & b) ^ (a & c) ^ (b & c)
        t2 = (big0 + majority) & MASK
        h, g, f, e, d, c, b, a = g, f, e, (d + t1) & MASK, c, b, a, (t1 + t2) & MASK
    return [(x + y) & MASK for x, y in zip(state[:8], [a, b, c, d, e, f, g, h])]


def compress_1(state, words):
    w = list(words)
    for t in range(16, 80):
        w.append(_rotl(w[t - 3] ^ w[t - 8] ^ w[t - 14] ^ w[t - 16], 1))
    a, b, c, d, e = state[:5]
    for t in range(80):
        if t < 20:
            function = (b & c) | (~b & d)
        elif t < 40 or t >= 60:
            function = b ^ c ^ d
        else:
            function = (b & c) | (b & d) | (c & d)
        temp = (_rotl(a, 5) + function + e + K1[t // 20] + w[t]) & MASK
        e, d, c, b, a = d, c, _rotl(b, 30), a, temp
    return [(x + y) & MASK for x, y in zip(state[:5], [a, b, c, d, e])]


def compress(sha256, state, words):
    """Compress one block; SHA-1 passes words 5 to 7 of an eight-word state through unchanged."""
    if sha256:
        return compress_256(state, words)
    return compress_1(state, words) + list(state[5:8])


def block_words(block):
    return [int.from_bytes(block[4 * i:4 * i + 4], "big") for i in range(16)]


def pad_message(message, prefix_bytes=0):
    """SHA padding of a message that follows prefix_bytes already hashed bytes."""
    length = (prefix_bytes + len(message)) * 8
    padded = message + b"\x80"
    while (prefix_bytes + len(padded)) % 64 != 56:
        padded += b"\x00"
    return padded + length.to_bytes(8, "big")


def digest_bytes(sha256, state):
    count = 8 if sha256 else 5
    return b"".join(x.to_bytes(4, "big") for x in state[:count])


def initial_state(sha256):
    return list(IV256) if sha256 else list(IV1)
