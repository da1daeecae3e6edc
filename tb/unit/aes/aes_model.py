"""Reference model of the AES-128/256 cipher and inverse cipher, written from FIPS-197."""


def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def gf_inverse(a):
    # a^254 is the inverse in GF(2^8), and 0 maps to 0 as FIPS-197 section 5.1.1 asks
    result = 1
    for _ in range(254):
        result = gf_multiply(result, a)
    return result if a else 0


def affine(b):
    c = 0x63
    out = 0
    for i in range(8):
        bit = (b >> i) ^ (b >> ((i + 4) % 8)) ^ (b >> ((i + 5) % 8)) ^ (b >> ((i + 6) % 8)) ^ (b >> ((i + 7) % 8))
        bit ^= c >> i
        out |= (bit & 1) << i
    return out


SBOX = [affine(gf_inverse(x)) for x in range(256)]
INV_SBOX = [0] * 256
for _x in range(256):
    INV_SBOX[SBOX[_x]] = _x


def rcon(i):
    value = 1
    for _ in range(i - 1):
        value = gf_multiply(value, 2)
    return value


def sub_word(word):
    return [SBOX[b] for b in word]


def rot_word(word):
    return word[1:] + word[:1]


def expand_key(key):
    """Return the expanded key as a list of 4-byte words w[0] .. w[4(Nr+1)-1]."""
    nk = len(key) // 4
    rounds = nk + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(nk)]
    for i in range(nk, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % nk == 0:
            temp = sub_word(rot_word(temp))
            temp[0] ^= rcon(i // nk)
        elif nk > 6 and i % nk == 4:
            temp = sub_word(temp)
        words.append([a ^ b for a, b in zip(words[i - nk], temp)])
    return words


def rounds_for(key):
    return len(key) // 4 + 6


def round_key(words, r):
    return bytes(sum(words[4 * r:4 * r + 4], []))


def last_round_keys(key):
    """The 32 bytes that the key preparation hands back (key_last).

    AES-256 gives round keys 13 and 14 in that order, which are the last eight words of the expanded key.
    AES-128 gives round key 10 and then the upper half of the cipher key, which the key preparation leaves alone.
    """
    words = expand_key(key)
    if len(key) == 32:
        return round_key(words, 13) + round_key(words, 14)
    return round_key(words, 10) + bytes(16)


def add_round_key(state, key):
    return [s ^ k for s, k in zip(state, key)]


def shift_rows(state):
    # byte r + 4c of the block is row r, column c
    return [state[r + 4 * ((c + r) % 4)] for c in range(4) for r in range(4)]


def inv_shift_rows(state):
    return [state[r + 4 * ((c - r) % 4)] for c in range(4) for r in range(4)]


def mix_columns_with(state, matrix):
    out = []
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            value = 0
            for k in range(4):
                value ^= gf_multiply(matrix[(k - r) % 4], column[k])
            out.append(value)
    return out


def mix_columns(state):
    return mix_columns_with(state, [0x02, 0x03, 0x01, 0x01])


def inv_mix_columns(state):
    return mix_columns_with(state, [0x0E, 0x0B, 0x0D, 0x09])


def encrypt_block(key, block):
    words = expand_key(key)
    rounds = rounds_for(key)
    state = add_round_key(list(block), round_key(words, 0))
    for r in range(1, rounds):
        state = [SBOX[b] for b in state]
        state = shift_rows(state)
        state = mix_columns(state)
        state = add_round_key(state, round_key(words, r))
    state = [SBOX[b] for b in state]
    state = shift_rows(state)
    state = add_round_key(state, round_key(words, rounds))
    return bytes(state)


def decrypt_block(key, block):
    words = expand_key(key)
    rounds = rounds_for(key)
    state = add_round_key(list(block), round_key(words, rounds))
    for r in range(rounds - 1, 0, -1):
        state = inv_shift_rows(state)
        state = [INV_SBOX[b] for b in state]
        state = add_round_key(state, round_key(words, r))
        state = inv_mix_columns(state)
    state = inv_shift_rows(state)
    state = [INV_SBOX[b] for b in state]
    state = add_round_key(state, round_key(words, 0))
    return bytes(state)
