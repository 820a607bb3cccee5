"""GF(2^8) arithmetic, the tile's tower field and the S-box affine maps."""

AES_POLY = 0x11B


# AES field

def gmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= AES_POLY
        b >>= 1
    return product


def gpow(a, n):
    result = 1
    while n:
        if n & 1:
            result = gmul(result, a)
        a = gmul(a, a)
        n >>= 1
    return result


def ginv(a):
    return gpow(a, 254) if a else 0


# tower field GF((2^4)^2), nibbles modulo z^4 + z + 1, bytes modulo y^2 + y + 8

def nmul(a, b):
    product = 0
    for i in range(4):
        if b >> i & 1:
            product ^= a << i
    for i in (6, 5, 4):
        if product >> i & 1:
            product ^= 0b10011 << (i - 4)
    return product


NIBBLE_INVERSE = [0] + [next(b for b in range(1, 16) if nmul(a, b) == 1) for a in range(1, 16)]


def tmul(a, b):
    ah, al = a >> 4, a & 15
    bh, bl = b >> 4, b & 15
    hh = nmul(ah, bh)
    high = hh ^ nmul(ah, bl) ^ nmul(al, bh)
    low = nmul(hh, 8) ^ nmul(al, bl)
    return high << 4 | low


def tinv(x):
    h, l = x >> 4, x & 15
    d = NIBBLE_INVERSE[nmul(nmul(h, h), 8) ^ nmul(h, l) ^ nmul(l, l)]
    return nmul(h, d) << 4 | nmul(h ^ l, d)


TOWER_INVERSE = [tinv(x) for x in range(256)]


# 8 x 8 bit matrices, one byte per output row (bit j of row i maps input bit j to output bit i)

def parity(x):
    return bin(x).count("1") & 1


def mat_apply(rows, x):
    value = 0
    for i, row in enumerate(rows):
        value |= parity(row & x) << i
    return value


def mat_from_function(f):
    columns = [f(1 << j) for j in range(8)]
    return [sum((columns[j] >> i & 1) << j for j in range(8)) for i in range(8)]


def mat_mul(p, q):
    return mat_from_function(lambda x: mat_apply(p, mat_apply(q, x)))


def mat_inverse(rows):
    table = {mat_apply(rows, x): x for x in range(256)}
    assert len(table) == 256, "singular matrix"
    return mat_from_function(lambda y: table[y])


IDENTITY = [1 << i for i in range(8)]


# change of basis: the AES generator x goes to a root of x^8 + x^4 + x^3 + x + 1 in the tower field

def _aes_root():
    for beta in range(2, 256):
        powers = [1]
        for _ in range(8):
            powers.append(tmul(powers[-1], beta))
        if powers[8] ^ powers[4] ^ powers[3] ^ powers[1] ^ powers[0] == 0:
            return beta
    raise AssertionError("no root")


_ROOT = _aes_root()
_ROOT_POWERS = [1]
for _ in range(7):
    _ROOT_POWERS.append(tmul(_ROOT_POWERS[-1], _ROOT))
TO_TOWER = mat_from_function(lambda x: _ROOT_POWERS[x.bit_length() - 1])
FROM_TOWER = mat_inverse(TO_TOWER)


def to_tower(x):
    return mat_apply(TO_TOWER, x)


def from_tower(x):
    return mat_apply(FROM_TOWER, x)


# S-boxes in the AES field

def _rotl8(x, n):
    return (x << n | x >> (8 - n)) & 0xFF


AES_AFFINE = mat_from_function(lambda x: x ^ _rotl8(x, 1) ^ _rotl8(x, 2) ^ _rotl8(x, 3) ^ _rotl8(x, 4))
AES_CONSTANT = 0x63


def squarings(n):
    return mat_from_function(lambda x: gpow(x, 1 << n))


# ARIA S2(x) = B * x^247 + E2, B given one output bit per row, bit 0 first
ARIA_B = [0x7A, 0xBC, 0xEB, 0xB9, 0x34, 0x81, 0xBA, 0xCB]
ARIA_S2_CONSTANT = 0xE2


def aes_sbox(x):
    return mat_apply(AES_AFFINE, ginv(x)) ^ AES_CONSTANT


def aria_s2(x):
    return mat_apply(ARIA_B, gpow(x, 247)) ^ ARIA_S2_CONSTANT


def _inverse_table(f):
    table = [0] * 256
    for x in range(256):
        table[f(x)] = x
    return table


SBOX = {
    "aes": [aes_sbox(x) for x in range(256)],
    "aria_s2": [aria_s2(x) for x in range(256)],
}
SBOX["aria_s1"] = SBOX["aes"]
SBOX["aes_inv"] = _inverse_table(lambda x: SBOX["aes"][x])
SBOX["aria_s1inv"] = SBOX["aes_inv"]
SBOX["aria_s2inv"] = _inverse_table(lambda x: SBOX["aria_s2"][x])


# affine maps around the tower inversion: s(x) = A2(tinv(A1(x)))

def affine_word(rows, constant):
    value = constant << 64
    for i, row in enumerate(rows):
        value |= row << (8 * i)
    return value


def affine_apply(word, x):
    value = (word >> 64) & 0xFF
    for i in range(8):
        value ^= parity((word >> (8 * i)) & 0xFF & x) << i
    return value


def _maps():
    # forward boxes: A1 enters the tower, A2 leaves it and applies the output map
    aes_a1 = affine_word(TO_TOWER, 0)
    aes_a2 = affine_word(mat_mul(AES_AFFINE, FROM_TOWER), AES_CONSTANT)
    s2_a2 = affine_word(mat_mul(ARIA_B, mat_mul(squarings(3), FROM_TOWER)), ARIA_S2_CONSTANT)

    # inverse boxes: A1 undoes the output map, A2 leaves the tower
    affine_inverse = mat_inverse(AES_AFFINE)
    aes_inv_rows = mat_mul(TO_TOWER, affine_inverse)
    aes_inv_a1 = affine_word(aes_inv_rows, mat_apply(aes_inv_rows, AES_CONSTANT))
    s2_inv_rows = mat_mul(TO_TOWER, mat_mul(squarings(5), mat_inverse(ARIA_B)))
    s2_inv_a1 = affine_word(s2_inv_rows, mat_apply(s2_inv_rows, ARIA_S2_CONSTANT))
    leave = affine_word(FROM_TOWER, 0)

    return {
        "aes": (aes_a1, aes_a2),
        "aria_s1": (aes_a1, aes_a2),
        "aria_s2": (aes_a1, s2_a2),
        "aes_inv": (aes_inv_a1, leave),
        "aria_s1inv": (aes_inv_a1, leave),
        "aria_s2inv": (s2_inv_a1, leave),
    }


MAPS = _maps()


def tower_sbox(a1, a2, x):
    return affine_apply(a2, TOWER_INVERSE[affine_apply(a1, x)])


for _name, (_a1, _a2) in MAPS.items():
    assert all(tower_sbox(_a1, _a2, x) == SBOX[_name][x] for x in range(256)), _name


def xtime(a):
    return gmul(a, 2)
