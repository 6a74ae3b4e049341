# openroad -python -exit flow/common/picture.py LAYOUT.odb IMAGE.png
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = 1000.0 / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)

colours = {
    "macro": (70, 110, 180),
    "pins": (20, 40, 90),
    "flop": (230, 140, 40),
    "gate": (200, 30, 30),
    "cell": (150, 150, 150),
    "tap": (90, 90, 90),
    "port": (200, 0, 160),
}


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die.xMin()) * scale))
    right = min(width - 1, int((x1 - die.xMin()) * scale))
    top = max(0, int((die.yMax() - y1) * scale))
    bottom = min(height - 1, int((die.yMax() - y0) * scale))
    for row in range(top, bottom + 1):
        start = (row * width + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)


# standard cells first, macros over them, then each macro's pin edge
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(inst)
        continue
    if name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith("ICG"):
        kind = "gate"
    elif master.isSequential():
        kind = "flop"
    else:
        kind = "cell"
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours[kind])

for inst in macros:
    box = inst.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["macro"])
    sums = [0, 0, 0]
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        sums[0] += (pin.xMin() + pin.xMax()) / 2 - (box.xMin() + box.xMax()) / 2
        sums[1] += (pin.yMin() + pin.yMax()) / 2 - (box.yMin() + box.yMax()) / 2
        sums[2] += 1
    if sums[2] == 0:
        continue
    edge = 1.5 * block.getDbUnitsPerMicron()
    dx = sums[0] / sums[2] / box.getDX()
    dy = sums[1] / sums[2] / box.getDY()
    if abs(dx) > abs(dy):
        left = box.xMin() if dx < 0 else box.xMax() - edge
        fill(left, box.yMin(), left + edge, box.yMax(), colours["pins"])
    else:
        bottom = box.yMin() if dy < 0 else box.yMax() - edge
        fill(box.xMin(), bottom, box.xMax(), bottom + edge, colours["pins"])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    placed, x, y = bterm.getFirstPinLocation()
    if placed:
        size = 0.8 * block.getDbUnitsPerMicron()
        fill(x - size / 4, y - size, x + size / 4, y + size, colours["port"])

rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    payload = kind + data
    return struct.pack(">I", len(data)) + payload + struct.pack(">I", zlib.crc32(payload) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    image.write(chunk(b"IEND", b""))
