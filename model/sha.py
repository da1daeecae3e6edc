"""SHA-1 and SHA-256 compression functions after FIPS 180-4, for HMAC chaining states."""

import hashlib

MASK = 0xFFFFFFFF

SHA1_INITIAL = (0x67452301, 0xEFCDAB89, 0x98BADCFE, 0x10325476, 0xC3D2E1F0)

SHA256_INITIAL = (0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
                  0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19)


def _rotate_left(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK


def _rotate_right(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK


def _primes(count):
    found = []
    candidate = 2
    while len(found) < count:
        if all(candidate % p for p in found):
            found.append(candidate)
        candidate += 1
    return found


def _root_fraction(value, root):
    # First 32 bits of the fractional part of value ** (1 / root), in exact integers
    scaled = value << (32 * root)
    low, high = 0, 1 << (32 + 8)
    while low < high:
        middle = (low + high + 1) // 2
        if middle ** root <= scaled:
            low = middle
        else:
            high = middle - 1
    return low & MASK


SHA256_K = tuple(_root_fraction(p, 3) for p in _primes(64))


def sha1_compress(state, block):
    w = [int.from_bytes(block[4 * t:4 * t + 4], "big") for t in range(16)]
    for t in range(16, 80):
        w.append(_rotate_left(w[t - 3] ^ w[t - 8] ^ w[t - 14] ^ w[t - 16], 1))
    a, b, c, d, e = state
    for t in range(80):
        if t < 20:
            f = (b & c) | (~b & d)
            k = 0x5A827999
        elif t < 40:
            f = b ^ c ^ d
            k = 0x6ED9EBA1
        elif t < 60:
            f = (b & c) | (b & d) | (c & d)
            k = 0x8F1BBCDC
        else:
            f = b ^ c ^ d
            k = 0xCA62C1D6
        temp = (_rotate_left(a, 5) + (f & MASK) + e + k + w[t]) & MASK
        e, d, c, b, a = d, c, _rotate_left(b, 30), a, temp
    return tuple((x + y) & MASK for x, y in zip(state, (a, b, c, d, e)))


def sha256_compress(state, block):
    w = [int.from_bytes(block[4 * t:4 * t + 4], "big") for t in range(16)]
    for t in range(16, 64):
        s0 = _rotate_right(w[t - 15], 7) ^ _rotate_right(w[t - 15], 18) ^ (w[t - 15] >> 3)
        s1 = _rotate_right(w[t - 2], 17) ^ _rotate_right(w[t - 2], 19) ^ (w[t - 2] >> 10)
        w.append((w[t - 16] + s0 + w[t - 7] + s1) & MASK)
    a, b, c, d, e, f, g, h = state
    for t in range(64):
        sum1 = _rotate_right(e, 6) ^ _rotate_right(e, 11) ^ _rotate_right(e, 25)
        choose = (e & f) ^ (~e & g)
        temp1 = (h + sum1 + choose + SHA256_K[t] + w[t]) & MASK
        sum0 = _rotate_right(a, 2) ^ _rotate_right(a, 13) ^ _rotate_right(a, 22)
        majority = (a & b) ^ (a & c) ^ (b & c)
        temp2 = (sum0 + majority) & MASK
        h, g, f, e, d, c, b, a = g, f, e, (d + temp1) & MASK, c, b, a, (temp1 + temp2) & MASK
    return tuple((x + y) & MASK for x, y in zip(state, (a, b, c, d, e, f, g, h)))


class Hash:
    """One of the two MAC hashes, with its block function and sizes."""

    def __init__(self, name):
        self.name = name
        if name == "sha1":
            self.initial = SHA1_INITIAL
            self.compress = sha1_compress
            self.digest_size = 20
        elif name == "sha256":
            self.initial = SHA256_INITIAL
            self.compress = sha256_compress
            self.digest_size = 32
        else:
            raise ValueError(name)

    def run(self, state, message, prefix_length=0):
        """Hash message from a chaining state that already covers prefix_length bytes."""
        total = prefix_length + len(message)
        padded = message + b"\x80" + bytes((55 - total) % 64) + (8 * total).to_bytes(8, "big")
        for i in range(0, len(padded), 64):
            state = self.compress(state, padded[i:i + 64])
        return b"".join(word.to_bytes(4, "big") for word in state)

    def key_states(self, key):
        """HMAC inner and outer chaining states after the key block (RFC 2104)."""
        if len(key) > 64:
            key = hashlib.new(self.name, key).digest()
        key = key + bytes(64 - len(key))
        inner = self.compress(self.initial, bytes(b ^ 0x36 for b in key))
        outer = self.compress(self.initial, bytes(b ^ 0x5C for b in key))
        return inner, outer

    def hmac_from_states(self, inner, outer, message):
        inner_digest = self.run(inner, message, 64)
        return self.run(outer, inner_digest, 64)


def self_test():
    import hmac
    messages = (b"", b"abc", bytes(range(256)) * 3, b"x" * 55, b"y" * 56, b"z" * 64)
    for name in ("sha1", "sha256"):
        algorithm = Hash(name)
        for message in messages:
            if algorithm.run(algorithm.initial, message) != hashlib.new(name, message).digest():
                raise AssertionError(name + " digest mismatch")
            key = message[:40] + b"k"
            inner, outer = algorithm.key_states(key)
            expected = hmac.new(key, message, name).digest()
            if algorithm.hmac_from_states(inner, outer, message) != expected:
                raise AssertionError(name + " HMAC mismatch")
    return 2 * len(messages)
