"""Assembler for the tile microcode, with the program rules of the instruction set."""

import re
import sys

import gf
import isa

REGISTER_COUNT = 16
ZERO = 15
UNROLL = 3


class AsmError(Exception):
    pass


class Word:
    """One microcode word: a bundle, or a literal that follows a word with LIT set."""

    def __init__(self, line, text):
        self.line = line
        self.text = text
        self.slots = [dict() for _ in range(4)]
        self.owners = [dict() for _ in range(4)]
        self.shared = {}
        self.control = set()
        self.literal = None

    def set_slot(self, cluster, name, value, owner):
        if name in self.slots[cluster] and self.slots[cluster][name] != value:
            raise AsmError(f"port conflict in cluster {cluster}: field {name} is wanted by "
                           f"{self.owners[cluster][name]} and {owner}")
        self.slots[cluster][name] = value
        self.owners[cluster][name] = owner

    def set_shared(self, name, value, owner):
        if name in self.shared:
            raise AsmError(f"slot conflict: {owner} and another operation both need {name}")
        self.shared[name] = value

    def encode(self):
        if self.literal is not None:
            return self.literal
        slots = []
        for slot in self.slots:
            full = {"op": 0, "ck": 0, "rot": 0, "ra": ZERO, "rb": ZERO, "rc": ZERO, "dst": ZERO}
            full.update(slot)
            slots.append(full)
        shared = {"sx_op": 0, "sx_bypass": 0, "sx_pat": 0, "sx_dst": 0, "kop": 0, "karg": 0}
        shared.update(self.shared)
        return isa.encode(slots, shared, sorted(self.control))


class Program:

    def __init__(self, name, words, rf_entries):
        self.name = name
        self.words = words
        self.rf_entries = rf_entries
        self.trace = []

    @property
    def image(self):
        values = [w.encode() for w in self.words]
        return values + [0] * (256 - len(values))

    def hex_lines(self):
        return [f"{value:032x}" for value in self.image]

    def loop_range(self):
        """First and last address of the loop body, or None for a straight program."""
        marks = [a for a, w in enumerate(self.words) if "mark" in w.control]
        loops = [a for a, w in enumerate(self.words) if "loop" in w.control]
        if not loops:
            return None
        return (marks[0] if marks else 0), loops[0]


# operand parsing

def parse_int(text, what):
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f"bad {what} '{text}'") from None


def parse_register(text, rf_entries):
    text = text.strip().lower()
    if text == "z":
        return ZERO
    match = re.fullmatch(r"r(\d+)", text)
    if not match:
        raise AsmError(f"bad register '{text}'")
    index = int(match.group(1))
    if index >= REGISTER_COUNT:
        raise AsmError(f"register '{text}' does not exist")
    if rf_entries <= index < ZERO:
        raise AsmError(f"register '{text}' is beyond the {rf_entries} entries of the register file")
    return index


def parse_range(text, what, low, high):
    value = parse_int(text.strip(), what)
    if not low <= value <= high:
        raise AsmError(f"{what} {value} is outside {low} to {high}")
    return value


def parse_pattern(text):
    match = re.fullmatch(r"p(\d+)", text.strip().lower())
    if not match or int(match.group(1)) > 15:
        raise AsmError(f"bad pattern '{text}', expected p0 to p15")
    return int(match.group(1))


def split_operands(text, count, mnemonic):
    operands = [t.strip() for t in text.split(",")] if text.strip() else []
    if len(operands) != count:
        raise AsmError(f"{mnemonic} takes {count} operands, got {len(operands)}")
    return operands


# slot assemblers

ALU_OPS = {"add": isa.OP_ADD, "xor": isa.OP_XOR, "mix": isa.OP_MIX, "imix": isa.OP_IMIX}


