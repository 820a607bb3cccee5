"""Cycle model of sce_array: sequencer, batches, landing and output, with 16 tile models."""

import collections
import random
import sys

import isa
from tile import ModelError, Tile, UNKNOWN_RESULT, is_load

COLUMNS = 4
ROWS = 4
FIFO_DEPTH = 4
OUTPUT_ROOM = 8
STORE_SPACING = 8
REFUSED_LIMIT = 15


class Array:

    def __init__(self, program, key=bytes(32), timeout=64, rf_entries=6, stall=None, probe=None):
        self.image = program.image if hasattr(program, "image") else list(program)
        self.key = bytes(key).ljust(32, b"\0")
        self.timeout = max(timeout, 1)
        self.stall = stall
        self.probe = probe
        self.probe_log = []
        self.tiles = [[Tile(r, c, rf_entries, strict=False) for r in range(ROWS)] for c in range(COLUMNS)]
        self.cycle = 0

        # sequencer
        self.running = False
        self.stopping = False
        self.pc = 0
        self.loop_address = 0
        self.literal = None
        self.last_store = None
        self.reserved = 0
        self.held_empty = 0
        self.loads = []

        # batches and descriptors
        self.input_fifo = collections.deque()
        self.batch_count = 0
        self.batch_closed = False
        self.batch_last = False
        self.load_cycle = -1
        self.descriptors = collections.deque()
        self.previous_pending = False
        self.result_number = 0
        self.refused_waiting = 0
        self.queue_refused = False
        self.batch_refusals = []
        self.store_refusals = []

        # launch, landing and output
        self.launch = [(0, 0)] * COLUMNS
        self.chain_out = [0] * COLUMNS
        self.landing = [0] * COLUMNS
        self.landing_buffer = collections.deque()
        self.output_fifo = collections.deque()
        self.outputs = []

    def start(self, address=0):
        if self.running:
            return
        self.running = True
        self.stopping = False
        self.pc = address
        self.loop_address = address
        # After a stop the last, empty batch's descriptor is still queued and
        # takes the place of the one that a start pushes.
        if not self.descriptors:
            self.descriptors.append((0, False))
        self.previous_pending = False

    def stop(self):
        if self.running:
            self.stopping = True

    @property
    def room(self):
        return OUTPUT_ROOM - len(self.output_fifo) - self.reserved

    def sequencer(self):
        """Words and blocks launched into the columns this cycle."""
        instr = 0
        blocks = [0] * COLUMNS
        broadcast = None
        word = None

        if not self.running:
            pass
        elif self.literal is not None:
            broadcast = self.literal
            self.literal = None
        elif self.stall is None or not self.stall(self.cycle):
            word = self.image[self.pc]
            load = is_load(word)
            kop = isa.decode(word)[1]["kop"]
            store = kop == isa.KOP_STORE
            hold = False
            if load:
                empty = not self.input_fifo
                if (self.stopping and empty and self.batch_count == 0 and not self.previous_pending
                        and not self.batch_closed):
                    self.running = False
                    self.stopping = False
                    return 0, blocks
                hold = not self.batch_closed
            if store and (self.room < 4 or (self.last_store is not None
                                            and self.cycle - self.last_store < STORE_SPACING)):
                hold = True
            if hold:
                word = None
            else:
                instr = 1 << isa.INSTR_VALID | word & ((1 << isa.WORD_BITS) - 1)
                if word >> isa.CONTROL_BITS["keylo"] & 1:
                    broadcast = int.from_bytes(self.key[:16], "little")
                elif word >> isa.CONTROL_BITS["keyhi"] & 1:
                    broadcast = int.from_bytes(self.key[16:], "little")
                if load:
                    self.push_descriptor(self.batch_count, self.batch_last)
                    self.previous_pending = self.batch_count > 0
                    self.batch_count = 0
                    self.batch_closed = False
                    self.batch_last = False
                    self.load_cycle = self.cycle
                    self.loads.append(self.cycle)
                if store:
                    self.reserved += 4
                    self.last_store = self.cycle
                if word >> isa.CONTROL_BITS["mark"] & 1:
                    self.loop_address = self.pc
                if word >> isa.CONTROL_BITS["lit"] & 1:
                    self.literal = self.image[(self.pc + 1) & 255]
                    self.pc = (self.pc + 2) & 255
                elif word >> isa.CONTROL_BITS["loop"] & 1:
                    self.pc = self.loop_address
                else:
                    self.pc = (self.pc + 1) & 255
                if word >> isa.CONTROL_BITS["halt"] & 1:
                    self.running = False
                    self.stopping = False

        if broadcast is not None:
            blocks = [isa.block_word(broadcast, broadcast=True)] * COLUMNS
        elif (self.running and not self.batch_closed and self.input_fifo
              and self.cycle > self.load_cycle):
            data, last = self.input_fifo.popleft()
            index = self.batch_count
            blocks[index // 4] = isa.block_word(data, tag=index % 4)
            self.batch_count += 1
            if self.batch_count == 16 or last:
                self.batch_closed = True
                self.batch_last = last

        # time-out and stop close a short or empty batch while its load waits
        waiting = word is None and self.running and self.literal is None and is_load(self.image[self.pc])
        if waiting and not self.batch_closed and not self.input_fifo:
            self.held_empty += 1
            if self.batch_count > 0 or self.previous_pending:
                if self.held_empty >= self.timeout or self.stopping:
                    self.batch_closed = True
        else:
            self.held_empty = 0
        return instr, blocks

    def push_descriptor(self, count, last):
        # A load meets the FIFO as it stood at the start of the cycle, and it
        # is never held for it.
        full = len(self.descriptors) - self.queue_refused == FIFO_DEPTH
        if full or self.refused_waiting or self.queue_refused:
            self.batch_refusals.append(self.cycle)
            if self.refused_waiting < REFUSED_LIMIT or self.queue_refused:
                self.refused_waiting += 1
            return
        self.descriptors.append((count, last))

    def queue_refused_batch(self):
        """Queues one refused batch as a count of zero, before the cycle's load."""
        self.queue_refused = bool(self.refused_waiting) and len(self.descriptors) < FIFO_DEPTH
        if self.queue_refused:
            self.descriptors.append((0, False))
            self.refused_waiting -= 1

    def land(self):
        arrived = [c for c in range(COLUMNS) if self.landing[c] >> isa.RESULT_VALID & 1]
        if not arrived:
            return
        n = self.result_number
        count, last = self.descriptors[0] if self.descriptors else (0, False)

        # Columns that land together are dropped and numbered, and return one
        # word of room for the cycle.
        if len(arrived) > 1:
            self.store_refusals.append(self.cycle)
            self.reserved -= 1
        elif n < count:
            value = self.landing[arrived[0]]
            if value >> UNKNOWN_RESULT & 1:
                raise ModelError(f"cycle {self.cycle}: result {n} of a batch is an unknown value")
            self.landing_buffer.append((value & isa.MASK128, last and n == count - 1))
            if len(self.landing_buffer) > 4:
                raise ModelError(f"cycle {self.cycle}: landing buffer overflow")
        else:
            self.reserved -= 1
        self.result_number = n + len(arrived)
        if self.result_number >= 16:
            if self.descriptors:
                self.descriptors.popleft()
            self.result_number -= 16

    def step(self, s_valid=0, s_data=0, s_last=0, m_ready=1):
        s_ready = self.running and not self.stopping and len(self.input_fifo) < FIFO_DEPTH
        m_valid = bool(self.output_fifo)
        m_data, m_last = self.output_fifo[0] if m_valid else (0, False)

        self.queue_refused_batch()
        instr, blocks = self.sequencer()

        # chains, rows one cycle apart, behind a launch and a landing register in each column
        for c in range(COLUMNS):
            column = self.tiles[c]
            inputs = []
            for r in range(ROWS):
                instr_in = self.launch[c][0] if r == 0 else column[r - 1].instr_chain
                block_in = self.launch[c][1] if r == 0 else column[r - 1].block_chain
                result_in = column[r + 1].result_chain if r < ROWS - 1 else 0
                inputs.append((instr_in, block_in, result_in))
            landed = self.chain_out[c]
            self.chain_out[c] = column[0].result_chain
            self.launch[c] = (instr, blocks[c])
            for r in range(ROWS):
                if self.probe == (c, r):
                    outputs = column[r].step(*inputs[r])
                    self.probe_log.append((inputs[r], outputs))
                else:
                    column[r].step(*inputs[r])
            self.landing[c] = landed
        self.land()

        # output side
        if m_valid and m_ready:
            self.output_fifo.popleft()
            self.outputs.append((self.cycle, m_data, m_last))
        if self.landing_buffer and len(self.output_fifo) < FIFO_DEPTH:
            self.output_fifo.append(self.landing_buffer.popleft())
            self.reserved -= 1
        if s_valid and s_ready:
            self.input_fifo.append((s_data, bool(s_last)))
        self.cycle += 1
        return {"s_ready": s_ready, "m_valid": m_valid, "m_data": m_data, "m_last": m_last}


def run_stream(program, key, blocks, lasts=None, ready=None, valid=None, cycles=None, **options):
    """Feed blocks at s_axis and collect m_axis until every block is out."""
    array = Array(program, key, **options)
    array.start()
    lasts = lasts or [False] * len(blocks)
    sent = 0
    limit = cycles or 200 + 60 * len(blocks)
    while array.cycle < limit and len(array.outputs) < len(blocks):
        offer = sent < len(blocks) and (valid is None or valid(array.cycle))
        data = isa.to_bus(blocks[sent]) if offer else 0
        last = lasts[sent] if offer else False
        m_ready = 1 if ready is None else ready(array.cycle)
        out = array.step(offer, data, last, m_ready)
        if offer and out["s_ready"]:
            sent += 1
    return array


def aes_batch_cycles(program, batches=24, warmup=4):
    """Mean cycles per 16-block batch in steady state, input always full and output always ready."""
    import aes
    rng = random.Random(1)
    key = bytes(rng.getrandbits(8) for _ in range(16))
    blocks = [bytes(rng.getrandbits(8) for _ in range(16)) for _ in range(16 * batches)]
    array = run_stream(program, key, blocks)
    got = [isa.from_bus(data) for _, data, _ in array.outputs]
    expected = [aes.encrypt(key, b) for b in blocks]
    if got != expected:
        raise ModelError("AES-128 results differ from the reference")
    loads = array.loads
    steady = loads[warmup:batches]
    per_load = (steady[-1] - steady[0]) / (len(steady) - 1)
    out_cycles = [cycle for cycle, _, _ in array.outputs]
    # the last batch waits for the time-out of an empty batch, so it is left out
    per_output = (out_cycles[16 * (batches - 2)] - out_cycles[16 * warmup]) / (batches - 2 - warmup)
    return per_load, per_output


def main():
    import asm
    program = asm.assemble_file(sys.argv[1] if len(sys.argv) > 1 else "ucode/aes128_enc.asm")
    per_load, per_output = aes_batch_cycles(program)
    print(f"aes_batch_cycles {per_load:.2f} (loads), {per_output:.2f} (output blocks)")


if __name__ == "__main__":
    main()
