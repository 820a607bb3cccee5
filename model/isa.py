"""Field positions of the microcode word, as in the field package of the RTL."""

WORD_BITS = 120
SLOT_BITS = 25

SLOT_FIELDS = {
    "op": (0, 3),
    "ck": (3, 1),
    "rot": (4, 5),
    "ra": (9, 4),
    "rb": (13, 4),
    "rc": (17, 4),
    "dst": (21, 4),
}

SHARED_FIELDS = {
    "sx_op": (100, 2),
    "sx_bypass": (102, 1),
    "sx_pat": (103, 4),
    "sx_dst": (107, 4),
    "kop": (111, 4),
    "karg": (115, 5),
}

CONTROL_BITS = {
    "lit": 120,
    "keylo": 121,
    "keyhi": 122,
    "mark": 123,
    "loop": 124,
    "halt": 125,
}

OP_NOP, OP_ADD, OP_XOR, OP_MIX, OP_IMIX, OP_LDMB, OP_LDBC = range(7)
OP_NAMES = ["nop", "add", "xor", "mix", "imix", "ldmb", "ldbc"]

SX_NONE, SX_PASS, SX_KEY = range(3)

(KOP_NOP, KOP_KSTEP, KOP_KARIA, KOP_KW, KOP_KRF, KOP_WBC, KOP_WRF, KOP_STORE,
 KOP_MAPW, KOP_PATW) = range(10)
KOP_NAMES = ["knop", "kstep", "karia", "kw", "krf", "wbc", "wrf", "store", "mapw", "patw"]

ARIA_ROTATIONS = [19, 31, 67, 97, 109, 0, 0, 0]

# chain formats
INSTR_VALID = 120
BLOCK_VALID = 131
BLOCK_BCAST = 130
BLOCK_TAG = 128
RESULT_VALID = 128

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def decode(word):
    """Split a tile word into its slots, one dict per cluster and one shared dict."""
    slots = []
    for j in range(4):
        base = SLOT_BITS * j
        slots.append({name: field(word, base + lsb, width) for name, (lsb, width) in SLOT_FIELDS.items()})
    shared = {name: field(word, lsb, width) for name, (lsb, width) in SHARED_FIELDS.items()}
    return slots, shared


def encode(slots, shared, control=()):
    word = 0
    for j, slot in enumerate(slots):
        for name, value in slot.items():
            lsb, width = SLOT_FIELDS[name]
            assert 0 <= value < 1 << width, (name, value)
            word |= value << (SLOT_BITS * j + lsb)
    for name, value in shared.items():
        lsb, width = SHARED_FIELDS[name]
        assert 0 <= value < 1 << width, (name, value)
        word |= value << lsb
    for name in control:
        word |= 1 << CONTROL_BITS[name]
    return word


def block_word(data, tag=0, broadcast=False):
    return 1 << BLOCK_VALID | int(broadcast) << BLOCK_BCAST | tag << BLOCK_TAG | data


def result_word(data):
    return 1 << RESULT_VALID | data


def to_bus(block):
    """16 bytes to a 128-bit bus value with byte 0 in bits [7:0]."""
    return int.from_bytes(bytes(block), "little")


def from_bus(value):
    return value.to_bytes(16, "little")


def words_of(value):
    return [(value >> (32 * j)) & MASK32 for j in range(4)]


def join_words(words):
    return sum(w << (32 * j) for j, w in enumerate(words))


def rotl32(x, n):
    n %= 32
    return ((x << n) | (x >> (32 - n))) & MASK32 if n else x


def rcon(n):
    value = 1
    for _ in range(n):
        value <<= 1
        if value & 0x100:
            value ^= 0x11B
    return value


def aria_view(value):
    """Byte reversal between the bus layout and the ARIA specification's integer."""
    return int.from_bytes(value.to_bytes(16, "little"), "big")


def aria_rotr(value, r):
    v = aria_view(value)
    v = ((v >> r) | (v << (128 - r))) & MASK128 if r else v
    return aria_view(v)