def assemble_alu(word, clusters, mnemonic, rest, rf_entries):
    rot = 0
    match = re.search(r"\brot\s+(\S+)\s*$", rest)
    if match:
        rot = parse_range(match.group(1), "rotation", 0, 31)
        rest = rest[:match.start()]
        if mnemonic not in ("add", "xor"):
            raise AsmError(f"{mnemonic} has no rotation")

    if mnemonic in ("ldmb", "ldbc"):
        (dst,) = split_operands(rest, 1, mnemonic)
        fields = {"op": isa.OP_LDMB if mnemonic == "ldmb" else isa.OP_LDBC,
                  "dst": parse_register(dst, rf_entries)}
    else:
        if mnemonic == "mov":
            dst, a = split_operands(rest, 2, mnemonic)
            b, c, op = "z", "z", isa.OP_XOR
        else:
            dst, a, b, c = split_operands(rest, 4, mnemonic)
            op = ALU_OPS[mnemonic]
        fields = {"op": op, "rot": rot, "dst": parse_register(dst, rf_entries),
                  "ra": parse_register(a, rf_entries), "rb": parse_register(b, rf_entries)}
        if c.strip().lower() == "k":
            fields["ck"] = 1
        else:
            fields["ck"] = 0
            fields["rc"] = parse_register(c, rf_entries)

    for j in clusters:
        if "op" in word.slots[j]:
            raise AsmError(f"cluster {j} has two ALU operations")
        for name, value in fields.items():
            word.set_slot(j, name, value, mnemonic)


def parse_sources(text, rf_entries):
    parts = text.split("/")
    if len(parts) == 1:
        return [parse_register(parts[0], rf_entries)] * 4
    if len(parts) != 4:
        raise AsmError(f"bad source list '{text}', give one register or four separated by /")
    return [parse_register(p, rf_entries) for p in parts]


def assemble_sbox(word, mnemonic, rest, rf_entries):
    bypass = 0
    match = re.search(r"\bbypass\s*$", rest)
    if match:
        bypass = 1
        rest = rest[:match.start()]
    if mnemonic == "xbar":
        bypass = 1

    if mnemonic == "keypass":
        operands = [t.strip() for t in rest.split(",")]
        if len(operands) not in (1, 2):
            raise AsmError("keypass takes a pattern and an optional source")
        pattern = parse_pattern(operands[0])
        if len(operands) == 2:
            for j, source in enumerate(parse_sources(operands[1], rf_entries)[:3]):
                word.set_slot(j, "rc", source, "keypass")
        word.set_shared("sx_op", isa.SX_KEY, mnemonic)
        word.set_shared("sx_dst", 0, mnemonic)
    else:
        dst, sources, pattern_text = split_operands(rest, 3, mnemonic)
        pattern = parse_pattern(pattern_text)
        for j, source in enumerate(parse_sources(sources, rf_entries)):
            word.set_slot(j, "rc", source, mnemonic)
        word.set_shared("sx_op", isa.SX_PASS, mnemonic)
        word.set_shared("sx_dst", parse_register(dst, rf_entries), mnemonic)
    word.set_shared("sx_bypass", bypass, mnemonic)
    word.set_shared("sx_pat", pattern, mnemonic)


def assemble_key(word, mnemonic, rest, rf_entries):
    kop = isa.KOP_NAMES.index(mnemonic)
    if mnemonic == "kstep":
        (n,) = split_operands(rest, 1, mnemonic)
        karg = parse_range(n, "rcon index", 0, 15)
    elif mnemonic == "karia":
        a, r = split_operands(rest, 2, mnemonic)
        rotation = parse_int(r, "rotation")
        if rotation not in isa.ARIA_ROTATIONS:
            raise AsmError(f"karia rotation {rotation} is not one of 19, 31, 67, 97, 109 or 0")
        karg = parse_range(a, "key word", 0, 3) | isa.ARIA_ROTATIONS.index(rotation) << 2
    elif mnemonic in ("kw", "wbc"):
        (a,) = split_operands(rest, 1, mnemonic)
        karg = parse_range(a, "key word", 0, 3)
    elif mnemonic == "krf":
        (r,) = split_operands(rest, 1, mnemonic)
        karg = 0
        register = parse_register(r, rf_entries)
        for j in range(4):
            word.set_slot(j, "ra", register, mnemonic)
    elif mnemonic == "wrf":
        i, r = split_operands(rest, 2, mnemonic)
        karg = parse_range(i, "key word", 0, 3)
        register = parse_register(r, rf_entries)
        for j in range(4):
            word.set_slot(j, "ra", register, mnemonic)
    elif mnemonic == "store":
        match = re.fullmatch(r"\s*(\w+)\s*,\s*(col|mask)\s+(\S+)\s*", rest)
        if not match:
            raise AsmError("store takes a register and 'col N' or 'mask M'")
        register = parse_register(match.group(1), rf_entries)
        if match.group(2) == "col":
            karg = 1 << parse_range(match.group(3), "column", 0, 3)
        else:
            karg = parse_range(match.group(3), "mask", 0, 15)
        for j in range(4):
            word.set_slot(j, "ra", register, mnemonic)
    elif mnemonic == "mapw":
        match = re.fullmatch(r"\s*(a1|a2)\s+(\S+)\s*", rest)
        if not match:
            raise AsmError("mapw takes a1 or a2 and a position 0 to 3")
        karg = parse_range(match.group(2), "position", 0, 3) | (match.group(1) == "a2") << 2
    elif mnemonic == "patw":
        (p,) = split_operands(rest, 1, mnemonic)
        karg = parse_pattern(p) if p.lower().startswith("p") else parse_range(p, "pattern", 0, 15)
    else:
        raise AsmError(f"unknown operation '{mnemonic}'")
    word.set_shared("kop", kop, mnemonic)
    word.set_shared("karg", karg, mnemonic)


