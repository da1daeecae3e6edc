"""AES block cipher after FIPS-197, for the reference model."""


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _build_sbox():
    # Multiplicative inverse in GF(2^8), then the affine transform of FIPS-197 section 5.1.1
    inverse = [0] * 256
    for x in range(1, 256):
        for y in range(1, 256):
            if _multiply(x, y) == 1:
                inverse[x] = y
                break
    sbox = [0] * 256
    for x in range(256):
        b = inverse[x]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox[x] = s ^ 0x63
    inverse_sbox = [0] * 256
    for x in range(256):
        inverse_sbox[sbox[x]] = x
    return sbox, inverse_sbox


SBOX, INVERSE_SBOX = _build_sbox()
PRODUCT = {c: [_multiply(c, x) for x in range(256)] for c in (1, 2, 3, 9, 11, 13, 14)}


def expand_key(key):
    """Round keys as a list of 16-byte lists, Nr + 1 of them."""
    key_words = len(key) // 4
    if key_words not in (4, 6, 8):
        raise ValueError("AES key must be 16, 24 or 32 bytes")
    rounds = key_words + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(key_words)]
    round_constant = 1
    for i in range(key_words, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % key_words == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = _xtime(round_constant)
        elif key_words > 6 and i % key_words == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - key_words], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


# State byte 4c+r holds row r of column c, as the input bytes are laid out
def _shift_rows(state):
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def _inverse_shift_rows(state):
    return [state[4 * ((c - r) % 4) + r] for c in range(4) for r in range(4)]


def _mix_columns(state, coefficients):
    mixed = []
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            value = 0
            for k in range(4):
                value ^= PRODUCT[coefficients[(k - r) % 4]][column[k]]
            mixed.append(value)
    return mixed


def encrypt_block(round_keys, block):
    rounds = len(round_keys) - 1
    state = _add_round_key(list(block), round_keys[0])
    for r in range(1, rounds + 1):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if r != rounds:
            state = _mix_columns(state, (2, 3, 1, 1))
        state = _add_round_key(state, round_keys[r])
    return bytes(state)


def decrypt_block(round_keys, block):
    rounds = len(round_keys) - 1
    state = _add_round_key(list(block), round_keys[rounds])
    for r in range(rounds - 1, -1, -1):
        state = _inverse_shift_rows(state)
        state = [INVERSE_SBOX[b] for b in state]
        state = _add_round_key(state, round_keys[r])
        if r != 0:
            state = _mix_columns(state, (0x0E, 0x0B, 0x0D, 0x09))
    return bytes(state)


def cbc_encrypt(key, iv, plaintext):
    round_keys = expand_key(key)
    previous = iv
    out = bytearray()
    for i in range(0, len(plaintext), 16):
        block = bytes(a ^ b for a, b in zip(plaintext[i:i + 16], previous))
        previous = encrypt_block(round_keys, block)
        out += previous
    return bytes(out)


def cbc_decrypt(key, iv, ciphertext):
    round_keys = expand_key(key)
    previous = iv
    out = bytearray()
    for i in range(0, len(ciphertext), 16):
        block = ciphertext[i:i + 16]
        out += bytes(a ^ b for a, b in zip(decrypt_block(round_keys, block), previous))
        previous = block
    return bytes(out)


# FIPS-197 Appendix C, examples C.1 to C.3
APPENDIX_C = (
    ("000102030405060708090a0b0c0d0e0f", "69c4e0d86a7b0430d8cdb78070b4c55a"),
    ("000102030405060708090a0b0c0d0e0f1011121314151617", "dda97ca4864cdfe06eaf70a0ec0d7191"),
    ("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f", "8ea2b7ca516745bfeafc49904b496089"),
)
APPENDIX_C_PLAINTEXT = "00112233445566778899aabbccddeeff"


def self_test():
    plaintext = bytes.fromhex(APPENDIX_C_PLAINTEXT)
    for key_hex, ciphertext_hex in APPENDIX_C:
        round_keys = expand_key(bytes.fromhex(key_hex))
        ciphertext = encrypt_block(round_keys, plaintext)
        if ciphertext.hex() != ciphertext_hex:
            raise AssertionError("AES encrypt mismatch for key " + key_hex)
        if decrypt_block(round_keys, ciphertext) != plaintext:
            raise AssertionError("AES decrypt mismatch for key " + key_hex)
    return len(APPENDIX_C)
