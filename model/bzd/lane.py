from dataclasses import dataclass, field

from .bits import BitReader, Overrun
from .crc import block_crc

BLOCK_BYTES = 2048
LOAD_BITS = 32768
MARKS = 4
MAX_SELECTORS = 41
GROUP_SYMBOLS = 50
MAX_CODE_LENGTH = 20
BEAT_BYTES = 32

ERR_RANDOMISED = 1
ERR_GROUPS = 2
ERR_SELECTORS = 3
ERR_SELECTOR_VALUE = 4
ERR_CODE_LENGTH = 5
ERR_CODE_SHAPE = 6
ERR_OUTPUT_SIZE = 7
ERR_ORIGIN = 8
ERR_OVERSIZE = 9
ERR_OVERRUN = 10
ERR_BOUNDARY = 11
ERR_SYMBOL_MAP = 12

NEXT_RAND = 1
NEXT_PTR = 2


@dataclass
class Mark:
    offset: int
    rand: bool
    ptr: bool

    @property
    def reasons(self):
        return (NEXT_RAND if self.rand else 0) | (NEXT_PTR if self.ptr else 0)


@dataclass
class Load:
    seq: int
    bits: str
    marks: list = field(default_factory=list)
    oversize: bool = False


@dataclass
class Result:
    seq: int
    error: int = 0
    next: int = 0
    crc: int = 0
    crc_stored: int = 0
    crc_error: bool = False
    output: bytes = b""
    orig: int = 0
    nblock: int = 0
    symbols: int = 0
    in_use: int = 0
    tables: int = 0
    selectors: int = 0

    @property
    def record(self):
        return {
            "seq": self.seq,
            "bytes": len(self.output),
            "next": self.next,
            "error": self.error,
            "crc_error": int(self.crc_error),
            "crc_stored": self.crc_stored,
            "crc": self.crc,
        }


class FormatError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def code_is_complete(lengths):
    return sum(1 << (MAX_CODE_LENGTH - length) for length in lengths) == 1 << MAX_CODE_LENGTH


# codes in order of length, then of symbol
def canonical_codes(lengths):
    codes = [0] * len(lengths)
    value = 0
    for length in range(min(lengths), max(lengths) + 1):
        for symbol, symbol_length in enumerate(lengths):
            if symbol_length == length:
                codes[symbol] = value
                value += 1
        value <<= 1
    return codes


def decode_table(lengths):
    codes = canonical_codes(lengths)
    return {(length, code): symbol for symbol, (length, code) in enumerate(zip(lengths, codes))}


def inverse_transform(block, orig):
    position = [0] * 256
    total = 0
    counts = [0] * 256
    for value in block:
        counts[value] += 1
    for value in range(256):
        position[value] = total
        total += counts[value]

    # scatter into the next-pointer vector
    vector = [None] * len(block)
    for index, value in enumerate(block):
        vector[position[value]] = (index, value)
        position[value] += 1

    # chase from the origin pointer
    output = bytearray()
    pointer = orig
    for _ in range(len(block)):
        pointer, value = vector[pointer]
        output.append(value)
    return bytes(output)


def run_length_decode(data):
    output = bytearray()
    last = -1
    count = 0
    for value in data:
        if count == 4:
            output.extend(bytes([last]) * value)
            count = 0
            continue
        if value == last:
            count += 1
        else:
            last = value
            count = 1
        output.append(value)
    return bytes(output)