def parse_literal(rest):
    tokens = rest.split()
    if not tokens:
        raise AsmError("literal needs a value")
    if tokens[0] == "map":
        if len(tokens) != 3 or tokens[1] not in gf.MAPS or tokens[2] not in ("a1", "a2"):
            raise AsmError(f"literal map takes one of {', '.join(sorted(gf.MAPS))} and a1 or a2")
        return gf.MAPS[tokens[1]][tokens[2] == "a2"]
    if tokens[0] == "pattern":
        lanes = [parse_range(t, "source byte", 0, 15) for t in tokens[1:]]
        if len(lanes) != 16:
            raise AsmError("literal pattern takes 16 source bytes, lane 0 first")
        return sum(source << (4 * lane) for lane, source in enumerate(lanes))
    value = parse_int("".join(tokens).replace("_", ""), "literal")
    if not 0 <= value < 1 << 128:
        raise AsmError("literal does not fit in 128 bits")
    return value


CONTROL_WORDS = {"mark", "loop", "halt", "keylo", "keyhi"}
ALU_WORDS = set(ALU_OPS) | {"mov", "ldmb", "ldbc"}
SBOX_WORDS = {"pass", "xbar", "keypass"}
KEY_WORDS = set(isa.KOP_NAMES[1:])


def assemble_line(word, text, rf_entries):
    for slot in text.split("|"):
        slot = slot.strip()
        if not slot:
            continue
        clusters = range(4)
        match = re.match(r"c([0-3*])\s*:\s*", slot)
        if match:
            if match.group(1) != "*":
                clusters = [int(match.group(1))]
            slot = slot[match.end():]
        mnemonic, _, rest = slot.replace("\t", " ").partition(" ")
        mnemonic = mnemonic.lower()
        if match and mnemonic not in ALU_WORDS:
            raise AsmError(f"a cluster prefix only goes with an ALU operation, not '{mnemonic}'")
        if mnemonic == "nop":
            if rest.strip():
                raise AsmError("nop takes no operands")
        elif mnemonic in CONTROL_WORDS:
            if rest.strip():
                raise AsmError(f"{mnemonic} takes no operands")
            word.control.add(mnemonic)
        elif mnemonic in ALU_WORDS:
            assemble_alu(word, clusters, mnemonic, rest, rf_entries)
        elif mnemonic in SBOX_WORDS:
            assemble_sbox(word, mnemonic, rest, rf_entries)
        elif mnemonic in KEY_WORDS:
            assemble_key(word, mnemonic, rest, rf_entries)
        else:
            raise AsmError(f"unknown operation '{mnemonic}'")


