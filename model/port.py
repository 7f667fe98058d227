"""Behavioural model of one port"""

from collections import deque

import blocks
import lanes
import rs

FIFO_ENTRIES = 32
START_LEVEL = 16
OFF_START_LEVEL = 14
HIGH_LEVEL = 17

# Local fault ordered set: type 0x4B, D1 0x00, D2 0x00, D3 0x01, O0 0x0
LOCAL_FAULT = blocks.control(0x01 << 24 | 0x4B)


def decode_codeword(received, marker):
    """Correct one codeword and return its verdict and 66-bit blocks."""
    corrected = list(received)
    verdict = rs.decode(corrected)
    count = lanes.blocks_per_codeword(marker)
    if verdict.uncorrectable:
        return verdict, [blocks.error()] * (4 * count)
    result = []
    for x in lanes.split_message(corrected, marker):
        result.extend(blocks.detranscode(x))
    return verdict, result


def ends_packet(block):
    return blocks.is_terminate(block) or blocks.is_error(block)


def inside_frame(block):
    """Data, terminate and error blocks belong inside a frame."""
    return blocks.sync(block) == blocks.SYNC_DATA or ends_packet(block)


class RateMatcher:
    """Block-level FIFO with start, insertion, deletion, drop, overflow, underrun,
    hunt and local fault fill.

    Blocks that rate matching makes up are fill blocks: idle blocks, or local
    fault ordered sets while the link is down. The link is down from reset and
    while the receive side is not aligned, until the first received block is
    sent while it is aligned. After reset and after every underrun, blocks that
    belong inside a frame are discarded at the head until a block that can
    stand between packets or open one arrives there. From each rise of the
    alignment they are discarded in the same way as they arrive.

    The levels are plain FIFO levels here. The hardware corrects its level for
    the marker gaps and the transmit pacing, which a model without cycle
    timing does not have.
    """

    def __init__(self, enable=True):
        self.enable = enable
        self.fifo = deque()
        self.filling = True
        self.hunting = True
        self.aligned = False
        self.seeking = False
        self.link_down = True
        self.received_inside = False
        self.sent_inside = False
        self.dropping = False
        self.pending_error = False
        self.frames_dropped = 0
        self.blocks_discarded = 0

    def set_aligned(self, aligned):
        """Follow sts_aligned; a loss of alignment takes the link down at once."""
        if aligned and not self.aligned:
            self.seeking = True
            self.received_inside = False
            self.dropping = False
        self.aligned = aligned
        if not aligned:
            self.link_down = True

    def fill(self):
        return LOCAL_FAULT if self.link_down else blocks.idle()

    def level(self):
        return (len(self.fifo) + 1) // 2

    def full(self):
        return len(self.fifo) >= 2 * FIFO_ENTRIES

    def push(self, block):
        # Discard the rest of a frame that began before alignment
        if self.seeking and inside_frame(block):
            self.blocks_discarded += 1
            return
        self.seeking = False

        inside = self.received_inside
        if blocks.is_start(block):
            self.received_inside = True
        elif ends_packet(block):
            self.received_inside = False

        # Discard the rest of a dropped frame
        if self.dropping:
            if ends_packet(block):
                self.dropping = False
            return

        # Store a waiting error block once there is room
        if self.pending_error and not self.full():
            self.fifo.append(blocks.error())
            self.pending_error = False

        if not self.full():
            self.fifo.append(block)
            return

        # Full: drop a starting frame whole, cut an open one, lose a block between packets
        if blocks.is_start(block):
            self.frames_dropped += 1
            self.dropping = True
        elif inside:
            self.frames_dropped += 1
            self.dropping = not ends_packet(block)
            self.pending_error = True

    def pop(self):
        """Next block for the transmit side."""
        if self.filling:
            if self.level() < (START_LEVEL if self.enable else OFF_START_LEVEL):
                return self._send(self.fill())
            self.filling = False

        # Delete idle blocks at the head while the FIFO is high
        deleted = 0
        while (self.enable and deleted < 2 and self.level() > HIGH_LEVEL
               and len(self.fifo) > 1 and blocks.is_idle(self.fifo[0])):
            self.fifo.popleft()
            deleted += 1

        # Insert a fill block in place of a read between packets while aligned
        if self.enable and self.aligned and self.level() < START_LEVEL and not self.sent_inside:
            return self._send(self.fill())

        # Hunt: discard a block inside a frame for each fill block sent
        if self.hunting and self.fifo and inside_frame(self.fifo[0]):
            self.fifo.popleft()
            self.blocks_discarded += 1
            return self._send(self.fill())

        # Underrun: close an open packet, then start and hunt again
        if not self.fifo:
            self.filling = True
            self.hunting = True
            if self.sent_inside:
                return self._send(blocks.error())
            return self._send(self.fill())

        self.hunting = False
        if self.aligned:
            self.link_down = False
        return self._send(self.fifo.popleft())

    def _send(self, block):
        if blocks.is_start(block):
            self.sent_inside = True
        elif ends_packet(block):
            self.sent_inside = False
        return block


class Transmitter:
    """Transcoding, marker insertion and RS encoding of the transmit side."""

    def __init__(self, am_spacing):
        self.am_spacing = am_spacing
        self.index = 0
        self.pending = []

    def push(self, block):
        """Add one block; return the lane words of each codeword completed."""
        self.pending.append(block)
        marker = lanes.is_marker(self.index, self.am_spacing)
        needed = 4 * lanes.blocks_per_codeword(marker)
        if len(self.pending) < needed:
            return None
        message = lanes.build_message(self.pending[:needed], marker)
        self.pending = self.pending[needed:]
        self.index += 1
        return lanes.to_lanes(rs.encode(message))


def receive(codewords, am_spacing, first_index=0):
    """Decode a list of received codewords into verdicts and blocks."""
    verdicts = []
    output = []
    for offset, received in enumerate(codewords):
        marker = lanes.is_marker(first_index + offset, am_spacing)
        verdict, block_list = decode_codeword(received, marker)
        verdicts.append(verdict)
        output.extend(block_list)
    return verdicts, output
