Meionite-PCS interface
======================

Meionite-PCS terminates RS(528,514) forward error correction on four
100GBASE-R ports. Each port receives four FEC lanes, corrects every codeword,
matches the partner's rate to the local transmit rate by idle insertion and
deletion, and sends the stream out again, re-encoded, on four lanes. This
document gives what you can observe at the ports and registers of the two
levels, ``pcs_port`` (one port) and ``pcs_top`` (four ports, the register
slave and the statistics engine).

Conventions
-----------

Every vector is little-endian. On a serial lane, bit 0 of a lane word is
transmitted first. Times are in cycles of ``clk_core`` unless stated.

Symbols and codewords
~~~~~~~~~~~~~~~~~~~~~

A symbol is 10 bits of GF(2^10), built with the primitive polynomial
x^10 + x^3 + 1. On a lane, a symbol occupies 10 consecutive bits, least
significant bit first. A codeword has 528 symbols, numbered k = 0 to 527 in
transmission order. Symbol k is the coefficient of x^(527-k), so symbols 0 to
513 are the message and 514 to 527 the parity. The generator polynomial is
g(x) = (x - a^0)(x - a^1) ... (x - a^13), where a is the primitive element
(0x002), and the parity is the remainder of m(x) x^14 divided by g(x).

Symbol k of a codeword travels on lane k mod 4. A lane therefore carries 132
symbols, or exactly 33 lane words of 40 bits, of every codeword, and each
lane word holds four whole symbols once the lane is aligned. In a lane word,
symbol j occupies bits [10j+9:10j].

Message bit m (0 to 5139) is bit m mod 10 of symbol m div 10.

Transcoded blocks
~~~~~~~~~~~~~~~~~

The message of a codeword carries 20 transcoded blocks of 257 bits. Block b
occupies message bits 257b to 257b+256, its bit 0 first. A marker codeword
carries the alignment-marker group in message bits 0 to 1284 and 15
transcoded blocks after it, block b at message bits 1285+257b.

A 66-bit block holds its sync header in bits [1:0] and its payload in bits
[65:2]. A data block has sync header 2'b10 and a control block 2'b01 (first
transmitted bit 0 and 1 respectively). The block type of a control block is
payload bits [7:0].

Four 66-bit blocks, block 0 first, become one 257-bit block x as follows.

* All four are data blocks: x[0] = 1 and x[256:1] holds the four payloads,
  block 0 in x[64:1].
* Otherwise x[0] = 0, and x[4:1] holds one flag a block, block i in x[1+i],
  which is 1 for a data block and 0 for a control block. From x[5] upward the
  blocks follow in order. A data block adds its 64 payload bits. The first
  control block adds its type's upper nibble (payload bits [7:4]) and then
  payload bits [63:8], 60 bits in all. Any other control block adds its 64
  payload bits.

The receiver restores the lower nibble of the first control block's type
from its upper nibble, using the 15 types 0x1E, 0x2D, 0x33, 0x4B, 0x55,
0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF. A 257-bit
block with x[0] = 0 is invalid when all four flags are 1 (no control block)
or when the upper nibble of its first control block is 0, and the receiver
turns an invalid block into four error blocks.

The transmitter sends a 66-bit block whose sync header is neither 2'b10 nor
2'b01 as an error block, and the other three blocks of its group are not
affected. It transcodes every control block as it stands, so a first control
block whose type has an upper nibble of 0 reaches the partner as an invalid
257-bit block.

Named blocks:

=============  ===========================================================
Block          Definition
=============  ===========================================================
idle           control, type 0x1E, payload [63:8] all zero
error          control, type 0x1E, eight 7-bit codes 0x1E in payload [63:8]
start          control, type 0x78
terminate      control, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF
=============  ===========================================================

A block is inside a packet from a start block up to and including the next
terminate or error block. All other blocks are between packets.

Scrambling
~~~~~~~~~~

The core carries the 66-bit blocks in the clear. The 64B/66B scrambler and
descrambler belong to the PCS on either side of the retimer and are outside
the core, so idle, start and terminate blocks are recognised directly.

Alignment markers
~~~~~~~~~~~~~~~~~

Every ``AM_SPACING`` codewords, one codeword is a marker codeword. Its
alignment-marker group fills symbols 0 to 127 and bits [4:0] of symbol 128,
which are zero. On lane n the group's 32 symbols (k = 4j + n, j = 0 to 31)
are the lane's 40-bit pattern for j = 0 to 3 and 0x2AA XOR n for j = 4 to 31.
The marker group is protected by the codeword's parity
like any message symbol.

=====  ==================  ==========================================
Lane   Pattern (40 bits)   Bytes, first transmitted first
=====  ==================  ==========================================
0      0x973E2168C1        C1 68 21 3E 97
1      0x8E628E719D        9D 71 8E 62 8E
2      0xB4A6E84B59        59 4B E8 A6 B4
3      0x6AB27B954D        4D 95 7B B2 6A
=====  ==================  ==========================================

The first three bytes of each pattern are the 100GBASE-R alignment-marker
bytes M0 to M2 of PCS lanes 0 to 3 (IEEE 802.3, clause 82, table of lane
markers), and the last two are the inverses of M0 and M1.

Port partition ``pcs_port``
---------------------------

Ports
~~~~~

