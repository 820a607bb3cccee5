import os
import random
import unittest

import aes
import array
import asm
import gen_cases
import isa

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ArrayTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.program = asm.assemble_file(os.path.join(ROOT, "ucode", "aes128_enc.asm"))
        rng = random.Random(11)
        cls.key = bytes(rng.getrandbits(8) for _ in range(16))
        cls.blocks = [bytes(rng.getrandbits(8) for _ in range(16)) for _ in range(70)]
        cls.expected = [aes.encrypt(cls.key, b) for b in cls.blocks]

    def outputs(self, unit):
        return [isa.from_bus(data) for _, data, _ in unit.outputs]

    def test_throughput(self):
        per_load, per_output = array.aes_batch_cycles(self.program)
        self.assertEqual(per_load, 42)
        self.assertLessEqual(per_output, 48)

    def test_backpressure_and_stalls(self):
        rng = random.Random(2)
        unit = array.run_stream(self.program, self.key, self.blocks,
                                ready=lambda cycle: rng.random() < 0.3,
                                valid=lambda cycle: rng.random() < 0.7,
                                stall=lambda cycle: rng.random() < 0.2)
        self.assertEqual(self.outputs(unit), self.expected)

    def test_short_packets(self):
        lasts = [False] * len(self.blocks)
        for index in (0, 4, 20, 21, 37, 69):
            lasts[index] = True
        unit = array.run_stream(self.program, self.key, self.blocks, lasts=lasts, timeout=20)
        self.assertEqual(self.outputs(unit), self.expected)
        self.assertEqual([last for _, _, last in unit.outputs], lasts)

    def test_timeout_flushes_last_batch(self):
        unit = array.run_stream(self.program, self.key, self.blocks[:5], timeout=30)
        self.assertEqual(self.outputs(unit), self.expected[:5])

    def test_stop(self):
        unit = array.Array(self.program, self.key)
        unit.start()
        for block in self.blocks[:20]:
            while not unit.step(1, isa.to_bus(block), 0)["s_ready"]:
                pass
        unit.stop()
        while unit.running:
            unit.step()
        for _ in range(40):
            unit.step()
        self.assertEqual(self.outputs(unit), self.expected[:20])


    def test_refused_batches(self):
        # five loads ahead of the stores, with the empty batch of START in the FIFO
        text = "\n".join(["ldmb r0"] * 5 + ["store r0, col 0", "store r0, col 1", "store r0, col 2",
                                            "store r0, col 3"] * 6 + ["halt"])
        program = asm.assemble(text, "five_loads", array_rules=False)
        unit = array.Array(program, self.key)
        unit.start()
        lengths = [1, 2, 3, 4, 5]
        for length in lengths:
            for i in range(length):
                while not unit.step(1, isa.to_bus(self.blocks[i]), i == length - 1)["s_ready"]:
                    pass
        for _ in range(600):
            unit.step()
        self.assertEqual(len(unit.batch_refusals), 2)
        self.assertFalse(unit.running)

        # The empty batch, the first three, and the two refused batches as
        # counts of zero: every store returns the fifth batch's tiles.
        self.assertEqual(self.outputs(unit), self.blocks[:1] + self.blocks[:2] + self.blocks[:3])
        self.assertEqual([last for _, _, last in unit.outputs], [True, False, True, False, False, True])
        self.assertEqual((len(unit.descriptors), unit.refused_waiting, unit.room), (0, 0, array.OUTPUT_ROOM))

    def test_several_column_stores(self):
        image, programs = gen_cases.refusals_image()
        batches = [self.blocks[0:16], self.blocks[16:28], self.blocks[28:35], self.blocks[35:51]]
        lasts = [False] * 15 + [False] + [False] * 11 + [True] + [False] * 6 + [True] + [False] * 15 + [True]
        for name, dropped in (("mask_0011", 8), ("mask_0111", 12), ("mask_1111", 16)):
            address, _ = programs[name]
            unit = array.Array(image, self.key)
            unit.start(address)
            sent = 0
            while unit.cycle < 3000:
                offer = sent < 51
                # the output held back for long stretches
                ready = unit.cycle % 400 > 250
                out = unit.step(offer, isa.to_bus(self.blocks[sent]) if offer else 0,
                                lasts[sent] if offer else False, ready)
                if offer and out["s_ready"]:
                    sent += 1
            kept = batches[0] + batches[1][dropped:] + batches[2] + batches[3]
            kept_lasts = lasts[:16] + lasts[16 + dropped:28] + lasts[28:]
            self.assertEqual(self.outputs(unit), kept, name)
            self.assertEqual([last for _, _, last in unit.outputs], kept_lasts, name)
            self.assertEqual(len(unit.store_refusals), 4, name)
            self.assertEqual(unit.room, array.OUTPUT_ROOM, name)

    def test_refusal_as_a_batch_is_queued(self):
        # One NOP word apart, the first load meets the 16th landing and is
        # lost, and the second meets the queueing and is kept.
        image, programs = gen_cases.refusals_image()
        for name in ("landing", "queueing"):
            gen_cases.queued_refusal_case(image, programs, name, 4)


if __name__ == "__main__":
    unittest.main()
