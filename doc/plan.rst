Meionite-PCS design plan
========================

Meionite-PCS is the digital core of a quad-port 100GBASE-R retimer. Four
identical port partitions (``pcs_port``, instances ``u_port0`` to
``u_port3``) each take four RS-FEC lanes from a SerDes gearbox, correct every
RS(528,514) codeword, match the partner's rate to the local transmit rate
and send the stream out again, re-encoded, on four lanes. The top level
(``pcs_top``) adds the AHB-Lite register slave, the statistics engine, the
clock-domain crossings and the reset synchronizer. The kit is ASAP7 and the
flow is OpenROAD-flow-scripts with Tcl hooks. The ports, registers and
formats are specified in the Meionite-PCS interface document, and this plan
gives the implementation behind them.

Levels, clocks and modes
------------------------

========= ========== =========================================================== =========
Level     Module     Contents                                                    Instances
========= ========== =========================================================== =========
Partition pcs_port   receive, decode, rate matching, transmit, 11 SRAMs          4
Top       pcs_top    AHB-Lite slave, registers, statistics, crossings, 2 SRAMs   1
========= ========== =========================================================== =========

============ ======== ========================== ================ =================
Clock        Level    Function mode              Shift mode       Uncertainty
============ ======== ========================== ================ =================
clk_core     both     0.9697 ns (1.03125 GHz)    10 ns            30 ps setup, 8 ps hold
clk_fabric   top      4.0 ns, asynchronous       10 ns            120 ps setup, 8 ps hold
============ ======== ========================== ================ =================

The core clock is the line rate over 100 bits, so one cycle carries 100 line
bits and a codeword (5280 bits) arrives every 52.8 cycles. The decoder takes
11 symbols a cycle and finishes a codeword every 48 cycles, because
528 = 48 x 11. A codeword therefore always starts on an 11-symbol word.

There are two modes. In ``func`` both clocks run at their rates. In
``shift``, ``scan_en`` is held at 1 by case analysis and both clocks run at
100 MHz from their own ports. Setup is signed off at SS (0.63 V, 100 C) and
hold at FF, with 5% on-chip variation on cells and nets. The SRAMs have only
a typical view, so their arcs carry a 10% derate and figures that rest on
them are estimates.

Data path of one port
---------------------

A port is a single pipeline on ``clk_core``. Its stages, in order, are lane
alignment (four copies), deskew, de-interleave, syndromes, key-equation
solver, Chien search and Forney evaluation, codeword buffer and correction,
unpack, rate matching and transmit. The Units section below gives each
unit's ports.

Lane alignment registers each 40-bit lane, compares the lane's marker
pattern at all 40 bit offsets of an 80-bit window and rotates the lane onto
10-bit symbol boundaries. Deskew packs each aligned lane into 64-bit entries
of its own 64x64 SRAM. Fully packed, a lane buffer holds 4096 bits, against
the 3867 bits that 150 ns at 25.78125 Gb/s needs. Entries of six whole
symbols (60 bits) would hold only 3840 bits, so the entries are packed.
Reading starts once every lane has written its marker word.

The de-interleaver takes symbols round-robin from the lanes and forms
110-bit words, codeword-aligned. Each lane gives two or three symbols a
cycle, depending on the word's position in the codeword, so this is a wide
rotator.

The syndrome unit updates fourteen syndromes with 11 symbols a cycle, and
every input bit fans out to all fourteen. The key-equation solver is the
reformulated inversionless Berlekamp-Massey algorithm over 22 positions,
time-shared over ``KES_PE`` processing elements. Each of its 14 iterations
takes ceil(22 / ``KES_PE``) cycles, and one processing-element step (a
10-bit field multiply, an add and a select) is one cycle. ``KES_PE`` is the
sizing parameter: the customer allows 8 to 22, and the latency budget below
confines it to 11 to 22. The port is built with ``KES_PE`` = 22, because the
measured latency at 11 broke the 160-cycle limit (section Latency budget).

As soon as the key equation ends, one Chien pass evaluates the locator, its
derivative and the evaluator at 22 positions a cycle (24 cycles for 528
positions) and computes the error value of each root through one pipelined
field inverter. The pass ends with the codeword's verdict, and its error
values reach a table of at most seven positions and values within 12
cycles, always before the word they correct. The buffer readout starts two
cycles before the verdict, which then decides at the correction stage
whether the codeword is corrected or passed as received. Each codeword has its own
table, so a burst that spans a codeword boundary cannot delay the next
codeword.

Four 128x64 SRAMs, two wide and two deep, form a 256-word circular codeword
buffer. A codeword is held from its first write until its readout ends,
about 160 cycles, so at most four codewords (192 words) are in flight. A
codeword is read out only after its verdict, and the error values of its
table are added to the read data. An uncorrectable codeword is marked before
its first word leaves, and every one of its 66-bit blocks leaves as an error
block.

The unpack stage decodes each 257-bit transcoded block into four 66-bit
blocks, two a cycle, and drops the marker group. Three 32x46 SRAMs side by
side form the rate-matching FIFO: 32 entries of two 66-bit blocks and six
flag bits. A received marker codeword brings 20 fewer blocks, and the
transmit markers keep their own spacing, so the FIFO must ride out a
20-block gap in the middle of a frame. The rate matcher compares a level
corrected for that gap and for the SerDes pacing with a start and low-water
level of 16 entries and a high-water level of 17 (section Sizes and
margins). The compactor at the FIFO head deletes idle blocks above high
water and closes the gap, two blocks a cycle, and keeps the block after
each candidate visible.

The transmit path transcodes four 66-bit blocks into one 257-bit block,
inserts the marker group every ``AM_SPACING`` codewords, computes the 14
parity symbols at 11 symbols a cycle and distributes the symbols to four
40-bit lanes under ``tx_valid`` and ``tx_ready``.

Latency budget
~~~~~~~~~~~~~~

The limit is 160 cycles, from the cycle in which symbol 0 of a codeword
enters on ``rx_data`` to the cycle in which the first bit of its first
66-bit block leaves on ``tx_data``, with lanes aligned, equal rates and no
idle inserted.

===============================================================  ======  =========================
Stage                                                            Budget  Measured
===============================================================  ======  =========================
Input register, marker compare, symbol rotation                  3       3
Packing, deskew write and read at zero skew                      4       5 to 7, with the next row
De-interleave                                                    2
Codeword arrival at line rate                                    53      53
Syndrome completion                                              2       2
Key equation, 14 x 2 cycles and load (``KES_PE`` = 11)           30      15 at ``KES_PE`` = 22
Chien search and Forney, 22 positions a cycle                    27      27
Buffer read and correction                                       3       1 after the verdict
Unpack                                                           3       3
Rate-matching FIFO at its start level (30 blocks, 1.52 a cycle)  20      about 27, derived
Transcode, parity, markers, lane distribution, output register   7       4 to 7
Total                                                            154     not additive
===============================================================  ======  =========================