==================  =====  =====  ================================================
Port                Dir    Width  Function
==================  =====  =====  ================================================
clk_core            in     1      core clock, 1.03125 GHz
rst_core_n          in     1      synchronous reset, active low, registered by the top
rx_data             in     160    receive lanes, lane n in bits [40n+39:40n]
rx_valid            in     4      lane n word valid; no ready
tx_data             out    160    transmit lanes, lane n in bits [40n+39:40n]
tx_valid            out    4      lane n word valid
tx_ready            in     4      lane n word accepted when tx_valid is also 1
cfg_am_spacing      in     14     codewords from one marker codeword to the next
cfg_rm_enable       in     1      1: idle insertion and deletion are on
sts_lane_locked     out    4      lane n has marker lock
sts_aligned         out    1      all lanes locked and deskewed, decoding runs
stat_valid          out    1      one-cycle pulse when a codeword's verdict is known
stat_uncorrectable  out    1      with stat_valid: the codeword is uncorrectable
stat_error_count    out    3      with stat_valid: symbols corrected (0 to 7)
stat_lane_errors    out    12     with stat_valid: symbols corrected on lane n in [3n+2:3n]
stat_frame_dropped  out    1      one-cycle pulse for each frame that rate matching drops
stat_skew_error     out    1      one-cycle pulse when lane skew exceeds the buffer
scan_en             in     1      scan shift enable, also the clock gates' test enable
scan_in             in     8      scan chain inputs
scan_out            out    8      scan chain outputs
==================  =====  =====  ================================================

The port has one parameter, ``KES_PE`` (8 to 22, default 22), which sets
only the decoder latency and size (section Latency). ``pcs_top`` uses the
default.

The configuration inputs are held in registers of the top, which change
only when a new value arrives from the register slave, and the port samples
them afresh at each use. A value of ``cfg_am_spacing`` below 4 acts as 4.
A change of ``cfg_rm_enable`` acts on the next rate-matching decision. A
change of ``cfg_am_spacing`` acts in the transmitter from its next marker
decision (section Transmit), and in the receiver from the next expected
marker of each locked lane (section Receive). Blocks received around a
change can be lost or corrupted until every lane has locked and deskewed
again at the new spacing. To avoid this, hold the port in reset while the
spacing changes.

Reset
~~~~~

The port registers ``rst_core_n`` once more before its fan-out, so every
register of the port returns to its reset state one clock edge after the
first edge at which ``rst_core_n`` is low. The registers leave reset at the
second ``clk_core`` edge at which ``rst_core_n`` is 1, and that edge takes
the first ``rx_data`` word that counts. Until that edge, ``tx_valid``,
``tx_data`` and all ``sts_*`` and ``stat_*`` outputs are 0, and ``rx_data``
is ignored. After reset the transmit lanes send local fault ordered sets (in
codewords with markers) until received data reaches them (section Rate
matching).

Receive
~~~~~~~

Each lane searches its bit stream for its own pattern at every bit offset.
Only words with ``rx_valid`` at 1 count. On each lane ``rx_valid`` may be 1
in at most 33 of every 48 cycles on average, which is the decoder's rate.
The line gives 5 in 8. The search window holds the newest lane word in bits
[79:40] and the valid word before it in bits [39:0], and at offset s (0 to
39) the candidate is bits [s+40:s+1] of the window, so every candidate ends
in the newest word. When several offsets match, the lowest is taken. The
lane locks when the pattern matches again at the same offset exactly
``cfg_am_spacing`` x 33 lane words later. If that compare misses but the
pattern matches at another offset, the lane takes it as a new first match,
and if the pattern matches nowhere, the lane searches again.
If the spacing in effect changes before that compare, the lane also
searches again.

A locked lane cuts its stream into aligned words that start at the pattern,
so that each holds four whole symbols. It counts lane words and checks the
pattern at each expected marker position. It loses lock at the third
expected marker in a row that fails to match, and then searches again.
``sts_lane_locked[n]`` changes 3 cycles after the lane word on ``rx_data``
that makes or loses the lock. A lane does not look for the patterns of other
lanes, so the lanes must arrive in order.

Each lane writes its aligned words into its own deskew buffer of 4096 bits
(64 entries of 64 bits), starting with a marker word. After lock this is the
marker word that completes the lock. Decoding starts once every lane has
written its marker word, and ``sts_aligned`` rises one cycle later, 5 cycles
after the marker word of the last lane to start is on ``rx_data``. The first
codeword after alignment is a marker codeword, and the receiver counts every
``cfg_am_spacing``-th codeword after it as a marker codeword, whatever its
content. The marker group of a marker codeword is not passed on.

With ``rx_valid`` in the regular line-rate pattern, five valid words in
every eight cycles, a lane can be up to 100 lane words (155 ns at
25.78125 Gb/s) ahead of the slowest lane of its port. Words that arrive
early in a burst take buffer room as well, so a burstier pattern lowers the
tolerated skew. Five valid words in a row followed by three idle cycles
still allow 100 words, and ten in a row followed by six idle cycles do not.
The skew must also stay below ``cfg_am_spacing`` x 33 - 104 lane words, or a
lane that starts one marker early can wait for the other lanes without an
overflow. The port then deskews to markers of different codewords, and every
codeword is uncorrectable while ``sts_aligned`` can stay 1. This limits the
skew only at a spacing below 7 (27 lane words at a spacing of 4).

Deskew restarts in two cases:

* A lane buffer overflows, that is, a lane writes an entry while 64 entries
  are unread and none is read in the same cycle. This can happen before or
  after alignment, and ``stat_skew_error`` pulses once.
* A lane that has started writing loses lock. There is no pulse.

On a restart ``sts_aligned`` falls, 5 cycles after the lane word on
``rx_data`` that overflows a buffer or 4 cycles after the word that loses
the lock. The buffers are emptied, and every locked lane starts again at its
next marker word. While a lane relocks, the other lanes keep writing and can
overflow, and every such overflow pulses ``stat_skew_error``.

Decode
~~~~~~

