"""Reference model tests"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import blocks
import gf
import lanes
import port
import rs


@pytest.fixture
def rng():
    return random.Random(514)


def corrupt(codeword, positions, rng):
    received = list(codeword)
    for k in positions:
        received[k] ^= rng.randrange(1, 1024)
    return received


def test_field_is_built_on_the_primitive_polynomial():
    assert len(set(gf.EXP[:gf.ORDER])) == gf.ORDER
    assert gf.alpha(10) == 0x009
    assert gf.mul(gf.alpha(1022), 2) == 1


def test_generator_has_the_fourteen_consecutive_roots():
    assert len(rs.GENERATOR) == 15
    assert rs.GENERATOR[-1] == 1
    for i in range(14):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha(i)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.alpha(14)) != 0


def test_every_codeword_has_zero_syndromes(rng):
    for _ in range(3):
        codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
        assert rs.syndromes(codeword) == [0] * 14


def test_parity_is_the_remainder_of_the_shifted_message(rng):
    message = [rng.randrange(1024) for _ in range(rs.K)]
    codeword = rs.encode(message)

    # Long division of m(x) x^14 by g(x), coefficients highest first
    dividend = message + [0] * rs.PARITY
    divisor = list(reversed(rs.GENERATOR))
    for i in range(rs.K):
        factor = dividend[i]
        if factor:
            for j, g in enumerate(divisor):
                dividend[i + j] ^= gf.mul(factor, g)
    assert dividend[rs.K:] == codeword[rs.K:]


@pytest.mark.parametrize("count", range(1, 8))
def test_up_to_seven_errors_are_corrected(rng, count):
    codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
    positions = sorted(rng.sample(range(rs.N), count))
    received = corrupt(codeword, positions, rng)
    verdict = rs.decode(received)
    assert not verdict.uncorrectable
    assert sorted(verdict.positions) == positions
    assert received == codeword
    assert sum(verdict.lane_errors) == count


def test_eight_errors_are_flagged_or_decoded_to_another_codeword(rng):
    codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
    flagged = 0
    for _ in range(40):
        received = corrupt(codeword, rng.sample(range(rs.N), 8), rng)
        verdict = rs.decode(received)
        if verdict.uncorrectable:
            flagged += 1
            assert verdict.error_count == 0 and verdict.lane_errors == [0] * 4
        else:
            assert rs.syndromes(received) == [0] * 14
            assert sum(a != b for a, b in zip(received, codeword)) >= 15
    assert flagged > 30


def test_eight_errors_on_a_minimum_weight_codeword_miscorrect(rng):
    codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])

    # x^j g(x) has weight 15; add eight of its symbols
    shift = 100
    weight_fifteen = [0] * rs.N
    for i, g in enumerate(rs.GENERATOR):
        weight_fifteen[rs.N - 1 - shift - i] = g
    support = [k for k in range(rs.N) if weight_fifteen[k]]
    assert len(support) == 15
    received = list(codeword)
    for k in support[:8]:
        received[k] ^= weight_fifteen[k]

    verdict = rs.decode(received)
    assert not verdict.uncorrectable
    assert sorted(verdict.positions) == support[8:]
    assert received == [a ^ b for a, b in zip(codeword, weight_fifteen)]


def test_transcoding_round_trips(rng):
    for _ in range(500):
        quad = []
        for _ in range(4):
            if rng.random() < 0.6:
                quad.append(blocks.data(rng.getrandbits(64)))
            else:
                quad.append(blocks.control(rng.getrandbits(56) << 8 | rng.choice(blocks.CONTROL_TYPES)))
        x = blocks.transcode(quad)
        assert x >> 257 == 0
        assert blocks.detranscode(x) == quad


def test_invalid_transcoded_blocks_become_error_blocks():
    x = blocks.transcode([blocks.idle()] * 4)
    assert blocks.detranscode(x & ~(0xF << 5)) == [blocks.error()] * 4


def test_frames_have_the_requested_length():
    for length in (64, 65, 71, 1518):
        frame = blocks.frame(9, length)
        assert blocks.is_start(frame[0]) and blocks.is_terminate(frame[-1])
        assert 8 * (len(frame) - 2) + blocks.TERMINATE_TYPES.index(blocks.block_type(frame[-1])) == length


def test_marker_lane_words_carry_the_lane_patterns():
    codeword = rs.encode(lanes.build_message([blocks.idle()] * 60, True))
    words = lanes.to_lanes(codeword)
    assert [words[lane][0] for lane in range(4)] == lanes.PATTERNS
    assert words[1][1] == (0x2AA ^ 1) * 0x0040100401
    assert lanes.from_lanes(words) == codeword
    assert lanes.message_bits(codeword) >> 1280 & 0x1F == 0


def test_port_decode_turns_an_uncorrectable_codeword_into_error_blocks(rng):
    stream = blocks.frame(1, 600)
    stream += [blocks.idle()] * (80 - len(stream))
    codeword = rs.encode(lanes.build_message(stream, False))
    verdict, clean = port.decode_codeword(corrupt(codeword, [3, 77], rng), False)
    assert verdict.error_count == 2 and clean == stream
    verdict, bad = port.decode_codeword(corrupt(codeword, rng.sample(range(rs.N), 12), rng), False)
    assert verdict.uncorrectable and bad == [blocks.error()] * 80


def test_rate_matcher_drops_a_frame_that_starts_while_full():
    matcher = port.RateMatcher()
    for _ in range(64):
        matcher.push(blocks.idle())
    for block in blocks.frame(1, 64):
        matcher.push(block)
    assert matcher.frames_dropped == 1
    assert not any(blocks.is_start(b) for b in matcher.fifo)


def test_rate_matcher_cuts_an_open_frame_and_stores_an_error_block():
    matcher = port.RateMatcher()
    frame = blocks.frame(3, 400)
    for block in [blocks.idle()] * 40 + frame[:30]:
        matcher.push(block)
    assert matcher.full()
    for block in frame[30:] + [blocks.idle()] * 4:
        matcher.push(block)
    assert matcher.frames_dropped == 1
    for _ in range(12):
        matcher.pop()
    matcher.push(blocks.idle())
    assert blocks.error() in matcher.fifo
    assert not any(blocks.is_terminate(b) for b in matcher.fifo)


def test_rate_matcher_waits_for_the_start_level_then_deletes_idles():
    matcher = port.RateMatcher()
    assert matcher.pop() == port.LOCAL_FAULT and matcher.filling
    frame = blocks.frame(2, 400)
    for block in frame + [blocks.idle()] * 10:
        matcher.push(block)
    sent = [matcher.pop() for _ in range(len(frame))]
    assert sent == frame


def test_local_fault_is_the_ordered_set_of_the_specification():
    assert port.LOCAL_FAULT == 0x0000000000400012D
    assert blocks.is_control(port.LOCAL_FAULT) and blocks.block_type(port.LOCAL_FAULT) == 0x4B


def test_rate_matcher_deletes_idles_above_high_water_17():
    matcher = port.RateMatcher()
    matcher.set_aligned(True)
    for _ in range(2 * 18):
        matcher.push(blocks.idle())

    # 18 entries: idle blocks go until the level is 17, then one is sent
    assert matcher.pop() == blocks.idle()
    assert len(matcher.fifo) == 2 * 17 - 1

    # 17 entries: nothing is deleted
    matcher.push(blocks.idle())
    assert matcher.level() == 17
    matcher.pop()
    assert len(matcher.fifo) == 2 * 17 - 1


def stream_through(matcher, source, count, extra_every=0):
    """Push a block and pop one, count times, with an extra block pushed
    every extra_every steps; return the blocks sent."""
    sent = []
    for step in range(count):
        pushes = 2 if extra_every and step % extra_every == 0 else 1
        for _ in range(pushes):
            if source:
                matcher.push(source.pop(0))
        sent.append(matcher.pop())
    return sent


def test_rate_matcher_holds_high_water_with_the_partner_fast():
    matcher = port.RateMatcher()
    matcher.set_aligned(True)
    source = []
    for frame_id in range(1, 400):
        source += [blocks.idle()] * 12 + blocks.frame(frame_id, 64 + 8 * (frame_id % 20))
    levels = []
    sent = []
    for _ in range(150):
        sent += stream_through(matcher, source, 50, extra_every=50)
        if not matcher.sent_inside:
            levels.append(matcher.level())

    # One block in 50 in excess: the level settles at high water between frames
    assert source and matcher.frames_dropped == 0
    assert max(levels[40:]) <= 18
    assert min(levels[40:]) >= 16
    first = next(i for i, b in enumerate(sent) if b != port.LOCAL_FAULT)
    assert port.LOCAL_FAULT not in sent[first:]


def test_rate_matcher_sends_local_faults_while_the_link_is_down():
    matcher = port.RateMatcher()

    # Down from reset: the fill is local fault ordered sets, even once aligned,
    # until a received block is sent
    first = blocks.frame(1, 200)
    source = [blocks.idle()] * 30 + first + [blocks.idle()] * 100
    sent = stream_through(matcher, source, 10)
    assert sent == [port.LOCAL_FAULT] * 10
    matcher.set_aligned(True)
    sent = stream_through(matcher, source, 150)
    received = sent.index(blocks.idle())
    assert sent[:received] == [port.LOCAL_FAULT] * received
    assert port.LOCAL_FAULT not in sent[received:] and not matcher.link_down
    assert first == sent[sent.index(blocks.start()):][:len(first)]

    # Down again at a loss of alignment: blocks already held still leave, an
    # open frame is closed by an error block, and local fault ordered sets follow
    second = blocks.frame(2, 600)
    source = second[:60]
    sent = stream_through(matcher, source, 20)
    matcher.set_aligned(False)
    sent += stream_through(matcher, source, 140)
    closed = sent.index(blocks.error())
    assert [b for b in sent[:closed] if b != blocks.idle()] == second[:60]
    assert sent[closed + 1:] == [port.LOCAL_FAULT] * (len(sent) - closed - 1)
    assert matcher.link_down


def test_rate_matcher_hunts_for_a_frame_start_after_reset():
    matcher = port.RateMatcher()
    matcher.set_aligned(True)
    cut = blocks.frame(1, 800)
    whole = blocks.frame(2, 300)
    source = cut[40:] + [blocks.idle()] * 4 + whole + [blocks.idle()] * 60
    sent = stream_through(matcher, source, 250)
    received = [b for b in sent if b != port.LOCAL_FAULT]

    # The rest of the frame whose start was never sent is discarded without a
    # drop, and the next frame is whole
    assert received[0] == blocks.idle()
    assert not any(b in received for b in cut[40:])
    assert received[received.index(blocks.start()):][:len(whole)] == whole
    assert matcher.blocks_discarded == len(cut) - 40
    assert matcher.frames_dropped == 0


def test_rate_matcher_discards_the_rest_of_a_frame_cut_by_an_underrun():
    matcher = port.RateMatcher(enable=False)
    matcher.set_aligned(True)
    frame = blocks.frame(1, 1000)
    following = blocks.frame(2, 100)

    # The frame starts, then stops arriving: an error block closes it
    sent = stream_through(matcher, [blocks.idle()] * 10 + frame[:80], 120)
    closed = sent.index(blocks.error())
    assert [b for b in sent[:closed] if b not in (blocks.idle(), port.LOCAL_FAULT)] == frame[:80]
    assert matcher.hunting

    # Its rest arrives later and is discarded, and the next frame is whole
    sent = stream_through(matcher, frame[80:] + [blocks.idle()] * 2 + following + [blocks.idle()] * 40, 300)
    assert not any(b in sent for b in frame[80:])
    start = sent.index(blocks.start())
    assert sent[start:start + len(following)] == following
    assert all(b == blocks.idle() for b in sent[:start])
    assert matcher.blocks_discarded == len(frame) - 80
    assert matcher.frames_dropped == 0


def test_codeword_stream_places_markers_at_the_spacing():
    source = iter(blocks.frame(1, 3000) + [blocks.idle()] * 2000)
    stream = lanes.codeword_stream(source, 2, 9)
    assert [marker for marker, _, _ in stream] == [True, False, False, False] * 2 + [True]
    for marker, block_list, codeword in stream:
        assert rs.syndromes(codeword) == [0] * 14
        assert len(block_list) == (60 if marker else 80)


def test_transmitted_lanes_decode_to_the_blocks_sent():
    sent = blocks.frame(7, 1000) + [blocks.idle()] * 200
    transmitter = port.Transmitter(4)
    codewords = []
    for block in sent:
        words = transmitter.push(block)
        if words is not None:
            codewords.append(lanes.from_lanes(words))
    verdicts, received = port.receive(codewords, 4)
    assert not any(v.uncorrectable or v.error_count for v in verdicts)
    assert received == sent[:len(received)]
    assert len(received) == 60 + 3 * 80
