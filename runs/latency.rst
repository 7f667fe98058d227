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

Third attempt
-------------

A trace of the 164-cycle phase (transmit marker 150 cycles after the
received one, first marker period after alignment) showed that the start
level does not set the figure: a start level of 4 left it at 164. The
matcher started at 4 to 5 entries 8 cycles before a transmit marker, the
transmit gap lifted the level to 18 within 15 cycles, and inside
back-to-back long frames only deletion in the short lowered windows could
trim it. A high-water level of 7, the drop of the whole gap, trimmed it
(143 cycles). The whole-gap drop's underruns in the top testbench came from
two sequences: long lowered windows at the top testbench's marker spacing
of 8 (run ``interrupts``, port 1: received marker at cycle 2420, underrun at
2641, transmit marker at 2749), and a received gap that followed a
transmit gap inside one frame (run ``rate_match``, port 1: transmit marker
at 6158, received marker at 6221, the FIFO from 16 to 0 in 17 cycles). The
drop of 6 was already at that edge: at seed 1 the FIFO bottomed out at 2
entries in ``rate_match``, and at other seeds the top testbench cut frames.

A readout paced to the line rate would address neither sequence, so the
decoder is unchanged. The framer already knows one codeword ahead that its
next codeword carries the marker group, and the matcher now sizes the drop
from that flag: the whole 10-entry gap when the flag comes within 64 cycles
of a received marker, 2 entries at other times between a received marker
and the next transmit marker (plan, section Sizes and margins).

=============================================  ==================  ==================
Figure (seed 1 unless given)                   Drop of 6           Sized drop
=============================================  ==================  ==================
``tx_marker_frames``, equal, fast, slow        164, 158, 159       159, 158, 159
Same, equal rates, seeds 1 to 5                155 to 164          156 to 159
Same, partner fast, seeds 1 to 5               158 to 160          158 to 160
Same, partner slow, seeds 1 to 5               156 to 159          156 to 159
Workload (port), seed 1 and seeds 1 to 5       151, 150 to 152     157, 154 to 158
Worst of 64 phases, steady state               163                 161
Top testbench, seeds 2 to 10, failures         8                   1
Both testbenches, seed 1                       all pass            all pass
Revision with changes A and B                  pass, 164           pass, 159
=============================================  ==================  ==================

The drop of 2 came from a sweep with the deep drop held at 10: no drop gave
161 cycles in the workload run at seed 3, a drop of 3 or 4 cut a frame in
``interrupts`` at seed 9, 5 at seeds 6 and 9, and 6 cut frames in
``rate_match`` at seeds 2, 3, 4 and 10 and in ``interrupts`` at 6 and 9. The
64-cycle window passed anywhere from 40 to 160, and without it
``rate_match`` failed. The one failure left over seeds 2 to 10 is
``counter_clear`` at seed 7, a statistics check that fails with the drop of
6 as well, and it is listed.

A review of this policy (DR-23 to DR-29) then ran seeds 11 to 30 and found
frames cut on port 1 in ``interrupts`` at seeds 13, 17, 24 and 27 and in
``rate_match`` at seed 18: the shallow drop took effect at the received
marker pulse, about 5 cycles before that marker's gap reached the FIFO, so
a frame that started inside the gap met a level 2 entries low while the
transmit side caught up after a stall. The shallow drop now starts 18
cycles after the pulse. Delaying the deep drop as well gave 169 cycles at
the worst phase, so it still starts at once. Over seeds 1 to 30 of
``rate_match``, ``interrupts``, ``workload``, ``skew`` and
``counter_clear`` this leaves ``interrupts`` at seeds 13, 17 and 27 with a
cut frame, and ``counter_clear`` at seeds 7 and 27 with a statistics check
failing. Both are listed. The port testbench still gives 159 cycles at the
eight phases and 157 in the workload.

The eight phases now meet the limit (159 cycles), and the workload figure
rises from 151 to 157. The 64-phase sweep still reaches 161 cycles at a
transmit marker 138 cycles after the received one, where the transmit gap
falls while the codeword before a received marker codeword is sent, so
that codeword waits out the whole gap at any level. The run's watchdog
stopped that sweep after 40 of 64 phases. The partner-fast figure is 160
at seeds 2, 3, 4, 6, 8 and 10, as with the drop of 6. The sweep used
simulation-only builds outside the project.

