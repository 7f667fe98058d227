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
0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF. An upper
nibble of 0, or any other sync header than the two above, turns the whole
257-bit block into four error blocks.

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

================  =====  =====  ================================================
Port              Dir    Width  Function
================  =====  =====  ================================================
clk_core          in     1      core clock, 1.03125 GHz
rst_core_n        in     1      synchronous reset, active low, registered by the top
rx_data           in     160    receive lanes, lane n in bits [40n+39:40n]
rx_valid          in     4      lane n word valid; no ready
tx_data           out    160    transmit lanes, lane n in bits [40n+39:40n]
tx_valid          out    4      lane n word valid
tx_ready          in     4      lane n word accepted when tx_valid is also 1
cfg_am_spacing    in     14     codewords from one marker codeword to the next
cfg_rm_enable     in     1      1: idle insertion and deletion are on
sts_lane_locked   out    4      lane n has marker lock
sts_aligned       out    1      all lanes locked and deskewed, decoding runs
stat_valid        out    1      one-cycle pulse when a codeword's verdict is known
stat_uncorrectable out   1      with stat_valid: the codeword is uncorrectable
stat_error_count  out    3      with stat_valid: symbols corrected (0 to 7)
stat_lane_errors  out    12     with stat_valid: symbols corrected on lane n in [3n+2:3n]
stat_frame_dropped out   1      one-cycle pulse for each frame that rate matching drops
stat_skew_error   out    1      one-cycle pulse when lane skew exceeds the buffer
scan_en           in     1      scan shift enable, also the clock gates' test enable
scan_in           in     8      scan chain inputs
scan_out          out    8      scan chain outputs
================  =====  =====  ================================================

The configuration inputs are static while the port runs. The top changes
them only while the value is in transit through its configuration crossing,
and the port samples them afresh at each use. A value of ``cfg_am_spacing``
below 4 acts as 4.

Reset
~~~~~

While ``rst_core_n`` is low at a clock edge, every register of the port
returns to its reset state at that edge. Throughout the reset and in the
first cycle after it, ``tx_valid`` and all ``sts_*`` and ``stat_*`` outputs
are 0, and ``rx_data`` is ignored. After reset the transmit lanes send idle
blocks (in codewords with markers) until received data reaches them.

Receive
~~~~~~~

Each lane searches its bit stream for its own pattern at every bit offset.
It locks when it finds the pattern twice, exactly ``cfg_am_spacing`` x 33
lane words apart, at the same offset. A locked lane counts lane words and
checks the pattern at each expected marker position. It loses lock after
three expected markers in a row fail to match, and then searches again. A
lane does not look for the patterns of other lanes, so the lanes must arrive
in order.

Deskew starts when a lane locks. From its next marker on, the lane writes
its aligned words into its own buffer. The buffer holds 4096 bits, or 102
lane words, so a lane can lead the slowest lane by up to 100 lane words
(155 ns at 25.78125 Gb/s). Decoding starts once every lane has written its
marker word, and ``sts_aligned`` then rises. If a lane's buffer overflows
before that, or any lane loses lock afterwards, the port pulses
``stat_skew_error`` (overflow only), clears ``sts_aligned``, empties the
buffers and waits for the next marker of every locked lane.

Decode
~~~~~~

The decoder takes 11 symbols a cycle, one codeword every 48 cycles at most.
It corrects up to seven symbol errors a codeword. A codeword is
uncorrectable when its locator has degree above 7, or when the number of
locator roots among the 528 positions differs from its degree. The verdict
of each codeword is reported once on ``stat_*`` and is known before any of
its blocks leave the decoder. Every 66-bit block of an uncorrectable codeword
leaves as an error block.

``stat_lane_errors`` counts the corrected symbols by lane (symbol k on lane
k mod 4). For an uncorrectable codeword ``stat_error_count`` and
``stat_lane_errors`` are 0.

Rate matching
~~~~~~~~~~~~~

Received blocks enter a FIFO of 32 entries of two blocks. The transmit side
takes two blocks a transfer. The FIFO level counts the entries written and
not yet read from the SRAMs; a few blocks more wait in the compactor's head
queue.

* Start. After reset or after the FIFO runs empty, the transmit side sends
  idle blocks until the FIFO holds 15 entries.
* Insertion. With ``cfg_rm_enable`` at 1, while the FIFO holds fewer than 15
  entries and no packet is open (the last block sent was a terminate, an
  error or a block between packets), idle blocks are sent in place of FIFO
  reads.
* Deletion. With ``cfg_rm_enable`` at 1, while the FIFO holds more than 29
  entries, an idle block at the FIFO head is deleted and the gap is closed.
  Up to two blocks can be deleted a cycle.
* Drop. A frame whose start block arrives while the FIFO is full (32
  entries) is discarded whole, up to and including its terminate block, and
  ``stat_frame_dropped`` pulses once. The entries between the high-water
  level and full give deletion time to act first.
* Overflow. If the FIFO is full when a block inside a stored frame arrives,
  that block and the rest of its frame up to its terminate block are
  discarded, an error block is stored in their place when room returns, and
  ``stat_frame_dropped`` pulses once. A block between packets that finds
  the FIFO full is discarded without a pulse.
* Underrun. If the FIFO is empty inside a packet, an error block is sent,
  which ends the packet, and idle blocks follow.

Transmit
~~~~~~~~