The workload run of the port testbench gives 149 to 150 cycles at
``KES_PE`` = 22 (seeds 1 to 3). ``KES_PE`` = 11 to 21 adds 14 cycles and
``KES_PE`` = 8 to 10 adds 28, so either would break the limit. The codewords
that take longest are those in transit while the transmit side sends its
marker group.

The limit is missed at some phases of the transmit markers against the
received ones. With back-to-back frames the level settles where the start
blocks' wait for the start level leaves it, about 18 entries. At phases of
about 118 to 160 cycles (from a received marker codeword on ``rx_data`` to
the next transmit marker codeword on ``tx_data``) the transmit marker group
falls while the codeword just before a received marker codeword is sent, so
that codeword also waits out the whole group, about 12 cycles. Over 64
phases at equal rates the marker-phase run of the port testbench gives at
most 162 cycles (at 131), and 164 when a SerDes buffer of 16 words raised
again at 10 paces ``tx_ready`` (interface specification, section Latency).

The budget column is the plan. The measured column gives each unit's own
figure at its ports, with lane words evenly spread at the line rate and
equal rates. Two units run over their budget:

* Deskew and de-interleave take 5 to 7 cycles from the last lane word of a
  codeword to word 47 on ``dw_data``, against 6, and 9 to 11 when
  ``rx_valid`` comes in bursts.
* The rate-matching FIFO holds a block about 27 cycles at its start level.
  The marker gap and the readout ripple need 16 entries of the level that
  the matcher compares, and the head queue, the reads in flight and the
  output pair hold about 4.5 entries more, so about 20.5 entries (41
  blocks) wait ahead of a block at 1.52 blocks a cycle (section Sizes and
  margins). This figure is derived from the level and has not been
  measured on its own.

The key equation takes 29 cycles, one less than its budget, and the
transmit path 4 to 7 (5.6 on average). The FIFO wait depends on the marker
phase, so a sum of the measured column does not give the end-to-end
latency. The end-to-end figure is measured by the workload run of the port
and top testbenches, which fails above 160 cycles, and by the marker-phase
run of the port testbench.

Sizes and margins
~~~~~~~~~~~~~~~~~

Deskew buffer. A lane buffer is one 64x64 SRAM, 4096 bits or 102.4 lane
words when fully packed. The skew of 150 ns at 25.78125 Gb/s is 3867 bits
(96.7 lane words), which leaves 229 bits, about 5.7 lane words, for the
burst backlog of ``rx_valid`` and for the entries on their way to the read
side. With five valid words in eight cycles the skew that passes is 100
lane words, 2.4 short of the full buffer. Entries of six whole symbols would
hold 3840 bits, less than the skew alone.

Codeword buffer. A codeword is held from its first write to the end of its
readout. At the highest input rate, a word a cycle, that is 47 cycles of
writes after word 0, 61 cycles from word 47 to the first word read out at
``KES_PE`` = 11, and 46 more cycles of readout, 154 cycles in all (168 at
``KES_PE`` = 8 to 10). Codewords start at least 48 cycles apart, so at most
four are in flight, 192 words, and the 256-word buffer keeps 64 words, more
than a codeword, in reserve. A word is overwritten 256 writes after its own
write, so at least 256 cycles later, well after its readout.

FIFO levels. A received marker codeword carries 15 transcoded blocks, 60
66-bit blocks in place of 80, so within a frame, where no idle can be
inserted, the FIFO must give 20 blocks (10 entries) more than it receives.
The decoder also delivers each codeword's 80 blocks in 47 of the 52.8 cycles
of a codeword, so the level swings by 5.8 x 1.52 = 8.8 blocks (4.4 entries)
within every codeword, and by about 5 entries at the worst pair timing. A
frame can start at the top of that swing, so the level must hold 15 to 16
entries at a start, and the start and low-water level is 16. The head queue,
the two reads in flight and the output pair hold about 4.5 entries more,
which the level leaves out and which are kept as margin.

Corrected level. A transmit marker codeword takes 20 blocks fewer in the
same way, and both marker streams have the same spacing, so at equal rates
the level steps 10 entries down at each received gap and 10 entries up at
each transmit gap, at a fixed phase. A matcher that followed the level
itself would refill each received gap with idles, and the next transmit gap
would then leave the FIFO 10 entries high, so that the codewords behind it
inside a frame wait about 10 cycles longer. Outside a steady stream the
matcher therefore compares a corrected level, the level plus 10 entries
while a received gap is open (section Swing tracking below for a steady
stream).

The gap opens at ``rx_marker`` and closes when the transmit marker group has
passed the read side. ``tx_marker`` comes four slots before the group, and
the group's 10 missing pairs take about 12 more slots at 40 pairs in 49, so
the gap closes 16 cycles after ``tx_marker``. Only cycles in which the lane
queues do not hold the transmit path count, because a held path delays the
group as well. A second received marker before a transmit one leaves the gap
open, and a second transmit marker finds it closed. A held transmit side can
push the close past the next received marker, so a received marker after the
transmit marker cancels that close. Before the start the read side takes
nothing, so a transmit marker group then closes the gap at once.

Drain count. A SerDes that paces ``tx_ready`` in bursts moves the level as
well. While ``tx_ready`` is low the lane queues fill and hold the transmit
path, and the FIFO keeps the words that the draining buffer is missing. Once
``tx_ready`` rises, the path sends up to 11 words a lane in 16 cycles
against the line's 10 and takes those entries back. The matcher counts the
words drained since a lane queue was last full, in sixteenths of a word:
each cycle adds 10, and each code word dealt to the lane queues
(``tx_loaded``) takes 11 away, within 0 and 16 words. A lane word carries
80/33 blocks, so a word of the count is 1.21 entries (155/2048 entry a
sixteenth), and the corrected level subtracts it. The corrected level is
then the level that the FIFO would hold with the SerDes buffer full, and it
stays nearly flat through the bursts.

Window average. Insertion acts only while both the corrected level and its
average over the last whole window of 64 cycles are below low water, and
deletion only while both are above high water, so that the readout ripple,
the SerDes bursts and the edges of the gaps do not move the FIFO. A start,
and an insertion in front of a start block at the head, follow the corrected
level alone, so that a frame opens only with the start level stored behind
it. The edges of the gaps still bias the average by about 1.3 entries either
way, against a dead band of one entry between 16 and 17, so the matcher
inserts and deletes in turn at equal rates. The port testbench's run
``rm_paced`` with a SerDes buffer of 12 words raised again at 2 inserted
1,926 fill blocks and deleted 1,922 idle blocks in 40,000 cycles and lost no
frame.

Deletion hold. At a received marker the corrected level rises by 10 at once,
while the writes pause for about 20 cycles and the level itself falls by 10
entries and the ripple. A deletion in that time would take the margin that
keeps the head queue from running dry, so deletion is held for 31 cycles
after each received marker.

