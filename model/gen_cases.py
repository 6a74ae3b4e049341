#!/usr/bin/env python3
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bzd import hexfile, lane, top, writer
from bzd.bits import BLOCK_MAGIC, BLOCK_MAGIC_BITS, STREAM_MAGIC_BITS, bits_to_bytes, bytes_to_bits, field
from bzd.crc import combine
from bzd.text import text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SIZE_LIMIT = 8 * 1024 * 1024
FULL = lane.BLOCK_BYTES
LETTERS = b"abcdefghijklmnopqrstuvwxyz"


class CaseError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CaseError(message)


# block contents

def encoded(data, **options):
    block = writer.encode_block(data, **options)
    good(block)
    return block


def text_block(rng, size=FULL, **options):
    data = text(rng, size)
    check(len(writer.run_length_encode(data)) == size, "text block is not %d bytes after the first stage" % size)
    return encoded(data, **options)


def worst_header_block(rng):
    values = list(range(256))
    rng.shuffle(values)
    data = bytearray(text(rng, FULL - 256))
    for value in values:
        data.insert(rng.randrange(len(data) + 1), value)
    data = bytes(data)
    check(len(writer.run_length_encode(data)) == FULL, "worst-case header block is not 2,048 bytes")
    return encoded(data, tables=6)


def runs_data(rng, lengths, tail=3):
    data = bytearray()
    previous = -1
    for length in lengths:
        value = rng.choice([value for value in LETTERS if value != previous])
        data.extend(bytes([value]) * length)
        previous = value
    for _ in range(tail):
        value = rng.choice([value for value in LETTERS if value != previous])
        data.append(value)
        previous = value
    return bytes(data)


def minimum_block(rng):
    # runs of exactly four cost five bytes each and decode to four
    data = runs_data(rng, [4] * 409)
    check(len(writer.run_length_encode(data)) == FULL and len(data) == 1639, "minimum-output block size")
    return encoded(data)


def expanding_block(rng):
    data = runs_data(rng, [255] * 409)
    check(len(writer.run_length_encode(data)) == FULL, "expanding block size")
    return encoded(data)


# Runs of four and a count byte that steps from low to high make a full block whose first stage gives 17,000 to
# 23,000 bytes, so the lane's last phase is bound by its output of four bytes a cycle.
def output_bound_block(rng, low, high):
    data = runs_data(rng, [4 + low + index % (high - low + 1) for index in range(409)])
    check(len(writer.run_length_encode(data)) == FULL, "output-bound block size")
    return encoded(data)


def random_block(rng, size):
    return encoded(bytes(rng.randrange(256) for _ in range(size)))


def small_block(rng):
    return text_block(rng, rng.randint(200, 1500))


def padded_block(rng, size, total):
    block = random_block(rng, size)
    block.pad_to(total)
    good(block)
    return block


# format errors that a valid encoder cannot give are written into the field directly

