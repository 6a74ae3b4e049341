def _table():
    table = []
    for index in range(256):
        value = index << 24
        for _ in range(8):
            if value & 0x80000000:
                value = ((value << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                value = (value << 1) & 0xFFFFFFFF
        table.append(value)
    return table


TABLE = _table()


def block_crc(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ TABLE[(crc >> 24) ^ value]
    return crc ^ 0xFFFFFFFF


def combine(crcs):
    total = 0
    for crc in crcs:
        total = (((total << 1) | (total >> 31)) & 0xFFFFFFFF) ^ crc
    return total