High water. Above the corrected level the FIFO also holds the drain count
and the ripple. The level peaks at the corrected level plus 1.21 entries a
word of the SerDes buffer's hysteresis plus about 2.5 entries of ripple, and
must stay below the 32 entries of the FIFO. High water is 17 entries, so a
SerDes buffer that raises ``tx_ready`` again at most 10 words below its top
keeps the FIFO below full (17 + 12.1 + 2.5 = 31.6). A buffer of 16 words
raised again at 4 holds back 12 words, 14.5 entries, and needs a corrected
level of 15 or less, while the floor needs 15 to 16. No level serves both,
and such a buffer can overflow the FIFO at some marker phases. The drift
over the longest frame (9,600 bytes, about 1,200 blocks) is only 0.24 blocks
at 200 ppm.

Swing tracking. The corrected level adds the 10 entries of a received gap
at once, while the level itself falls over the next 20 cycles and the
ripple and the transmit bursts take it 5 to 7 entries lower, and a buffer
of 16 words raised again at 4 leaves no level that serves both ends. In a
steady stream the matcher therefore follows the stream's own swing: each
block delivered adds one and each pair taken removes two, so that fill,
deletion and drops leave it alone. The lowest swing less the drain count
and the highest swing over the present and the last marker period, seen
from the present swing, give the lowest and highest blocks held that the
same stream brings (the floor and the top), whatever the marker phase and
the SerDes pacing. Start and insertion keep the floor at 12 blocks, which
the port's sweeps need (10 and 8 blocks cut frames at 200 ppm), and
deletion acts above a floor of 16 or a top of 60 blocks. The FIFO and the
head queue hold 72 blocks, and with the 16/4 buffer the swing spans about
58 of them, so that case keeps only a few blocks of margin at each end.
Where the floor and the reach (the top without the excess of the present
window) stand at 68 blocks or more together, insertion waits for a floor
of 0 and deletion on the top needs them above 70, so that the floor stays
about as far above empty as the reach stays below full, with 4 blocks for
the late compare and the top's growth after a start. The stream counts
as steady from 31 cycles into the first window after alignment, which
starts at a marker codeword, once a transmit hold has ended in it, and
nothing is stored before then, so that the first frame starts from an
empty FIFO after the rules have seen a SerDes hold's top. It counts as
steady after a clean window too, one that runs from marker to marker,
stays within 8 blocks of the last one's range and whose low swing drifts
by 8 blocks at most; after a stall, a fast transmit side, a wild swing or a change of ``RM_CTRL``, two
clean windows are needed. At marker spacings of 78 codewords and more a
marker period outlasts a window of 4,095 cycles, so the windows end on
time and a window is clean when it stays within 8 blocks of the last
one's range; the 20 blocks of an open received gap then count as held in
the swing, and the floor is taken 20 blocks lower for the next gap
(``runs/rate_match.rst``, sections Sixth design and Seventh design).

Stalled or fast transmit side. The gap correction assumes that the transmit
markers keep their period, so the gap stays closed from 24 cycles without a
transfer, longer than a marker group and a full lane queue take, and while
the transmit side runs ahead of the line, as while a SerDes catches up after
a stall with ``tx_ready`` held high. Held cycles count toward the 24 only
while the drain count stands at 16 words, because a SerDes buffer holds the
path while it drains, and only a hold longer than a drain of 16 words is a
stall. The transmit side counts as fast once lane 0 has sent 16 words more
than the line rate allows since a lane queue was last full. The gap
correction returns at the next transmit marker after both have ended. The
gap also stays closed while ``sts_aligned`` is 0.

Rate matching off. Nothing is inserted, so the start level alone sets the
FIFO's content. The gap and the drain count are left out, and the start
level is 14 entries of the plain level, which with the entries outside the
SRAMs (18.5 in all) still covers a marker gap and the ripple (14.4).

Head queue. The compactor's head queue holds 8 blocks. It reads a new entry
while the blocks queued and on their way, after the pops of the cycle, stay
at 5 or fewer, and 6 or fewer while deletion is enabled, and an entry lands
two cycles after its read. An idle block is deleted only while at least four
blocks stay queued or on their way, because the SRAM needs two cycles to
refill the head. At the full transfer rate the reads only just keep pace,
and at the lower limit too few blocks stay queued for any deletion, so the
limit rises while deletion is enabled and the queue needs room for 8 blocks.

Statistics engine. Each counter bank is one 64x64 SRAM whose read, add and
write are pipelined, with a bypass for updates 2 to 4 cycles apart, so it
takes one update a cycle, 48 updates per 48 cycles. A port gives at most
one verdict every 48 cycles. In the codeword bank a verdict makes at most
two updates (corrected and its bin, or uncorrectable alone), 8 per 48
cycles for four ports. In the lane bank it makes at most four, one a lane,
16 per 48 cycles. Frame drops and skew errors are summed in 5-bit slots and
leave as one update with an amount. A host read takes the read port for one
cycle. The lane bank, the busier one, thus runs at a third of its capacity.
The event slots are sized from the same figures. A 2-bit verdict slot holds
three events, and a 4-bit lane slot holds two verdicts of seven symbols.

Size
----

The port partition synthesizes to 63,201 standard cells and 11 SRAMs. It
routes to 71,153 cells once the clock tree (440 buffers), 3,398 hold
buffers and the rest of the timing repair are in. The top's own logic
synthesizes to 5,570 cells and 2 SRAMs and routes to 11,736 cells, of which
3,125 are hold buffers and 1,479 port buffers. The core therefore places
296,348 cells and 46 SRAMs. These figures are the planned size of the
design as built. They replace the first estimate of about 28,000 cells a
partition, 13,000 for the top and 125,000 in all, and the partition outline
(section Floorplan) is already derived from them.

==========================  ===========  ========  =====
Level                       Synthesized  Placed    SRAMs
==========================  ===========  ========  =====
Partition                   63,201       71,153    11
Four partitions             252,804      284,612   44
Top, own logic              5,570        11,736    2
Core                        258,374      296,348   46
==========================  ===========  ========  =====

The partition places 2.5 times the estimate, and no single unit accounts
for the excess. Every stage must take the line's 100 bits in each cycle,
so the units are wide, and those that take most are these:

* The lane search compares each lane's marker at all 40 bit offsets and
  rotates the lane by any of them, about 1,560 cells a lane. Each lane
  buffer packs its lane into 64-bit entries and keeps a 17-symbol queue,
  about 2,230 cells a lane. Alignment and deskew hold a quarter of the
  partition.
* The Chien and Forney pass evaluates 22 positions a cycle, which takes 330
  constant field multipliers and 15 more to step the coefficients
  (11,594 cells with the inverter).