The decoder takes 11 symbols a cycle, one codeword every 48 cycles at most.
It corrects up to seven symbol errors a codeword. The locator has up to 15
coefficients. A codeword is uncorrectable when a locator coefficient above
degree 7 is nonzero, or when the number of locator roots among the 528
positions differs from the locator's degree (its highest nonzero
coefficient). The verdict of each codeword, marker codewords included, is
reported once on ``stat_*`` and is known before any of its blocks leave the
decoder. Verdicts come in codeword order, at least 48 cycles apart. Every
66-bit block of an uncorrectable codeword leaves as an error block.

``stat_lane_errors`` counts the corrected symbols by lane (symbol k on lane
k mod 4). For an uncorrectable codeword ``stat_error_count`` and
``stat_lane_errors`` are 0.

A codeword cut short by a deskew restart is dropped without a verdict, and
none of its blocks leave.

Rate matching
~~~~~~~~~~~~~

Received blocks enter a FIFO of 32 entries of two blocks. When an odd
number of blocks has arrived, the write side holds the last one back until
its partner comes. The transmit side takes two blocks a transfer from a head
queue of up to eight blocks, which the FIFO refills. The FIFO level counts
the entries written and not yet read into the head queue. The head queue,
two reads in flight and the pair waiting for the transmit side hold about
4.5 entries more, which the level does not count.

The start, insertion and deletion rules follow the blocks held: twice the
level, plus the blocks in the head queue and in the two reads in flight.
At equal rates the marker gaps, the decoder's readout ripple and a bursty
``tx_ready`` move the blocks held by 20 to about 58 blocks over a marker
period, in a pattern that repeats from one period to the next. In a steady
stream the rules therefore predict the lowest and the highest blocks held
that the stream brings, the floor and the top, from what the last marker
periods did. Elsewhere they follow a corrected level.

* Marker gaps. A received marker codeword brings 20 blocks fewer, and a
  transmit marker codeword takes 20 blocks fewer. A received marker
  codeword counts when its readout starts, about 108 cycles after its
  symbol 0 enters on ``rx_data``. A transmit marker group counts about 10
  cycles before its first bit leaves on ``tx_data``.
* Swing. Each block that the decoder delivers adds one to the swing, and
  each pair that the transmit side takes removes two, so that fill,
  deletion, drops and the hunt leave it alone. The low swing is the swing
  less two blocks for each entry of the drain count, since the FIFO holds
  the blocks of the words that the SerDes has drained only until the
  SerDes takes them again in a burst. The high swing is the swing itself.
* Long spacing. With ``cfg_am_spacing`` at 78 codewords or more and
  ``cfg_rm_enable`` at 1, a marker period outlasts a window, and a received
  marker gap can stay open through several windows. The low and the high
  swing then count the 20 blocks of an open gap (rule Corrected level) as
  held. The high swing leaves them out for 31 cycles after the received
  marker codeword counts and from the transmit marker group until the gap
  closes, while the FIFO is still falling or already refilling.
* Windows. A window runs from one received marker codeword to the next, or
  for 4,095 cycles without one, and keeps its lowest low swing and its
  highest high swing. At a long spacing every window runs for 4,095 cycles.
  A window is clean when it stays within 8 blocks of the last window's
  lowest and highest values and, below a long spacing, runs from one
  received marker codeword to the next and ends with its low swing within 8
  blocks of the low swing at its start, so that a SerDes hold at either end
  does not count as drift. The windows start again while ``sts_aligned`` is 0 and until
  the first marker codeword or block after alignment, when the transmit side
  stalls or is fast, when the swing passes 96 blocks either way, and when
  ``cfg_rm_enable`` changes.
* Floor and top. Seen from the present swing, the lowest and highest values
  of the present window and of the last one give the floor and the top:
  the blocks held at the lowest and at the highest point that the same
  stream brings from the present level. Where the present window goes
  below the last one's lowest or above its highest, the excess counts
  twice. In the first window after alignment, which starts at a received
  marker codeword since decoding starts at one, only that window counts,
  and for its first 96 cycles the floor is taken 4 blocks lower. At a long
  spacing the floor is taken 20 blocks lower, for the next received gap.
  The reach is the top without the excess.
* Steady stream. The floor and the top rule in the first window after
  alignment from 31 cycles after its marker codeword once a transmit hold
  has ended in it, that is once the lane queues have held the transmit
  path and let it go again, and in a window that follows a clean one until
  the cycle after the swing first goes more than 8 blocks beyond that
  window's lowest or highest value. After the windows start again for any
  cause but alignment, two clean windows in a row are needed first.
* Corrected level. Outside a steady stream the rules compare a corrected
  level with 16 entries (start level and low water) and 17 (high water).
  The corrected level is the level plus 10 entries while a received marker
  gap is open, less the drain count. The gap opens at a received marker
  codeword and closes 16 cycles after the next transmit marker group, not
  counting cycles in which the lane queues hold the transmit path; the
  close is skipped when a received marker codeword has counted since that
  transmit marker group, and a transmit marker group that counts before
  the start closes the gap at once. The gap stays closed while
  ``sts_aligned`` or ``cfg_rm_enable`` is 0, and from a stall or a fast
  transmit side to the next transmit marker group after both have ended.
  Insertion and deletion follow the average of the corrected level over
  each whole window of 64 cycles, and the start rule and a start block
  waiting at the head follow the corrected level itself. With
  ``cfg_rm_enable`` at 0 the start level is 14 entries of the plain level.
* Drain count. The count restarts at 0 each time the lane queues fill and
  hold the transmit path. Each cycle adds 10 sixteenths of a word, and each
  code word dealt to the lane queues takes 11 away, down to 0 and up to 16
  words. It counts as 155/2048 entry for each sixteenth of a word (1.21
  entries a word), one cycle after the count. The line takes 10 words a
  lane in 16 cycles, while the port can send up to 11.
