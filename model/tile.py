"""Cycle model of one sce_tile, with unknown tracking for state the program never wrote."""

import gf
import isa
from isa import MASK32


class ModelError(Exception):
    pass


# A tile that is not strict marks a stored unknown value with this bit, above the
# result chain's real bits, so the array can drop it or report it.
UNKNOWN_RESULT = 129


def known(*values):
    return all(v is not None for v in values)


def mix_word(word, inverse=False):
    column = [(word >> (8 * i)) & 0xFF for i in range(4)]
    if inverse:
        coefficients = (14, 11, 13, 9)
    else:
        coefficients = (2, 3, 1, 1)
    out = 0
    for i in range(4):
        byte = 0
        for k in range(4):
            byte ^= gf.gmul(column[(i + k) % 4], coefficients[k])
        out |= byte << (8 * i)
    return out


class SboxEntry:

    def __init__(self, kind, data, pattern, dst, bypass):
        self.kind = kind
        self.data = data
        self.pattern = pattern
        self.dst = dst
        self.bypass = bypass


class Tile:

    def __init__(self, row=0, col=0, rf_entries=6, strict=True):
        self.row = row
        self.strict = strict
        self.col = col
        self.rf_entries = rf_entries
        self.cycle = 0

        # architectural state, None where unknown
        self.rf = [[None] * rf_entries for _ in range(4)]
        self.k = [None] * 4
        self.w = [[None] * 4 for _ in range(4)]
        self.t = None
        self.mailbox = None
        self.broadcast = None
        self.a1 = [None] * 4
        self.a2 = [None] * 4
        self.patterns = [None] * 16
        self.reset()

    def reset(self):
        self.instr_chain = 0
        self.block_chain = 0
        self.result_chain = 0
        self.decode = 0
        self.sbox = [None, None]

    # register file

    def read(self, j, index):
        if index >= self.rf_entries:
            return 0
        return self.rf[j][index]

    def fail(self, message):
        raise ModelError(f"tile row {self.row} col {self.col}, cycle {self.cycle}: {message}")

    # one clock cycle

    def step(self, instr_in=0, block_in=0, result_in=0, row=None, col=None):
        if row is not None:
            self.row = row
        if col is not None:
            self.col = col
        outputs = (self.instr_chain, self.block_chain, self.result_chain)

        register_writes = []
        state_writes = []
        result = None

        # cycle 2 of the pass two words back
        entry = self.sbox[1]
        if entry is not None:
            lanes = self.exchange(entry)
            if entry.kind == isa.SX_PASS:
                for j in range(4):
                    register_writes.append((j, entry.dst, self.join(lanes[4 * j:4 * j + 4]), "pass"))
            else:
                state_writes.append(("t", self.join(lanes[12:16])))

        # issue
        new_entry = None
        if self.decode >> isa.INSTR_VALID & 1:
            slots, shared = isa.decode(self.decode)
            for j, slot in enumerate(slots):
                value = self.alu(j, slot)
                if value is not False:
                    register_writes.append((j, slot["dst"], value, "alu"))
            new_entry = self.issue_sbox(slots, shared)
            result = self.key_op(slots, shared, state_writes)

        # write back at the clock edge
        seen = set()
        for j, index, value, port in register_writes:
            if index >= self.rf_entries:
                continue
            if (j, index) in seen:
                self.fail(f"two writes to r{index} of cluster {j} in one cycle")
            seen.add((j, index))
            self.rf[j][index] = value
        for name, value in state_writes:
            if name == "t":
                self.t = value
            elif name == "k":
                self.k = value
            elif name[0] == "w":
                self.w[name[1]] = value
            elif name[0] == "a1":
                self.a1[name[1]] = value
            elif name[0] == "a2":
                self.a2[name[1]] = value
            elif name[0] == "p":
                self.patterns[name[1]] = value

        # input-block chain into the mailbox and the broadcast register
        block = self.block_chain
        if block >> isa.BLOCK_VALID & 1:
            data = block & isa.MASK128
            if block >> isa.BLOCK_BCAST & 1:
                self.broadcast = data
            elif (block >> isa.BLOCK_TAG & 3) == self.row:
                self.mailbox = data

        # chains, decode and S-box pipeline
        self.result_chain = result_in if result is None else result
        self.decode = self.instr_chain
        self.instr_chain = instr_in
        self.block_chain = block_in
        if self.sbox[0] is not None:
            self.sbox[0].data = [None if x is None else gf.TOWER_INVERSE[x] for x in self.sbox[0].data] \
                if not self.sbox[0].bypass else self.sbox[0].data
        self.sbox = [new_entry, self.sbox[0]]
        self.cycle += 1
        return outputs

    @staticmethod
    def join(lanes):
        if any(x is None for x in lanes):
            return None
        return sum(x << (8 * i) for i, x in enumerate(lanes))

    def alu(self, j, slot):
        op = slot["op"]
        if op == isa.OP_LDMB:
            return None if self.mailbox is None else isa.words_of(self.mailbox)[j]
        if op == isa.OP_LDBC:
            return None if self.broadcast is None else isa.words_of(self.broadcast)[j]
        if op not in (isa.OP_ADD, isa.OP_XOR, isa.OP_MIX, isa.OP_IMIX):
            return False
        a = self.read(j, slot["ra"])
        b = self.read(j, slot["rb"])
        c = self.k[j] if slot["ck"] else self.read(j, slot["rc"])
        if not known(a, b, c):
            return None
        if op == isa.OP_ADD:
            return isa.rotl32((a + b + c) & MASK32, slot["rot"])
        if op == isa.OP_XOR:
            return isa.rotl32(a ^ b ^ c, slot["rot"])
        return mix_word(a, op == isa.OP_IMIX) ^ b ^ c

    def issue_sbox(self, slots, shared):
        sx_op = shared["sx_op"]
        if sx_op not in (isa.SX_PASS, isa.SX_KEY):
            return None
        sources = [self.read(j, slots[j]["rc"]) for j in range(4)]
        if sx_op == isa.SX_KEY:
            sources[3] = None if self.k[3] is None else isa.rotl32(self.k[3], 24)
        data = []
        for j in range(4):
            for k in range(4):
                byte = None if sources[j] is None else (sources[j] >> (8 * k)) & 0xFF
                if not shared["sx_bypass"]:
                    byte = None if byte is None or self.a1[k] is None else gf.affine_apply(self.a1[k], byte)
                data.append(byte)
        return SboxEntry(sx_op, data, shared["sx_pat"], shared["sx_dst"], shared["sx_bypass"])

    def exchange(self, entry):
        pattern = self.patterns[entry.pattern]
        if entry.bypass:
            substituted = entry.data
        else:
            substituted = []
            for b, x in enumerate(entry.data):
                a2 = self.a2[b % 4]
                substituted.append(None if x is None or a2 is None else gf.affine_apply(a2, x))
        if pattern is None:
            return [None] * 16
        return [substituted[(pattern >> (4 * lane)) & 15] for lane in range(16)]

    def key_op(self, slots, shared, state_writes):
        kop, karg = shared["kop"], shared["karg"]
        ra = [self.read(j, slots[j]["ra"]) for j in range(4)]
        if kop == isa.KOP_KSTEP:
            t = None if self.t is None else self.t ^ isa.rcon(karg & 15)
            words = []
            running = t
            for w in range(4):
                running = None if running is None or self.k[w] is None else running ^ self.k[w]
                words.append(running)
            state_writes.append(("k", words))
        elif kop == isa.KOP_KARIA:
            a = karg & 3
            first, second = self.w[a], self.w[(a + 1) & 3]
            if known(*first, *second):
                value = isa.join_words(first) ^ isa.aria_rotr(isa.join_words(second), isa.ARIA_ROTATIONS[karg >> 2])
                state_writes.append(("k", isa.words_of(value)))
            else:
                state_writes.append(("k", [None] * 4))
        elif kop == isa.KOP_KW:
            state_writes.append(("k", list(self.w[karg & 3])))
        elif kop == isa.KOP_KRF:
            state_writes.append(("k", ra))
        elif kop == isa.KOP_WBC:
            words = [None] * 4 if self.broadcast is None else isa.words_of(self.broadcast)
            state_writes.append((("w", karg & 3), words))
        elif kop == isa.KOP_WRF:
            state_writes.append((("w", karg & 3), ra))
        elif kop == isa.KOP_MAPW:
            value = None if self.broadcast is None else self.broadcast & ((1 << 72) - 1)
            state_writes.append((("a2" if karg & 4 else "a1", karg & 3), value))
        elif kop == isa.KOP_PATW:
            value = None if self.broadcast is None else self.broadcast & ((1 << 64) - 1)
            state_writes.append((("p", karg & 15), value))
        elif kop == isa.KOP_STORE and karg >> self.col & 1:
            if not known(*ra):
                if self.strict:
                    self.fail(f"store of an unknown value from r{slots[0]['ra']}")
                return 1 << UNKNOWN_RESULT | 1 << isa.RESULT_VALID
            return 1 << isa.RESULT_VALID | isa.join_words(ra)
        return None


