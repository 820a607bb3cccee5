import os
import random
import unittest

import aes
import aria
import asm
import gf
import isa
import tile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDENTITY = "literal pattern " + " ".join(str(i) for i in range(16))


def finish(text, key=bytes(32), blocks=()):
    unit = tile.Tile()
    tile.run_program(asm.assemble(text), key, blocks, tile=unit)
    return unit


def literal_words(value):
    return f"literal {value:#x}"


class AesTileTest(unittest.TestCase):

    def setUp(self):
        self.program = asm.assemble_file(os.path.join(ROOT, "ucode", "aes128_enc.asm"))
        rng = random.Random(7)
        self.key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
        self.blocks = [bytes.fromhex("00112233445566778899aabbccddeeff")]
        self.blocks += [bytes(rng.getrandbits(8) for _ in range(16)) for _ in range(4)]
        self.expected = [aes.encrypt(self.key, b) for b in self.blocks]

    def test_blocks(self):
        run = tile.run_program(self.program, self.key, self.blocks, row=1, col=2)
        self.assertEqual(run.stores[1:], self.expected)
        self.assertEqual(run.stores[1].hex(), "69c4e0d86a7b0430d8cdb78070b4c55a")

    def test_bubbles(self):
        rng = random.Random(3)
        run = tile.run_program(self.program, self.key, self.blocks, row=3, col=0,
                               bubble=lambda cycle: rng.random() < 0.4)
        self.assertEqual(run.stores[1:], self.expected)

    def test_other_column_stores_nothing_here(self):
        unit = tile.Tile(0, 1)
        run = tile.run_program(self.program, self.key, self.blocks[:1], tile=unit)
        self.assertEqual(len(run.stores), 2)


class TimingTest(unittest.TestCase):

    def test_mailbox_same_cycle(self):
        program = asm.assemble("ldmb r0\nhalt")
        word = 1 << isa.INSTR_VALID | program.image[0] & ((1 << 120) - 1)
        for delay, seen in ((0, True), (1, False)):
            unit = tile.Tile(row=2)
            unit.mailbox = 5
            for cycle in range(6):
                block = isa.block_word(0xABCD, tag=2) if cycle == delay else 0
                unit.step(word if cycle == 0 else 0, block, 0)
            self.assertEqual(unit.rf[0][0], 0xABCD if seen else 5)

    def test_store_latency(self):
        program = asm.assemble("xor r1, z, z, z\nstore r1, col 0\nhalt")
        unit = tile.Tile(row=0, col=0)
        valid = []
        for cycle in range(8):
            instr = 1 << isa.INSTR_VALID | program.image[cycle] & ((1 << 120) - 1) if cycle < 2 else 0
            out = unit.step(instr, 0, 0)
            valid.append(out[2] >> isa.RESULT_VALID & 1)
        # the store word enters in cycle 1, issues in cycle 3 and drives the chain in cycle 4
        self.assertEqual(valid.index(1), 4)

    def test_unknown_store(self):
        with self.assertRaises(tile.ModelError):
            finish("store r3, col 0\nhalt")

    def test_result_chain_passes(self):
        unit = tile.Tile()
        outputs = [unit.step(0, 0, isa.result_word(77) if c == 0 else 0)[2] for c in range(3)]
        self.assertEqual(outputs[1], isa.result_word(77))