* Stalled or fast transmit side. The transmit side has stalled after 24
  cycles without a transfer, where held cycles count only while the drain
  count stands at 16 words. It is fast once lane 0 has sent 16 words more
  than 10 in 16 cycles allow since a lane queue was last full, as while a
  SerDes catches up after a stall with ``tx_ready`` held at 1.

Rate matching absorbs 200 ppm between the partner and the local transmit
clock with frames of up to 1,200 data blocks and two idle blocks between
them, and loses no frame at equal rates with ``tx_ready`` paced evenly, nor
in a steady stream with ``tx_ready`` from a SerDes buffer drained at the
line rate and raised again at most 10 words below its top. A buffer of 16
words raised again at 4, 12 words of
hysteresis, makes the blocks held swing by about 58 of the 72 blocks that
the FIFO and the head queue hold, and frames can still be lost with it at
equal rates by an underrun. Where the floor and the reach stand at 68
blocks or more together, insertion waits for a floor of 0 blocks held
(rule Insertion), but the transmit side runs dry with up to 6 blocks held,
the reads in flight and the entries written too recently to be read, so a
port reset at some release offsets with back-to-back frames of 1,200 data
blocks can end in an underrun at the stream's lowest point; placing such a
stream higher loses it by overflow instead. Long runs at marker spacings of
240 codewords and more have also ended in an underrun, in about one run
in 16. With a 16-word buffer raised again at 10, frames can be lost after a
port reset too: the buffer refills from empty, the first window after
alignment can end without a transmit hold, and the first frame then starts
under the corrected level before any hold has been seen (top run
``serdes_latency_16_10_sweep``); one sweep over all release offsets in the
top testbench also cut a frame by an underrun. With the partner 100 ppm fast, and where the marker order
crosses, it also loses frames at some marker phases. A transmit side that
takes words faster than the line rate, as while a SerDes catches up after a
stall of any length with ``tx_ready`` held at 1, can also cut a frame by an
underrun. These are listed misses of the design.

Blocks that rate matching makes up itself are fill blocks. A fill block is
an idle block, or a local fault ordered set while the link is down (rule
Local fault). The local fault ordered set is the 66-bit control block of type
0x4B with D1 = 0x00, D2 = 0x00, D3 = 0x01 and O0 = 0x0, that is
``66'h0000000000400012D`` with the sync header in bits [1:0].

* Start. After reset, and after an underrun, the transmit side sends fill
  blocks until the floor reaches low water in a steady stream (rule
  Insertion, or 18 blocks with ``cfg_rm_enable`` at 0), or the corrected
  level reaches the start level otherwise. In the first window
  after alignment nothing is stored before the stream is steady (rule
  Learning), so nothing starts before it.
* Insertion. With ``cfg_rm_enable`` and ``sts_aligned`` at 1, while no
  packet is open after the last block chosen for transmission, a pair of
  fill blocks is sent in place of a FIFO read. In a steady stream that is
  while the floor is below low water: 12 blocks, or 0 blocks while the floor
  and the reach stood at 68 blocks or more together in the cycle before.
  The FIFO and the head queue hold
  about 72 blocks, so the second low water keeps the floor about as far
  above empty as the reach stands below full. The limit lies 4 blocks below
  the 72 because the sum is compared two cycles late while the FIFO fills
  behind fill blocks, and because the top of a SerDes-paced stream can
  grow by several blocks after the start. Otherwise it is while the last
  window's average and the corrected level are both below 16 entries, or
  while a start block is at the head and the corrected level is below 16.
  Fill blocks can therefore follow a terminate or error block at once.
* Deletion. With ``cfg_rm_enable`` at 1, idle blocks are deleted as entries
  move from the FIFO into the head queue, and the gap is closed. When the
  stream was steady in the cycle before, that is while in that cycle the
  floor stood at low water or above and either above 16 blocks, or the top
  above 60 blocks with the floor and the reach above 70 together. Otherwise it is
  while the last window's average and the corrected level are both above 17
  entries. An idle block is deleted only once the block after it has been
  read, whatever that block is, and only while at least four blocks stay
  queued or on their way. At most two blocks are deleted a cycle. Deletion
  is held for 31 cycles after each received marker codeword counts, while
  its gap empties the FIFO. While deletion is enabled the head queue reads
  one entry further ahead, because at the full transfer rate the reads only
  just keep up.
* Drop. A frame whose start block arrives while the FIFO is full is
  discarded whole, up to and including the next terminate or error block,
  and ``stat_frame_dropped`` pulses once. While a dropped frame passes, a
  held-back block is stored with an idle block after it. The entries
  between high water and full give deletion time to act first.
* Overflow. A received block cannot be stored when the FIFO is full and
  the write side already holds a block back. If such a block is inside a
  packet, or is a start block that the drop rule does not cover, it and the
  rest of its frame up to the next terminate or error block are discarded,
  ``stat_frame_dropped`` pulses once, and an error block is stored in their
  place as soon as there is room, ahead of any later block. A block between
  packets that cannot be stored is discarded without a pulse.
* Underrun. The FIFO has run empty when the head queue holds fewer than two
  blocks as the transmit side takes a pair. A single remaining block is sent
  with an error block after it if its packet is open, or with a fill block
  otherwise. With no block left, an error block and a fill block are sent
  if a packet is open, or two fill blocks otherwise. The start rule then
  applies again.
* Learning. From each rise of ``sts_aligned`` until the stream is steady
  in the first window after it, or until that window ends, the write side
  stores no block. Where the first window becomes steady, the first frame
  therefore starts from an empty FIFO under the rules of a steady stream,
  once the window has seen the top that a SerDes hold brings. Fill blocks are sent meanwhile, local fault
  ordered sets until the link comes up (rule Local fault). The discarded
  blocks give no ``stat_frame_dropped`` pulse.