# single-tile driver

class Run:

    def __init__(self):
        self.stimulus = []
        self.outputs = []
        self.stores = []


def is_load(word):
    slots, _ = isa.decode(word)
    return any(slot["op"] == isa.OP_LDMB for slot in slots)


def run_program(program, key=bytes(32), blocks=(), row=0, col=0, bubble=None, gap=None,
                iterations=None, drain=16, rf_entries=6, tile=None, idle=0):
    """Drive one tile as the sequencer would, one block per loop iteration.

    The block for a load is sent right after the previous load, tagged with the
    tile's row. ``bubble(cycle)`` can hold back a word, and ``gap()`` gives the
    bubbles that follow each word. The run starts with ``idle`` empty cycles and
    ends when the load after ``iterations`` iterations (default one more than the
    blocks) is reached, or at HALT, plus ``drain`` cycles.
    """
    if tile is None:
        tile = Tile(row, col, rf_entries)
    row, col = tile.row, tile.col
    image = program.image
    key = bytes(key).ljust(32, b"\0")
    blocks = list(blocks)
    if iterations is None:
        iterations = len(blocks) + 1
    run = Run()
    pc, loop_address = 0, 0
    literal = None
    block_ready = False
    loads = 0
    done_at = None
    hold = 0
    cycle = 0
    while done_at is None or cycle < done_at:
        instr, block = 0, 0
        if done_at is not None or cycle < idle:
            pass
        elif literal is not None:
            block = isa.block_word(literal, broadcast=True)
            literal = None
        elif hold:
            hold -= 1
        elif bubble is None or not bubble(cycle):
            word = image[pc]
            load = is_load(word)
            if load and loads == iterations:
                done_at = cycle + drain
            elif not (load and blocks and not block_ready):
                instr = 1 << isa.INSTR_VALID | word & ((1 << isa.WORD_BITS) - 1)
                if word >> isa.CONTROL_BITS["keylo"] & 1:
                    block = isa.block_word(int.from_bytes(key[:16], "little"), broadcast=True)
                elif word >> isa.CONTROL_BITS["keyhi"] & 1:
                    block = isa.block_word(int.from_bytes(key[16:], "little"), broadcast=True)
                if load:
                    loads += 1
                    block_ready = False
                if word >> isa.CONTROL_BITS["mark"] & 1:
                    loop_address = pc
                if word >> isa.CONTROL_BITS["lit"] & 1:
                    literal = image[pc + 1]
                    pc += 2
                elif word >> isa.CONTROL_BITS["loop"] & 1:
                    pc = loop_address
                else:
                    pc += 1
                if word >> isa.CONTROL_BITS["halt"] & 1:
                    done_at = cycle + drain
                if gap is not None:
                    hold = gap()
        if block == 0 and blocks and not block_ready and cycle >= idle and not (instr and is_load(instr)):
            block = isa.block_word(isa.to_bus(blocks.pop(0)), tag=row)
            block_ready = True
        run.stimulus.append((instr, block, 0))
        outputs = tile.step(instr, block, 0, row, col)
        run.outputs.append(outputs)
        if outputs[2] >> isa.RESULT_VALID & 1:
            run.stores.append(isa.from_bus(outputs[2] & isa.MASK128))
        cycle += 1
    return run
