"""Marker group, lane distribution and codeword stream"""

import blocks
import rs

LANES = 4
LANE_WORD_BITS = 40
WORDS_PER_CODEWORD = 33
MESSAGE_BITS = 5140
BLOCK_BITS = 257
MARKER_GROUP_BITS = 1285
FILL_SYMBOL = 0x2AA

PATTERNS = [0x973E2168C1, 0x8E628E719D, 0xB4A6E84B59, 0x6AB27B954D]


def blocks_per_codeword(marker):
    return 15 if marker else 20


def marker_group_symbols():
    """Symbols 0 to 127 of a marker codeword."""
    symbols = [0] * 128
    for lane in range(LANES):
        for j in range(32):
            if j < 4:
                value = (PATTERNS[lane] >> (10 * j)) & 0x3FF
            else:
                value = FILL_SYMBOL ^ lane
            symbols[4 * j + lane] = value
    return symbols


def message_symbols(bits):
    return [(bits >> (10 * s)) & 0x3FF for s in range(rs.K)]


def message_bits(symbols):
    bits = 0
    for s, value in enumerate(symbols[:rs.K]):
        bits |= value << (10 * s)
    return bits


def build_message(block_list, marker):
    """Message symbols of one codeword from its 66-bit blocks."""
    count = blocks_per_codeword(marker)
    if len(block_list) != 4 * count:
        raise ValueError("codeword needs %d blocks" % (4 * count))
    bits = 0
    base = 0
    if marker:
        for s, value in enumerate(marker_group_symbols()):
            bits |= value << (10 * s)
        base = MARKER_GROUP_BITS
    for b in range(count):
        x = blocks.transcode(block_list[4 * b:4 * b + 4])
        bits |= x << (base + BLOCK_BITS * b)
    return message_symbols(bits)


def split_message(symbols, marker):
    """257-bit blocks of a message, marker group removed."""
    bits = message_bits(symbols)
    base = MARKER_GROUP_BITS if marker else 0
    mask = (1 << BLOCK_BITS) - 1
    return [(bits >> (base + BLOCK_BITS * b)) & mask for b in range(blocks_per_codeword(marker))]


def to_lanes(codeword):
    """Four lists of 33 lane words, symbol k on lane k mod 4."""
    words = [[0] * WORDS_PER_CODEWORD for _ in range(LANES)]
    for k, value in enumerate(codeword):
        lane = k % LANES
        j = k // LANES
        words[lane][j // 4] |= value << (10 * (j % 4))
    return words


def from_lanes(words):
    codeword = [0] * rs.N
    for k in range(rs.N):
        lane = k % LANES
        j = k // LANES
        codeword[k] = (words[lane][j // 4] >> (10 * (j % 4))) & 0x3FF
    return codeword


def is_marker(index, am_spacing):
    return index % max(am_spacing, 4) == 0


def codeword_stream(block_source, am_spacing, count):
    """Encode count codewords, the first a marker codeword."""
    result = []
    for index in range(count):
        marker = is_marker(index, am_spacing)
        needed = 4 * blocks_per_codeword(marker)
        block_list = [next(block_source) for _ in range(needed)]
        codeword = rs.encode(build_message(block_list, marker))
        result.append((marker, block_list, codeword))
    return result