* Hunt. After reset and after every underrun, blocks that belong inside a
  frame (data, terminate and error blocks) are discarded at the FIFO head,
  up to two a transfer, while fill blocks are sent, until a block that can
  stand between packets or open one arrives there: a start, idle, ordered
  set or other control block. From the end of learning, the write side
  discards the same blocks as they arrive, until the first block
  that can stand between packets or open one. A frame that an underrun cut, or
  whose start was never sent, is therefore never continued, and after a
  loss of alignment the old stream is never joined to the middle of a new
  frame. The discarded blocks give no ``stat_frame_dropped`` pulse.
* Local fault. The link is down from reset, and whenever ``sts_aligned`` is
  0, until the first pair that holds a received block is sent while
  ``sts_aligned`` is 1. While it is down, fill blocks are local fault
  ordered sets. Blocks already decoded when alignment is lost still leave in
  order, and no fill is inserted among them. A frame open on the transmit
  side when the FIFO runs dry is closed
  by the underrun rule's error block. When a lane stops delivering words,
  the FIFO can run dry before the missing marker makes ``sts_aligned`` fall,
  and idle fill is sent until then. When every lane stops, no marker is
  missed, so ``sts_aligned`` stays 1 and idle fill is sent until words
  arrive again. From the fall of ``sts_aligned`` on, local fault ordered
  sets are sent until realignment and the first received block that the hunt
  keeps, normally the next start block.

In the cycle in which a waiting error block is stored beside a held-back
block, only the first of the two blocks received in that cycle can be
stored with them, and the second is treated as a block that cannot be
stored. When two frames are dropped in one cycle, ``stat_frame_dropped``
pulses in two consecutive cycles.

With ``cfg_rm_enable`` at 0 there is no insertion and no deletion, and the
start, drop, overflow, underrun, hunt and local fault rules still apply.

Transmit
~~~~~~~~

The transmit side transcodes, inserts a marker codeword every
``cfg_am_spacing`` codewords (the first codeword after reset is one),
RS-encodes, and distributes the symbols to the four lanes as above. It
decides whether a codeword is a marker codeword while it builds the codeword
before, when that codeword's last 257-bit block is taken. The next codeword
is a marker codeword when its distance from the last marker codeword, in
codewords, is at least the value of ``cfg_am_spacing`` that decides. A
new, smaller value therefore takes effect at once. The value that decides
is the one that ``cfg_am_spacing`` holds in the cycle 10 to 12 cycles
before the first word of the codeword that it decides transfers on
``tx_data`` with ``tx_ready`` paced evenly at the line rate, 10 cycles
before it with ``tx_ready`` held at 1, and earlier while ``tx_ready`` holds
the lanes.

Lane n's word transfers when ``tx_valid[n]`` and ``tx_ready[n]`` are both
1, and ``tx_data`` holds the word until then. ``tx_valid`` never falls
without a transfer. The lanes are filled in step, one word on every lane at
a time, with a queue of three words a lane, so a lane whose ``tx_ready``
stays low stops the other lanes within three words. With ``tx_ready`` held
at 1 the port sends a codeword every 49 cycles (33 words a lane), faster
than the line rate.

Latency
~~~~~~~

With lanes aligned, equal rates and no idle inserted, the first bit of a
codeword's first 66-bit block is meant to leave on ``tx_data`` at most 160
cycles after symbol 0 of that codeword enters on ``rx_data``. The first bit
of a block is taken as bit 0 of the 257-bit block that carries it. The
latency counts from the cycle in which the lane word that holds the first
bit of symbol 0 is on ``rx_data`` with ``rx_valid`` at 1 to the cycle in
which the lane word that holds the block's first bit transfers on
``tx_data``. This needs the default ``KES_PE`` = 22. Every smaller value
adds 14 cycles or more.

The latency depends on where the transmit marker group falls against the
received marker codeword at the FIFO. The port testbench measures it with
back-to-back 9,600-byte frames at a spacing of 4 (run
``test=tx_marker_frames``), from alignment on and in steady state, at phases
spread evenly over the marker period. A phase is given as the cycles from a
received marker codeword on ``rx_data`` to the next transmit marker group on
``tx_data``. With ``tx_ready`` paced evenly at 10 words in 16 cycles the run
gives the following maxima.

=========================================  ======================  ==================
Case                                       8 phases, seeds 1 to 3  64 phases, seed 1
=========================================  ======================  ==================
Equal rates                                151 to 153              161
Partner's idles 10% fast, transmit slow    158 to 160              166
Partner's idles 10% slow, transmit fast    155 to 157              160
=========================================  ======================  ==================

The transmit side runs 100 ppm off the line rate in the last two cases.

The workload run of the port testbench gives 147 to 149 cycles (seeds 1 to
3), and that of the top testbench 149.

At equal rates the specification's limit of 160 cycles is therefore missed
by 1 cycle at some phases between the eight, with the worst at a phase of
139 cycles, and by up to 6 cycles with the partner fast. At those phases
the transmit marker group falls while the codeword just before a received
marker codeword is sent, and that codeword waits out the whole group,
about 12 cycles.

A SerDes that releases words in bursts adds to the latency. With
``tx_ready`` from a SerDes buffer of 16 words a lane that raises
``tx_ready`` again at 10 words, the 64 phases give up to 164 cycles at
equal rates (seed 1), and run ``serdes_latency`` of the top testbench gives
160 to 163 cycles at seeds 1 to 12, 163 at seed 7 (phase 128), and 162 to
163 over all 132 release offsets (163 at seed 3 of 1 to 10). Run
``serdes_latency_16_10_sweep``, measured from 1,400 to 3,400 cycles after
each release at a core period of 970 ps, gives 161 cycles at seeds 1 to 4.
Raised again at 4 words, the 64 phases give up to 163 cycles (phase 138), and run
``serdes_latency_sweep`` of the top testbench, over all 132 release offsets
of a marker period, gives 161 cycles at seeds 1 to 4 (phase 149, core
period 970 ps). A measurement of that case outside the testbench gave
up to 170 cycles at phases of 155 to 158, which the run does not
reproduce, so 170 cycles stands as the worst figure for this buffer. Every
figure above 160 cycles misses the requirement and is a listed miss.

