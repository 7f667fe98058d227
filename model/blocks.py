"""66-bit blocks and 257-bit transcoding"""

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
CONTROL_TYPES = [0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87,
                 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
TYPE_FROM_NIBBLE = {t >> 4: t for t in CONTROL_TYPES}

PREAMBLE = [0x55] * 6 + [0xD5]
ERROR_CODE = 0x1E
MASK64 = (1 << 64) - 1


def control(payload):
    return (payload & MASK64) << 2 | SYNC_CONTROL


def data(payload):
    return (payload & MASK64) << 2 | SYNC_DATA


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def idle():
    return control(TYPE_IDLE)


def error():
    codes = 0
    for i in range(8):
        codes |= ERROR_CODE << (7 * i)
    return control(codes << 8 | TYPE_IDLE)


def start(preamble=PREAMBLE):
    return control(pack_bytes(preamble) << 8 | TYPE_START)


def terminate(tail):
    """Terminate block carrying 0 to 7 data bytes."""
    return control(pack_bytes(tail) << 8 | TERMINATE_TYPES[len(tail)])


def sync(block):
    return block & 3


def payload(block):
    return block >> 2


def block_type(block):
    return payload(block) & 0xFF


def is_control(block):
    return sync(block) == SYNC_CONTROL


def is_idle(block):
    return block == idle()


def is_error(block):
    return block == error()


def is_start(block):
    return is_control(block) and block_type(block) == TYPE_START


def is_terminate(block):
    return is_control(block) and block_type(block) in TERMINATE_TYPES


def frame_byte(frame_id, index):
    """Filler byte of a test frame, also computed by the testbench."""
    return ((frame_id * 0x9D) + (index * 0x3B) + (index >> 8)) & 0xFF ^ 0x5A


def frame_bytes(frame_id, length):
    content = [frame_byte(frame_id, i) for i in range(length)]
    header = list(frame_id.to_bytes(4, "little")) + list(length.to_bytes(2, "little"))
    content[:6] = header[:length]
    return content


def frame(frame_id, length):
    """Blocks of one frame of the given byte length, preamble in the start block."""
    content = frame_bytes(frame_id, length)
    blocks = [start()]
    whole = length // 8
    for i in range(whole):
        blocks.append(data(pack_bytes(content[8 * i:8 * i + 8])))
    blocks.append(terminate(content[8 * whole:]))
    return blocks


def transcode(quad):
    """Four 66-bit blocks, block 0 first, to one 257-bit block."""
    for block in quad:
        if sync(block) not in (SYNC_DATA, SYNC_CONTROL):
            raise ValueError("invalid sync header")
    if all(sync(b) == SYNC_DATA for b in quad):
        x = 1
        for i, block in enumerate(quad):
            x |= payload(block) << (1 + 64 * i)
        return x

    x = 0
    position = 5
    first_control = True
    for i, block in enumerate(quad):
        if sync(block) == SYNC_DATA:
            x |= 1 << (1 + i)
            x |= payload(block) << position
            position += 64
        elif first_control:
            x |= ((payload(block) >> 4) & 0xF) << position
            x |= (payload(block) >> 8) << (position + 4)
            position += 60
            first_control = False
        else:
            x |= payload(block) << position
            position += 64
    assert position == 257
    return x


def detranscode(x):
    """One 257-bit block to four 66-bit blocks; invalid ones give error blocks."""
    if x & 1:
        return [data((x >> (1 + 64 * i)) & MASK64) for i in range(4)]

    flags = (x >> 1) & 0xF
    if flags == 0xF:
        return [error()] * 4
    blocks = []
    position = 5
    first_control = True
    for i in range(4):
        if flags >> i & 1:
            blocks.append(data((x >> position) & MASK64))
            position += 64
        elif first_control:
            nibble = (x >> position) & 0xF
            if nibble == 0:
                return [error()] * 4
            upper = (x >> (position + 4)) & ((1 << 56) - 1)
            blocks.append(control(upper << 8 | TYPE_FROM_NIBBLE[nibble]))
            position += 60
            first_control = False
        else:
            blocks.append(control((x >> position) & MASK64))
            position += 64
    return blocks