def parse(text, rf_entries):
    words = []
    labels = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.split(r"[#;]", raw, maxsplit=1)[0].strip()
        try:
            match = re.match(r"([A-Za-z_]\w*)\s*:", line)
            if match and not re.fullmatch(r"c[0-3*]", match.group(1)):
                if match.group(1) in labels:
                    raise AsmError(f"label '{match.group(1)}' is defined twice")
                labels[match.group(1)] = len(words)
                line = line[match.end():].strip()
            if not line:
                continue
            word = Word(number, raw.strip())
            mnemonic, _, rest = line.replace("\t", " ").partition(" ")
            if mnemonic.lower() == "literal":
                if not words or words[-1].literal is not None:
                    raise AsmError("a literal must follow an instruction word")
                words[-1].control.add("lit")
                word.literal = parse_literal(rest)
            else:
                assemble_line(word, line, rf_entries)
            words.append(word)
        except AsmError as error:
            raise AsmError(f"line {number}: {error}") from None
    if len(words) > 256:
        raise AsmError(f"program has {len(words)} words, the microcode memory holds 256")
    return words, labels


# program rules

class Access:

    def __init__(self, kind, element, offset):
        self.kind = kind
        self.element = element
        self.offset = offset


def register(j, index, rf_entries):
    return ("R", j, index) if index < rf_entries else None


def accesses(word, rf_entries):
    """Reads and writes of one word, with their cycle from issue."""
    slots, shared = isa.decode(word.encode())
    found = []

    def read(element, offset=0):
        if element is not None:
            found.append(Access("r", element, offset))

    def write(element, offset=0):
        if element is not None:
            found.append(Access("w", element, offset))

    for j, slot in enumerate(slots):
        op = slot["op"]
        if op in (isa.OP_ADD, isa.OP_XOR, isa.OP_MIX, isa.OP_IMIX):
            read(register(j, slot["ra"], rf_entries))
            read(register(j, slot["rb"], rf_entries))
            read(("K",) if slot["ck"] else register(j, slot["rc"], rf_entries))
            write(register(j, slot["dst"], rf_entries))
        elif op == isa.OP_LDMB:
            write(register(j, slot["dst"], rf_entries))
        elif op == isa.OP_LDBC:
            read(("BC",))
            write(register(j, slot["dst"], rf_entries))

    sx_op = shared["sx_op"]
    if sx_op in (isa.SX_PASS, isa.SX_KEY):
        for j in range(4):
            if sx_op == isa.SX_KEY and j == 3:
                read(("K",))
            else:
                read(register(j, slots[j]["rc"], rf_entries))
        if not shared["sx_bypass"]:
            for k in range(4):
                read(("A1", k))
                read(("A2", k), 2)
        read(("P", shared["sx_pat"]), 2)
        if sx_op == isa.SX_PASS:
            for j in range(4):
                write(register(j, shared["sx_dst"], rf_entries), 2)
        else:
            write(("T",), 2)

    kop, karg = shared["kop"], shared["karg"]
    every_ra = [register(j, slots[j]["ra"], rf_entries) for j in range(4)]
    if kop == isa.KOP_KSTEP:
        read(("T",))
        read(("K",))
        write(("K",))
    elif kop == isa.KOP_KARIA:
        read(("W", karg & 3))
        read(("W", (karg + 1) & 3))
        write(("K",))
    elif kop == isa.KOP_KW:
        read(("W", karg & 3))
        write(("K",))
    elif kop == isa.KOP_KRF:
        for element in every_ra:
            read(element)
        write(("K",))
    elif kop == isa.KOP_WBC:
        read(("BC",))
        write(("W", karg & 3))
    elif kop == isa.KOP_WRF:
        for element in every_ra:
            read(element)
        write(("W", karg & 3))
    elif kop == isa.KOP_STORE:
        for element in every_ra:
            read(element)
    elif kop == isa.KOP_MAPW:
        read(("BC",))
        write(("A2" if karg & 4 else "A1", karg & 3))
    elif kop == isa.KOP_PATW:
        read(("BC",))
        write(("P", karg & 15))
    return found


def element_name(element):
    if element[0] == "R":
        return f"r{element[2]} of cluster {element[1]}"
    if len(element) == 2:
        return f"{element[0]}{element[1]}" if element[0] in ("A1", "A2") else f"{element[0]}[{element[1]}]"
    return element[0]


