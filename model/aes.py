"""AES-128 encryption on 16-byte blocks."""

from gf import SBOX, gmul

RCON = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX["aes"][b] for b in temp]
            temp[0] ^= RCON[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def sub_bytes(state):
    return [SBOX["aes"][b] for b in state]


def shift_rows(state):
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gmul(a0, 2) ^ gmul(a1, 3) ^ a2 ^ a3,
        a0 ^ gmul(a1, 2) ^ gmul(a2, 3) ^ a3,
        a0 ^ a1 ^ gmul(a2, 2) ^ gmul(a3, 3),
        gmul(a0, 3) ^ a1 ^ a2 ^ gmul(a3, 2),
    ]


def inv_mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gmul(a0, 14) ^ gmul(a1, 11) ^ gmul(a2, 13) ^ gmul(a3, 9),
        gmul(a0, 9) ^ gmul(a1, 14) ^ gmul(a2, 11) ^ gmul(a3, 13),
        gmul(a0, 13) ^ gmul(a1, 9) ^ gmul(a2, 14) ^ gmul(a3, 11),
        gmul(a0, 11) ^ gmul(a1, 13) ^ gmul(a2, 9) ^ gmul(a3, 14),
    ]


def mix_columns(state):
    return sum((mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])


def add(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


def encrypt(key, block):
    round_keys = expand_key(key)
    state = add(list(block), round_keys[0])
    for r in range(1, 10):
        state = add(mix_columns(shift_rows(sub_bytes(state))), round_keys[r])
    state = add(shift_rows(sub_bytes(state)), round_keys[10])
    return bytes(state)