The transmit side transcodes, inserts a marker codeword every
``cfg_am_spacing`` codewords (the first codeword after reset is one),
RS-encodes, and distributes the symbols to the four lanes as above. Lane n's
word transfers when ``tx_valid[n]`` and ``tx_ready[n]`` are both 1. The lanes
are filled in step, so a lane whose ``tx_ready`` stays low stops the other
lanes within a few words. ``tx_valid`` never falls without a transfer.

Latency
~~~~~~~

With lanes aligned, equal rates and no idle inserted, the first bit of a
codeword's first 66-bit block leaves on ``tx_data`` at most 160 cycles after
symbol 0 of that codeword enters on ``rx_data``. The first bit of a block is
taken as bit 0 of the 257-bit block that carries it.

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

``rst_core_n`` enters the core domain through a two-flop reset synchronizer
and is released two ``clk_core`` edges after it rises. Each port's
``rst_core_n`` is a register of the top, low while the core domain is in
reset or the port's bit in ``PORT_RESET`` is set. ``rst_fabric_n`` resets
the fabric domain directly at the next ``clk_fabric`` edge.

A reset of one domain alone leaves the other domain working:

* Core reset alone. Ports stop and restart from reset. The fabric registers
  keep their values. Accesses to core-side resources (counter low words and
  ``STAT_CTRL``) end at once with an ERROR response while the core domain is
  in reset, and one in flight when the reset comes ends with ERROR. After the
  core reset ends, the statistics engine clears every counter and the fabric
  sends the whole configuration again, so ports run with the programmed
  values.
* Fabric reset alone. Every fabric register returns to its reset value,
  ``irq`` falls, and the ports keep running with the configuration they hold.
  A counter read in flight is abandoned at both ends. After the fabric reset
  ends, the fabric sends the whole configuration again, so the ports take the
  reset values. The reset never changes the ports' configuration by itself.

In the first ``clk_fabric`` cycle after ``rst_fabric_n`` rises the slave
accepts a transfer.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave takes NONSEQ and SEQ transfers with ``hsel``, ``hready`` and
``htrans[1]`` at 1. Register accesses complete without wait states. A counter
low-word read inserts wait states until the value returns from the core
domain, within 40 ``clk_fabric`` cycles. A transfer with ``hsize`` other than
word, or a core-side access while the core domain is in reset, gets the
two-cycle ERROR response. Other addresses read as zero and ignore writes,
with OKAY. ``hburst`` and ``hprot`` are ignored.

Registers
~~~~~~~~~

============  ===========  ====  =========  ==========================================
Offset        Name         Type  Reset      Fields
============  ===========  ====  =========  ==========================================
0x000         ID           RO    0x4D504353 identification
0x004         SCRATCH      RW    0          32-bit scratch
0x008         PORT_RESET   RW    0          [3:0] 1 holds port p in reset
0x00C         AM_SPACING   RW    4096       [13:0] marker spacing in codewords
0x010         RM_CTRL      RW    1          [0] rate matching enable
0x020         PORT_STATUS  RO    0          byte p: [3:0] lane locked, [4] aligned, [5] in reset
0x024         CORE_STATUS  RO    1          [0] core domain in reset, [1] counter clear busy
0x030         INT_STATUS   W1C   0          [3:0] reserved, [7:4] uncorrectable on port p, [11:8] frame dropped on port p
0x034         INT_ENABLE   RW    0          [3:0] reserved, [11:4] enables of INT_STATUS
0x040         STAT_CTRL    WO    -          [0] write 1 to clear every counter
0x400-0x7FC   COUNTER      RO    -          counter c: low word at 0x400+8c, high word at 0x404+8c
============  ===========  ====  =========  ==========================================

Reserved bits read as zero and ignore writes. ``irq`` is 1 while any bit of
``INT_STATUS`` and the same bit of ``INT_ENABLE`` are both 1. Status bits
pass two-flop synchronizers and lag the ports by up to three ``clk_fabric``
cycles. A write to ``AM_SPACING`` or ``RM_CTRL`` reaches every port within 12
``clk_fabric`` cycles.

Counters
~~~~~~~~

The statistics engine keeps 64-bit counters that wrap. Reading the low word
of counter c fetches the whole value, returns bits [31:0] and stores bits
[63:32] in a snapshot. Reading any high-word address returns the snapshot,
so read the low word first. Counters for port p:

=============  ==========================================================
Counter c      Counts
=============  ==========================================================
16p            codewords corrected, with 1 to 7 symbol errors
16p+1          uncorrectable codewords
16p+2+b        codewords with exactly b corrected symbol errors, b = 0 to 7
16p+10         frames dropped by rate matching
16p+11         lane skew errors
64+16p+n       symbol errors corrected on lane n, n = 0 to 3
=============  ==========================================================

Other counter numbers read as zero. After the core reset ends, and after a
write to ``STAT_CTRL``, the engine clears every counter in 64 cycles, with
``CORE_STATUS[1]`` at 1. Events that arrive during a clear are lost.

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
Counter update and AHB read of that counter     The read returns the value before or after
                                                the update; the order is free, and no
                                                update is lost
Two updates to one counter in adjacent cycles   Both count
New event and W1C write to the same flag        The flag stays set
W1C write and INT_ENABLE write in one transfer  Not possible; each register has its own address
Configuration write during a port reset         The port takes the new value when it leaves
                                                reset
Configuration write during a core reset         Sent again after the reset ends
STAT_CTRL write during a clear                  The clear restarts
Counter read during a clear                     Returns the value at that moment (0 or old)
==============================================  ==========================================
