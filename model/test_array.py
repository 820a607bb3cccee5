import os
import random
import unittest

import aes
import array
import asm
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


if __name__ == "__main__":
    unittest.main()
