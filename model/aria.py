"""ARIA-128, ARIA-192 and ARIA-256 encryption and decryption on 16-byte blocks."""

from gf import SBOX

CONSTANTS = [
    0x517CC1B727220A94FE13ABE8FA9A6EE0,
    0x6DB14ACC9E21C820FF28B1D5EF5DE2B0,
    0xDB92371D2126E9700324977504E8C90E,
]
MASK = (1 << 128) - 1
ROUNDS = {16: 12, 24: 14, 32: 16}

# substitution layers by byte position
TYPE1 = ["aria_s1", "aria_s2", "aria_s1inv", "aria_s2inv"]
TYPE2 = ["aria_s1inv", "aria_s2inv", "aria_s1", "aria_s2"]

# diffusion layer, output byte i is the XOR of these input bytes
DIFFUSION = [
    (3, 4, 6, 8, 9, 13, 14),
    (2, 5, 7, 8, 9, 12, 15),
    (1, 4, 6, 10, 11, 12, 15),
    (0, 5, 7, 10, 11, 13, 14),
    (0, 2, 5, 8, 11, 14, 15),
    (1, 3, 4, 9, 10, 14, 15),
    (0, 2, 7, 9, 10, 12, 13),
    (1, 3, 6, 8, 11, 12, 13),
    (0, 1, 4, 7, 10, 13, 15),
    (0, 1, 5, 6, 11, 12, 14),
    (2, 3, 5, 6, 8, 13, 15),
    (2, 3, 4, 7, 9, 12, 14),
    (1, 2, 6, 7, 9, 11, 12),
    (0, 3, 6, 7, 8, 10, 13),
    (0, 3, 4, 5, 9, 11, 14),
    (1, 2, 4, 5, 8, 10, 15),
]


# 128-bit values are integers with byte 0 most significant, as the ARIA specification writes them

def to_int(data):
    return int.from_bytes(bytes(data), "big")


def to_bytes(value):
    return value.to_bytes(16, "big")


def rotr(value, n):
    return ((value >> n) | (value << (128 - n))) & MASK


def substitute(value, types):
    data = to_bytes(value)
    return to_int(SBOX[types[i % 4]][b] for i, b in enumerate(data))


def diffuse(value):
    data = to_bytes(value)
    out = []
    for sources in DIFFUSION:
        byte = 0
        for j in sources:
            byte ^= data[j]
        out.append(byte)
    return to_int(out)


def round_odd(value, round_key):
    return diffuse(substitute(value ^ round_key, TYPE1))


def round_even(value, round_key):
    return diffuse(substitute(value ^ round_key, TYPE2))


def key_words(key):
    kl = to_int(key[:16])
    kr = to_int(bytes(key[16:]).ljust(16, b"\0"))
    first = {16: 0, 24: 1, 32: 2}[len(key)]
    ck = [CONSTANTS[(first + i) % 3] for i in range(3)]
    w0 = kl
    w1 = round_odd(w0, ck[0]) ^ kr
    w2 = round_even(w1, ck[1]) ^ w0
    w3 = round_odd(w2, ck[2]) ^ w1
    return [w0, w1, w2, w3]


def encryption_keys(key):
    w = key_words(key)
    keys = []
    for r in (19, 31, 67, 97, 109):
        for i in range(4):
            keys.append(w[i] ^ rotr(w[(i + 1) % 4], r))
    return keys[:ROUNDS[len(key)] + 1]


def decryption_keys(key):
    keys = encryption_keys(key)
    rounds = len(keys) - 1
    return [keys[rounds]] + [diffuse(keys[rounds - i]) for i in range(1, rounds)] + [keys[0]]


def crypt(round_keys, block):
    rounds = len(round_keys) - 1
    value = to_int(block)
    for i in range(rounds - 1):
        if i % 2 == 0:
            value = round_odd(value, round_keys[i])
        else:
            value = round_even(value, round_keys[i])
    value = substitute(value ^ round_keys[rounds - 1], TYPE2) ^ round_keys[rounds]
    return to_bytes(value)


def encrypt(key, block):
    return crypt(encryption_keys(key), block)


def decrypt(key, block):
    return crypt(decryption_keys(key), block)