Top level ``pcs_top``
---------------------

Ports
~~~~~

================  =====  =====  ================================================
Port              Dir    Width  Function
================  =====  =====  ================================================
clk_core          in     1      core clock, 1.03125 GHz
rst_core_n        in     1      core reset, active low, asynchronous
clk_fabric        in     1      AHB-Lite clock, 250 MHz, asynchronous to clk_core
rst_fabric_n      in     1      fabric reset (HRESETn), active low, released synchronously
rx_data           in     640    port p lane n in bits [40(4p+n)+39:40(4p+n)]
rx_valid          in     16     bit 4p+n
tx_data           out    640    as rx_data
tx_valid          out    16     bit 4p+n
tx_ready          in     16     bit 4p+n
hsel              in     1      AHB-Lite slave select
haddr             in     12     byte address
htrans            in     2      transfer type
hwrite            in     1      write
hsize             in     3      transfer size; only 3'b010 (word) is accepted
hburst            in     3      burst type, not used
hprot             in     4      protection, not used
hwdata            in     32     write data
hready            in     1      bus ready
hreadyout         out    1      slave ready
hresp             out    1      slave response, 1 for ERROR
hrdata            out    32     read data
irq               out    1      interrupt, active high, level
scan_en           in     1      scan shift enable
scan_in           in     36     chains: port p chain c at 8p+c, top core 32 and 33, top fabric 34 and 35
scan_out          out    36     as scan_in
================  =====  =====  ================================================

Resets
~~~~~~

``rst_core_n`` enters the core domain through a two-flop reset synchronizer,
so the core domain enters reset two ``clk_core`` edges after it falls and
leaves reset two edges after it rises. No register has an asynchronous
reset, so ``clk_core`` must run during the reset and ``rst_core_n`` must be
low for at least one ``clk_core`` cycle. Each port's ``rst_core_n`` is a
register of the top, low while the core domain is in reset or the port's
bit in ``PORT_RESET`` is set. A ``PORT_RESET`` bit reaches it through a
two-flop synchronizer. ``rst_fabric_n`` resets the fabric domain directly
at the next ``clk_fabric`` edge.

However short a core reset is, the fabric sees it. The core domain reports
itself running only 9 cycles after its reset ends, so the running state is
low for at least 9 ``clk_core`` cycles (8.7 ns), more than two
``clk_fabric`` cycles, and the fabric's two-flop synchronizer always samples
it low. A counter read waiting for its acknowledge then ends with ERROR, and
the whole configuration is sent again once the core reports itself running.

A reset of one domain alone leaves the other domain working.

Core reset alone. The ports stop and restart from reset, and the fabric
registers keep their values. After the core reset ends:

* The statistics engine starts to clear every counter (section Counters).
* 9 cycles after the reset ends, the core domain reports itself running,
  and ``CORE_STATUS[0]`` falls two or three ``clk_fabric`` cycles later.
* The ports leave reset one cycle after the core domain runs, with the
  reset configuration (``AM_SPACING`` 4096, ``RM_CTRL`` 1). A port whose
  ``PORT_RESET`` bit is set stays in reset.
* The fabric domain then sends the whole configuration again, and it
  reaches the ports within 12 ``clk_fabric`` cycles of ``CORE_STATUS[0]``
  falling.

Fabric reset alone. Every fabric register returns to its reset value, so
``irq`` falls, the interrupt flags and enables and the counter snapshot are
cleared, and ``PORT_RESET`` returns to 0, which releases any port held in
reset. ``hreadyout`` is 1 from the first ``clk_fabric`` edge of the reset.
The ports keep running with the configuration they hold, and a counter read
in flight is abandoned at both ends. The reset never changes the ports'
configuration by itself.

After ``rst_fabric_n`` rises, the slave accepts a transfer in the first
``clk_fabric`` cycle. For the first four cycles the synchronizers from the
core domain are still filling. In that time ``PORT_STATUS`` and
``CORE_STATUS[0]`` can still read their reset values, core-side accesses
get wait states (section AHB-Lite transfers), and events from the ports are
not flagged in ``INT_STATUS``. In the fourth cycle the fabric sends the
whole configuration, so the ports take the reset values of ``AM_SPACING``
and ``RM_CTRL``, or the values you have written by then. Write them again
after a fabric reset if you need other values.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave takes NONSEQ and SEQ transfers with ``hsel``, ``hready`` and
``htrans[1]`` at 1, and ignores ``haddr[1:0]``, ``hburst`` and ``hprot``. A
write takes ``hwdata`` in its data phase. A read returns the value that the
register holds in the last cycle of its data phase. A transfer with
``hsize`` other than word gets the two-cycle ERROR response at any address.
Addresses without a register read as zero and ignore writes, with OKAY.

Register accesses complete in one data-phase cycle without wait states.
Core-side accesses are reads of a counter low word and writes to
``STAT_CTRL``, whatever the data. Their response depends on the state of
the core domain when the transfer is taken:

===============================================  ===========================================
State                                            Response
===============================================  ===========================================
Core running (``CORE_STATUS[0]`` at 0)           A ``STAT_CTRL`` write completes without
                                                 wait states. A counter read inserts wait
                                                 states until the value returns, within 40
                                                 ``clk_fabric`` cycles
