"""Case files for the port testbench"""

import argparse
import os
import random

import blocks
import gf
import lanes
import rs

HEADER = "// Made by model/gen_cases.py; edit the generator, not this file"
RECORD_WORDS = 17
MAX_ERRORS = 16


def write(path, lines, note):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write("// " + note + "\n")
        for line in lines:
            handle.write(line + "\n")
    print("wrote %s, %d lines" % (os.path.relpath(path), len(lines)))


def rs_vectors(rng):
    codewords = []

    # Marker codeword of idle blocks
    message = lanes.build_message([blocks.idle()] * 60, True)
    codewords.append(rs.encode(message))

    # Normal codeword of two frames
    stream = blocks.frame(1, 200) + blocks.frame(2, 300)
    stream += [blocks.idle()] * (80 - len(stream))
    codewords.append(rs.encode(lanes.build_message(stream[:80], False)))

    # Random symbols
    codewords.append(rs.encode([rng.randrange(1024) for _ in range(rs.K)]))

    lines = []
    for codeword in codewords:
        lines.extend("%03x" % value for value in codeword)
    return lines


def transcode_vectors(rng):
    quads = [[blocks.data(rng.getrandbits(64)) for _ in range(4)]]
    for first in blocks.CONTROL_TYPES:
        quad = []
        control_slot = rng.randrange(4)
        for i in range(4):
            if i == control_slot:
                quad.append(blocks.control(rng.getrandbits(56) << 8 | first))
            elif i > control_slot and rng.random() < 0.5:
                quad.append(blocks.control(rng.getrandbits(56) << 8 | rng.choice(blocks.CONTROL_TYPES)))
            else:
                quad.append(blocks.data(rng.getrandbits(64)))
        quads.append(quad)
    quads.append([blocks.idle()] * 4)
    quads.append([blocks.error()] * 4)
    quads.append(blocks.frame(3, 64)[:4])
    quads.append(blocks.frame(4, 71)[-4:])

    lines = []
    for quad in quads:
        lines.extend("%066x" % block for block in quad)
        lines.append("%066x" % blocks.transcode(quad))
    return lines


def error_syndromes(positions, values):
    syndrome = [0] * rs.PARITY
    for k, value in zip(positions, values):
        for i in range(rs.PARITY):
            syndrome[i] ^= gf.mul(value, gf.alpha(i * (rs.N - 1 - k)))
    return syndrome


def pattern_verdict(positions, values):
    received = [0] * rs.N
    for k, value in zip(positions, values):
        received[k] ^= value
    return rs.decode(received)


def random_pattern(rng, count, lane=None):
    choices = range(rs.N) if lane is None else range(lane, rs.N, 4)
    positions = sorted(rng.sample(choices, count))
    values = [rng.randrange(1, 1024) for _ in positions]
    return positions, values


def error_records(rng):
    records = []

    # Correctable, one to seven symbols
    for count in list(range(1, 8)) * 2:
        records.append(random_pattern(rng, count))
    for lane in range(4):
        records.append(random_pattern(rng, 7, lane))

    # Eight symbols, degree-7 locator short of roots
    found = 0
    while found < 16:
        positions, values = random_pattern(rng, 8)
        verdict = pattern_verdict(positions, values)
        if verdict.uncorrectable and verdict.locator_degree == 7 and verdict.roots < 7:
            records.append((positions, values))
            found += 1

    # Locator degree above 7
    found = 0
    while found < 8:
        positions, values = random_pattern(rng, rng.randrange(8, MAX_ERRORS + 1))
        syndrome = error_syndromes(positions, values)
        locator, _ = rs.berlekamp_massey(syndrome)
        if rs.degree(locator) > 7:
            records.append((positions, values))
            found += 1

    # Nine to sixteen symbols
    for count in range(9, MAX_ERRORS + 1):
        records.append(random_pattern(rng, count))

    lines = []
    for positions, values in records:
        verdict = pattern_verdict(positions, values)
        if not verdict.uncorrectable and sorted(verdict.positions) != positions:
            raise RuntimeError("unexpected miscorrection in a case pattern")
        lane_field = 0
        for lane, count in enumerate(verdict.lane_errors):
            lane_field |= count << (3 * lane)
        header = (len(positions)
                  | verdict.error_count << 5
                  | int(verdict.uncorrectable) << 8
                  | lane_field << 9
                  | min(verdict.locator_degree, 15) << 21
                  | verdict.roots << 25)
        lines.append("%08x" % header)
        for i in range(MAX_ERRORS):
            if i < len(positions):
                lines.append("%08x" % (positions[i] | values[i] << 10))
            else:
                lines.append("%08x" % 0)
    return lines, len(records)


def marker_lane_words():
    message = lanes.build_message([blocks.idle()] * 60, True)
    words = lanes.to_lanes(rs.encode(message))
    return ["%010x" % word for lane in words for word in lane]


def frame_vectors():
    lines = []
    for length in range(64, 72):
        lines.extend("%017x" % block for block in blocks.frame(length - 60, length))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=528)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    os.makedirs(options.out, exist_ok=True)

    # Write each case file
    write(os.path.join(options.out, "rs_vectors.hex"), rs_vectors(rng),
          "three codewords of 528 symbols, symbol 0 first")
    write(os.path.join(options.out, "transcode_vectors.hex"), transcode_vectors(rng),
          "four 66-bit blocks, block 0 first, then their 257-bit block")
    lines, count = error_records(rng)
    write(os.path.join(options.out, "error_patterns.hex"), lines,
          "%d records of 17 words: header {roots, degree, lane errors, uncorrectable, count, symbols}, "
          "then {value, position} per symbol" % count)
    write(os.path.join(options.out, "marker_lanes.hex"), marker_lane_words(),
          "marker codeword of idle blocks, 33 words of lane 0 then lanes 1 to 3")
    write(os.path.join(options.out, "frame_blocks.hex"), frame_vectors(),
          "frames 4 to 11 of 64 to 71 bytes")


if __name__ == "__main__":
    main()