def trace_program(words):
    """Addresses in the order the sequencer sends them, the loop unrolled."""
    address, loop_address, back_edges = 0, 0, 0
    trace = []
    while True:
        if address >= len(words):
            raise AsmError("the program runs past its last word without LOOP or HALT")
        word = words[address]
        if word.literal is not None:
            raise AsmError(f"line {word.line}: the sequencer would execute a literal")
        trace.append(address)
        if "lit" in word.control and ({"loop", "halt"} & word.control):
            raise AsmError(f"line {word.line}: a word with LIT cannot also carry LOOP or HALT")
        if "mark" in word.control:
            loop_address = address
        if "halt" in word.control:
            return trace
        if "loop" in word.control:
            back_edges += 1
            if back_edges == UNROLL:
                return trace
            address = loop_address
        else:
            address += 2 if "lit" in word.control else 1


def check(program, array_rules=True):
    words = program.words
    trace = trace_program(words)
    program.trace = trace
    rf = program.rf_entries
    found = [accesses(words[a], rf) for a in trace]

    def fail(position, message):
        word = words[trace[position]]
        raise AsmError(f"line {word.line} ({word.text}): {message}")

    # rules 1 to 3 over every pair of words that can meet in the pipeline
    for i, accesses_i in enumerate(found):
        writes_i = [x for x in accesses_i if x.kind == "w"]
        seen = {}
        for x in writes_i:
            if x.element in seen:
                fail(i, f"writes {element_name(x.element)} twice in one word")
            seen[x.element] = x
        for x in writes_i:
            for y in accesses_i:
                if y.kind == "r" and y.element == x.element and x.offset < y.offset:
                    fail(i, f"writes {element_name(x.element)} while its own pass reads it in cycle {y.offset}")
        for j in range(i + 1, min(i + 3, len(found))):
            distance = j - i
            for x in writes_i:
                for y in found[j]:
                    if y.element != x.element:
                        continue
                    if y.kind == "r" and distance <= x.offset - y.offset:
                        fail(j, f"reads {element_name(x.element)} while a write to it is in flight")
                    if y.kind == "w" and distance <= x.offset:
                        fail(j, f"writes {element_name(x.element)} while another write to it is in flight")
            for y in found[j]:
                if y.kind != "w":
                    continue
                for x in accesses_i:
                    if x.kind == "r" and x.element == y.element and distance < x.offset - y.offset:
                        fail(j, f"writes {element_name(y.element)} before the pass {distance} word(s) earlier reads it")

    # rule 4, broadcast register order
    broadcast = False
    for i, address in enumerate(trace):
        word = words[address]
        reads_bc = any(x.kind == "r" and x.element == ("BC",) for x in found[i])
        carries = bool({"keylo", "keyhi"} & word.control)
        if reads_bc and carries:
            fail(i, "reads BC in the word that carries a key broadcast")
        if reads_bc and not broadcast:
            fail(i, "reads BC before any broadcast or literal")
        if carries or "lit" in word.control:
            broadcast = True

    # array rules for stores
    if not array_rules:
        return program
    expected = 0
    for i, address in enumerate(trace):
        slots, shared = isa.decode(words[address].encode())
        if shared["kop"] != isa.KOP_STORE:
            continue
        mask = shared["karg"] & 15
        if mask not in (1, 2, 4, 8):
            fail(i, f"store mask {mask:04b} must have exactly one bit set")
        column = mask.bit_length() - 1
        if column != expected:
            fail(i, f"store to column {column} where column {expected} is next")
        expected = (expected + 1) % 4
    return program


def assemble(text, name="program", rf_entries=6, array_rules=True):
    """Assemble and check a program. Tile tests may drop the array rules for stores."""
    words, labels = parse(text, rf_entries)
    program = Program(name, words, rf_entries)
    program.labels = labels
    return check(program, array_rules)


def assemble_file(path, rf_entries=6):
    with open(path) as source:
        name = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        return assemble(source.read(), name, rf_entries)


def main(argv):
    for path in argv[1:]:
        try:
            program = assemble_file(path)
        except AsmError as error:
            print(f"{path}: {error}")
            return 1
        span = program.loop_range()
        loop = f", loop {span[1] - span[0] + 1} words" if span else ""
        print(f"{path}: {len(program.words)} words{loop}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