def error_block(rng, code, variant=0):
    if code == 7:
        phrase = text(rng, 90)
        data = (phrase * 30)[:2200]
        block = encoded(data, limit=4096)
        check(len(block.selectors) <= lane.MAX_SELECTORS, "output-size block needs too many selectors")
        return block
    if code == 9:
        return padded_block(rng, 1500, 33000)
    block = small_block(rng)
    if code == 1:
        block.rand = 1
    elif code == 2:
        block.tables_field = (7, 1)[variant]
    elif code == 3:
        block.selectors_field = (42, 0)[variant]
    elif code == 4:
        positions = block.selector_code()
        positions[len(positions) // 2] = len(block.lengths)
        block.selector_positions = positions
    elif code == 5:
        if variant == 0:
            block.length_starts = [0] + [lengths[0] for lengths in block.lengths[1:]]
        else:
            block.lengths[1][3] = 21
    elif code == 6:
        lengths = block.lengths[0]
        symbol = lengths.index(max(lengths))
        lengths[symbol] += (1, -1)[variant]
    elif code == 8:
        block.orig = (block.nblock, 2047)[variant]
    elif code == 11:
        block.tail = "1101"
    elif code == 12:
        block.group_map = 0
    return block


def good(*blocks, **options):
    data = writer.stream_bytes(list(blocks), **options)
    writer.verify(data, b"".join(block.data for block in blocks))
    return data


def load(block, seq, **options):
    return lane.Load(seq, block.bits(), **options)


def pattern_block(rng, *kinds, shift=0):
    pieces = []
    for kind in kinds:
        crc = field(rng.randrange(1 << 30), 32)
        if kind == "qualifying":
            # the header after it fails at once with an empty symbol map
            pieces.append(BLOCK_MAGIC_BITS + crc + "0" + field(100, 24) + "0" * 16)
        elif kind == "rand":
            pieces.append(BLOCK_MAGIC_BITS + crc + "1" + field(100, 24))
        elif kind == "ptr":
            pieces.append(BLOCK_MAGIC_BITS + crc + "0" + field(3000, 24))
        elif kind == "stream":
            pieces.append(STREAM_MAGIC_BITS + crc + "1")
    block = writer.magic_block(rng, pieces, shift=shift)
    good(block)
    return block


# offset is the packet bit offset of the block's first bit, so that the padding reaches a byte boundary
def stream_end_block(seed, offset, after=b"BZh9"):
    crc = field(0x2468ACE0, 32)
    following = field(int.from_bytes(after, "big"), 8 * len(after))
    block = writer.magic_block(random.Random(seed), [STREAM_MAGIC_BITS + crc + following])
    at = block.bits().find(STREAM_MAGIC_BITS)
    padding = -(offset + at + 80) % 8
    block = writer.magic_block(random.Random(seed), [STREAM_MAGIC_BITS + crc + "0" * padding + following])
    check(block.bits().find(STREAM_MAGIC_BITS) == at, "false end-of-stream mark moved")
    good(block)
    return block


# case files

summary = []


def block_line(result, loaded):
    flags = []
    if result.error:
        flags.append("error %d" % result.error)
    if result.next:
        flags.append("next %d" % result.next)
    if result.crc_error:
        flags.append("crc")
    return "    seq %3d  bits %5d  nblock %4d  out %6d  symbols %4d  tables %d  selectors %2d  in use %3d  %s" % (
        result.seq, loaded, result.nblock, len(result.output), result.symbols, result.tables, result.selectors,
        result.in_use, " ".join(flags) or "ok")


def case_dir(name):
    path = os.path.join(CASES, name)
    os.makedirs(path, exist_ok=True)
    return path


def sizes(path):
    return sum(os.path.getsize(os.path.join(path, name)) for name in os.listdir(path))


def lane_case(name, loads):
    path = case_dir(name)
    load_values = []
    out_values = []
    done_values = []
    results = []
    for item in loads:
        beats, record, result = lane.expect(item)
        load_values.extend(hexfile.load_values(item))
        out_values.extend(hexfile.out_values(item.seq, beats))
        done_values.append(hexfile.done_value(record))
        results.append((result, len(item.bits)))
    hexfile.write(os.path.join(path, "load.hex"), load_values, hexfile.LOAD_DIGITS)
    hexfile.write(os.path.join(path, "out.hex"), out_values, hexfile.OUT_DIGITS)
    hexfile.write(os.path.join(path, "done.hex"), done_values, hexfile.DONE_DIGITS)
    summary.append("%s: %d blocks, %d load words, %d output beats, %d bytes of files" % (
        name, len(loads), len(load_values), len(out_values), sizes(path)))
    summary.extend(block_line(result, loaded) for result, loaded in results)
    return [result for result, _ in results]


def top_case(name, packets):
    path = case_dir(name)
    groups = top.expect(packets)
    beats = [beat for group in groups for beat in group[3]]
    ingress = hexfile.ingress_values(packets)
    hexfile.write(os.path.join(path, "ingress.hex"), ingress, hexfile.INGRESS_DIGITS)
    hexfile.write(os.path.join(path, "egress.hex"), [hexfile.egress_value(beat) for beat in beats],
                  hexfile.EGRESS_DIGITS)
    summary.append("%s: %d packets, %d ingress beats, %d egress beats, %d bytes of files" % (
        name, len(packets), len(ingress), len(beats), sizes(path)))
    loaded = {item.seq: len(item.bits) for kind, item in top.scan(packets) if kind == "block"}
    for group in groups:
        if group[0] == "block":
            summary.append(block_line(group[2], loaded[group[1]]))
        else:
            data = group[3][0].data
            summary.append("    stream next %d  blocks %d  error %d  crc %08x stored %08x" % (
                group[1], data >> 64 & 0xFFFF, data >> 80 & 0xF, data & 0xFFFFFFFF, data >> 32 & 0xFFFFFFFF))
    return groups


def blocks_of(groups):
    return [group[2] for group in groups if group[0] == "block"]


def streams_of(groups):
    return [group[3][0].data >> 80 & 0xF for group in groups if group[0] == "stream"]


def resequence(loads):
    for seq, item in enumerate(loads):
        item.seq = seq
    return loads


def scanned_loads(data):
    return [item for kind, item in top.scan([data]) if kind == "block"]


# lane cases

def lane_workload():
    rng = random.Random(101)
    blocks = [worst_header_block(rng) if index == 3 else text_block(rng) for index in range(8)]

    # back to back, so that the largest outputs follow other output-bound blocks in the steady state
    for low, high in ((36, 40), (42, 46), (46, 50), (50, 54), (46, 50), (50, 54)):
        blocks.append(output_bound_block(rng, low, high))

    results = lane_case("lane_workload", [load(block, seq) for seq, block in enumerate(blocks)])
    check(all(result.error == 0 and not result.crc_error for result in results), "lane_workload has a failure")
    check(results[3].tables == 6 and results[3].in_use == 256, "worst-case header missing")
    outputs = [len(result.output) for result in results[8:]]
    check(all(result.nblock == FULL for result in results[8:]) and min(outputs) >= 17000 and max(outputs) <= 23000,
          "output-bound block sizes")


def lane_errors():
    rng = random.Random(102)
    loads = []
    expected = []
    for code in range(1, 13):
        seq = len(loads)
        if code == 10:
            bits = small_block(rng).bits()
            loads.append(lane.Load(seq, bits[:len(bits) * 3 // 5]))
        elif code == 9:
            bits = error_block(rng, 9).bits()
            loads.append(lane.Load(seq, bits[:lane.LOAD_BITS], oversize=True))
        else:
            loads.append(load(error_block(rng, code), seq))
        expected.append(code)
        loads.append(load(small_block(rng), seq + 1))
        expected.append(0)
    block = small_block(rng)
    block.crc ^= 0x00010000
    loads.append(load(block, len(loads)))
    expected.append(0)
    results = lane_case("lane_errors", loads)
    check([result.error for result in results] == expected, "lane_errors codes are not the intended ones")
    check(results[-1].crc_error and not any(result.crc_error for result in results[:-1]), "CRC mismatch block")


def lane_caps():
    rng = random.Random(103)
    full = text_block(rng)
    capped = padded_block(rng, 1800, lane.LOAD_BITS)
    oversize = padded_block(rng, 1800, lane.LOAD_BITS + 232)
    after = small_block(rng)
    loads = [load(full, 0), load(capped, 1), lane.Load(2, oversize.bits()[:lane.LOAD_BITS], oversize=True),
             load(after, 3)]
    results = lane_case("lane_caps", loads)
    check([result.error for result in results] == [0, 0, 9, 0], "lane_caps codes")
    check(results[0].nblock == FULL and len(loads[1].bits) == lane.LOAD_BITS, "lane_caps sizes")


def second_review_stream(rng, rand=False, ptr=True):
    first = padded_block(rng, 1700, 2300 * 8)
    rejected = small_block(rng)
    if ptr:
        rejected.orig = 3000
    if rand:
        rejected.rand = 1
    return first, writer.stream_bytes([first, rejected])


# both blocks are about 2,300 bytes, so the load is cut at 4 KiB after the mark
def oversize_review_blocks(rng):
    first = padded_block(rng, 1700, 2300 * 8)
    rejected = padded_block(rng, 1700, 2300 * 8)
    rejected.orig = 3000
    return first, rejected


def lane_marks():
    rng = random.Random(104)
    inside = pattern_block(rng, "rand", "ptr", "stream", shift=5)
    loads = scanned_loads(good(inside))
    _, data = second_review_stream(rng)
    loads += scanned_loads(data)
    ending = text_block(rng, 900)
    rejected = small_block(rng)
    rejected.rand = 1
    loads += scanned_loads(writer.stream_bytes([ending, rejected]))
    both = pattern_block(rng, "ptr", "rand")
    rejected = small_block(rng)
    rejected.rand = 1
    rejected.orig = 2500
    loads += scanned_loads(writer.stream_bytes([both, rejected]))

    # oversize loads holding a mark
    first, rejected = oversize_review_blocks(rng)
    loads += scanned_loads(writer.stream_bytes([first, rejected]))
    inside = pattern_block(rng, "ptr")
    inside.pad_to(lane.LOAD_BITS + 232)
    loads += scanned_loads(good(inside))
    ending = padded_block(rng, 1700, 2300 * 8)
    ending.tail = "1101"
    rejected = padded_block(rng, 1700, 2300 * 8)
    rejected.rand = 1
    loads += scanned_loads(writer.stream_bytes([ending, rejected]))

    results = lane_case("lane_marks", resequence(loads))
    check([len(item.marks) for item in loads] == [2, 1, 1, 3, 1, 1, 1], "lane_marks mark counts")
    check([item.oversize for item in loads] == [False] * 4 + [True] * 3, "lane_marks oversize loads")
    check([(result.error, result.next) for result in results] == [(0, 0), (0, 2), (0, 1), (0, 3), (0, 2), (9, 0),
                                                                 (9, 0)], "lane_marks results")
    check(loads[4].marks[0].offset == 2300 * 8 and results[4].output == first.data, "cut load at a mark")
    uncut = [lane.decode(lane.Load(item.seq, item.bits, item.marks)).error for item in loads[5:]]
    check(uncut == [10, 11], "oversize loads would not fail with codes 10 and 11 uncut")


def lane_expand():
    rng = random.Random(105)
    blocks = [expanding_block(rng), text_block(rng), text_block(rng)]
    results = lane_case("lane_expand", [load(block, seq) for seq, block in enumerate(blocks)])
    check(len(results[0].output) == 409 * 255 + 3 and not any(result.error for result in results), "lane_expand")


def lane_minimum():
    rng = random.Random(106)
    blocks = [minimum_block(rng) for _ in range(4)]
    results = lane_case("lane_minimum", [load(block, seq) for seq, block in enumerate(blocks)])
    check(all(len(result.output) == 1639 and result.nblock == FULL for result in results), "lane_minimum sizes")


# code-length profiles, grown from a complete code by splitting one leaf at a time

def split_lengths(count, pick):
    lengths = [1, 1]
    while len(lengths) < count:
        length = lengths.pop(pick(lengths))
        lengths += [length + 1, length + 1]
    return sorted(lengths)


def balanced(lengths):
    return lengths.index(min(lengths))


# the longest leaf below target, then the shortest below the maximum
def deep(target):
    def pick(lengths):
        below = [index for index, length in enumerate(lengths) if length < target]
        if below:
            return max(below, key=lambda index: lengths[index])
        return min((index for index, length in enumerate(lengths) if length < lane.MAX_CODE_LENGTH),
                   key=lambda index: lengths[index])
    return pick


def scattered(rng):
    def pick(lengths):
        return rng.choice([index for index, length in enumerate(lengths) if length < lane.MAX_CODE_LENGTH])
    return pick


def profiles(rng, alphabet):
    picks = [balanced, deep(20), deep(11), scattered(rng), deep(16), deep(5)]
    return [split_lengths(alphabet, pick) for pick in picks]


# a de Bruijn sequence of order two, so that every ordered pair of tables follows once, a table after itself too
def table_walk(tables):
    word = [0] * 3
    walk = []

    def extend(length, period):
        if length > 2:
            if 2 % period == 0:
                walk.extend(word[1:period + 1])
            return
        word[length] = word[length - period]
        extend(length + 1, period)
        for value in range(word[length - period] + 1, tables):
            word[length] = value
            extend(length + 1, length)

    extend(1, 1)
    return walk + walk[:1]


def profile_block(rng, size, offset, permuted):
    data = bytes(rng.randrange(256) for _ in range(size))
    tables = profiles(rng, 258)
    for index in permuted:
        rng.shuffle(tables[index])
    rotation = rng.randrange(6)
    tables = tables[rotation:] + tables[:rotation]
    walk = table_walk(6)
    probe = writer.encode_block(data, used=writer.ALL_BYTES, lengths=tables, selectors=[0])
    groups = (len(probe.symbols) + lane.GROUP_SYMBOLS - 1) // lane.GROUP_SYMBOLS
    selectors = [walk[(offset + index) % len(walk)] for index in range(groups)]
    return encoded(data, used=writer.ALL_BYTES, lengths=tables, selectors=selectors)


# no run reaches four, so that no run count outside the map is written
def map_block(rng, used, size):
    if len(used) == 1:
        return encoded(bytes(used) * 3, used=used)
    data = bytearray(used)
    while len(data) < len(used) + size:
        value = rng.choice(used)
        if data[-3:] != bytes([value]) * 3:
            data.append(value)
    return encoded(bytes(data), used=sorted(used))


def map_sets(rng):
    sets = []
    for group in range(16):
        values = list(range(16 * group, 16 * group + 16))
        sets.append(rng.sample(values, 1 + group % 3))
        sets.append(values)
        sets.append([16 * other + rng.randrange(16) for other in range(16) if other != group])
    sets.append(list(range(256)))
    for parity in range(2):
        sets.append([value for value in range(256) if value // 16 % 2 == parity])
        sets.append([value for value in range(256) if value // 16 % 2 == parity and value % 2 == parity])
    for _ in range(6):
        groups = rng.randrange(1, 1 << 16)
        sets.append([value for value in range(256) if groups >> (value // 16) & 1 and rng.random() < 0.4]
                    or [rng.randrange(256)])
    return sets


def lane_tables():
    rng = random.Random(107)
    blocks = []
    for index in range(4):
        permuted = [(index + step) % 6 for step in range(3)]
        blocks.append(profile_block(rng, 1700, 9 * index, permuted))
    for used in map_sets(rng):
        blocks.append(map_block(rng, used, rng.randint(60, 240)))
    results = lane_case("lane_tables", [load(block, seq) for seq, block in enumerate(blocks)])
    check(not any(result.error or result.crc_error for result in results), "lane_tables has a failure")
    lengths = set()
    for block in blocks[:4]:
        check(len(block.lengths) == 6 and len(block.selectors) <= lane.MAX_SELECTORS, "profile block shape")
        lengths |= {length for table in block.lengths for length in table}
    check(lengths == set(range(1, lane.MAX_CODE_LENGTH + 1)), "profile blocks miss a code length")
    pairs = set()
    for block in blocks[:4]:
        pairs |= set(zip(block.selectors, block.selectors[1:]))
    check(len(pairs) == 36, "profile blocks miss a table switch")
    check(max(result.in_use for result in results) == 256 and min(result.in_use for result in results) == 1,
          "symbol maps")


# code lengths walked out of range and back within one symbol's delta run
def excursion(kind, current, lead):
    if kind == "high":
        return "11" * lead + "10" * (21 - current + lead) + "11" * (21 - current)
    if kind == "low":
        return "10" * lead + "11" * (current + lead) + "10" * current
    if kind == "top":
        return "11" * lead + "10" * (20 - current + lead) + "11" * (20 - current)
    return "10" * lead + "11" * (current + lead - 1) + "10" * (current - 1)


def length_block(rng, kind, lead, place):
    block = text_block(rng, rng.randint(60, 260))
    table = rng.randrange(len(block.lengths))
    lengths = block.lengths[table]
    symbol = (0, len(lengths) - 1, rng.randrange(len(lengths)))[place]
    current = lengths[symbol - 1] if symbol else lengths[0]
    if kind in ("high", "top"):
        lead = min(lead, current - 1)
    else:
        lead = min(lead, lane.MAX_CODE_LENGTH - current)
    block.delta_prefix = {(table, symbol): excursion(kind, current, lead)}
    if kind in ("top", "bottom"):
        good(block)
    return block


def lane_lengths():
    rng = random.Random(108)
    blocks = []
    expected = []
    for index in range(96):
        kind = ("high", "low", "top", "bottom")[index % 4]
        blocks.append(length_block(rng, kind, index // 4 % 20, index // 8 % 3))
        expected.append(5 if kind in ("high", "low") else 0)
    for start in (0, 21, 31, 1, 20):
        block = text_block(rng, rng.randint(60, 260))
        table = rng.randrange(len(block.lengths))
        block.length_starts = [lengths[0] for lengths in block.lengths]
        block.length_starts[table] = start
        if start in (1, 20):
            good(block)
        blocks.append(block)
        expected.append(5 if start in (0, 21, 31) else 0)
    loads = [load(block, seq) for seq, block in enumerate(blocks)]
    for _ in range(4):
        loads.append(top_cut_load(rng, len(loads)))
        expected.append(10)
    results = lane_case("lane_lengths", loads)
    check([result.error for result in results] == expected, "lane_lengths codes are not the intended ones")


# the load ends on the continue bit of a step down from 20. Its direction bit, past the end, would step up to 21,
# but the load runs out before that length is checked, so the code is 10 and not 5
def top_cut_load(rng, seq):
    while True:
        block = text_block(rng, rng.randint(60, 260))
        table = rng.randrange(len(block.lengths))
        lengths = block.lengths[table]
        symbol = rng.randrange(1, len(lengths))
        current = lengths[symbol - 1]
        if current >= lane.MAX_CODE_LENGTH:
            continue
        lead = rng.randrange(current)
        prefix = excursion("top", current, lead)
        plain = block.bits()
        block.delta_prefix = {(table, symbol): prefix}
        bits = block.bits()
        differ = next(index for index in range(len(plain)) if bits[index] != plain[index])
        for at in range(max(0, differ - len(prefix)), differ + 1):
            cut = at + 2 * lead + 2 * (lane.MAX_CODE_LENGTH - current + lead) + 1
            if bits[at:at + len(prefix)] != prefix or cut % 64 > 40:
                continue
            if lane.decode(lane.Load(seq, bits[:cut])).error == 10 \
                    and lane.decode(lane.Load(seq, bits[:cut] + "0")).error == 5:
                return lane.Load(seq, bits[:cut])


def runs_first_stage(rng, counts, groups):
    block = bytearray()
    previous = -1
    for count in counts:
        for _ in range(rng.randrange(groups + 1)):
            value = rng.choice([value for value in range(256) if value != previous])
            block.extend(bytes([value]) * rng.randint(1, 3))
            previous = value
        value = rng.choice([value for value in range(256) if value != previous])
        block.extend(bytes([value]) * 4 + bytes([count]))
        previous = -1
        following = rng.choice([other for other in range(256) if other != value])
        block.append(following)
        previous = following
    return bytes(block)


# the block ends in a run whose last group of bytes passes a full beat by one to three bytes, so the packer holds
# them for a final beat of their own. phase sets the run's length modulo 4
def spill_block(rng, spill, phase):
    while True:
        data = runs_first_stage(rng, [rng.randrange(256) for _ in range(rng.randint(2, 6))], 2)
        count = (spill - len(lane.run_length_decode(data)) - 4) % 32 + 32
        if count % 4 == phase:
            break
    value = rng.choice([value for value in range(256) if value != data[-1]])
    block = writer.encode_first_stage(data + bytes([value]) * 4 + bytes([count]))
    good(block)
    return block


# The data before RLE1 ends in four equal bytes and no count byte. bzip2 rejects such a block, and the lane gives the
# four bytes, so no bz2 check is made. lead sets how many single bytes come before the four.
def open_run_block(rng, lead):
    data = bytearray(runs_first_stage(rng, [rng.randrange(256) for _ in range(rng.randint(2, 6))], 2))
    for _ in range(lead):
        data.append(rng.choice([value for value in range(256) if value != data[-1]]))
    value = rng.choice([value for value in range(256) if value != data[-1]])
    block = writer.encode_first_stage(bytes(data) + bytes([value]) * 4)
    check(block.data.endswith(bytes([value]) * 4) and not block.data.endswith(bytes([value]) * 5), "open run block")
    return block


def runs_block(rng, counts, groups=3):
    block = writer.encode_first_stage(runs_first_stage(rng, counts, groups))
    good(block)
    return block


def lane_runs():
    rng = random.Random(109)
    blocks = []
    for _ in range(2):
        counts = list(range(256))
        rng.shuffle(counts)
        blocks.append(runs_block(rng, counts, 1))
    counts = list(range(256)) * 2
    rng.shuffle(counts)
    for index in range(48):
        blocks.append(runs_block(rng, counts[index * len(counts) // 48:(index + 1) * len(counts) // 48]))
    for ending in range(12):
        blocks.append(spill_block(rng, 1 + ending % 3, ending // 3))
    for lead in range(4):
        blocks.append(open_run_block(rng, lead))
    results = lane_case("lane_runs", [load(block, seq) for seq, block in enumerate(blocks)])
    check(not any(result.error or result.crc_error for result in results), "lane_runs has a failure")
    check(len({len(result.output) % lane.BEAT_BYTES for result in results}) > 16, "lane_runs last beat sizes")


# top cases

# two long streams, then 30 full text blocks each in a stream of its own: the ingress may wait only for a free lane or
# the reorder window, whatever the length of the streams
def top_workload():
    rng = random.Random(201)
    streams = []
    for _ in range(2):
        blocks = [minimum_block(rng) if index % 2 else text_block(rng) for index in range(21)]
        streams.append(good(*blocks))
    rng = random.Random(214)
    streams += [good(text_block(rng)) for _ in range(30)]
    groups = top_case("top_workload", [b"".join(streams)])
    check(len(blocks_of(groups)) == 72 and streams_of(groups) == [0] * 32, "top_workload")


# bits in the last 64-bit load word of a load of this many bits
def last_word_fill(loaded):
    return (loaded - 1) % 64 + 1


# one stream without an end-of-stream mark: a good block and extra zero bits, then the end of the packet, which closes
# the block's load. The block is padded so that the load's last word holds fill bits and the packet ends on a byte
def packet_end_stream(rng, fill, extra):
    block = small_block(rng)
    start = 32 + 48
    base = len(block.bits())
    for total in range(base, base + 1024):
        loaded = total + extra
        if (start + loaded) % 8 or last_word_fill(loaded) != fill:
            continue
        try:
            block.pad_to(total)
        except writer.WriterError:
            continue
        good(block)
        return bits_to_bytes(writer.stream_bits([block], end=False) + "0" * extra)
    raise CaseError("cannot close a load with %d bits in its last word" % fill)


# complete streams of one good block each, the last block padded so that the streams together take a number of bytes
# that is residue modulo 8
def streams_of_length(rng, count, residue):
    data = b"".join(good(small_block(rng)) for _ in range(count - 1))
    block = small_block(rng)
    base = len(block.bits())
    for total in range(base, base + 256):
        try:
            block.pad_to(total)
        except writer.WriterError:
            continue
        stream = good(block)
        if (len(data) + len(stream)) % 8 == residue:
            return data + stream
    raise CaseError("cannot make streams of %d bytes modulo 8" % residue)


def top_errors():
    rng = random.Random(202)
    packets = []

    # format errors and a CRC mismatch among good blocks
    blocks = []
    codes = []
    for code, variant in ((2, 1), (3, 1), (4, 0), (5, 1), (6, 1), (7, 0), (8, 1), (11, 0), (12, 0)):
        blocks += [small_block(rng), error_block(rng, code, variant)]
        codes += [0, code]
    mismatch = small_block(rng)
    mismatch.crc ^= 0x80000000
    blocks += [mismatch, small_block(rng)]
    codes += [0, 0]
    first = writer.stream_bytes(blocks)

    # randomised first block, bad stream CRC, oversize block
    randomised = small_block(rng)
    randomised.rand = 1
    second = writer.stream_bytes([randomised, small_block(rng)])
    pair = [small_block(rng), small_block(rng)]
    third = writer.stream_bytes(pair, crc=0x12345678)
    fourth = writer.stream_bytes([small_block(rng), error_block(rng, 9), small_block(rng)])
    packets.append(first + second + third + fourth)
    codes += [1, 0, 0, 0, 0, 9, 0]

    # header errors discard the rest of the packet
    packets.append(b"BZh0" + good(small_block(rng)))
    packets.append(b"BZh9" + bytes(rng.randrange(256) for _ in range(40)))
    packets.append(b"archive channel idle " + good(small_block(rng)))

    # packets that end before the end-of-stream mark
    head = small_block(rng)
    tail = small_block(rng)
    start = 32 + 48 + len(head.bits()) + 48
    cut = start + len(tail.bits()) // 2
    packets.append(bits_to_bytes(writer.stream_bits([head, tail])[:cut - cut % 8]))
    codes += [0, 10]
    head = small_block(rng)
    tail = small_block(rng)
    start = 32 + 48 + len(head.bits()) + 48
    size = len(tail.bits())
    for total in range(size, size + 64):
        if (start + total) % 8 == 0:
            try:
                tail.pad_to(total)
                break
            except writer.WriterError:
                continue
    check((start + len(tail.bits())) % 8 == 0, "last block does not end on a byte")
    good(tail)
    packets.append(bits_to_bytes(writer.stream_bits([head, tail], end=False)))
    codes += [0, 0]
    fills = [last_word_fill(len(tail.bits()))]

    # the last load word of a block closed by the end of its packet holds 1 to 64 bits. Two packets end on the last
    # bit of a good block whose last load word holds 40 and 64 bits, and one ends 12 bits after a good block with 48
    # bits in its last load word, so that a count of the last word's bits that drops its upper half shows as code 10
    for fill, extra in ((40, 0), (64, 0), (48, 12)):
        packets.append(packet_end_stream(rng, fill, extra))
        fills.append(fill)
    codes += [0, 0, 11]

    # packets that end on the last bit of their first block magic leave that block's load empty (code 10, all stored
    # CRC bits cut, stream code 2): one with the stream header and magic alone, whose end falls on byte 1 of its last
    # ingress word, and eight after one or two complete streams, whose ends fall on bytes 0 to 7 of their last words
    magic_end = b"BZh9" + BLOCK_MAGIC.to_bytes(6, "big")
    packets.append(magic_end)
    codes += [10]
    ends = [(len(magic_end) - 1) % 8]
    for byte in range(8):
        count = 1 + byte % 2
        packets.append(streams_of_length(rng, count, (byte + 1 - len(magic_end)) % 8) + magic_end)
        codes += [0] * count + [10]
        ends.append((len(packets[-1]) - 1) % 8)

    groups = top_case("top_errors", packets)
    check([result.error for result in blocks_of(groups)] == codes, "top_errors codes")
    check(streams_of(groups) == [3, 3, 4, 3, 1, 1, 1, 2, 2, 2, 2, 2, 2] + [0, 2, 0, 0, 2] * 4,
          "top_errors stream codes %s" % streams_of(groups))
    closed = [item for kind, item in top.scan(packets[-13:-9]) if kind == "block"][1:]
    check([last_word_fill(len(item.bits)) for item in closed] == fills and fills[0] <= 32,
          "top_errors last load words %s" % [last_word_fill(len(item.bits)) for item in closed])
    empty = [[item for kind, item in top.scan([packet]) if kind == "block"][-1] for packet in packets[-9:]]
    check([len(item.bits) for item in empty] == [0] * 9 and ends == [1] + list(range(8)),
          "top_errors magic ends: loads %s, last bytes %s" % ([len(item.bits) for item in empty], ends))


def top_caps():
    rng = random.Random(203)
    full = text_block(rng)
    capped = padded_block(rng, 1800, lane.LOAD_BITS)
    oversize = padded_block(rng, 1800, lane.LOAD_BITS + 1000)
    first = good(full, capped, small_block(rng))
    second = good(small_block(rng), oversize, small_block(rng))
    groups = top_case("top_caps", [first + second])
    check([result.error for result in blocks_of(groups)] == [0, 0, 0, 0, 9, 0], "top_caps codes")
    check(streams_of(groups) == [0, 3], "top_caps stream codes")


# the last word holds a stream CRC field and zero padding up to its fifth byte, where the packet ends, as after a
# real end-of-stream mark. The 28 bits up to that word's first bit are the end of the magic, and the bit before them
# differs from it, so no magic is there
def false_end_tail(rng):
    head = small_block(rng)
    tail = random_block(rng, 1200)
    bits = writer.stream_bits([head, tail], end=False)
    cut = len(bits) // 8 - 100
    cut -= (cut - 5) % 8
    window = list(bytes_to_bits(bits_to_bytes(bits)[:cut]))
    start = 8 * (cut - 13)
    for index in range(19, 48):
        bit = STREAM_MAGIC_BITS[index]
        window[start + 17 + index] = bit if index > 19 else "10"[int(bit)]
    for index in range(97, 104):
        window[start + index] = "0"
    data = bits_to_bytes("".join(window))
    check(len(data) % 8 == 5 and STREAM_MAGIC_BITS not in bytes_to_bits(data), "false end-of-stream tail")
    return data


def top_false_magic():
    rng = random.Random(204)
    packets = []

    # magics that do not qualify leave the block whole
    lead = small_block(rng)
    near = stream_end_block(2040, 32 + 48 + len(lead.bits()) + 48, b"BZh0")
    inside = pattern_block(rng, "rand", "ptr", "stream", "stream", shift=3)
    packets.append(good(lead, near, inside, small_block(rng)))

    # a qualifying false block magic splits the block
    split = pattern_block(rng, "qualifying", shift=6)
    packets.append(writer.stream_bytes([small_block(rng), split, small_block(rng)]))

    # the second review case, then a good stream in the same packet
    _, data = second_review_stream(rng)
    packets.append(data + good(small_block(rng)))

    # a fifth mark is not recorded
    marked = pattern_block(rng, "rand", "ptr", "rand", "ptr")
    rejected = small_block(rng)
    rejected.rand = 1
    packets.append(writer.stream_bytes([marked, rejected]))

    # a false end-of-stream mark followed by a stream header
    lead = small_block(rng)
    offset = 32 + 48 + len(lead.bits()) + 48
    packets.append(writer.stream_bytes([lead, stream_end_block(2041, offset), small_block(rng)]))

    # the second review case cut at 4 KiB, with a stream CRC over the delivered blocks only
    first, rejected = oversize_review_blocks(rng)
    after = small_block(rng)
    packets.append(writer.stream_bytes([first, rejected, after], crc=combine([first.crc, after.crc])))

    # a packet cut inside a block on a last word of five bytes, after the tail of an end-of-stream magic
    packets.append(false_end_tail(rng))

    groups = top_case("top_false_magic", packets)
    results = blocks_of(groups)
    check([result.error for result in results][:15] == [0, 0, 0, 0, 0, 10, 12, 0, 0, 0, 11, 0, 10, 0, 0],
          "top_false_magic codes")
    check(results[8].next == 2, "second review block has no next-header error")
    check(results[13].next == 2 and results[13].output == first.data, "cut second review block is not delivered")
    check(streams_of(groups) == [0, 3, 3, 0, 3, 3, 1, 3, 2], "top_false_magic stream codes %s" % streams_of(groups))
    last = [group for group in groups if group[0] == "stream"][-2][3][0]
    check(last.data >> 64 & 0xFFFF == 2 and not last.user >> 18 & 1, "cut second review stream beat")
    check(len(results) == 17 and results[15].error == 0, "false end-of-stream tail blocks")


def top_window():
    rng = random.Random(205)
    blocks = [expanding_block(rng)] + [text_block(rng) for _ in range(24)]
    groups = top_case("top_window", [good(*blocks)])
    check(len(blocks_of(groups)) == 25 and streams_of(groups) == [0], "top_window")


# the egress is held while the second block of lane 0 and then that of lane 2 complete, so that the later block's
# beats can pass the earlier one's on the way east. Lanes 3 to 5 fill the merge meanwhile, and lane 1 is still in
# phase A when block 7 is dispatched, so that the rotation passes it by
def long_header_block(rng, size, tables, used):
    data = text(rng, size)
    return encoded(data, tables=tables, used=sorted(set(data) | set(range(used))))


def top_overtake():
    rng = random.Random(208)
    filler = [encoded(runs_data(rng, [255] * 20)) for _ in range(3)]
    earlier = long_header_block(rng, 30, 4, 128)
    earlier.crc ^= 1 << rng.randrange(32)
    blocks = [text_block(rng, 24), encoded(runs_data(rng, [255] * 20), tables=6, used=list(range(256))),
              text_block(rng, 20)] + filler + [earlier, long_header_block(rng, 24, 6, 256)]
    groups = top_case("top_overtake", [writer.stream_bytes(blocks)])
    results = blocks_of(groups)
    check([result.crc_error for result in results] == [False] * 6 + [True, False], "top_overtake CRC mismatch")
    check([(len(result.output) + 31) // 32 for result in results[6:]] == [1, 1], "top_overtake beats")
    check(not any(result.error for result in results) and streams_of(groups) == [3], "top_overtake")


def top_multi():
    rng = random.Random(206)
    empty = writer.stream_bytes([])
    writer.verify(empty, b"")
    one = encoded(b"x")
    packets = [
        good(small_block(rng), small_block(rng), level=1) + empty + good(text_block(rng, 700), level=5),
        good(small_block(rng), one, random_block(rng, 600), level=9),
        empty,
        good(random_block(rng, 300), level=3) + good(small_block(rng), minimum_block(rng), level=7) + empty,
    ]
    groups = top_case("top_multi", packets)
    check(streams_of(groups) == [0] * 8 and not any(result.error for result in blocks_of(groups)), "top_multi")


# eight one-beat blocks, then six blocks of long runs that the dispatcher's rotation gives one to each lane of the
# built core. Their outputs outlast a throttled egress together, and they finish close together, so that their records
# wait in the end stage's table while the others' final beats are accepted. The last of them is sequence number 13
def top_fairness():
    rng = random.Random(209)
    blocks = [text_block(rng, 24) for _ in range(8)] + [encoded(runs_data(rng, [255] * 30)) for _ in range(6)]
    groups = top_case("top_fairness", [writer.stream_bytes(blocks)])
    results = blocks_of(groups)
    check(len(results) == 14 and min(len(result.output) for result in results[8:]) > 7000, "top_fairness sizes")
    check(not any(result.error for result in results) and streams_of(groups) == [0], "top_fairness")


# fourteen one-beat blocks, so that sequence numbers 0 to 13 hold table entries of the end stage together while the
# egress is held
def top_hold():
    rng = random.Random(210)
    blocks = [text_block(rng, 24) for _ in range(14)]
    groups = top_case("top_hold", [writer.stream_bytes(blocks)])
    results = blocks_of(groups)
    check(len(results) == 14 and all(len(result.output) == 24 for result in results), "top_hold sizes")
    check(not any(result.error for result in results) and streams_of(groups) == [0], "top_hold")


# The packer's event queue has four entries and keeps them through a clear. Each lane first takes a text block whose
# last move-to-front event lands in entry 3 with no zero run, then a block of two alternating byte values, which has
# exactly three events. Entry 3 then still holds the earlier block's end flag when the second block's scatter reads
# the memory, and a write of the packer after its flush would take the memory port from those reads
def queue_events(block):
    return sum(1 for symbol in block.symbols if 2 <= symbol <= len(block.used)) + 1


def top_mtf_queue():
    rng = random.Random(211)
    first = []
    while len(first) < 6:
        block = text_block(rng, rng.randint(90, 200))
        if queue_events(block) % 4 == 0 and block.symbols[-2] >= 2:
            first.append(block)
    second = [encoded(pair * count) for pair, count in
              ((b"ab", 50), (b"cd", 51), (b"ef", 49), (b"gh", 45), (b"ij", 47), (b"kl", 53))]
    check(all(queue_events(block) == 3 and block.nblock % 8 != 0 for block in second), "top_mtf_queue events")
    groups = top_case("top_mtf_queue", [writer.stream_bytes(first + second)])
    results = blocks_of(groups)
    check(len(results) == 12 and not any(result.error for result in results) and streams_of(groups) == [0],
          "top_mtf_queue")


# one block of each kind for every lane, up to eight, each group in a packet of its own

LANE_GROUP = 8


class RawBlock:
    def __init__(self, bits):
        self.raw = bits
        self.crc = 0

    def bits(self):
        return self.raw


def all_values_block(rng, size, extra):
    data = bytearray(rng.randrange(256) for _ in range(size))
    for value in set(range(256)) - set(data):
        data.insert(rng.randrange(len(data) + 1), value)
    block = encoded(bytes(data))
    base = len(block.bits())
    for total in range(base + extra, base + extra + 16):
        try:
            block.pad_to(total)
        except writer.WriterError:
            continue
        good(block)
        return block
    raise CaseError("cannot pad a %d-byte block" % size)


def cut_block(rng):
    bits = small_block(rng).bits()
    return RawBlock(bits[:len(bits) * 3 // 5])


def short_block(rng):
    return text_block(rng, rng.randint(150, 400))


def mismatch_block(rng):
    block = short_block(rng)
    block.crc ^= 1 << rng.randrange(32)
    return block


def rejected_block(rng, index):
    block = short_block(rng)
    if index % 3 != 1:
        block.rand = 1
    if index % 3 != 0:
        block.orig = 3000
    return block


def top_lanes():
    rng = random.Random(207)
    packets = []
    expected = []

    # good blocks with every byte value in use, each led by about 200 redundant delta pairs
    blocks = [all_values_block(rng, rng.randint(400, 600), 800) for _ in range(LANE_GROUP)]
    packets.append(good(*blocks))
    expected += [(0, 0)] * LANE_GROUP

    # a randomised block is a boundary only as the first block of a stream
    packets.append(b"".join(writer.stream_bytes([error_block(rng, 1)]) for _ in range(LANE_GROUP)))
    expected += [(1, 0)] * LANE_GROUP

    for code in range(2, 13):
        if code == 10:
            blocks = [cut_block(rng) for _ in range(LANE_GROUP)]
        else:
            blocks = [error_block(rng, code, index % 2) for index in range(LANE_GROUP)]
        packets.append(writer.stream_bytes(blocks))
        expected += [(code, 0)] * LANE_GROUP

    packets.append(writer.stream_bytes([mismatch_block(rng) for _ in range(LANE_GROUP)]))
    expected += [(0, 0)] * LANE_GROUP

    # each block ends at a rejected header, whose bits up to the next block are discarded
    blocks = []
    for index in range(LANE_GROUP):
        blocks += [short_block(rng), rejected_block(rng, index)]
        expected.append((0, (1, 2, 3)[index % 3]))
    packets.append(writer.stream_bytes(blocks))

    groups = top_case("top_lanes", packets)
    results = blocks_of(groups)
    check([(result.error, result.next) for result in results] == expected, "top_lanes codes")
    check([result.crc_error for result in results] == [False] * 13 * LANE_GROUP + [True] * LANE_GROUP
          + [False] * LANE_GROUP, "top_lanes CRC mismatches")
    check(min(result.in_use for result in results[:LANE_GROUP]) == 256, "top_lanes byte values in use")


def main():
    if os.path.isdir(CASES):
        for name in os.listdir(CASES):
            path = os.path.join(CASES, name)
            if os.path.isdir(path):
                shutil.rmtree(path)
    os.makedirs(CASES, exist_ok=True)
    for build in (lane_workload, lane_errors, lane_caps, lane_marks, lane_expand, lane_minimum, lane_tables,
                  lane_lengths, lane_runs, top_workload, top_errors, top_caps, top_false_magic, top_window,
                  top_overtake, top_multi, top_lanes, top_fairness, top_hold, top_mtf_queue):
        build()
    total = sum(sizes(os.path.join(CASES, name)) for name in os.listdir(CASES)
                if os.path.isdir(os.path.join(CASES, name)))
    summary.append("total %d bytes" % total)
    print("\n".join(summary))
    if total > SIZE_LIMIT:
        raise CaseError("cases take %d bytes" % total)


if __name__ == "__main__":
    main()
