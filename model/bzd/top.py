from dataclasses import dataclass, field

from . import lane
from .bits import BLOCK_MAGIC_BITS, STREAM_MAGIC_BITS, bytes_to_bits
from .crc import combine

SEQ_MASK = 0xFFFF
ORIGIN_LIMIT = 2048

BEAT_DATA = 0
BEAT_BLOCK = 1
BEAT_STREAM = 2

SERR_HEADER = 1
SERR_NO_END = 2
SERR_BLOCK = 3
SERR_CRC = 4


@dataclass
class Stream:
    blocks: list = field(default_factory=list)
    header_error: bool = False
    ended: bool = False
    crc_stored: int = 0
    next_seq: int = 0


@dataclass
class Beat:
    data: int
    keep: int
    user: int
    last: bool


def is_stream_header(bits, pos):
    if pos % 8 or pos + 32 > len(bits):
        return False
    text = bytes(int(bits[pos + 8 * i:pos + 8 * i + 8], 2) for i in range(4))
    return text[:3] == b"BZh" and 0x31 <= text[3] <= 0x39


def _byte_end(pos):
    return (pos + 7) // 8 * 8


# none when the header bits lie past the end of the packet
def _block_qualifies(bits, pos):
    header = pos + 48 + 32
    if header + 25 > len(bits):
        return None
    rand = bits[header] == "1"
    ptr = int(bits[header + 1:header + 25], 2) >= ORIGIN_LIMIT
    return rand, ptr


def _stream_end_qualifies(bits, pos):
    crc_end = pos + 48 + 32
    if crc_end > len(bits):
        return False
    pad_end = _byte_end(crc_end)
    if pad_end > len(bits) or "1" in bits[crc_end:pad_end]:
        return False
    return pad_end == len(bits) or is_stream_header(bits, pad_end)


class Scanner:
    def __init__(self, seq=0):
        self.seq = seq
        self.events = []

    def _close_block(self, bits, start, end, marks, stream):
        length = end - start
        oversize = length > lane.LOAD_BITS
        if oversize:
            length = lane.LOAD_BITS
        load = lane.Load(self.seq, bits[start:start + length], marks, oversize)
        self.events.append(("block", load))
        stream.blocks.append(load)
        self.seq = (self.seq + 1) & SEQ_MASK

    def _close_stream(self, stream):
        stream.next_seq = self.seq
        self.events.append(("stream", stream))

    def packet(self, data):
        bits = bytes_to_bits(data)
        pos = 0
        while pos < len(bits):
            stream = Stream()
            if not is_stream_header(bits, pos):
                stream.header_error = True
                self._close_stream(stream)
                return
            pos += 32

            # the first magic after a stream header is always taken
            magic = bits[pos:pos + 48]
            if magic == STREAM_MAGIC_BITS:
                stream.ended = True
                stream.crc_stored = int(bits[pos + 48:pos + 80].ljust(32, "0"), 2)
                pos = _byte_end(pos + 80)
                self._close_stream(stream)
                continue
            if magic != BLOCK_MAGIC_BITS:
                stream.header_error = True
                self._close_stream(stream)
                return
            start = pos + 48
            marks = []
            block_search = start
            stream_search = start

            while True:
                block_at = bits.find(BLOCK_MAGIC_BITS, block_search)
                stream_at = bits.find(STREAM_MAGIC_BITS, stream_search)
                if block_at < 0 and stream_at < 0:
                    # packet ended before an end-of-stream mark
                    self._close_block(bits, start, len(bits), marks, stream)
                    self._close_stream(stream)
                    return
                if stream_at < 0 or 0 <= block_at < stream_at:
                    test = _block_qualifies(bits, block_at)
                    if test == (False, False):
                        self._close_block(bits, start, block_at, marks, stream)
                        start = block_at + 48
                        marks = []
                        block_search = start
                        stream_search = start
                        continue
                    offset = block_at - start
                    if test is not None and len(marks) < lane.MARKS and offset < lane.LOAD_BITS:
                        marks.append(lane.Mark(offset, test[0], test[1]))
                    block_search = block_at + 1
                    continue
                if _stream_end_qualifies(bits, stream_at):
                    self._close_block(bits, start, stream_at, marks, stream)
                    stream.ended = True
                    stream.crc_stored = int(bits[stream_at + 48:stream_at + 80], 2)
                    pos = _byte_end(stream_at + 80)
                    self._close_stream(stream)
                    break
                stream_search = stream_at + 1


def scan(packets, seq=0):
    scanner = Scanner(seq)
    for data in packets:
        scanner.packet(data)
    return scanner.events


def status_beat(result):
    error = result.error != 0
    next_error = result.next != 0
    data = result.crc
    data |= result.crc_stored << 32
    data |= result.error << 64
    data |= result.next << 68
    data |= len(result.output) << 72
    user = result.seq | BEAT_BLOCK << 16
    user |= int(result.crc_error) << 18 | int(error) << 19 | int(next_error) << 20
    return Beat(data, (1 << 32) - 1, user, True)


def stream_beat(stream, results):
    computed = combine(results[load.seq].crc for load in stream.blocks)
    codes = []
    if stream.header_error:
        codes.append(SERR_HEADER)
    if not stream.ended:
        codes.append(SERR_NO_END)
    if any(results[load.seq].error or results[load.seq].crc_error or results[load.seq].next for load in stream.blocks):
        codes.append(SERR_BLOCK)
    mismatch = stream.ended and computed != stream.crc_stored
    if mismatch:
        codes.append(SERR_CRC)
    code = min(codes) if codes else 0
    data = computed | stream.crc_stored << 32 | len(stream.blocks) << 64 | code << 80
    user = stream.next_seq | BEAT_STREAM << 16 | int(mismatch) << 18 | int(code != 0) << 19
    return Beat(data, (1 << 32) - 1, user, True)


# groups of ("block", seq, result, beats) and ("stream", next seq, stream, [beat]) in egress file order
def expect(packets, seq=0):
    groups = []
    results = {}
    for kind, item in scan(packets, seq):
        if kind == "block":
            result = lane.decode(item)
            results[item.seq] = result
            user = item.seq | BEAT_DATA << 16
            beats = [Beat(data, keep, user, False) for data, keep, _ in lane.beats(result.output)]
            beats.append(status_beat(result))
            groups.append(("block", item.seq, result, beats))
        else:
            groups.append(("stream", item.next_seq, item, [stream_beat(item, results)]))
    return groups
