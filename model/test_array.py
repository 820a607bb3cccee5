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

    def bench_unit(self, **options):
        image = [0] * 256
        words = gen_cases.bench_words()
        image[gen_cases.BENCH_LOAD_ADDRESS:gen_cases.BENCH_LOAD_ADDRESS + len(words)] = words
        return array.Array(image, self.key, **options)

    def feed(self, unit, count, last=False, stop=False):
        """Offers count blocks until the sequencer stops, and gives the cycle that took the last."""
        sent = 0
        taken = None
        while unit.running and unit.cycle < 1000:
            offer = sent < count
            if unit.step(offer, isa.to_bus(self.blocks[sent]) if offer else 0, last and sent == count - 1)["s_ready"]:
                sent += offer
                if stop and sent == count:
                    unit.stop()
            if unit.batch_count == count and taken is None:
                taken = unit.cycle - 1
        return taken

    def test_block_taken_with_halt(self):
        program = asm.assemble("nop\nnop\nnop | halt", "halt", array_rules=False)
        unit = array.Array(program, self.key)
        unit.start()
        for block in self.blocks[:3]:
            unit.step(1, isa.to_bus(block), 0)
        self.assertFalse(unit.running)
        self.assertEqual(unit.batch_count, 2)
        self.assertEqual(unit.launch[0][1], isa.block_word(isa.to_bus(self.blocks[1]), tag=1))

    def test_timeout_counts_cycles_with_the_fifo_empty(self):
        # The cycle that takes the last block holds a load but not with the
        # FIFO empty, so it is not counted.
        for timeout in (1, 5):
            unit = self.bench_unit(timeout=timeout)
            unit.start(gen_cases.BENCH_LOAD_ADDRESS)
            taken = self.feed(unit, 3)
            self.assertEqual(unit.descriptors[-1], (3, False, False), timeout)
            self.assertEqual(unit.loads, [taken + timeout + 1], timeout)

    def test_timeout_skips_the_literal_cycle(self):
        # The literal goes out in the cycle before the load is first held.
        program = asm.assemble("ldmb r0\nnop\nliteral 5\nldmb r0 | halt", "literal", array_rules=False)
        unit = array.Array(program, self.key, timeout=4)
        unit.start()
        self.feed(unit, 1, last=True)
        self.assertEqual(unit.loads[1], unit.loads[0] + 3 + 4)

    def test_stop_closes_after_the_fifo_empties(self):
        # The batch closes in the first cycle that begins with the FIFO empty.
        unit = self.bench_unit()
        unit.start(gen_cases.BENCH_LOAD_ADDRESS)
        taken = self.feed(unit, 3, stop=True)
        self.assertEqual(unit.loads, [taken + 2])

    def test_empty_batch_after_halt(self):
        # The load before the HALT sent a batch of 1, so the empty batch
        # closes while stopping, and the stop comes at the load after it.
        unit = self.bench_unit()
        unit.start(gen_cases.BENCH_LOAD_ADDRESS)
        self.feed(unit, 1, last=True)
        unit.start(gen_cases.BENCH_LOAD_ADDRESS)
        unit.stop()
        self.feed(unit, 0)
        self.assertEqual(len(unit.loads), 2)
        self.assertEqual(unit.descriptors[-1], (0, False, False))

    def test_literal_then_loop_or_halt(self):
        program = asm.assemble("nop | mark\nnop\nliteral 0x1234\nnop | halt", "literal", array_rules=False)
        for control, running, pc in (("loop", True, 0), ("halt", False, 3)):
            image = list(program.image)
            image[1] |= 1 << isa.CONTROL_BITS[control]
            unit = array.Array(image, self.key)
            unit.start()
            for _ in range(3):
                unit.step()
            self.assertEqual(unit.launch[0][1], isa.block_word(0x1234, broadcast=True), control)
            self.assertEqual((unit.running, unit.pc), (running, pc), control)

    def test_store_with_empty_mask(self):
        program = asm.assemble("store r0, col 0\nstore r0, col 0\nnop | halt", "empty", array_rules=False)
        image = [word & ~(15 << isa.SHARED_FIELDS["karg"][0]) for word in program.image]
        unit = array.Array(image, self.key)
        unit.start()
        for _ in range(3):
            unit.step()
        self.assertFalse(unit.running)
        self.assertEqual(unit.room, array.OUTPUT_ROOM)

    def test_room_after_a_transfer(self):
        # With m_axis_tready low the store of column 2 waits for room, and it
        # is sent in the second cycle after the transfer that frees its fourth word.
        test = gen_cases.QueuedRefusalRun([0] * 256, 3)
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 16)
        test.stores(0, "stores of the empty batch of START")
        unit = test.unit
        unit.start(gen_cases.BENCH_LOAD_ADDRESS + 1)
        open_cycle = unit.cycle + 60
        stores = []
        while unit.cycle < open_cycle + 100:
            unit.step(m_ready=unit.cycle >= open_cycle)
            if unit.last_store == unit.cycle - 1:
                stores.append(unit.last_store)
        transfers = [cycle for cycle, _, _ in unit.outputs]
        self.assertEqual(len(transfers), 16)
        self.assertEqual(transfers[0], open_cycle)
        self.assertEqual(stores[2], transfers[3] + 2)
        self.assertEqual(unit.room, array.OUTPUT_ROOM)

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

        # The empty batch and the first three leave. Every store returns the
        # fifth batch's tiles. The first refused batch is damage, and the
        # second lands while the output side drops.
        self.assertEqual(self.outputs(unit), self.blocks[:1] + self.blocks[:2] + self.blocks[:3])
        self.assertEqual([last for _, _, last in unit.outputs], [True, False, True, False, False, True])
        self.assertEqual((len(unit.descriptors), unit.refused_waiting, unit.room), (0, 0, array.OUTPUT_ROOM))
        self.assertEqual([bits for _, bits in unit.signals], [array.BATCH_REFUSED])
        self.assertGreater(unit.signals[0][0], unit.outputs[-1][0])
        self.assertEqual(unit.refusal_bits, array.BATCH_REFUSED)
        self.assertEqual([keeping for _, _, keeping in unit.damage], [True, False])

    def several_column_run(self, name, latency, ready):
        image, programs = gen_cases.refusals_image()
        address, _ = programs[name]
        unit = array.Array(image, self.key)
        unit.start(address)
        host = gen_cases.Host(unit, random.Random(latency), (latency, latency))
        packets = [self.blocks[0:28], self.blocks[28:35], self.blocks[35:51]]
        gen_cases.stream_packets(unit, host, packets, 4000, ready=ready)
        return unit, host, packets

    def test_several_column_stores(self):
        # Result 11 of the damaged batch lands alone after a STORE 0011, so the
        # next packet is kept. Wider masks drop it, and the next packet with it.
        for name, dropped in (("mask_0011", 1), ("mask_0111", 2), ("mask_1111", 2)):
            unit, host, packets = self.several_column_run(name, 3, lambda cycle: cycle % 400 > 250)
            self.assertEqual(host.packets, packets[dropped:], name)
            self.assertEqual(host.discarded, [packets[0][:16]], name)
            self.assertEqual(len(unit.store_refusals), 4, name)
            self.assertEqual([bits for _, bits in unit.signals], [array.STORE_REFUSED], name)
            self.assertEqual(unit.room, array.OUTPUT_ROOM, name)

    def test_signal_after_the_words_ahead(self):
        # output held back from before the STORE 0011 lands until well after
        for phase in (0, 1):
            image, programs = gen_cases.refusals_image()
            unit = array.Array(image, self.key, lite_phase=phase)
            unit.start(programs["mask_0011"][0])
            host = gen_cases.Host(unit, random.Random(phase), (2, 2))
            packets = [self.blocks[0:28], self.blocks[28:35], self.blocks[35:51]]
            gen_cases.stream_packets(unit, host, packets, 4000, ready=lambda cycle: not 80 <= cycle < 140)
            gen_cases.check_packets("mask_0011", host.packets, packets)

            reached = unit.damage[0][0]
            signal = unit.signals[0][0]
            ahead = [cycle for cycle, _, _ in unit.outputs if cycle < signal]
            self.assertEqual(len(ahead), 16)
            self.assertGreater(ahead[-1], reached + 1)
            self.assertEqual(signal, ahead[-1] + 1)
            set_edge = unit.bit_sets[0][0]
            self.assertIn(set_edge, (signal + 2, signal + 3))
            self.assertEqual(set_edge % 2, phase)

    def test_nothing_leaves_until_cleared(self):
        # The later packets land during a slow host's wait, and are lost.
        for latency, dropped in ((0, 1), (7, 1), (300, 3)):
            unit, host, packets = self.several_column_run("mask_0011", latency, None)
            signal = unit.signals[0][0]
            cleared = unit.clears[0][0]
            self.assertGreaterEqual(cleared, signal + 3 + latency)
            self.assertEqual([cycle for cycle, _, _ in unit.outputs if signal <= cycle <= cleared + 2], [])
            self.assertEqual(host.packets, packets[dropped:], latency)

    def test_resume_at_packet_start(self):
        image, programs = gen_cases.refusals_image()
        for latency in (0, 5, 40, 150):
            unit, host, packets = gen_cases.recovery_run(image, programs, "two_batches", 5, (latency, latency),
                                                         flush=True)
            firsts = [packet[0] for packet in packets]
            for resume in unit.resumes:
                following = [data for cycle, data, _ in unit.outputs if cycle > resume]
                if following:
                    self.assertIn(isa.from_bus(following[0]), firsts, latency)

    def test_refused_batch_that_ended_a_packet(self):
        # The refused batch held a packet's last block, so the next packet,
        # the batch of 2, is dropped up to its tlast, and the batch of 3 leaves.
        image, _ = gen_cases.refusals_image()
        test = gen_cases.QueuedRefusalRun(image, 7)
        for _ in range(4):
            test.run(gen_cases.BENCH_LOAD_ADDRESS, 1)
        self.assertEqual((len(test.unit.descriptors), test.unit.refused_waiting), (4, 1))
        for count in (0, 1, 1, 1):
            test.stores(count, "stores ahead of the refused batch")
        test.stores(0, "stores of the refused batch")
        self.assertEqual([bits for _, bits in test.unit.signals], [array.BATCH_REFUSED])
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 2)
        test.stores(0, "stores of the empty batch of START")
        test.stores(0, "stores of the batch of 2")
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 3)
        test.stores(0, "stores of the empty batch of START")
        test.stores(3, "stores of the batch of 3")
        self.assertEqual(len(test.unit.signals), 1)

    def test_damage_after_a_packet_end(self):
        # A STORE 0011 damages batch A. Batches B and C then end packets while
        # the output side drops, but the refused batch P lands after them and
        # holds the head of the packet that Q ends, so Q is dropped too.
        image, programs = gen_cases.refusals_image()
        test = gen_cases.QueuedRefusalRun(image, 9)
        unit = test.unit
        test.host.latency = (10 ** 6, 10 ** 6)
        for _ in range(3):
            test.run(gen_cases.BENCH_LOAD_ADDRESS, 1)
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 16, last=False)
        self.assertEqual(unit.refused_waiting, 1)
        test.stores(0, "stores of the empty batch of START")
        test.run(programs["store_0011"][0])
        self.assertEqual([bits for _, bits in unit.signals], [array.STORE_REFUSED])

        # Each run of four stores now lands the second half of one batch and
        # the first half of the next.
        for _ in range(3):
            test.stores(0, "stores while the output side drops")
        self.assertEqual([kind for _, kind, _ in unit.damage], [array.REFUSED_STORE, array.REFUSED_BATCH])
        unit.clear_refusals()
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 2)
        test.stores(0, "stores of the rest of P and of Q")
        before = len(unit.outputs)
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 3)
        test.run(gen_cases.BENCH_LOAD_ADDRESS + 1)
        self.assertEqual([last for _, _, last in unit.outputs[before:]], [False, False, True])

    def test_refusal_as_a_batch_is_queued(self):
        # One NOP word apart, the first load meets the 16th landing and is
        # lost, and the second meets the queueing and is kept.
        image, programs = gen_cases.refusals_image()
        for name in ("landing", "queueing"):
            gen_cases.queued_refusal_case(image, programs, name, 4)

    def lost_refusal(self, seed):
        image, programs = gen_cases.refusals_image()
        test = gen_cases.QueuedRefusalRun(image, seed)
        for _ in range(18):
            test.run(gen_cases.BENCH_LOAD_ADDRESS, 1)
        test.host.latency = (10 ** 6, 10 ** 6)
        test.run(programs["landing"][0], 1)
        self.assertEqual(len(test.unit.lost_refusals), 1)
        self.assertEqual(test.unit.refusal_bits, array.BATCH_REFUSED)
        return test

    def test_lost_refusal_drops_until_reset(self):
        # The batches of 1 that were queued ahead stay dropped, and the bit is
        # set again in the cycle after each R.
        test = self.lost_refusal(8)
        unit = test.unit
        for clears in range(1, 4):
            unit.clear_refusals()
            test.stores(0, "stores after the lost refusal and a clear")
            self.assertEqual(len(unit.signals), clears + 1)
            self.assertEqual(unit.signals[-1], (unit.clears[-1][0] + 1, array.BATCH_REFUSED))
            self.assertEqual(unit.refusal_bits, array.BATCH_REFUSED)

        # The bit is still set at the reset, so the drop ends at the next clear.
        unit.core_reset()
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 3)
        test.stores(0, "stores of the empty batch of START")
        unit.clear_refusals()
        test.stores(3, "stores of a batch of 3 after the core reset and a clear")
        self.assertEqual(len(unit.signals), 4)

    def test_core_reset_with_a_bit_set(self):
        # The drop goes on until the clear.
        test = self.lost_refusal(10)
        test.unit.core_reset()
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 3)
        test.stores(0, "stores of the empty batch of START")
        test.stores(0, "stores of a batch of 3 before the clear")
        test.unit.clear_refusals()
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 2)
        test.stores(0, "stores of the empty batch of START")
        test.stores(2, "stores of a batch of 2 after the clear")
        self.assertEqual(len(test.unit.signals), 1)

        # The reset counts as the end of a packet, so the first batch to land
        # after the clear is kept.
        test = self.lost_refusal(11)
        test.unit.core_reset()
        test.run(gen_cases.BENCH_LOAD_ADDRESS, 3)
        test.stores(0, "stores of the empty batch of START")
        test.unit.clear_refusals()
        test.stores(3, "stores of a batch of 3 after the clear")

    def test_two_batches_recovery(self):
        image, programs = gen_cases.refusals_image()
        for seed in (1, 2, 3):
            unit, host, packets = gen_cases.two_batches_case(image, programs, seed)
            self.assertGreater(len(host.packets), 0)

    def test_alternate_0011_recovery(self):
        image, programs = gen_cases.refusals_image()
        for seed in (1, 2, 3):
            gen_cases.alternate_0011_case(image, programs, seed)


if __name__ == "__main__":
    unittest.main()