class KeyTest(unittest.TestCase):

    def test_kstep_follows_key_expansion(self):
        key = bytes(range(16))
        lines = ["keylo", "wbc 0", "literal map aes a1"] + [f"mapw a1 {k}" for k in range(4)]
        lines += ["literal map aes a2"] + [f"mapw a2 {k}" for k in range(4)]
        lines += [IDENTITY, "patw p1", "kw 0"]
        for n in range(10):
            lines += ["keypass p1", "nop", "nop", f"kstep {n}"]
        unit = finish("\n".join(lines + ["halt"]), key)
        self.assertEqual(isa.from_bus(isa.join_words(unit.k)), bytes(aes.expand_key(key)[10]))

    def test_karia_every_rotation(self):
        key = bytes(range(32))
        words = [isa.aria_view(w) for w in aria.key_words(key)]
        setup = []
        for i, w in enumerate(words):
            setup += ["nop", literal_words(w), f"wbc {i}"]
        for a in range(4):
            for r in (19, 31, 67, 97, 109, 0):
                unit = finish("\n".join(setup + [f"karia {a}, {r}", "halt"]))
                spec = aria.key_words(key)
                expected = spec[a] ^ aria.rotr(spec[(a + 1) % 4], r) if r else spec[a] ^ spec[(a + 1) % 4]
                self.assertEqual(isa.aria_view(isa.join_words(unit.k)), expected, (a, r))

    def test_krf_wrf_kw(self):
        unit = finish("nop\nliteral 0x0123456789abcdef00112233445566ff\nldbc r4\nwrf 2, r4\nkw 2\nhalt")
        self.assertEqual(isa.join_words(unit.k), 0x0123456789abcdef00112233445566ff)
        unit = finish("nop\nliteral 0x55\nldbc r4\nkrf r4\nhalt")
        self.assertEqual(isa.join_words(unit.k), 0x55)


class DatapathTest(unittest.TestCase):

    def test_mix(self):
        value = 0xDB135345F20A225C01010101C6C6C6C6
        unit = finish(f"nop\n{literal_words(value)}\nldbc r0\nmix r1, r0, z, z\nimix r2, r1, z, z\nhalt")
        for j, word in enumerate(isa.words_of(value)):
            column = [(word >> (8 * i)) & 0xFF for i in range(4)]
            mixed = aes.mix_column(column)
            self.assertEqual(unit.rf[j][1], sum(b << (8 * i) for i, b in enumerate(mixed)))
            self.assertEqual(unit.rf[j][2], word)

    def test_add_and_rotate(self):
        unit = finish("nop\nliteral 0xffffffff000000018000000000000003\nldbc r0\n"
                      "add r1, r0, r0, r0 rot 4\nxor r2, r0, z, z rot 31\nhalt")
        for j, word in enumerate(isa.words_of(0xFFFFFFFF000000018000000000000003)):
            self.assertEqual(unit.rf[j][1], isa.rotl32((3 * word) & 0xFFFFFFFF, 4))
            self.assertEqual(unit.rf[j][2], isa.rotl32(word, 31))

    def test_every_sbox(self):
        rng = random.Random(5)
        for name in gf.MAPS:
            data = bytes(rng.getrandbits(8) for _ in range(16))
            lines = []
            for half in ("a1", "a2"):
                lines += ["nop", f"literal map {name} {half}"] + [f"mapw {half} {k}" for k in range(4)]
            lines += ["nop", IDENTITY, "patw p3", "nop", literal_words(isa.to_bus(data)), "ldbc r0",
                      "pass r1, r0, p3", "xbar r2, r0, p3", "halt"]
            unit = finish("\n".join(lines))
            got = isa.from_bus(isa.join_words([unit.rf[j][1] for j in range(4)]))
            self.assertEqual(got, bytes(gf.SBOX[name][b] for b in data), name)
            self.assertEqual(isa.join_words([unit.rf[j][2] for j in range(4)]), isa.to_bus(data))


if __name__ == "__main__":
    unittest.main()


class AriaProgramTest(unittest.TestCase):

    # A Description of the ARIA Encryption Algorithm (RFC 5794), Appendix A
    PLAIN = bytes.fromhex("00112233445566778899aabbccddeeff")
    CIPHER = {128: "d718fbd6ab644c739da95f3be6451778", 192: "26449c1805dbe7aa25a468ce263a9e79",
              256: "f92bd7c79fb72e2f2b8f80c1972d24fc"}

    def test_published_vectors(self):
        found = 0
        for size, cipher in self.CIPHER.items():
            key = bytes(range(size // 8))
            cases = (("enc", self.PLAIN, cipher), ("dec", bytes.fromhex(cipher), self.PLAIN.hex()))
            for direction, block, result in cases:
                path = os.path.join(ROOT, "ucode", f"aria{size}_{direction}.asm")
                if not os.path.exists(path):
                    continue
                found += 1
                run = tile.run_program(asm.assemble_file(path), key, [block], row=2, col=1)
                self.assertEqual(run.stores[1].hex(), result, path)
        if not found:
            self.skipTest("no ARIA program in ucode")
