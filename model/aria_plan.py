"""Crossbar patterns of the ARIA programs, printed as literal lines for the microcode."""

from aria import DIFFUSION

# The diffusion XORs of the programs are
#   o3 = rotl(a ^ key, 16), o4 = rotl(x ^ o3 ^ a, 8), o5 = rotl(y ^ o4 ^ x, 8), out = rotl(z ^ y ^ o5, r)
# so byte p of a gathered register reaches output byte p + shift (mod 4) once for each shift below.
SHIFTS = {"a": (0, 2), "x": (2, 1), "y": (1, 0), "z": (0,)}


def gather(cluster):
    """State byte for every byte of the four gathered registers of one cluster."""
    need = [set(DIFFUSION[4 * cluster + q]) for q in range(4)]
    cells = [(name, p) for name in SHIFTS for p in range(4)]
    choice = {}

    def place(n):
        if n == len(cells):
            return True
        name, p = cells[n]
        outputs = [(p + shift) % 4 for shift in SHIFTS[name]]
        for source in sorted(set.intersection(*(need[q] for q in outputs))):
            choice[cells[n]] = source
            for q in outputs:
                need[q].discard(source)
            if place(n + 1):
                return True
            for q in outputs:
                need[q].add(source)
        return False

    assert place(0), f"no gather for cluster {cluster}"
    return choice


def rotated(byte):
    """Lane of a state byte when each word is rotated left by 16."""
    return byte - byte % 4 + (byte + 2) % 4


def patterns():
    choices = [gather(j) for j in range(4)]
    table = {}
    for first, lane_of in ((0, lambda byte: byte), (4, rotated)):
        for k, name in enumerate(SHIFTS):
            table[first + k] = [lane_of(choices[lane // 4][(name, lane % 4)]) for lane in range(16)]
    table[8] = [rotated(lane) for lane in range(16)]
    table[9] = list(range(16))
    return table


def check(table):
    """Run the XOR chain on sets of state bytes and compare with the diffusion rows."""
    def term(p):
        return [{table[p][lane]} for lane in range(16)]

    def xor(*values):
        return [values[0][lane] ^ values[1][lane] ^ values[2][lane] for lane in range(16)]

    def rotl(value, bits):
        shift = bits // 8
        return [value[lane - lane % 4 + (lane - shift) % 4] for lane in range(16)]

    a, x, y, z = (term(p) for p in range(4))
    o3 = rotl(a, 16)
    o4 = rotl(xor(x, o3, a), 8)
    o5 = rotl(xor(y, o4, x), 8)
    out = xor(z, y, o5)
    assert out == [set(row) for row in DIFFUSION], "patterns do not give the diffusion layer"


if __name__ == "__main__":
    table = patterns()
    check(table)
    for p, lanes in table.items():
        print(f"        literal pattern {' '.join(map(str, lanes))}    # p{p}")