``CORE_STATUS[0]`` at 1                          Two-cycle ERROR response
First four ``clk_fabric`` cycles after a         Wait states until the four cycles have
fabric reset                                     passed, then as in the two rows above
Core reset during a counter read                 OKAY with the value if it reaches the
                                                 fabric before the reset state does,
                                                 otherwise ERROR
===============================================  ===========================================

Registers
~~~~~~~~~

============  ===========  ====  ==========  ==========================================
Offset        Name         Type  Reset       Fields
============  ===========  ====  ==========  ==========================================
0x000         ID           RO    0x4D504353  identification
0x004         SCRATCH      RW    0           32-bit scratch
0x008         PORT_RESET   RW    0           [3:0] 1 holds port p in reset
0x00C         AM_SPACING   RW    4096        [13:0] marker spacing in codewords
0x010         RM_CTRL      RW    1           [0] rate matching enable
0x020         PORT_STATUS  RO    0           byte p: [3:0] lane locked, [4] aligned, [5] in reset
0x024         CORE_STATUS  RO    1           [0] core domain not running, [1] counter clear busy
0x030         INT_STATUS   W1C   0           [3:0] reserved, [7:4] uncorrectable on port p, [11:8] frame dropped on port p
0x034         INT_ENABLE   RW    0           [3:0] reserved, [11:4] enables of INT_STATUS
0x040         STAT_CTRL    WO    -           [0] write 1 to clear every counter
0x400-0x7FC   COUNTER      RO    -           counter c: low word at 0x400+8c, high word at 0x404+8c
============  ===========  ====  ==========  ==========================================

Reserved bits read as zero and ignore writes, and ``STAT_CTRL`` reads as
zero. ``AM_SPACING`` reads back as written, and a value below 4 acts as 4.
``PORT_RESET`` acts on a port within five ``clk_core`` cycles.

``CORE_STATUS[0]`` is 1 while the core domain is in reset and for the 8
cycles after it, as seen through a synchronizer. ``CORE_STATUS[1]`` is 1
while the statistics engine clears the counters. After a write of 1 to
``STAT_CTRL`` it reads 1 from the next transfer on until that clear has
ended, and for 12 ``clk_fabric`` cycles at least. A ``STAT_CTRL`` write that
gets ERROR clears nothing and does not set ``CORE_STATUS[1]``. During a core
reset the engine is idle, so ``CORE_STATUS[1]`` shows only the 12-cycle hold
of a write taken while ``CORE_STATUS[0]`` was still 0, and ``PORT_STATUS``
reads 0x20202020. Status bits pass two-flop synchronizers and lag the ports
by up to three ``clk_fabric`` cycles and one ``clk_core`` cycle. A write to
``AM_SPACING`` or ``RM_CTRL`` reaches every port within 12 ``clk_fabric``
cycles.

An uncorrectable codeword on port p sets ``INT_STATUS`` bit 4+p, and a frame
dropped by port p sets bit 8+p, within five ``clk_fabric`` cycles of the
event plus up to 15 ``clk_core`` cycles of hold-off. ``irq`` is registered,
and it is 1 from one ``clk_fabric`` cycle after any bit of ``INT_STATUS`` and the same bit of ``INT_ENABLE`` are both
1 until one cycle after that ends. Events cross to the fabric as toggles
held for at least 15 ``clk_core`` cycles, so events on one port closer than
that set the flag once, while counter 16p+10 counts every drop. Events are
not flagged while ``CORE_STATUS[0]`` is 1.

Counters
~~~~~~~~

The statistics engine keeps 64-bit counters that wrap. Reading the low word
of counter c fetches the whole value, returns bits [31:0] and stores bits
[63:32] in a snapshot. Reading any high-word address returns the snapshot,
so read the low word first. A low-word read that ends with ERROR leaves the
snapshot as it was. Counters for port p:

=============  ==========================================================
Counter c      Counts
=============  ==========================================================
16p            codewords corrected, with 1 to 7 symbol errors
16p+1          uncorrectable codewords
16p+2+b        correctable codewords with exactly b corrected symbol
               errors, b = 0 to 7 (bin 0 counts error-free codewords)
16p+10         frames dropped by rate matching
16p+11         lane skew errors
64+16p+n       symbol errors corrected on lane n, n = 0 to 3
=============  ==========================================================

Every verdict is counted in exactly one of 16p+1 and the eight bins. Other
counter numbers read as zero once they have been cleared. After the core
reset ends, and after a write of 1 to ``STAT_CTRL`` once it reaches the
core, the engine clears every counter in 64 cycles, with ``CORE_STATUS[1]``
at 1. Events that arrive during a clear, and events not yet written to
their counter when it starts, are lost. The counter SRAMs hold arbitrary
values at power-up, and no read returns one: a counter read waits, in wait
states, until a clear in progress has ended, and a read issued right after a
write of 1 to ``STAT_CTRL`` waits for that clear to start and end. It then
returns 0 or the count of events since the clear.

Requests that meet
~~~~~~~~~~~~~~~~~~

Where requests can meet on one address or resource, the outcome is as
follows.

================================================  ===========================================
Case                                              Outcome
================================================  ===========================================
Counter update and AHB read of that counter       The read returns the value before or after
                                                  the update. The order is free, and no
                                                  update is lost
Events for one counter in consecutive cycles      Every one counts
New event and W1C write to the same flag          The flag stays set
W1C write and INT_ENABLE write in one transfer    Not possible, because each register has
                                                  its own address
Configuration writes under 4 fabric cycles apart  Each send carries the values current at
                                                  that moment. The ports end with the last
                                                  values and may never take the earlier ones
Configuration write during a port reset           The port takes the new value when it leaves
                                                  reset
Configuration write during a core reset           Completes with OKAY, and is sent again
                                                  once the core reports itself running
