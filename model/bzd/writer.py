import bz2
import heapq
from collections import Counter
from dataclasses import dataclass, field

from . import lane
from .bits import BLOCK_MAGIC, STREAM_MAGIC, BitWriter, bits_to_bytes, field as bit_field
from .crc import block_crc, combine

RUN_LIMIT = 255
ENCODER_MAX_LENGTH = 17


class WriterError(Exception):
    pass


def run_length_encode(data):
    output = bytearray()
    index = 0
    while index < len(data):
        value = data[index]
        run = 1
        while index + run < len(data) and data[index + run] == value and run < RUN_LIMIT:
            run += 1
        if run >= 4:
            output.extend(bytes([value]) * 4)
            output.append(run - 4)
        else:
            output.extend(bytes([value]) * run)
        index += run
    return bytes(output)


def transform(block):
    size = len(block)
    doubled = block + block
    order = sorted(range(size), key=lambda index: doubled[index:index + size])
    last = bytes(doubled[index + size - 1] for index in order)
    return last, order.index(0)


def zero_run(count):
    symbols = []
    count -= 1
    while True:
        symbols.append(count & 1)
        if count < 2:
            return symbols
        count = (count - 2) // 2


def move_to_front(last, used):
    order = list(used)
    symbols = []
    zeros = 0
    for value in last:
        position = order.index(value)
        if position == 0:
            zeros += 1
            continue
        if zeros:
            symbols.extend(zero_run(zeros))
            zeros = 0
        order.pop(position)
        order.insert(0, value)
        symbols.append(position + 1)
    if zeros:
        symbols.extend(zero_run(zeros))
    symbols.append(len(used) + 1)
    return symbols