* The key-equation solver at ``KES_PE`` = 22 has two field multipliers for
  each of its 22 positions (9,605 cells). At 11 the partition synthesizes
  to about 4,000 cells fewer, still 2.1 times the estimate, and breaks the
  latency limit (section Latency budget).
* The encoder updates 14 parity symbols from 11 symbols a cycle (4,331
  cells), and the unpacker shifts the stream by any bit offset of its
  257-bit blocks before it decodes two 66-bit blocks a cycle (4,188).

The top's own logic places 10% under its estimate, and the statistics
engine is three quarters of it. Its placed count is twice its synthesized
count because of the port and hold buffers.

The figures above are those of the freeze at 306974a. In the whole run of
commit 768109b the partition synthesizes to 65,974 cells and places
74,025, and the top's own logic synthesizes to 5,526 and places 8,999,
since its hold repair no longer pads lane nets. The core then places
305,099 cells, 3.0% over the planned size; the rate matcher's rework adds
about 2,850 cells to each partition, and the partition's cells fill 46.90%
of its free area against the 46% of the specification (run record Whole
run of the seventh rate matcher).

The tables give the synthesized cells of each unit instance. They come from
a synthesis that keeps the hierarchy, whose sums lie 0.14% (partition) and
0.27% (top) above the flat netlists that the flow builds. SRAMs are counted
apart, and each SRAM wrapper is counted with the unit that holds it (run
record Sizing of the key-equation solver, section Cells by unit).

==========================  ==============================  ======  ======  =====
Partition unit              Instance                        Cells   Share   SRAMs
==========================  ==============================  ======  ======  =====
rx_lane_align, 4 lanes      g_lane[0:3].u_align             6,244   9.9%    0
rx_lane_buffer, 4 lanes     u_deskew.g_lane[0:3].u_buffer   8,928   14.1%   4
rx_deinterleave             u_deskew.u_deinterleave         675     1.1%    0
rx_deskew, own logic        u_deskew                        270     0.4%    0
dec_syndrome                u_decoder.u_syndrome            2,701   4.3%    0
dec_kes                     u_decoder.u_kes                 9,605   15.2%   0
dec_chien_forney            u_decoder.u_chien               11,594  18.3%   0
dec_buffer                  u_decoder.u_buffer              3,150   5.0%    4
dec_fec, own logic          u_decoder                       180     0.3%    0
rx_unpack                   u_unpack                        4,188   6.6%    0
rm_writer                   u_rate_match.u_writer           1,408   2.2%    0
rm_compactor                u_rate_match.u_compactor        2,333   3.7%    0
ram_2p_32x46, 3 wrappers    u_rate_match.g_ram[0:2].u_ram   316     0.5%    3
rm_matcher, own logic       u_rate_match                    840     1.3%    0
tx_transcode                u_transmit.u_transcode          266     0.4%    0
tx_framer                   u_transmit.u_framer             2,949   4.7%    0
tx_rs_encode                u_transmit.u_encoder            4,331   6.8%    0
tx_lane_dist                u_transmit.u_lanes              2,388   3.8%    0
tx_path, own logic          u_transmit                      39      0.1%    0
pcs_port, own logic         (configuration and reset)       882     1.4%    0
Sum                                                         63,287  100%    11
==========================  ==============================  ======  ======  =====

The 27 clock gates are counted in their units, 13 of them in
``tx_lane_dist``.

==========================  ==============================  ======  ======  =====
Top unit                    Instance                        Cells   Share   SRAMs
==========================  ==============================  ======  ======  =====
top_ahb                     u_ahb                           528     9.5%    0
top_cfg_cdc                 u_cfg_cdc                       143     2.6%    0
top_status_cdc              u_status_cdc                    405     7.3%    0
top_stats_events, 4 ports   u_stats.g_port[0:3].u_events    1,428   25.6%   0
top_stats_bank, codewords   u_stats.u_codeword_bank         1,079   19.3%   1
top_stats_bank, lanes       u_stats.u_lane_bank             1,060   19.0%   1
top_stats, own logic        u_stats, with u_request_sync    643     11.5%   0
rst_sync                    u_core_reset                    3       0.1%    0
sync_2ff, 4 port resets     g_port_reset[0:3].u_sync        16      0.3%    0
pcs_top, own logic          (port reset registers)          280     5.0%    0
Sum                                                         5,585   100%    2
==========================  ==============================  ======  ======  =====

Memories
--------

All SRAMs are the kit's two-port register files behind the wrappers
``ram_2p_64x64``, ``ram_2p_128x64`` and ``ram_2p_32x46``. A macro read takes
218 ps (typical, before derate), so the wrapper registers the output before
any logic, and read data arrives two cycles after the read request. The
kit's simulation models have other ports, so the project has its own in
``models/``.

=============================  ==================  ========  ===  =====
Use                            Macro               Per port  Top  Total
=============================  ==================  ========  ===  =====
Deskew, one a lane             fakeregfile_64x64   4                16
Codeword buffer                fakeregfile_128x64  4                16
Rate-matching FIFO             fakeregfile_32x46   3                12
Statistics counters            fakeregfile_64x64             2     2
Total                                              11        2     46
=============================  ==================  ========  ===  =====

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, with a
minimum of 0 except at the partition's lane inputs. The top's budgets are
the specification's:

==================================  ========  =========
Top ports                           In        Out
==================================  ========  =========
Receive and transmit lanes          390 ps    390 ps
AHB-Lite (and ``rst_fabric_n``)     2.2 ns    2.0 ns
``irq``                                       2.0 ns
Scan, core chains                   50%       50%
Scan, fabric chains                 50%       50%
==================================  ========  =========

A partition's budgets follow from the top's. Each partition lane pin sits
straight above its top pin, 5.40 um away, with only the top's port buffer
(about 20 ps at SS) and a few microns of wire between them, so 30 ps covers
both. The top times a lane pin from its own reference register, whose clock
path shares only the root with the partition's leaves, so the 5% derate on
both paths takes another 45 ps or so. The partition's lane budget is
therefore 465 ps in and out, which leaves about 475 ps of the period for the
partition's first or last stage. With 420 ps, the partition's hold repair
padded the trunk of a ``tx_ready`` pin that also feeds a long path, and the
top missed setup there by 12 ps. The other
partition pins go to and from registers of the top: inputs (``rst_core_n``,
``cfg_*``, ``scan_en``, ``scan_in``) get half of the period outside, 485 ps,
and outputs (``sts_*``, ``stat_*``, ``scan_out``) 60%, 582 ps, because the
statistics engine and the synchronizers can lie across the top. Shift mode
keeps the lane budgets and takes the same shares of its 10 ns period for the
rest. Every input is driven by a BUFx4 and every output loads 4 fF.

