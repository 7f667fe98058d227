Port latency
============

The limit is 160 cycles from symbol 0 of a codeword on ``rx_data`` to bit 0
of the 257-bit block carrying its first 66-bit block on ``tx_data``. The
figure is the maximum over 56 line-rate codewords of the workload run of
``pcs_port_tb``, in Verilator.

==================================================  ========  ==========
Change                                              Latency   Other runs
==================================================  ========  ==========
First integration, ``KES_PE`` = 11                  175       pass
``KES_PE`` = 22                                     161       pass
Codeword buffer read two cycles before the verdict  161       pass
Start level counts the head queue too (15 in all)   157       long_frames fails
Start level of 14 SRAM entries (18.5 in all)        157       pass
==================================================  ========  ==========

Most codewords took 147 cycles after the change to ``KES_PE`` = 22. The
maximum came from the codewords in transit while the transmit side sent its
marker group, 1,285 bits or about 13 cycles of line time, which every later
block waits for:

::

  [2547] latency codeword 45: 147
  [2652] latency codeword 46: 160
  [2705] latency codeword 47: 161
  [2758] latency codeword 48: 160
  [2758] latency codeword 49: 147

Because the rate matcher regulates its level by idle insertion, a saving
ahead of the FIFO does not reach the output, which the early buffer read
showed. Only the FIFO's own level moves the figure. Its level counts the
SRAM entries alone, while the head queue, two reads in flight and the
output pair hold about 4.5 entries more. Counting those too (15 entries in
all, as the plan sized it) gave 157 cycles but let a long frame run dry in
the partner-fast segment of the long-frame run, at a 1% rate offset. A start
level of 14 SRAM entries keeps about 18.5 entries, four more than the
received marker gap needs, and gave 157 cycles with every run passing.
Seeds 1 to 9 give 156 to 159 cycles, one to four cycles inside the limit.

Marker phase
------------

The marker-phase run of ``pcs_port_tb`` (``test=tx_marker_frames``) sends
back-to-back 9,600-byte frames at a spacing of 4 with the transmit markers
at eight phases against the received ones. On the frozen RTL (306974a) it
gave 169 cycles at equal rates, with the transmit marker 150 cycles after
the received one at the ports. There the FIFO refilled after each received
marker gap, by inserting idles between frames, and the next transmit gap
left it 10 entries high inside a long frame.

=======================================================  =======  ==========  ========  =====================
Change (port testbench, seed 1)                          Phases   Worst       Workload  Top testbench
=======================================================  =======  ==========  ========  =====================
Frozen RTL                                               8        169         158       12 pass
Levels 10 lower from a received to a transmit marker     8        164         158       not run
As above, and a prediction without the earlier figure    8 / 211  159 / 160   145       workload, interrupts,
                                                                                        skew, rate_match fail
Levels 8 lower, rate matching on only, stall watch       8        159         150       interrupts, rate_match
                                                                                        fail
Levels 6 lower, rate matching on only, stall watch       8 / 64   164 / 164   151       12 pass
=======================================================  =======  ==========  ========  =====================

The second row left the levels at 14 and 17 at the first received marker
after alignment (DR-17). With a drop of the whole marker gap the port
testbench met the limit at every phase, 141 to 160 cycles over 211 phases,
but the top testbench then ran the FIFO dry inside frames. The top's runs
use short frames at rate offsets, lane skew and a stalled transmit side.
The base design refills a received gap at the next gap between frames, so
its level stands low only until then, while the lowered level stands for up
to a marker period, and the decoder's readout ripple meets it many times.
The FIFO then ran dry at 2 SRAM entries, 68 cycles after a received marker.
A drop of 8 entries still cut one frame after the stalled transmit side
resumed. A drop of 6 passes every run of both testbenches. Its worst figure,
164 cycles, comes from the first marker period after alignment, where the
FIFO starts at the lowered 8 entries and the first transmit gap lifts it to
18 inside a long frame; the same phase in steady state gives 146 cycles.
Over 64 phases the steady state reaches 163 cycles, at a transmit marker
138 cycles after the received one.

The earlier record held that a saving ahead of the FIFO cannot reach the
output. One register stage added between the unpacker and the FIFO, with
the levels 10 lower, raised the workload figure from 145 to 148 cycles and
left the marker-phase figure at 159. A cycle ahead of the FIFO therefore
does reach the output, and more than one for one in the workload.

The limit stays missed at 164 cycles after two attempts at the level
policy. The margin that a drop of the whole gap needs is taken by the
readout ripple, so the next attempt is to shrink the ripple with a readout
paced to the line rate.