Fast transmit side
------------------

The frame that ``interrupts`` cut at seeds 13, 17 and 27 was cut while the
top testbench settled port 1's FIFO after a 600-cycle transmit stall, with
``tx_ready`` held high for 1,500 cycles. The transmit side then takes a
codeword every 49 cycles, and its markers came every 380 cycles against
410 for the received ones. A trace of the matcher at seed 13 (time in ps):

::

  MON 3047000 tx_marker level=12 since_rx=255 run=1
  MON 3168000 rx_marker level=16
  MON 3187000 lowered=1 drop=2 level=2
  MON 3189000 UNDERRUN level=2 out_frame=1 lowered=1 start=12

The marker periods differ by 30 cycles, far more than a rate offset, so
the prediction of the next gap no longer holds. The shallow drops before
had let deletion trim the level to 16 entries, and the received gap at the
faster output rate drained it inside a frame. With the levels fixed at 14
and 17 the same seeds keep two more entries and pass.

A line-rate ``tx_ready`` holds the transmit path on a full lane queue every
few cycles, since the path is faster than the line. The first watch
(commit 9f981df) took 64 cycles without a full queue as a fast transmit
side and kept the levels normal until the next transmit marker after a
full queue. At seed 13 it tripped 64 cycles after the settling started.

A review of that watch (DR-30) paced ``tx_ready`` from a SerDes buffer of
16 words a lane, drained at 10 words in 16 cycles and raising ``tx_ready``
again at 10 words. That averages the line rate, but holds ``tx_ready`` high
for about 100 cycles at a time, so the watch tripped about 1,700 times a
run and the worst phase of ``tx_marker_frames`` gave 167, 173 and 167
cycles at seeds 1 to 3, against 160, 161 and 162 without the watch. The
watch now counts lane 0's words since the last full queue against 10 in
16 cycles and trips at 16 words ahead (commit 9afadf0). The top
testbench's settling at full speed trips it about 290 cycles after it
starts.

=============================================  ================  ================  ================
Figure                                         1c8e3fd           9f981df           9afadf0
=============================================  ================  ================  ================
Top testbench, all 12 runs, seeds 1 to 30      3 failures        all 360 pass      all 360 pass
                                               (``interrupts``
                                               at 13, 17, 27)
``interrupts`` and ``rate_match``, seeds 31    ``rate_match``    ``rate_match``    ``rate_match``
to 60                                          fails at 45       fails at 45       fails at 45
``tx_marker_frames``, seeds 1 to 10            157 to 159; fast  the same, seed    the same, seed
                                               158 to 160; slow  by seed           by seed
                                               156 to 159
Workload (port), seeds 1 to 10                 156 to 158        the same          the same
Workload (top), seeds 1 to 30                  151               151               151
``tx_marker_frames``, 16-word buffer raising   160, 161, 162     167, 173, 167     160, 161, 162
``tx_ready`` at 10 words, seeds 1 to 3
Same buffer raising ``tx_ready`` at 4 words    not run           not run           165, 165, 163
=============================================  ================  ================  ================

The port runs ``long_frames``, ``small_frames`` and ``rm_off`` pass at seeds
1 to 10 on all three. The 64-phase sweep at seed 1 prints the same log on
1c8e3fd and 9f981df, line for line, up to its watchdog after 40 of 64
phases, with 161 cycles at worst. The buffered pacings ran in a copy of the
port testbench that is not kept in the project, and their figures are
above the limit without any watch, since a buffer that releases in bursts
delays the transmit gap's refill. Both testbenches pace ``tx_ready``
evenly, and the bursts' figures are listed with ``port_latency`` as misses
of the limit. In the buffered runs the watch's count reached at most 240 of
its 256 (15 words), and in the port testbench's own pacing 16 (one word),
so a buffer with more free words than that one can trip it.

At seed 45 of ``rate_match`` a frame is still cut on port 1, at normal
levels, 9 cycles after the testbench's settling at full speed ends: a
transmit side 7.7% faster than the line can drain even the normal levels
inside a frame, which no rule of the specification covers (DR-32, listed).