The partition's lane inputs may arrive 40 ps ahead of its mean clock
arrival. The top's registers meet the partitions' leaves at SS, but at FF
they are clocked about 40 ps ahead of them, since the two trees scale
differently between the corners. The partition therefore pads its own
short lane paths for hold. A delay cell in front of the pin at the top
would delay the pin's longest path as well and take from its setup budget
(``runs/lane_windows.rst``).

Floorplan
---------

A partition is a 2:1 rectangle, placed four times in R0 in one row along
the top's south edge. Its outline follows from 46% standard-cell
utilization, taken as cell area (taps included, fill excluded) over the core
less the SRAMs and the keep-out. The keep-out is the 14 x 14 um blockage
alone, because the SRAM halos take hold and channel buffers. The floorplan
generator (``flow/floorplan.py``) sets the outline from the netlist after
synthesis, with allowances for the cells that the flow adds later. The
repair allowance was first 10% of the cells, and the routed partition
measured 5.9%, so it is now 6.5%:

=====================================================  ==============
Item                                                   Area (um2)
=====================================================  ==============
Cells after synthesis                                  8,695
Scan flip-flops in place of plain ones (9,183)         669
Hold buffers, one a SRAM input (1,478 inputs)          108
Clock tree, one buffer for 20 registers                47
Repair, 6.5% of the cells                              565
Taps                                                   132
SRAMs (11)                                             2,366
=====================================================  ==============

This gives a core of 223.02 x 111.51 um (24,869 um2) and a die of
227.34 x 115.83 um (26,333 um2) with a 2.16 um margin. The routed partition
measured 45.7% by this definition (run port-route-6). The top die that
follows is 943.65 x 163.35 um (0.154 mm2), with channels of 9.83 um between
the partitions.

The eleven SRAMs stand in one row along the north edge in data-flow order:
the four deskew buffers over the receive half, the four codeword-buffer
macros in the middle and the three rate-matching macros at three quarters of
the width, over the transmit half. Every pin of these macros is on one side
edge (M4), so they are placed in pairs, MY then R0, with their pin edges
facing a shared channel of 9.23 um. That channel holds five buffers a macro
input on both facing edges at half density, over the shortest macro, since
each input needs room for about one hold buffer and the wires of its
neighbours. The logic fills the band below the row, flowing west to east.

A 14 x 14 um placement and routing blockage, M1 to M6, is centred on the
south edge for the port's thermal diode and process monitor. It starts at
the die's edge, not the core's, so that the monitor sits against the SerDes
with no wire of the margin between them. Rows under it are split so that no
tap lands cut off from its supply. The receive pins (164) take the south
edge west of the blockage and the transmit pins (168) the south edge east
of it, at a pitch of 0.48 um on M5, in lane order from the pin-order file.
Clock, reset, configuration, status, statistics and scan pins (58) are on
the north edge. Signals route on M2 to M6; M1 carries the cell pins and
rails.

The top places the four partitions 10 um apart (channels of 9.94 um), so
that every top lane pin lies straight below its partition pin. The
partitions stand 3.24 um above the core's south edge, over a strip of rows
that holds each lane's port buffer under its pin. Below each partition's
keep-out the top blocks this strip and its die margin, 14 um wide, for
placement and for routing from M1 to M6, down to the top's south edge. The
top's own logic and its two SRAMs sit in a band north of the partitions,
with the AHB-Lite, clock, reset and scan pins on the north edge; each
partition's scan pins stand straight above its own. Every top pin is one M5
wire (0.024 um) wide. The top die is 984.74 x 168.48 um. The top routes
signals up to M7, and M8 and M9 carry only power.

Power grid
----------

The partition grid has M1 and M2 rails on every row, M5 straps (0.12 um at
a 5.4 um pitch) and M6 straps (0.288 um at a 5.4 um pitch), and its supply
pins are on M6, leaving M7 free for the top. The SRAMs have their supply
pins on M4 and are joined by a macro grid of M5 straps that pass over them.
At the top, an M8 and M9 mesh reaches the partitions' M6 pins through M7
straps over them (0.544 um at a 10.8 um pitch).

The static IR-drop limit of 3% of the supply per rail is shared as 1%
inside a partition and 2% at the top, because the drops of the two levels
add. For the analysis each 128x64 SRAM draws 1.4 mW, each 64x64 1.0 mW and
each 32x46 0.6 mW.

Resets
------

Every flip-flop resets synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. ``rst_core_n`` is asynchronous at the top and enters the
core domain through a two-flop reset synchronizer. ``rst_fabric_n`` is
released synchronously to ``clk_fabric``, as AHB-Lite requires of HRESETn,
so it resets the fabric domain directly and is timed as an input; a
synchronizer there would hold the slave in reset for the first transfers.
Each partition's ``rst_core_n`` is a register of the top, and the partition
registers it once more before its fan-out. A reset of one domain alone
leaves the other working, as the interface specification describes.

Scan and clock gating
---------------------

Scan is mux-D with full scan. Flip-flops are swapped for scan flip-flops
after the floorplan and stitched by location after global placement, into
eight chains a partition. The partitions' chains are brought to top scan
ports, and the top's own chains are kept per clock domain, two each. No
chain ends on a synchronizer's first stage. Clock gates are the kit's
integrated clock gate behind ``clk_gate``, with ``scan_en`` on the test
enable, and gate wide register banks loaded under an enable.

RTL freeze
----------

The RTL is frozen at commit 306974a, after the second pass of both levels
to GDS and the cases of the second review of the plan. From there on the
RTL stays as it is, and once the layouts are signed off the flow's scripts
do too, so that ``make`` rebuilds the frozen databases. A later change comes
as an ECO: a script on the routed database, with any RTL or test change as a
patch in ``eco/`` that make applies to a copy. The frozen partition outline
is a core of 223.02 x 111.51 um in a die of 227.34 x 115.83 um
(26,333 um2), and the top die is 943.70 x 163.35 um (0.154 mm2). The top's
core width is rounded down to whole sites, so its die now comes out at
943.65 um wide, inside that outline.
Whitespace for the two late changes stays at 54% of the partition's free
area, also in its north-east corner, where the compactor is placed beside
the rate-matching SRAMs, and at the top in the band north of the
partitions, which the top's own cells, the interrupt registers among them,
fill to about 5%.

Eleven RTL changes came after that freeze, each for a failing run or a
review finding, and the base is frozen again once it is signed off.

=======  =====================================================  ==========================
Commit   Change                                                 Reason
=======  =====================================================  ==========================
d3b7bb5  FIFO start and high-water levels 6 entries lower from  169 cycles at the worst
         a received to a transmit marker                        marker phase (DR-15)
d3b7bb5  transmit lane queues as rings, so that ``tx_ready``    flat timing missed on
         reaches no entry                                       ``tx_ready`` by 4.8 ps
a6f3b75  ring entries as separate registers                     sign-off's prover could
                                                                not model the array
fed7206  drop of the whole marker gap shortly before a          164 cycles at the worst
         transmit gap, and of 2 entries otherwise               marker phase, and frames
                                                                cut in the top testbench
                                                                at seeds 2 to 10 (DR-22)