def huffman_lengths(frequencies, max_length=ENCODER_MAX_LENGTH):
    weights = [max(value, 1) for value in frequencies]
    while True:
        heap = [(weight, index, [index]) for index, weight in enumerate(weights)]
        heapq.heapify(heap)
        depth = [0] * len(weights)
        serial = len(weights)
        while len(heap) > 1:
            weight_a, _, members_a = heapq.heappop(heap)
            weight_b, _, members_b = heapq.heappop(heap)
            for member in members_a + members_b:
                depth[member] += 1
            heapq.heappush(heap, (weight_a + weight_b, serial, members_a + members_b))
            serial += 1
        if max(depth) <= max_length:
            return depth
        weights = [1 + weight // 2 for weight in weights]


def default_table_count(symbols):
    if symbols < 200:
        return 2
    if symbols < 600:
        return 3
    if symbols < 1200:
        return 4
    if symbols < 2400:
        return 5
    return 6


def best_selectors(symbols, lengths):
    selectors = []
    for start in range(0, len(symbols), lane.GROUP_SYMBOLS):
        group = symbols[start:start + lane.GROUP_SYMBOLS]
        costs = [sum(table[value] for value in group) for table in lengths]
        selectors.append(costs.index(min(costs)))
    return selectors


def choose_tables(symbols, alphabet, tables=None, max_length=ENCODER_MAX_LENGTH, iterations=4):
    if tables is None:
        tables = default_table_count(len(symbols))
    groups = [symbols[start:start + lane.GROUP_SYMBOLS] for start in range(0, len(symbols), lane.GROUP_SYMBOLS)]
    frequency = Counter(symbols)

    # initial tables over slices of the alphabet
    lengths = []
    remaining = len(symbols)
    low = 0
    for part in range(tables, 0, -1):
        target = remaining / part
        high = low - 1
        total = 0
        while total < target and high < alphabet - 1:
            high += 1
            total += frequency[high]
        lengths.append([0 if low <= value <= high else 15 for value in range(alphabet)])
        remaining -= total
        low = high + 1

    selectors = []
    for _ in range(iterations):
        counts = [[0] * alphabet for _ in range(tables)]
        selectors = best_selectors(symbols, lengths)
        for group, best in zip(groups, selectors):
            for value in group:
                counts[best][value] += 1
        lengths = [huffman_lengths(count, max_length) for count in counts]
    return lengths, selectors


@dataclass
class Block:
    crc: int
    orig: int
    used: list
    symbols: list
    lengths: list
    selectors: list
    data: bytes = b""
    rand: int = 0
    tables_field: int = None
    selectors_field: int = None
    selector_positions: list = None
    length_starts: list = None
    group_map: int = None
    pad_pairs: int = 0
    extra_selectors: list = field(default_factory=list)
    tail: str = ""
    nblock: int = 0
    delta_prefix: dict = None

    def selector_code(self):
        if self.selector_positions is not None:
            return list(self.selector_positions) + list(self.extra_selectors)
        order = list(range(len(self.lengths)))
        positions = []
        for table in self.selectors:
            position = order.index(table)
            order.pop(position)
            order.insert(0, table)
            positions.append(position)
        return positions + list(self.extra_selectors)

    def bits(self):
        out = BitWriter()
        out.write(self.crc, 32)
        out.write(self.rand, 1)
        out.write(self.orig, 24)

        # symbol map
        groups = 0
        for value in self.used:
            groups |= 0x8000 >> (value // 16)
        if self.group_map is not None:
            groups = self.group_map
        out.write(groups, 16)
        for group in range(16):
            if groups & (0x8000 >> group):
                word = 0
                for value in self.used:
                    if value // 16 == group:
                        word |= 0x8000 >> (value % 16)
                out.write(word, 16)

        positions = self.selector_code()
        out.write(len(self.lengths) if self.tables_field is None else self.tables_field, 3)
        out.write(len(positions) if self.selectors_field is None else self.selectors_field, 15)
        for position in positions:
            out.raw("1" * position + "0")

        # delta-coded code lengths
        for table, lengths in enumerate(self.lengths):
            current = lengths[0] if self.length_starts is None else self.length_starts[table]
            out.write(current, 5)
            for symbol, length in enumerate(lengths):
                if table == 0 and symbol == 0 and self.pad_pairs:
                    pair = "1011" if current < lane.MAX_CODE_LENGTH else "1110"
                    out.raw(pair * self.pad_pairs)
                if self.delta_prefix:
                    out.raw(self.delta_prefix.get((table, symbol), ""))
                while current < length:
                    out.raw("10")
                    current += 1
                while current > length:
                    out.raw("11")
                    current -= 1
                out.raw("0")

        # symbols, table switch every 50
        codes = [lane.canonical_codes(lengths) for lengths in self.lengths]
        for index, symbol in enumerate(self.symbols):
            table = self.selectors[min(index // lane.GROUP_SYMBOLS, len(self.selectors) - 1)]
            if table >= len(self.lengths):
                table = 0
            out.write(codes[table][symbol], self.lengths[table][symbol])
        out.raw(self.tail)
        return out.bits()

    # redundant delta pairs and unused selectors up to exactly total bits
    def pad_to(self, total):
        self.pad_pairs = 0
        self.extra_selectors = []
        base = len(self.bits())
        room = lane.MAX_SELECTORS - len(self.selectors)
        tables = len(self.lengths)
        best = None
        for count in range(0, min(room, 3) + 1):
            for extra in _selector_choices(count, tables):
                rest = total - base - sum(extra) - count
                if rest >= 0 and rest % 4 == 0:
                    best = extra
                    break
            if best is not None:
                break
        if best is None:
            raise WriterError("cannot pad block to %d bits from %d" % (total, base))
        self.extra_selectors = list(best)
        self.pad_pairs = (total - base - sum(best) - len(best)) // 4
        if len(self.bits()) != total:
            raise WriterError("padding missed %d bits" % total)


def _selector_choices(count, tables):
    if count == 0:
        yield []
        return
    for first in range(tables):
        for rest in _selector_choices(count - 1, tables):
            yield [first] + rest


# tables, used byte values, code lengths and selectors may each be forced
def encode_block(data, tables=None, used=None, lengths=None, selectors=None, max_length=ENCODER_MAX_LENGTH,
                 limit=lane.BLOCK_BYTES):
    block = run_length_encode(data)
    if len(block) > limit:
        raise WriterError("block of %d bytes after the first stage" % len(block))
    if used is None:
        used = sorted(set(block))
    if not set(block) <= set(used):
        raise WriterError("block holds byte values outside the symbol map")
    last, orig = transform(block)
    symbols = move_to_front(last, used)
    if lengths is None:
        lengths, chosen = choose_tables(symbols, len(used) + 2, tables, max_length)
    else:
        lengths = [list(table) for table in lengths]
        chosen = best_selectors(symbols, lengths)
    if selectors is None:
        selectors = chosen
    return Block(block_crc(data), orig, list(used), symbols, lengths, list(selectors), data=bytes(data),
                 nblock=len(block))


# a block given after the first run-length stage, which may hold run counts of 252 to 255 that no encoder writes
def encode_first_stage(block, tables=None, used=None, lengths=None, selectors=None, max_length=ENCODER_MAX_LENGTH):
    if len(block) > lane.BLOCK_BYTES:
        raise WriterError("block of %d bytes after the first stage" % len(block))
    if used is None:
        used = sorted(set(block))
    last, orig = transform(block)
    symbols = move_to_front(last, used)
    if lengths is None:
        lengths, chosen = choose_tables(symbols, len(used) + 2, tables, max_length)
    else:
        lengths = [list(table) for table in lengths]
        chosen = best_selectors(symbols, lengths)
    if selectors is None:
        selectors = chosen
    data = lane.run_length_decode(block)
    return Block(block_crc(data), orig, list(used), symbols, lengths, list(selectors), data=data, nblock=len(block))


# the data of a crafted block is whatever its symbols decode to
def crafted_block(symbols, used, lengths, selectors, orig=0):
    block = Block(0, orig, list(used), list(symbols), lengths, selectors)
    result = lane.decode(lane.Load(0, block.bits()))
    if result.error:
        raise WriterError("crafted block fails with code %d" % result.error)
    block.crc = result.crc
    block.data = result.output
    block.nblock = result.nblock
    return block


def header(level=9):
    return bit_field(int.from_bytes(b"BZh" + bytes([0x30 + level]), "big"), 32)


def stream_bits(blocks, level=9, crc=None, end=True, head=None):
    parts = [header(level) if head is None else head]
    for block in blocks:
        parts.append(bit_field(BLOCK_MAGIC, 48))
        parts.append(block.bits())
    if end:
        parts.append(bit_field(STREAM_MAGIC, 48))
        parts.append(bit_field(combine(block.crc for block in blocks) if crc is None else crc, 32))
    bits = "".join(parts)
    if end and len(bits) % 8:
        bits += "0" * (8 - len(bits) % 8)
    return bits


def stream_bytes(blocks, **options):
    return bits_to_bytes(stream_bits(blocks, **options))


def verify(data, expected):
    try:
        output = bz2.decompress(data)
    except (OSError, ValueError) as error:
        raise WriterError("bz2 rejects the stream: %s" % error) from error
    if output != expected:
        raise WriterError("bz2 output differs from the input (%d against %d bytes)" % (len(output), len(expected)))


# blocks crafted from symbols

FLAT_LENGTHS = [8] * 254 + [9] * 4
ALL_BYTES = list(range(256))


def flat_symbols(bits):
    bits += "0" * (-len(bits) % 8)
    symbols = [int(bits[index:index + 8], 2) for index in range(0, len(bits), 8)]
    if max(symbols) >= 254:
        raise WriterError("pattern holds a byte that the flat table cannot spell")
    return symbols


# every byte value is in use and both tables give symbols 0 to 253 an 8-bit code equal to the symbol, so a bit
# pattern is spelled out a byte at a time. shift puts 9-bit symbols before the first pattern to move it off the grid.
def magic_block(rng, pieces, filler=300, shift=0):
    symbols = []
    for index, bits in enumerate(pieces):
        symbols.extend(rng.randrange(2, 254) for _ in range(filler))
        if index == 0:
            symbols.extend(rng.choice((254, 255)) for _ in range(shift))
        symbols.extend(flat_symbols(bits))
    symbols.extend(rng.randrange(2, 254) for _ in range(filler))
    symbols.append(257)
    groups = (len(symbols) + lane.GROUP_SYMBOLS - 1) // lane.GROUP_SYMBOLS
    return crafted_block(symbols, ALL_BYTES, [FLAT_LENGTHS, FLAT_LENGTHS], [0] * groups)
