import os
import unittest

import asm
import isa

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETUP = """
        keylo
        wbc 0
        literal pattern 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
        patw p0
"""


class RuleTest(unittest.TestCase):

    def rejects(self, body, words):
        with self.assertRaises(asm.AsmError) as caught:
            asm.assemble(SETUP + body)
        for text in words:
            self.assertIn(text, str(caught.exception))

    def accepts(self, body):
        return asm.assemble(SETUP + body)

    def test_read_in_flight(self):
        self.rejects("pass r1, r0, p0\nxor r2, r1, z, z\nhalt", ["r1", "in flight"])
        self.rejects("pass r1, r0, p0\nnop\nstore r1, col 0\nhalt", ["in flight"])
        self.rejects("keypass p0\nnop\nkstep 0\nhalt", ["T", "in flight"])
        self.accepts("pass r1, r0, p0\nnop\nnop\nxor r2, r1, z, z\nhalt")

    def test_write_in_flight(self):
        self.rejects("pass r1, r0, p0\nnop\nxor r1, r2, z, z\nhalt", ["writes r1", "in flight"])
        self.rejects("pass r1, r0, p0\npass r1, r2, p0\nhalt", ["in flight"])
        self.rejects("xor r1, r2, z, k | pass r1, r0, p0\nhalt", ["twice in one word"])
        self.rejects("kw 0 | keypass p0\nkstep 0\nhalt", ["T"])
        self.accepts("pass r1, r0, p0\nnop\nnop\nxor r1, r2, z, z\nhalt")

    def test_late_table_read(self):
        self.rejects("pass r1, r0, p0\npatw p0\nhalt", ["P[0]", "before the pass"])
        self.rejects("pass r1, r0, p0 | patw p0\nhalt", ["P[0]", "own pass"])
        self.rejects("pass r1, r0, p0\nmapw a2 1\nhalt", ["A21"])
        self.accepts("pass r1, r0, p0\nnop\npatw p0\nmapw a2 1\nhalt")
        self.accepts("pass r1, r0, p0\nmapw a1 1\nhalt")
        self.accepts("xbar r1, r0, p0\nmapw a2 1\nhalt")

    def test_broadcast_order(self):
        with self.assertRaises(asm.AsmError) as caught:
            asm.assemble("mapw a1 0\nhalt")
        self.assertIn("before any broadcast", str(caught.exception))
        with self.assertRaises(asm.AsmError) as caught:
            asm.assemble("keylo | wbc 0\nhalt")
        self.assertIn("carries a key broadcast", str(caught.exception))
        asm.assemble("keylo\nwbc 0\nhalt")
        asm.assemble("nop\nliteral 5\nldbc r1\nhalt")

    def test_store_mask(self):
        self.rejects("store r0, mask 5\nhalt", ["exactly one bit"])
        self.rejects("store r0, mask 0\nhalt", ["exactly one bit"])

    def test_store_order(self):
        self.rejects("store r0, col 1\nhalt", ["column 1", "column 0"])
        self.rejects("store r0, col 0\nstore r0, col 1\nstore r0, col 3\nhalt", ["column 3"])

    def test_back_edge(self):
        body = "ldmb r0 | mark\nxor r2, r1, z, z\nnop\npass r1, r0, p0 | loop"
        self.rejects(body, ["in flight"])
        self.accepts("ldmb r0 | mark\nnop\nxor r2, r1, z, z\npass r1, r0, p0 | loop")
        self.rejects("store r0, col 0 | mark\nstore r0, col 1\nstore r0, col 2 | loop", ["column 3"])

    def test_port_conflict(self):
        self.rejects("store r2, col 0 | xor r1, r3, z, z\nhalt", ["port conflict", "ra"])
        self.rejects("pass r1, r0, p0 | xor r2, r3, z, r4\nhalt", ["port conflict", "rc"])
        self.rejects("pass r1, r0, p0 | keypass p0\nhalt", ["sx_op"])
        self.rejects("kstep 0 | kw 0\nhalt", ["kop"])
        self.rejects("c1: xor r1, r2, z, z | c1: add r3, r2, z, z\nhalt", ["two ALU"])
        self.accepts("store r2, col 0 | xor r1, r2, z, k | pass r3, r0, p0\nhalt")

    def test_syntax(self):
        self.rejects("xor r9, r1, z, z\nhalt", ["beyond"])
        self.rejects("frob r1\nhalt", ["unknown operation"])
        self.rejects("karia 0, 20\nhalt", ["rotation"])
        self.rejects("nop\nloop\nliteral 1", ["LIT"])
        self.rejects("nop", ["runs past"])


class EncodingTest(unittest.TestCase):

    def test_fields(self):
        program = asm.assemble("c2: add r1, r2, r3, r4 rot 5 | keypass p7 | kstep 9 | keylo\nhalt")
        word = program.image[0]
        slots, shared = isa.decode(word)
        self.assertEqual(slots[2], {"op": isa.OP_ADD, "ck": 0, "rot": 5, "ra": 2, "rb": 3, "rc": 4, "dst": 1})
        self.assertEqual(slots[0]["op"], isa.OP_NOP)
        self.assertEqual(shared["sx_op"], isa.SX_KEY)
        self.assertEqual(shared["sx_pat"], 7)
        self.assertEqual(shared["kop"], isa.KOP_KSTEP)
        self.assertEqual(shared["karg"], 9)
        self.assertEqual(word >> 120, 1 << 1)
        self.assertEqual(program.image[1] >> 120, 1 << 5)

    def test_literal(self):
        program = asm.assemble("nop\nliteral pattern 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0\nhalt")
        self.assertEqual(program.image[0] >> 120, 1)
        self.assertEqual(program.image[1], 0x0123456789ABCDEF)

    def test_karia(self):
        program = asm.assemble("karia 3, 19\nkaria 0, 109\nkaria 1, 0\nhalt")
        self.assertEqual([isa.decode(w)[1]["karg"] for w in program.image[:3]], [3, 16, 21])


class AesProgramTest(unittest.TestCase):

    def test_loop(self):
        program = asm.assemble_file(os.path.join(ROOT, "ucode", "aes128_enc.asm"))
        first, last = program.loop_range()
        self.assertLessEqual(last - first + 1, 44)
        stores = [a for a in range(first, last + 1)
                  if isa.decode(program.image[a])[1]["kop"] == isa.KOP_STORE]
        self.assertEqual(len(stores), 4)
        length = last - first + 1
        gaps = [(stores[(i + 1) % 4] - stores[i]) % length for i in range(4)]
        self.assertGreaterEqual(min(gaps), 8)


if __name__ == "__main__":
    unittest.main()