46788e5  shallow drop 18 cycles after the received marker,      frames cut at seeds 11 to
         and lowering at a saturated count                      30 (DR-23), no lowering
                                                                at large spacings (DR-24)
9f981df  normal levels while the transmit side runs faster      frames cut at seeds 13,
         than the line rate                                     17 and 27 (DR-23, DR-28)
9afadf0  fast transmit side taken from the words sent ahead     bursty line-rate pacing
         of the line rate                                       tripped the first watch
                                                                (DR-30)
4d3a19a  a lane that has matched once searches again when the   run ``spacing_relock``:
         spacing changes before its locking compare             no alignment for 4,096
                                                                marker periods after a
                                                                core reset
6d37205  configuration send crossed as a pulse, not a toggle    run ``fabric_glitch``: a
                                                                short fabric reset
                                                                cleared every counter
59f9a64  that restart taken as a synchronous clear              top setup -0.7 ps from
                                                                ``rx_valid[11]`` in the
                                                                trial whole run of
                                                                6d37205
d5792e0  rules from a corrected level, an 8-block head queue    runs ``rm_paced``,
         and a write-side hunt at each rise of ``sts_aligned``  ``rm_ppm_long`` and
                                                                ``hunt``: frames lost at
                                                                equal rates and at 200
                                                                ppm, and a frame joined
                                                                without its start
676361b  rules from the stream's own swing in a steady stream,  runs ``rm_ppm_slow``,
         the corrected level elsewhere                          ``rm_off_equal``,
                                                                ``rm_offsets`` and
                                                                ``serdes_offsets``:
                                                                frames cut by underruns
                                                                after a received marker
=======  =====================================================  ==========================

The floorplan script holds both outlines at these sizes, a partition die
of 227.34 x 115.83 um (26,332.8 um2) and a top die of 943.65 x 163.35 um
(154,145.2 um2), and prints beside them the core that a changed netlist
would ask for at 46%. The netlist of d5792e0 asks for a partition core of
224.10 x 112.05 um and plans 46.5% at the frozen one.

The RTL was frozen again at commit a36319c, whose whole run (run record
Whole run of commit a36319c) signed off the partition in both revisions.
The last four rows above opened it again for faults of the rate matcher,
the hunt, the relock after a core reset and a short fabric reset. The whole
run of commit 768109b (run record Whole run of the seventh rate matcher)
signed off the new base partition in both revisions and left the top open
on the sign-off command's two faults alone, so the base is frozen again at
768109b, with changes A and B made as ECOs on it. A later RTL change again
needs a failing run or a review finding as its reason.

Units
-----

Every unit runs on ``clk_core`` and resets synchronously on ``rst_n`` (active
low) at a clock edge. Every register has a reset, except SRAM read data and
data registers whose contents are qualified by a valid bit that has one.
Cycle counts are ``clk_core`` cycles. A unit with wide registers loaded under
an enable may gate their clock with ``clk_gate``, whose test enable is
``scan_en``. SRAMs are used only through ``ram_2p_64x64``,
``ram_2p_128x64`` and ``ram_2p_32x46``: write in the cycle ``wr_en`` is
high, read data on ``rd_data`` two cycles after ``rd_en`` (the wrapper
registers the macro output), held until the next read. A read of the
address written in the same cycle returns the old word. Synchronizers are
``sync_2ff`` and the core reset synchronizer is ``rst_sync``.

Symbol, block and marker formats are those of the interface specification
(section Conventions). Constants are in ``pcs_pkg``.