def _decode_header(reader, result):
    result.crc_stored = reader.read(32)
    if reader.bit():
        raise FormatError(ERR_RANDOMISED)
    result.orig = reader.read(24)

    # symbol map
    groups = reader.read(16)
    used = []
    for group in range(16):
        if groups & (0x8000 >> group):
            bits = reader.read(16)
            for index in range(16):
                if bits & (0x8000 >> index):
                    used.append(group * 16 + index)
    if not used:
        raise FormatError(ERR_SYMBOL_MAP)
    result.in_use = len(used)

    tables = reader.read(3)
    if tables < 2 or tables > 6:
        raise FormatError(ERR_GROUPS)
    result.tables = tables
    count = reader.read(15)
    if count == 0 or count > MAX_SELECTORS:
        raise FormatError(ERR_SELECTORS)
    result.selectors = count

    # selectors, move-to-front coded in unary
    order = list(range(tables))
    selectors = []
    for _ in range(count):
        position = 0
        while reader.bit():
            position += 1
            if position >= tables:
                raise FormatError(ERR_SELECTOR_VALUE)
        table = order.pop(position)
        order.insert(0, table)
        selectors.append(table)

    # delta-coded code lengths, checked per table
    alphabet = len(used) + 2
    decoders = []
    for _ in range(tables):
        length = reader.read(5)
        lengths = []
        for _ in range(alphabet):
            while True:
                if length < 1 or length > MAX_CODE_LENGTH:
                    raise FormatError(ERR_CODE_LENGTH)
                if not reader.bit():
                    break
                length += -1 if reader.bit() else 1
            lengths.append(length)
        if not code_is_complete(lengths):
            raise FormatError(ERR_CODE_SHAPE)
        decoders.append(decode_table(lengths))
    return used, selectors, decoders


def _decode_symbols(reader, result, used, selectors, decoders):
    end_symbol = len(used) + 1
    order = list(range(len(used)))
    block = bytearray()
    run = 0
    weight = 1
    left = 0
    group = -1
    decoder = None
    while True:
        if left == 0:
            group += 1
            if group >= len(selectors):
                raise FormatError(ERR_SELECTORS)
            decoder = decoders[selectors[group]]
            left = GROUP_SYMBOLS
        left -= 1

        code = 0
        length = 0
        while True:
            code = code << 1 | reader.bit()
            length += 1
            symbol = decoder.get((length, code))
            if symbol is not None:
                break
        result.symbols += 1

        # zero runs, RUNA and RUNB
        if symbol < 2:
            run += weight << symbol
            weight <<= 1
            if len(block) + run > BLOCK_BYTES:
                raise FormatError(ERR_OUTPUT_SIZE)
            continue
        if run:
            block.extend(bytes([used[order[0]]]) * run)
            run = 0
            weight = 1
        if symbol == end_symbol:
            return bytes(block)

        # move-to-front
        index = order.pop(symbol - 1)
        order.insert(0, index)
        block.append(used[index])
        if len(block) > BLOCK_BYTES:
            raise FormatError(ERR_OUTPUT_SIZE)


def decode(load):
    result = Result(seq=load.seq)
    limit = len(load.bits)
    marks = load.marks[:MARKS]
    if load.oversize and not marks:
        result.error = ERR_OVERSIZE
        return result
    result.crc_stored = int(load.bits[:32].ljust(32, "0"), 2)
    reader = BitReader(load.bits, limit)
    at_mark = False
    try:
        used, selectors, decoders = _decode_header(reader, result)
        block = _decode_symbols(reader, result, used, selectors, decoders)
        result.nblock = len(block)

        # boundary check against the loaded length and the marks
        if reader.pos != limit or load.oversize:
            reasons = [mark.reasons for mark in marks if mark.offset == reader.pos]
            if not reasons:
                raise FormatError(ERR_BOUNDARY)
            at_mark = True
            result.next = reasons[0]

        if result.orig >= len(block):
            raise FormatError(ERR_ORIGIN)
    except Overrun:
        result.error = ERR_OVERRUN
    except FormatError as error:
        result.error = error.code

    # a cut load that did not end at a mark is oversize, whatever decoding found
    if load.oversize and not at_mark:
        result.error = ERR_OVERSIZE
        result.crc_stored = 0
    if result.error:
        return result

    result.output = run_length_decode(inverse_transform(block, result.orig))
    result.crc = block_crc(result.output)
    result.crc_error = result.crc != result.crc_stored
    return result


# output beats as (data, keep, last)
def beats(data):
    out = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        out.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, start + BEAT_BYTES >= len(data)))
    return out


def expect(load):
    result = decode(load)
    return beats(result.output), result.record, result
