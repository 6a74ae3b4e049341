#!/usr/bin/env python3
import argparse
import bz2
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bzd import hexfile, lane, top, writer
from bzd.bits import BLOCK_MAGIC_BITS, STREAM_MAGIC_BITS, bits_to_bytes, field
from bzd.crc import block_crc
from bzd.text import text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_CASES = ("lane_workload", "lane_errors", "lane_caps", "lane_marks", "lane_expand", "lane_minimum",
              "lane_tables", "lane_lengths", "lane_runs")
TOP_CASES = ("top_workload", "top_errors", "top_caps", "top_false_magic", "top_window", "top_overtake", "top_multi",
             "top_lanes", "top_fairness", "top_hold", "top_mtf_queue")


class Mismatch(Exception):
    pass


def random_data(rng):
    size = rng.randint(1, 2000)
    kind = rng.randrange(5)
    if kind == 0:
        return bytes(rng.randrange(256) for _ in range(size))
    if kind == 1:
        alphabet = bytes(rng.sample(range(256), rng.randint(1, 4)))
        return bytes(rng.choice(alphabet) for _ in range(size))
    if kind == 2:
        out = bytearray()
        while len(out) < size:
            out.extend(bytes([rng.randrange(256)]) * rng.choice((1, 3, 4, 5, 250, 255, 256, 300)))
        return bytes(out[:size])
    if kind == 3:
        return text(rng, size)
    return bytes(rng.randrange(256) for _ in range(rng.randint(1, 8)))


def top_output(packets):
    data = bytearray()
    codes = []
    errors = []
    for group in top.expect(packets):
        if group[0] == "block":
            result = group[2]
            data.extend(result.output)
            errors.append(result.error)
        else:
            codes.append(group[3][0].data >> 80 & 0xF)
    return bytes(data), codes, errors


def check_bz2_streams(rng, count):
    for trial in range(count):
        data = random_data(rng)
        packed = bz2.compress(data, rng.randint(1, 9))
        output, codes, errors = top_output([packed])
        if len(writer.run_length_encode(data)) > lane.BLOCK_BYTES:
            if errors != [lane.ERR_OUTPUT_SIZE] or codes != [top.SERR_BLOCK]:
                raise Mismatch("bz2 stream %d: a block over 2,048 bytes gives %s %s" % (trial, errors, codes))
            continue
        if output != data or codes != [0]:
            raise Mismatch("bz2 stream %d of %d bytes: model gives %d bytes, stream code %s" % (
                trial, len(data), len(output), codes))


# a bz2 block followed by a rejected header and filler past 4 KiB, with a gap of 0 to 7 bits before the magic
def check_oversize_streams(rng, count):
    for trial in range(count):
        data = random_data(rng)[:1000]
        loads = [item for kind, item in top.scan([bz2.compress(data, 9)]) if kind == "block"]
        bits = loads[0].bits
        gap = rng.choice((0, 0, rng.randint(1, 7)))
        rand = rng.random() < 0.5
        orig = rng.randrange(2048, 1 << 24) if not rand or rng.random() < 0.5 else rng.randrange(2048)
        header = field(rng.getrandbits(32), 32) + str(int(rand)) + field(orig, 24)
        length = lane.LOAD_BITS + rng.randint(1, 3000)
        filler = "".join(rng.choice("01") for _ in range(length - len(bits) - gap - 48 - len(header)))
        crc = block_crc(data)
        stream = writer.header() + BLOCK_MAGIC_BITS + bits + "0" * gap + BLOCK_MAGIC_BITS + header + filler
        stream += STREAM_MAGIC_BITS + field(crc, 32)
        groups = top.expect([bits_to_bytes(stream)])
        results = [group[2] for group in groups if group[0] == "block"]
        codes = [group[3][0].data >> 80 & 0xF for group in groups if group[0] == "stream"]
        got = [(result.output, result.error, result.next) for result in results]
        if gap:
            want = [(b"", lane.ERR_OVERSIZE, 0)]
        else:
            want = [(data, 0, int(rand) | int(orig >= top.ORIGIN_LIMIT) << 1)]
        if got != want or codes != [top.SERR_BLOCK]:
            raise Mismatch("oversize stream %d with a gap of %d: model gives %s, stream codes %s" % (
                trial, gap, [(len(output), error, reasons) for output, error, reasons in got], codes))


# table count, symbol map, code lengths and selectors forced at random
def encode(rng, data):
    choice = rng.randrange(4)
    if choice == 0:
        return writer.encode_block(data)
    if choice == 1:
        return writer.encode_block(data, tables=rng.randint(2, 6), max_length=rng.choice((12, 17, 20)))
    used = sorted(set(writer.run_length_encode(data)) | set(rng.sample(range(256), rng.randint(0, 40))))
    if choice == 2:
        return writer.encode_block(data, used=used)
    tables = rng.randint(2, 6)
    lengths = [writer.huffman_lengths([rng.randrange(50) for _ in range(len(used) + 2)], 20) for _ in range(tables)]
    groups = len(writer.encode_block(data, used=used, lengths=lengths).selectors)
    selectors = [rng.randrange(tables) for _ in range(groups)]
    return writer.encode_block(data, used=used, lengths=lengths, selectors=selectors)


