BLOCK_MAGIC = 0x314159265359
STREAM_MAGIC = 0x177245385090
BLOCK_MAGIC_BITS = format(BLOCK_MAGIC, "048b")
STREAM_MAGIC_BITS = format(STREAM_MAGIC, "048b")


def bytes_to_bits(data):
    return "".join(format(value, "08b") for value in data)


def bits_to_bytes(bits):
    if len(bits) % 8:
        bits += "0" * (8 - len(bits) % 8)
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def field(value, width):
    return format(value & ((1 << width) - 1), "0%db" % width)


class Overrun(Exception):
    pass


class BitReader:
    def __init__(self, bits, limit=None):
        self.bits = bits
        self.limit = len(bits) if limit is None else limit
        self.pos = 0

    def read(self, width):
        end = self.pos + width
        if end > self.limit:
            raise Overrun(self.pos)
        value = int(self.bits[self.pos:end], 2) if width else 0
        self.pos = end
        return value

    def bit(self):
        if self.pos >= self.limit:
            raise Overrun(self.pos)
        value = self.bits[self.pos] == "1"
        self.pos += 1
        return value


class BitWriter:
    def __init__(self):
        self.parts = []
        self.length = 0

    def write(self, value, width):
        self.raw(field(value, width))

    def raw(self, bits):
        self.parts.append(bits)
        self.length += len(bits)

    def bits(self):
        return "".join(self.parts)
