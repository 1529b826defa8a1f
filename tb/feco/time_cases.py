ADDR_TIMEL = 0x0044
ADDR_TIMEH = 0x0048
TIME_MASK = (1 << 48) - 1

# A transfer started at an even cycle of a block, with its channel idle, is taken four cycles
# later, since the bench makes block cycle 1 an axi_clk edge.
TAKE_DELAY = 4
TRANSFER_SPACING = 8


class TimedBlock:
    """Transfers at fixed cycles of one block, and T in that block from its first load on.

    Block cycle n is the n-th core edge after the block starts, and row r of the block's
    cycles is sampled at cycle pending_gap + r + 2. The write register and the read latch are
    followed across blocks, T only from a load inside the block.
    """

    def __init__(self, bench, block, registers):
        self.bench = bench
        self.block = block
        self.registers = registers
        first = bench.pending_gap + 2
        self.strobes = [first + row for row, cycle in enumerate(block.cycles) if cycle[6]]
        self.load = None
        self.write_free = 0
        self.read_free = 0

    def count(self, edge):
        """T after the given block cycle."""
        load_edge, value = self.load
        assert edge >= load_edge
        return (value + edge - load_edge) & TIME_MASK

    def write(self, start, address, data, strobe=0xF):
        assert start % 2 == 0 and start >= self.write_free, start
        take = start + TAKE_DELAY
        self.write_free = start + TRANSFER_SPACING
        response = OKAY if strobe == 0xF else SLVERR
        self.bench.command(f"at {start} {take} write {address:04x} {data & MASK32:08x} {strobe:x} {response}")
        if response == OKAY and address == ADDR_TIMEH:
            self.registers["write"] = data & 0xFFFF
        if response == OKAY and address == ADDR_TIMEL:
            self.load = (take, self.registers["write"] << 32 | data & MASK32)
        return take

    def read(self, start, address):
        """Issue a read before a write taken at the same cycle, so that it sees the values before it."""
        assert start % 2 == 0 and start >= self.read_free, start
        take = start + TAKE_DELAY
        self.read_free = start + TRANSFER_SPACING
        mask, value = 0, 0
        if address == ADDR_TIMEL:
            if self.load and take - 1 >= self.load[0]:
                count = self.count(take - 1)
                mask, value = MASK32, count & MASK32
                self.registers["latch"] = count >> 32
            else:
                self.registers["latch"] = None
        elif self.registers["latch"] is not None:
            mask, value = MASK32, self.registers["latch"]
        self.bench.command(f"at {start} {take} read {address:04x} {mask:08x} {value:08x} {OKAY}")
        return value

    def play(self):
        self.bench.play(self.block)


def time_block(bench, sources, epoch_every, parity=None):
    """Three tracking epochs on both channels, the first strobe at least 120 cycles in, and the
    second strobe on an even (parity 0) or odd (parity 1) block cycle."""
    block = Block()
    first = bench.pending_gap + 2
    lead = max(0, 120 - first)
    second = first + lead + 3 * epoch_every + 108
    if parity is not None and second % 2 != parity:
        lead += 1
    block.idle(lead)
    block.regular(sources, 3 * epoch_every, epoch_every=epoch_every, gap_after_epoch=110)
    block.idle(150)
    return block


def carry_case(bench, sources, registers, high, bit):
    """A load just below the carry into T[bit], reads across it and records on both sides.

    The TIMEL read between the TIMEH and TIMEL writes fills the read latch with T[47:32] as it
    was, which must not reach the load.
    """
    timing = TimedBlock(bench, time_block(bench, sources, 300), registers)
    first, second, _ = timing.strobes
    carry = (first + second) // 2 & ~1
    timing.write(20, ADDR_TIMEH, high)
    timing.read(30, ADDR_TIMEL)
    low = ((1 << bit) - 1 - (carry - 1 - (40 + TAKE_DELAY))) & MASK32
    timing.write(40, ADDR_TIMEL, low)
    assert (timing.count(carry - 1) + 1) % (1 << bit) == 0 and timing.count(first) >> bit == timing.count(carry - 1) >> bit

    # the read at the carry samples the cycle with every bit below it set
    timing.read(carry - 14, ADDR_TIMEL)
    timing.read(carry - TAKE_DELAY, ADDR_TIMEL)
    assert timing.count(carry - 1) & ((1 << min(bit, 32)) - 1) == (1 << min(bit, 32)) - 1
    assert registers["latch"] == timing.count(carry - 1) >> 32
    timing.read(carry + 6, ADDR_TIMEH)
    timing.read(carry + 16, ADDR_TIMEL)
    timing.read(carry + 26, ADDR_TIMEH)
    timing.play()


def loading_case(bench, sources, registers):
    """Strobes at the taking cycle of a TIMEL write and one cycle before it, then reads and writes
    taken together, and writes with partial strobes."""
    timing = TimedBlock(bench, time_block(bench, sources, 301, parity=0), registers)
    _, second, third = timing.strobes
    assert second % 2 == 0 and third % 2 == 1
    timing.write(20, ADDR_TIMEH, 0x0042)
    timing.write(40, ADDR_TIMEL, 0x10000000)

    # the strobe in the loading cycle carries the loaded value, the one before it the count
    timing.write(second - 24, ADDR_TIMEH, 0x0055)
    timing.write(second - TAKE_DELAY, ADDR_TIMEL, 0xA5A50000)
    timing.write(third + 1 - TAKE_DELAY, ADDR_TIMEL, 0x5A5A0000)

    # a read and a write taken at the same cycle
    start = third + 61
    timing.read(start, ADDR_TIMEL)
    timing.write(start, ADDR_TIMEL, 0x00000100)
    timing.read(start + 10, ADDR_TIMEH)
    timing.write(start + 10, ADDR_TIMEH, 0x0077)
    timing.read(start + 20, ADDR_TIMEL)
    timing.write(start + 20, ADDR_TIMEH, 0x0099)
    timing.read(start + 30, ADDR_TIMEH)
    timing.write(start + 30, ADDR_TIMEL, 0x00000200)
    timing.read(start + 40, ADDR_TIMEL)
    timing.read(start + 50, ADDR_TIMEH)
    assert registers["latch"] == 0x0099

    # partial strobes change neither T nor the write register
    timing.write(start + 60, ADDR_TIMEL, 0xFFFFFFFF, strobe=0x7)
    timing.write(start + 70, ADDR_TIMEH, 0x0000FFFF, strobe=0xC)
    timing.read(start + 80, ADDR_TIMEL)
    timing.write(start + 90, ADDR_TIMEL, 0x00000000)
    timing.read(start + 100, ADDR_TIMEL)
    timing.read(start + 110, ADDR_TIMEH)
    assert registers["latch"] == 0x0099
    timing.play()


def time_cases(bench, sources):
    registers = {"write": 0, "latch": 0}
    bench.note("time loads just below the carries into T[16], T[32] and T[48], with reads and records across them")
    carry_case(bench, sources, registers, 0x0000, 16)
    carry_case(bench, sources, registers, 0x1234, 32)
    carry_case(bench, sources, registers, 0xFFFF, 48)
    bench.note("strobes in the loading cycle and the cycle before, and reads and writes taken together")
    loading_case(bench, sources, registers)
    bench.command("loadstrobes 1 1")
    bench.drain()
    bench.check_status()