def check_writer_streams(rng, count):
    for trial in range(count):
        packets = []
        for _ in range(rng.randint(1, 3)):
            streams = []
            expected = bytearray()
            for _ in range(rng.randint(1, 3)):
                blocks = []
                for _ in range(rng.randint(0, 3)):
                    data = random_data(rng)
                    if len(writer.run_length_encode(data)) > lane.BLOCK_BYTES:
                        data = data[:1000]
                    block = encode(rng, data)
                    if rng.random() < 0.3:
                        base = len(block.bits())
                        try:
                            block.pad_to(rng.randint(base, min(base + 3000, lane.LOAD_BITS)))
                        except writer.WriterError:
                            pass
                    blocks.append(block)
                    expected.extend(data)
                streams.append(writer.stream_bytes(blocks, level=rng.randint(1, 9)))
            packet = b"".join(streams)
            if bz2.decompress(packet) != bytes(expected):
                raise Mismatch("writer stream %d does not decompress with bz2 to its input" % trial)
            packets.append((packet, bytes(expected), len(streams)))
        output, codes, errors = top_output([packet for packet, _, _ in packets])
        if output != b"".join(data for _, data, _ in packets) or any(codes) or any(errors):
            raise Mismatch("writer packets %d: model disagrees (codes %s, errors %s)" % (trial, codes, errors))
        if len(codes) != sum(streams for _, _, streams in packets):
            raise Mismatch("writer packets %d: %d stream beats" % (trial, len(codes)))


# corrupted streams must give a result, never an exception
def check_corrupt_streams(rng, count):
    for trial in range(count):
        blocks = [writer.encode_block(random_data(rng)[:1500]) for _ in range(rng.randint(1, 3))]
        data = bytearray(writer.stream_bytes(blocks))
        for _ in range(rng.randint(1, 4)):
            kind = rng.randrange(3)
            where = rng.randrange(len(data))
            if kind == 0:
                data[where] ^= 1 << rng.randrange(8)
            elif kind == 1:
                del data[where:where + rng.randint(1, 20)]
            else:
                data[where:where] = bytes(rng.randrange(256) for _ in range(rng.randint(1, 5)))
        try:
            top.expect([bytes(data) or b"B"])
        except Exception as error:
            raise Mismatch("corrupted stream %d: the model raised %r" % (trial, error)) from error


def compare(name, label, got, want):
    if got != want:
        for index, (model_value, file_value) in enumerate(zip(got, want)):
            if model_value != file_value:
                raise Mismatch("%s %s: entry %d is %x, the model gives %x" % (
                    name, label, index, file_value, model_value))
        raise Mismatch("%s %s: %d entries, the model gives %d" % (name, label, len(want), len(got)))


def check_lane_case(path, name):
    folder = os.path.join(path, name)
    loads = hexfile.loads(hexfile.read(os.path.join(folder, "load.hex"), hexfile.LOAD_DIGITS))
    out_values = []
    done_values = []
    for item in loads:
        beats, record, _ = lane.expect(item)
        out_values.extend(hexfile.out_values(item.seq, beats))
        done_values.append(hexfile.done_value(record))
    compare(name, "out.hex", out_values, hexfile.read(os.path.join(folder, "out.hex"), hexfile.OUT_DIGITS))
    compare(name, "done.hex", done_values, hexfile.read(os.path.join(folder, "done.hex"), hexfile.DONE_DIGITS))


def check_top_case(path, name):
    folder = os.path.join(path, name)
    packets = hexfile.ingress_packets(hexfile.read(os.path.join(folder, "ingress.hex"), hexfile.INGRESS_DIGITS))
    beats = [beat for group in top.expect(packets) for beat in group[3]]
    compare(name, "egress.hex", [hexfile.egress_value(beat) for beat in beats],
            hexfile.read(os.path.join(folder, "egress.hex"), hexfile.EGRESS_DIGITS))


def main():
    parser = argparse.ArgumentParser(description="check the model against bz2 and the cases against the model")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--streams", type=int, default=300)
    options = parser.parse_args()

    start = time.time()
    rng = random.Random(options.seed)
    try:
        check_bz2_streams(rng, options.streams)
        check_writer_streams(rng, options.streams // 5)
        check_oversize_streams(rng, options.streams // 5)
        check_corrupt_streams(rng, options.streams)
        for name in LANE_CASES:
            check_lane_case(options.cases, name)
        for name in TOP_CASES:
            check_top_case(options.cases, name)
    except (Mismatch, ValueError, OSError) as error:
        print("check_model: FAIL: %s" % error)
        return 1
    print("check_model: PASS: %d bz2 streams, %d writer packet lists, %d oversize streams, %d corrupted streams, "
          "%d cases in %.1f s" % (options.streams, options.streams // 5, options.streams // 5, options.streams,
                                  len(LANE_CASES) + len(TOP_CASES), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