rx_lane_align (one a lane, parameter ``LANE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
cfg_am_spacing in  14  marker spacing in codewords (below 4 acts as 4)
rx_word        in  40  raw lane word, bit 0 first
rx_valid       in  1   raw word valid
al_word        out 40  aligned word, symbol j in [10j+9:10j]
al_valid       out 1   aligned word valid; only while al_locked
al_marker      out 1   with al_valid: first word of a marker codeword on this lane
al_locked      out 1   lane has marker lock
============== === === ======================================================

Search, lock and loss of lock follow the interface specification (section
Receive). Once locked, the lane emits one aligned word for every raw word.
A raw word reaches ``al_valid`` in exactly 3 cycles.

The window is the current word above the previous valid word, and offset s
takes bits [s+40:s+1], so every candidate ends in the newest word. The first
pipeline stage registers the 40 compares and a coarse rotation by whole
bytes of the offset (one of five), and the second the fine rotation by its
low three bits (one of eight). The lowest matching offset is the candidate.
The word that completes the lock is emitted at once, with ``al_valid``,
``al_marker`` and ``al_locked`` rising together, so deskew starts at the
lock marker. ``al_marker`` follows the counted marker position, and stays 1
on a marker word whose pattern missed once or twice. On the third miss in a
row ``al_locked`` falls with that word, which is not emitted. A lane takes
about 1,560 cells (ASAP7 RVT, synthesized at SS).

rx_deskew
~~~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
scan_en        in  1   clock gate test enable
cfg_am_spacing in  14  marker spacing
al_*           in      the four lanes, lane n in bits [40n+39:40n] and bit n
dw_data        out 110 symbol k = 11w + i of the codeword in [10i+9:10i]
dw_valid       out 1   word valid; words w = 0 to 47 in order, gaps allowed
dw_first       out 1   with dw_valid: word 0
dw_marker      out 1   with dw_valid: the codeword is a marker codeword (every word)
sts_aligned    out 1   decoding runs
skew_error     out 1   one-cycle pulse on a buffer overflow
============== === === ======================================================

Holds the four ``ram_2p_64x64`` deskew buffers (64-bit entries, fully
packed) and the de-interleaver. The first codeword after alignment is a
marker codeword, then every ``cfg_am_spacing``-th. ``dw_valid`` may be 1 in
every cycle, so a codeword can pass in 48 cycles.

Eight lane words fill five 64-bit entries, and each entry is written one
cycle after the word that completes it. A lane starts writing at a word
with ``al_marker``. Reads begin when all four lanes have started, and
``sts_aligned`` rises one cycle later. An overflow is a write to a buffer
that holds 64 unread entries while its oldest entry is not read in the same
cycle. Any overflow, before or after alignment, pulses ``skew_error`` and
restarts deskew. A lane that loses lock after it has started writing
restarts deskew without a pulse. The other lanes can then overflow while
that lane relocks, which gives a pulse later.

The read side keeps a 17-symbol queue a lane. When a lane buffer is empty
and no read is in flight, a direct path takes the new entry from the write
register and skips the two-cycle SRAM read. The de-interleaver takes symbol
i of word w from lane (3w + i) mod 4, so each lane gives two or three
symbols, and a word fires only when all four lanes have enough. Its
codeword count, which drives ``dw_marker``, restarts with deskew.

The word that completes an entry reaches ``dw_valid`` 3 cycles after its
``al_valid`` by the direct path, and 6 cycles through the SRAM. From the last
lane word of a codeword to word 47 on ``dw_data`` takes 5 to 7 cycles with
evenly spread lane words, against 6 in the budget, and 9 to 11 with bursts.
A skew of 100 lane words is accepted with evenly spread valid words and
with bursts of 5 in 8, and fails with bursts of 10 in 16, because the
buffer must hold the skew and the burst backlog. With every lane valid at
random in 5 cycles of 8, independently, about 84 lane words are safe. When
the marker spacing x 33 minus the skew is 100 lane words or less, lanes can
align to markers of different codewords. The spacing of 4096 is far from
this limit.

dec_fec (parameter ``KES_PE``, 8 to 22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === === ==================================================
Port               Dir W   Meaning
================== === === ==================================================
scan_en            in  1   clock gate test enable
dw_*               in      as rx_deskew drives them
cw_data            out 110 corrected word, same symbol layout
cw_valid           out 1   words 0 to 46 only, in 47 consecutive cycles
cw_first           out 1   word 0
cw_last            out 1   word 46, the last with message symbols
cw_marker          out 1   marker codeword (every word)
cw_bad             out 1   uncorrectable codeword (every word)
stat_valid         out 1   one-cycle pulse, before the codeword's word 0 leaves
stat_uncorrectable out 1   with stat_valid
stat_error_count   out 3   with stat_valid; 0 when uncorrectable
stat_lane_errors   out 12  with stat_valid; lane n in [3n+2:3n]; 0 when uncorrectable
================== === === ==================================================

Units ``dec_syndrome``, ``dec_kes``, ``dec_chien_forney`` (with
``gf_inv`` and ``gf_const_mul``) and ``dec_buffer`` (four ``ram_2p_128x64``:
two wide, two deep, 256 words). Latency from the ``dw_valid`` of word 47 to
the ``cw_valid`` of word 0 is 45 cycles at ``KES_PE`` = 22: syndromes 2,
key equation 15 (a load and 14 x ceil(22 / ``KES_PE``) cycles), Chien and
Forney to the verdict 27, and one cycle to the corrected word, because the
buffer read starts two cycles before the verdict. It is 59 cycles at
``KES_PE`` = 11 to 21 and 73 at 8 to 10. The ``stat_*`` outputs carry the
verdict in the cycle it is known, one cycle before ``cw_first``. Codewords leave in order and their
bursts never overlap. Word 47 (parity only) is not sent.

The readout starts two cycles before the verdict, before the pass has
drained its error values into the table. They reach it at most 12 cycles
after the verdict, always before the word they correct. A root found in
scan group g is needed no sooner than word 2g, which leaves at least 10
cycles of margin. Two
correction tables alternate and each pass clears its own, so finding DR-7 of
the Design review is still met.

The error value of symbol k is x^14 Omega(x) / Lambda_odd(x) at
x = a^(k-527), where Lambda_odd(x) = x Lambda'(x). The locator degree is the
highest nonzero of its 15 coefficients, and the codeword is uncorrectable
when a coefficient above degree 7 is nonzero or the number of roots
differs from the degree. An uncorrectable codeword passes the received data
unchanged on ``cw_data``, with ``cw_bad`` on every word and its counts at 0.
The two wide macros hold data bits [63:0] and [109:64], with the top 18 bits
written as 0, and address bit 7 selects the deep bank. A two-entry queue
holds each complete codeword's marker flag and base address until its
verdict. Words before the first ``dw_first`` after reset are ignored, and a
new ``dw_first`` in the middle of a codeword drops the partial codeword.

The decoder has seven ``clk_gate`` instances at ``KES_PE`` = 11 to 21.

rx_unpack
~~~~~~~~~

======== === === ==============================================================
Port     Dir W   Meaning
======== === === ==============================================================
cw_*     in      as dec_fec drives them
db_data  out 132 two 66-bit blocks, block 0 in [65:0] and earlier
db_valid out 2   2'b00, 2'b01 (block 0 only) or 2'b11
======== === === ==============================================================

Decodes each 257-bit block into four 66-bit blocks, drops the marker group,
and sends error blocks for every block of a ``cw_bad`` codeword and for an
invalid 257-bit block. A 257-bit block with x[0] = 0 and all four flags at
1 (no control block) is invalid, as is one whose first control block has an
upper type nibble of 0. The unit always emits whole pairs, so ``db_valid``
is 2'b11 or 2'b00 and never 2'b01. The word that completes a 257-bit block
reaches the first of its 66-bit blocks in exactly 3 cycles. The first stage
shifts the word by the low five bits of its offset, the second shifts it by
multiples of 32 and merges it with a 256-bit residual, and the third
decodes two blocks a cycle.

rm_matcher
~~~~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
scan_en        in  1   clock gate test enable
cfg_rm_enable  in  1   insertion and deletion on
db_*           in      as rx_unpack drives them; no back-pressure
rx_aligned     in  1   ``sts_aligned``
rx_marker      in  1   readout of a received marker codeword starts
tx_marker      in  1   the transmit side has chosen a marker codeword next
tx_held        in  1   a lane queue is full and holds the transmit path
tx_taken       in  1   lane 0 sent a word in the cycle before
tx_loaded      in  1   a code word was dealt to the lane queues in the cycle before
rm_data        out 132 two blocks, block 0 in [65:0] and sent first
rm_valid       out 1   1 from the second cycle after reset on
rm_ready       in  1   the transmit side takes the pair
frame_dropped  out 1   one-cycle pulse for each dropped frame
============== === === ======================================================

The FIFO is three ``ram_2p_32x46`` side by side: 32 entries of two blocks and
six flag bits. Start, insertion, deletion, drop and underrun follow the
interface specification (section Rate matching). The compactor takes the
blocks after the FIFO head, deletes idle blocks and closes the gap, and keeps
the block after each candidate visible for the later rule that spares an
idle block immediately followed by a start block. With the FIFO at its start
level, a block leaves in the cycle in which ``rm_ready`` asks for it,
because the next pair always waits on ``rm_data``. ``rm_data`` changes only
on a transfer and resets to a pair of local fault ordered sets.

A FIFO entry holds two blocks in bits [131:0] (block 0 low) and three flags
a block, {end, start, idle} with end standing for terminate or error, in
bits [134:132] for block 0 and [137:135] for block 1. RAM m holds bits
[46m+45:46m]. The level counts the entries committed to the SRAMs and not
yet read. It leaves out the 8-block head queue, the two reads in flight and
the output pair, about 4.5 entries in all. The write side writes while the
level is below 32 and drops a start block at 32. Outside a steady stream
start and insertion act below 16 entries of the corrected level, and
deletion above 17 (section Sizes and margins). With rate matching off the
start level is then 14 entries of the plain level. In a steady stream the start and the insertion act below a
floor of 12 blocks (18 with rate matching off) and deletion above a floor of
16 or a top of 60 blocks (section Sizes and margins, Swing tracking).
``rx_marker`` comes from ``dec_fec`` (``cw_first`` of a
codeword with ``cw_marker``) and ``tx_marker`` from ``tx_framer``, four
slots before the marker group.

Insertion is judged by the packet state after the last block sent, so idle
blocks can follow a terminate or error block at once. An idle block is
deleted only while its successor is visible, up to two a cycle, and only
while at least four blocks stay queued or in flight. The later rule is
change A (Integration notes, section Rate matching and change A). It would
add two terms to the delete decision and is not in this revision.

A discard ends at a terminate or error block. A block between packets that
finds the FIFO full is discarded without a pulse. After an overflow in the
middle of a frame, the error block is stored when room returns, ahead of
any later block. Two drops in one cycle give pulses in consecutive cycles.
While a dropped frame passes, a lone held block is paired with an idle
block so that it does not wait for the end of that frame. Underrun is
declared when the head queue holds fewer than two blocks at a transfer.

The read side keeps two more states. The hunt state is set at reset and
at every underrun, and while it lasts, data, terminate and error blocks at
the head are popped without being sent. It ends at the first other block.
The link-fault state is set while ``sts_aligned`` is 0 and ends at the first
transfer of a pair that holds a received block. While it is set, the pairs
that the matcher makes up carry local fault ordered sets in place of idles.
Nothing is inserted while ``sts_aligned`` is 0, so that no block of the old
stream follows a local fault ordered set. Neither state touches the
compactor, so change A stays on the delete decision alone.

The write side hunts as well. At each rise of ``sts_aligned`` it clears its
drop state and discards data, terminate and error blocks as they arrive,
until the first block that can stand between packets or open one. The
stream that alignment starts therefore never joins the old one inside a
frame, even when no underrun comes between them.

At the start level a block waits about 27 cycles from ``db_data`` to
``rm_data``, against 20 in the budget (section Latency budget). This is
derived from the level and has not been measured on its own.

tx_path
~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
scan_en        in  1   clock gate test enable
cfg_am_spacing in  14  marker spacing
rm_*                   as rm_matcher drives them
tx_marker      out 1   a marker codeword is chosen next, four slots before its marker group
tx_held        out 1   a lane queue is full and holds the path
tx_taken       out 1   lane 0 sent a word in the cycle before
tx_loaded      out 1   a code word was dealt to the lane queues in the cycle before
tx_data        out 160 lane n in [40n+39:40n]
tx_valid       out 4   lane word valid
tx_ready       in  4   lane word accepted
============== === === ======================================================

Units ``tx_transcode`` (four 66-bit blocks to one 257-bit block),
``tx_framer`` (marker group every ``cfg_am_spacing`` codewords, the first
after reset; 257-bit blocks into 110-bit message words), ``tx_rs_encode``
(11 symbols a cycle, 14 parity symbols) and ``tx_lane_dist`` (symbol k to
lane k mod 4, 40-bit words, a small output buffer a lane). From the
transfer of a block's first pair on ``rm_*`` to the lane word that carries
bit 0 of its 257-bit block takes 4 cycles at least, 5.6 on average and 7 at
most, with the output buffers as full as the line rate keeps them.

Every stage advances together on one stall condition built from registers,
``run = room && (rm_valid || !pair_due)``, and
``rm_ready = room && pair_due``. A codeword takes 49 slots. Words 0 to 46 go
out in slots 0 to 46, with slot 46 a bubble, slot 47 sends word 46 with
parity symbols 0 to 2, and slot 48 parity symbols 3 to 13. The peak is 33
lane words in 49 cycles. The marker
group is five fixed blocks of 257 bits (1285 = 5 x 257), so every codeword
has the same 20-block layout, and the first codeword after reset is a
marker codeword. The message gearbox is a 336-bit accumulator in which
block b starts at bit 37 (b mod 3) + floor(b / 3) of word
floor(257b / 110).

A block whose sync header is neither data nor control is sent as an error
block. A control block whose type has an upper nibble of 0 is sent
unchanged, and the receiver turns it into error blocks. The encoder updates
11 symbols in one cycle, with its input chunks three symbols behind the
words. Lane distribution is an 11-to-16 symbol gearbox that puts one word on
every lane in the same cycle, with a 3-word queue a lane. When one lane's
``tx_ready`` stays low, the others stop within two or three words. A change
of the marker spacing applies from the codeword after the one being built,
whose marker decision is fixed in slot 43.

Top-level units
~~~~~~~~~~~~~~~

``pcs_top`` holds ``top_ahb`` (AHB-Lite slave and register file,
``clk_fabric``), ``top_cfg_cdc`` (configuration pulse crossing and reset
state crossings), ``top_stats`` (statistics engine with two
``ram_2p_64x64``, ``clk_core``), the core reset synchronizer, the port reset
registers and the four ``pcs_port`` instances ``u_port0`` to ``u_port3``.

A core running register rises 9 cycles after the synchronized core reset is
released. The ``rst_fabric_n`` pin is synchronized into the core. The
configuration crosses as held data without reset and a one-cycle send
pulse, whose rising edge the core takes only while both domains run, so a
fabric reset of any length can end a send but never make one. Sends are at least 4 fabric cycles
apart. A send follows a fabric reset, every write to ``AM_SPACING`` or
``RM_CTRL``, and the moment the fabric sees the core start running, and the
clear command rides on the same crossing. The fabric ignores interrupt
toggles until 4 fabric cycles after a fabric reset and while the core is not
running. Interrupt events in the 9 cycles after a core reset are therefore
lost, but no port can produce one that early.

Counter reads and ``STAT_CTRL`` writes get ERROR until about 9 core cycles
and 2 to 3 fabric cycles after the core reset is released. For the first 4
fabric cycles after a fabric reset they get wait states instead. Other
registers complete without wait states. A counter read in flight during a
core reset completes if its acknowledge arrives first and gets ERROR
otherwise. During a fabric reset the core drops any read whose request has
fallen. ``hreadyout`` goes to 1 at the first ``clk_fabric`` edge of the
reset, because it is decoded from registers. ``CORE_STATUS[1]`` is held at 1
for 12 fabric cycles after a ``STAT_CTRL`` write, which covers the send
spacing, the crossing and the return of the busy flag.

The corrected counter counts verdicts with 1 to 7 errors, and the histogram
counts correctable codewords only, bin 0 included. A lane counter adds
``stat_lane_errors`` of its lane. Unused counters stay 0 after the clear.
Each port offers an update to a bank at most every second cycle, and each
bank takes one update a cycle. The worst counter read under traffic took 10
fabric cycles against the limit of 40, and an ``AM_SPACING`` write reached
the ports in 2 to 7 fabric cycles against 12.
