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

# IRQ_STATUS bits
BATCH_REFUSED = 1 << 1
STORE_REFUSED = 1 << 2
REFUSAL_BITS = BATCH_REFUSED | STORE_REFUSED

# damage and the bits that it sets
REFUSED_BATCH = "refused batch"
REFUSED_STORE = "refused store"
LOST_REFUSAL = "lost refusal"
DAMAGE_BITS = {REFUSED_BATCH: BATCH_REFUSED, REFUSED_STORE: STORE_REFUSED, LOST_REFUSAL: BATCH_REFUSED}

# Output side after damage. It drops in DRAIN until the words ahead have left,
# in WAIT until both bits read clear, and in PACKET up to the next real result
# that ends a packet. After a lost refusal it never keeps a word, and LOST is
# the cycle after R, or after the refusal, that signals it again.
KEEP = "keep"
DRAIN = "drain"
WAIT = "wait"
PACKET = "packet"
LOST = "lost"


class Array:
    """The array as the interface text gives it, one step per clk cycle.

    The control registers are not modelled, except the two refusal bits of
    IRQ_STATUS, which a driver clears with clear_refusals as a host's W1C
    write would. lite_clk edges are the clk edges that start the cycles with
    cycle % 2 == lite_phase, and s_axil_aresetn is never asserted. A core
    reset (core_reset) acts at once between two cycles, so its length and the
    cycles inside it are not modelled.
    """

    def __init__(self, program, key=bytes(32), timeout=64, rf_entries=6, stall=None, probe=None, lite_phase=0):
        self.image = program.image if hasattr(program, "image") else list(program)
        self.key = bytes(key).ljust(32, b"\0")
        self.timeout = max(timeout, 1)
        self.stall = stall
        self.probe = probe
        self.probe_log = []
        self.tiles = [[Tile(r, c, rf_entries, strict=False) for r in range(ROWS)] for c in range(COLUMNS)]
        self.cycle = 0
        self.lite_phase = lite_phase
        self.clear_core()

        # refusal bits and the output side's record
        self.refusal_bits = 0
        self.pending_set = 0
        self.set_edge = None
        self.pending_clear = 0
        self.batch_refusals = []
        self.store_refusals = []
        self.lost_refusals = []
        self.damage = []
        self.signals = []
        self.bit_sets = []
        self.clears = []
        self.resumes = []
        self.loads = []
        self.outputs = []

    def clear_core(self):
        """State that a core reset clears."""

        # sequencer
        self.running = False
        self.stopping = False
        self.pc = 0
        self.loop_address = 0
        self.literal = None
        self.literal_loop = False
        self.literal_halt = False
        self.last_store = None
        self.reserved = 0
        self.held_empty = 0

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

        # launch, landing and output
        self.launch = [(0, 0)] * COLUMNS
        self.chain_out = [0] * COLUMNS
        self.landing = [0] * COLUMNS
        self.landing_buffer = collections.deque()
        self.output_fifo = collections.deque()
        self.leaving = 0
        self.store_landings = 0

        # damaged output
        self.phase = KEEP
        self.damage_bits = 0
        self.signal_cycle = None
        self.packet_ended = False
        self.lost = False
        self.reached = []
        self.at_clear = False
        self.packet_seen = False

    def core_reset(self):
        """rst_n held between the last step and the next one."""

        # A reset lasts at least 8 cycles, so a signal made before it has set
        # its bit by the time it ends.
        if self.pending_set:
            self.bit_sets.append((self.cycle, self.pending_set))
            self.refusal_bits |= self.pending_set
            self.pending_set = 0
        bits = self.refusal_bits
        for column in self.tiles:
            for unit in column:
                unit.reset()
        self.clear_core()

        # The reset ends a drop. With a bit still set the output side waits for
        # the host's clear as before R, and the reset stands for a packet end.
        if bits:
            self.phase = WAIT
            self.signal_cycle = self.cycle - 3
            self.packet_ended = True

    def clear_refusals(self, bits=REFUSAL_BITS):
        """W1C write of IRQ_STATUS, accepted at the first lite_clk edge from the next cycle on."""
        self.pending_clear |= bits & REFUSAL_BITS

    def start(self, address=0):
        if self.running:
            return
        self.running = True
        self.stopping = False
        self.pc = address
        self.loop_address = address
        # After a stop the last, empty batch's descriptor is still queued and
        # takes the place of the one that a start pushes. The empty descriptor
        # that a start pushes counts as a load of an empty batch.
        if not self.descriptors:
            self.descriptors.append((0, False, False))
            self.previous_pending = False

    def stop(self):
        if self.running:
            self.stopping = True

    @property
    def room(self):
        # A word that left at m_axis in the last cycle is not free yet.
        return OUTPUT_ROOM - len(self.output_fifo) - self.reserved - self.leaving

    def sequencer(self):
        """Words and blocks launched into the columns this cycle."""
        instr = 0
        blocks = [0] * COLUMNS
        broadcast = None
        word = None
        running = self.running
        fetch = running and self.literal is None
        empty = not self.input_fifo

        if not running:
            pass
        elif self.literal is not None:
            broadcast = self.literal
            self.literal = None
            if self.literal_loop:
                self.pc = self.loop_address
            if self.literal_halt:
                self.running = False
                self.stopping = False
        elif self.stall is None or not self.stall(self.cycle):
            word = self.image[self.pc]
            load = is_load(word)
            shared = isa.decode(word)[1]
            store = shared["kop"] == isa.KOP_STORE
            columns = shared["karg"] & 15 if store else 0
            hold = False
            if load:
                if (self.stopping and empty and self.batch_count == 0 and not self.previous_pending
                        and not self.batch_closed):
                    self.running = False
                    self.stopping = False
                    return 0, blocks
                hold = not self.batch_closed
            if columns and (self.room < 4 or (self.last_store is not None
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
                if columns:
                    self.last_store = self.cycle
                if columns:
                    self.reserved += 4
                if word >> isa.CONTROL_BITS["mark"] & 1:
                    self.loop_address = self.pc
                loop = bool(word >> isa.CONTROL_BITS["loop"] & 1)
                halt = bool(word >> isa.CONTROL_BITS["halt"] & 1)

                # LOOP and HALT on a LIT word act after the literal
                if word >> isa.CONTROL_BITS["lit"] & 1:
                    self.literal = self.image[(self.pc + 1) & 255]
                    self.literal_loop = loop
                    self.literal_halt = halt
                    self.pc = (self.pc + 2) & 255
                else:
                    self.pc = self.loop_address if loop else (self.pc + 1) & 255
                    if halt:
                        self.running = False
                        self.stopping = False

        # The cycle of a HALT word still takes a block.
        if broadcast is not None:
            blocks = [isa.block_word(broadcast, broadcast=True)] * COLUMNS
        elif running and not self.batch_closed and self.input_fifo and self.cycle > self.load_cycle:
            data, last = self.input_fifo.popleft()
            index = self.batch_count
            blocks[index // 4] = isa.block_word(data, tag=index % 4)
            self.batch_count += 1
            if self.batch_count == 16 or last:
                self.batch_closed = True
                self.batch_last = last

        # Time-out and stop close a short or empty batch while its load waits.
        # Only cycles that begin with the input FIFO empty count, so the cycle
        # that takes the last block is not one of them.
        waiting = fetch and word is None and is_load(self.image[self.pc])
        if waiting and not self.batch_closed and empty:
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
            else:
                self.lost_refusals.append(self.cycle)
                self.reached.append(LOST_REFUSAL)
            return
        self.descriptors.append((count, last, False))

    def queue_refused_batch(self):
        """Queues one refused batch as a count of zero, before the cycle's load."""
        self.queue_refused = bool(self.refused_waiting) and len(self.descriptors) < FIFO_DEPTH
        if self.queue_refused:
            self.descriptors.append((0, False, True))
            self.refused_waiting -= 1

    def land(self):
        arrived = [c for c in range(COLUMNS) if self.landing[c] >> isa.RESULT_VALID & 1]
        if not arrived:
            return
        n = self.result_number
        count, last, refused = self.descriptors[0] if self.descriptors else (0, False, False)
        keep = self.phase == KEEP
        tracking = self.phase in (DRAIN, WAIT)

        # A several-column cycle can land the first result of the next
        # descriptor with the last of this one.
        following = self.descriptors[1][2] if len(self.descriptors) > 1 else False
        refused_first = refused and n == 0 or following and n + len(arrived) > 16
        if refused_first:
            self.reached.append(REFUSED_BATCH)

        # Columns that land together are dropped and numbered, and return one
        # word of room for the cycle.
        if len(arrived) > 1:
            self.store_refusals.append(self.cycle)
            self.reserved -= 1
            if self.store_landings == 0:
                self.reached.append(REFUSED_STORE)
            self.store_landings = (self.store_landings + 1) % 4
            if tracking:
                self.packet_ended = False
        elif n < count:
            value = self.landing[arrived[0]]
            ended = last and n == count - 1
            if keep:
                if value >> UNKNOWN_RESULT & 1:
                    raise ModelError(f"cycle {self.cycle}: result {n} of a batch is an unknown value")
                self.landing_buffer.append((value & isa.MASK128, ended))
                if len(self.landing_buffer) > 4:
                    raise ModelError(f"cycle {self.cycle}: landing buffer overflow")
            else:
                self.reserved -= 1
            if tracking:
                self.packet_ended = ended
            elif self.phase == PACKET and ended:
                self.packet_seen = True
        else:
            self.reserved -= 1
            if tracking and refused:
                self.packet_ended = False
        self.result_number = n + len(arrived)
        if self.result_number >= 16:
            if self.descriptors:
                self.descriptors.popleft()
            self.result_number -= 16

    def lite_edge(self):
        """IRQ_STATUS refusal bits at a lite_clk edge, where a set wins over a clear."""
        if self.cycle % 2 != self.lite_phase:
            return
        if self.pending_clear:
            self.clears.append((self.cycle, self.pending_clear))
            self.refusal_bits &= ~self.pending_clear
            self.pending_clear = 0
        if self.pending_set and self.cycle >= self.set_edge:
            self.bit_sets.append((self.cycle, self.pending_set))
            self.refusal_bits |= self.pending_set
            self.pending_set = 0

    def signal(self, bits):
        # the first lite_clk edge after the clk edge that ends this cycle
        edge = self.cycle + 2
        if edge % 2 != self.lite_phase:
            edge += 1
        self.signals.append((self.cycle, bits))
        self.pending_set |= bits
        self.set_edge = edge
        self.phase = WAIT
        self.signal_cycle = self.cycle

    def output_side_start(self):
        """Signal and cycle R, from the state at the start of the cycle."""
        self.at_clear = False
        self.packet_seen = False
        self.reached = []
        if self.phase == DRAIN and not self.landing_buffer and not self.output_fifo:
            self.signal(self.damage_bits)
        elif self.phase == WAIT and self.cycle >= self.signal_cycle + 3 and not self.refusal_bits:
            self.at_clear = True
        elif self.phase == LOST:
            self.signal(BATCH_REFUSED)
        return self.phase == KEEP

    def output_side_end(self, keeping):
        """Damage reached in this cycle, and the drop's end from the next."""
        cycle = self.cycle
        if self.at_clear:
            self.phase = KEEP if self.packet_ended else PACKET
        elif self.phase == PACKET and self.packet_seen:
            self.phase = KEEP

        lost = LOST_REFUSAL in self.reached
        for kind in self.reached:
            self.damage.append((cycle, kind, keeping))
        if self.reached and keeping:
            self.phase = DRAIN
            self.damage_bits = 0
            for kind in self.reached:
                self.damage_bits |= DAMAGE_BITS[kind]
            self.packet_ended = False
            self.lost = lost
        elif lost:
            self.lost = True

        # A lost refusal signals again in the cycle after each R, or after
        # itself if it comes while the output side drops on after R.
        if self.lost and self.phase in (KEEP, PACKET):
            self.phase = LOST
        if self.phase == KEEP and not keeping:
            self.resumes.append(cycle + 1)

    def step(self, s_valid=0, s_data=0, s_last=0, m_ready=1):
        self.lite_edge()
        keeping = self.output_side_start()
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
        self.output_side_end(keeping)

        # output side
        self.leaving = int(bool(m_valid and m_ready))
        if self.leaving:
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