STAT_CTRL write during a clear                    The clear restarts from counter 0
Counter read during a clear                       Waits until the clear ends, then returns
                                                  0 or the count of events since
Counter read right after a STAT_CTRL write        Waits for that clear to start and end, then
                                                  returns 0 or the count of events since
Fabric reset during a counter read                The read is abandoned at both ends
Frame drops on one port within a fabric cycle     The flag may be set or not, and the
                                                  counter counts each drop
================================================  ===========================================

Revision with changes A and B
-----------------------------

The revision with changes A and B is the base design with two late changes.
Change A alters idle deletion in ``pcs_port``, and change B adds an
alignment-lost flag for each port to the registers of ``pcs_top``. Either
change can be made without the other. Everything not stated here is as in
the base revision.

Idle deletion with change A
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revision with change A, rate matching never deletes an idle block
that is immediately followed by a start block. The deletion rule of section
Rate matching reads as follows, and the other rules are unchanged.

* Deletion. With ``cfg_rm_enable`` at 1, idle blocks are deleted as
  entries move from the FIFO into the head queue, and the gap is closed,
  while the rules of section Rate matching call for deletion. An idle
  block is deleted only once the block after it has been read, only if
  that block is not a start block, and only while at least four blocks
  stay queued or on their way. At most two blocks are deleted a
  cycle. Deletion is held for 31 cycles after each received marker codeword
  counts, while its gap empties the FIFO. While deletion is enabled the
  head queue reads one entry further ahead, because at the full transfer
  rate the reads only just keep up.

The block after an idle block is the next block stored in the FIFO. It can
be the other block of the same entry or the first block of the next entry,
and it can belong to the next codeword. Blocks that the drop and overflow
rules discard are never stored and do not count, but an error block or an
idle block that the write side stores in their place does.

An idle block whose successor has not been read yet is not deleted. If the
transmit side takes it before that block arrives, it is sent, whatever that
block turns out to be. Rate matching does not hold an idle block back to
learn its successor.

A start block that is stored right after an idle block therefore leaves the
port right after an idle block or a fill block. With a single idle block
between frames nothing can be deleted, so back-to-back 64-byte frames from a
faster partner fill the FIFO, and frames are then dropped and counted under
the drop and overflow rules.

Alignment-lost flags with change B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revision with change B, bit p of ``INT_STATUS`` is a sticky flag
that reports a loss of alignment on port p, and bit p of ``INT_ENABLE`` is
its interrupt enable. These two rows of the register table become:

============  ===========  ====  ==========  ==========================================
Offset        Name         Type  Reset       Fields
============  ===========  ====  ==========  ==========================================
0x030         INT_STATUS   W1C   0           [3:0] alignment lost on port p, [7:4] uncorrectable on port p, [11:8] frame dropped on port p
0x034         INT_ENABLE   RW    0           [11:0] enables of INT_STATUS
============  ===========  ====  ==========  ==========================================

The flag is set by a fall of the port's ``sts_aligned`` as the fabric sees
it in ``PORT_STATUS`` bit 8p+4. In this revision that bit is held at 0
while the port is in reset. It falls at the ``clk_core`` edge that puts the
port in reset, two cycles ahead of ``sts_aligned``, and a core reset takes
it down at the same edge as the core running state. Take t as a
``clk_fabric`` cycle in which that bit reads 0 after reading 1 in the cycle
before. The flag is set if ``CORE_STATUS[0]`` reads 0 in cycle t+1, and
``INT_STATUS`` bit p then reads 1 from cycle t+2 on. This is within five
``clk_fabric`` cycles and one ``clk_core`` cycle of the fall of
``sts_aligned``. The flag stays set until you write 1 to it, and ``irq``
follows it as it follows the other flags.

A write of 1 to the flag acts in the last cycle of its data phase. When
that cycle is cycle t+1 of a fall that sets the flag, the flag stays set,
as for the other flags, so a fall is never lost to a write that meets it. A
write in any earlier cycle is followed by the set, and a write in cycle t+2
or later clears the flag.

The resets act on the flags and enables as follows.

==============================  ==============================================
Reset                           ``INT_STATUS[3:0]`` and ``INT_ENABLE[3:0]``
==============================  ==============================================
Port reset (``PORT_RESET``      The port's ``sts_aligned`` falls, so its flag
bit p set)                      is set if the port was aligned. The enables
                                and the other flags keep their values
Core reset                      Flags and enables keep their values. Bit
                                8p+4 falls with the core running state and
                                stays 0 until the port aligns again, so
                                ``CORE_STATUS[0]`` reads 1 in cycle t+1 and
                                no flag is set, even by a one-cycle reset
Fabric reset                    Flags and enables return to 0, and ``irq``
                                falls. After the reset a flag is set only by
                                a fall from 1, so a port that stays aligned
                                through the reset sets nothing
==============================  ==============================================

To hold a port in reset without an interrupt, clear its bit in
``INT_ENABLE`` before you set its ``PORT_RESET`` bit, and write 1 to its
flag after you release the port. Its ``PORT_STATUS`` bit 8p+4 then stays 0
until the port has aligned again, so no later fall can come from the reset.

You can tell the revision with change B from the base revision by writing
0xF to ``INT_ENABLE`` and reading it back, because the base revision reads
bits [3:0] as zero.

For requests that meet, the revision adds these rows to the table of
section Requests that meet.

================================================  ===========================================
Case                                              Outcome
================================================  ===========================================
Fall of ``sts_aligned`` and W1C of its flag       The flag stays set
Fall of ``sts_aligned`` caused by a core reset    No flag is set
Fall of ``sts_aligned`` caused by ``PORT_RESET``  The flag is set if the port was aligned
================================================  ===========================================
