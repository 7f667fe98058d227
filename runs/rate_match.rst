Rate matching with a paced tx_ready and at 200 ppm
===================================================

The rate matcher of a36319c compared the instantaneous FIFO level with
fixed thresholds (14 and 17 entries, lowered to 12 and 15 or to 4 and 7
between a received and a transmit marker). A received marker gap takes
about 10 entries out once a marker period and a transmit marker group puts
about 10 back, the decoder's readout ripple adds about 4.4, and a
``tx_ready`` from a SerDes buffer moves the level by 1.21 entries for each
word of the buffer's hysteresis. Every dip below the start level inserted
fill between frames that only a deletable idle could take back, the level
crept up to high water, and the next transmit gap overflowed the 32
entries. New port runs show it:

==================  ================================================  ==============================
Run                 Case                                              RTL of a36319c
==================  ================================================  ==============================
``rm_paced``        spacing 6, SerDes buffer of 12 words raised       2 frames cut within 1,000
                    again at 2, drained at exactly the line rate      cycles (42 cut, 9 dropped in
                                                                      40,000 in revision a)
``rm_ppm_long``     1,200-block frames, two idles between them,       a frame cut after 30,000
                    partner 100 ppm fast, transmit 100 ppm slow,      cycles
                    spacing 11
``rm_ppm_short``    20-block frames, same rates, spacing 4            passes; cuts frames in
                                                                      revision a
``hunt``            alignment lost and regained inside a frame        a frame sent without its start
==================  ================================================  ==============================

A second fault sat in the head queue: at the full transfer rate it held
two blocks, so the compactor's rule that four blocks stay queued or on
their way let almost no idle go. With deletion forced on, 6 idles were
deleted in 250,000 cycles of case b, where 200 ppm needs about 76.

Attempts
--------

Four designs were run in copies of the port testbench, the base and
revision a each, against the runs above at seeds 1 to 5, SerDes buffers
of 12/2, 15/5, 16/10, 8/2 and 16/4 words (depth and raise level), case b at
spacings 4 to 64 over 250,000 cycles, and the 64-phase sweep of
``tx_marker_frames``.

1. Corrected level, instantaneous rules (14 and 15). The level plus 10
   entries while a received gap is open, less the SerDes buffer's drain
   since the last held cycle. Case a passed at most buffers, but the real
   level stood at 2 to 4 entries between a received marker and the next
   transmit gap, and the ripple ran ``uncorrectable``, ``reset`` and
   ``tx_marker_frames`` dry at equal rates.
2. The same with 64-cycle averages, the drain counted from the code words
   dealt to the lane queues, and start and high water at 16 and 17. Every
   run but the sweeps passed; case b at spacing 11 still overflowed,
   since the head queue let nothing be deleted.
3. Trough control: the minimum of the corrected level over 256-cycle
   windows held near 13 to 14 entries, with a peak rule at 24. It passed
   the matrix, but the partner-fast latency rose from 158 to 168 to 170
   cycles, and the 16/4 sweep cut frames at 11 phases.
4. The second design with an 8-block head queue that reads one block
   further ahead while deletion is enabled, a received marker that comes
   after a transmit marker cancelling that marker's gap close, the gap
   closed at once by a transmit marker group before the start, and
   deletion held for 31 cycles after each received marker. This is
   commit d5792e0.

Result of the fourth design
---------------------------

All 244 runs of the matrix outside the sweeps pass in both revisions, and
``small_frames`` at seeds 2 and 3 of revision a, which failed before, pass
too. The top testbench passes its twelve runs.

=======================================  ===============  ===============
Figure                                   a36319c          d5792e0
=======================================  ===============  ===============
Workload latency, seeds 1 to 3           157              150, 149, 150
Eight marker phases, worst               159              160 (seed 2)
64 phases, even tx_ready                 161 (phase 139)  162 (phase 131)
64 phases, SerDes 16 words raised at 10  162, frames cut  164, none cut
64 phases, SerDes 16 words raised at 4   170, frames cut  169, cut at 4
                                                          phases
Cycles a codeword                        48               48
=======================================  ===============  ===============

The 16/4 buffer has 12 words of hysteresis, 14.5 entries: the level then
peaks at the corrected level plus 14.5 plus about 2.5 of ripple, which
needs a corrected level of 15 or less, while the marker gap and the ripple
need 15 to 16 below it. Start levels of 14 and 15, high water 18 and later
gap closes were each tried and discarded. In back-to-back traffic the
level stays near 18 entries, and at phases 118 to 160 the codeword before a
received marker codeword also waits out the transmit gap, which gives the
162 cycles. At equal rates with a paced ``tx_ready`` the matcher inserts
and deletes nearly as often (1,926 and 1,922 blocks in 40,000 cycles at
12/2), since the gap edges move the average by about 1.3 entries against a
band of one entry. All three stand in the pending list
(``port_latency``, ``rate_match_serdes_16_4``, ``rate_match_churn``).

The top testbench's ``rate_match`` run, whose transmit side runs 7.7%
faster than the line while it settles, cuts a frame on port 1 at seeds 2,
4, 42, 55 and 57 of 1 to 60, against seed 45 alone before
(``top_rate_match_seeds``). Those cuts are not traced yet.

Not run: the sweeps at seeds 2 and 3, and the partner-slow variants of
``rm_paced``, for which the bench has no setting.

Fifth design: swing tracking (trial, not kept)
----------------------------------------------

The faults of the reworked matcher share one cause. The corrected level adds the 10
entries of a received marker gap as soon as the marker counts, while the
level itself falls over the next 20 cycles, and the decoder's readout and
the transmit side's bursts take it 5 to 7 entries lower still. Traces of
the port show a real swing of about 15 entries down after a received
marker and 12 to 14 up after a transmit marker group, on top of the
SerDes hysteresis, against 36 entries from an empty head queue to a full
FIFO.

The trial drops the corrected level. It counts a swing, each block the
decoder delivers less two for each pair the transmit side takes, so that
fill, deletion, drops and the hunt leave it alone, and keeps the swing's
lowest and highest values over the current window and the last one (one
received marker to the next). Seen from the present swing, they give the
lowest and highest blocks held that the same stream brings at the present
level, whatever the marker phase and the SerDes buffer. Insertion and the
start rule follow the lowest value (6 entries, 9 with rate matching off),
and deletion follows a lowest value 4 blocks above that or a highest value
above 60 blocks. Decoding starts at a marker codeword, so the first window
opens with a received gap and start-up needs no allowance. The last
window's extremes are moved by its drift, and until a gap has been seen,
or with a stalled or fast transmit side, the rules fall back on the blocks
held less an allowance of 16 blocks (32 while the transmit side is fast).

Port runs, in a copy of the testbench with frames of 1,200 data blocks and
one or two idles where not stated, each case at its own seeds:

==============================================  =============  =============
Case                                            fd9a3dc        first trial
==============================================  =============  =============
SerDes 16/4, spacing 4, marker phases           32 of 33       132 of 132
                                                (phase 128)
SerDes 16/10, spacing 4, marker phases          17 of 17       132 of 132
Rate matching off, frames of 1 to 24 blocks,    48 of 48       96 of 96
spacing 4 to 12
Two idles or 20-block frames, +-100 ppm both    12 of 12       40 of 40
ways, spacing 4 to 64
Partner 100 ppm slow, spacing 4 to 12,          12 of 12       12 of 12
300,000 cycles
Port bench list with ``rm_ppm_slow`` and        10 of 12       12 of 12
``rm_off_equal``
Workload latency                                150            148
==============================================  =============  =============

The copy of the bench reproduced only one of the reported cases on
fd9a3dc, so the upper rows show no regression rather than a repair. The
reported cases themselves are the new bench runs ``rm_ppm_slow``,
``rm_off_equal``, ``rm_offsets``, ``serdes_offsets``, ``serdes_latency``
and ``serdes_latency_sweep``, which fail on fd9a3dc.

The first trial failed 8 of the top bench's 12 entries. The top runs
change rates in steps (a partner 10% fast, a stalled or full-speed
transmit side, spacing and ``RM_CTRL`` changes), and the windows then
carry extremes that no longer hold: a partner that pauses while the lanes
stay aligned drove the swing 1,500 blocks down, and a window drifting 58
blocks left a highest value that kept deletion on while the level fell.
A second trial restarts the windows after a swing beyond 96 blocks, falls
back after a window drifting more than 16 blocks, and lets insertion win
over a high prediction. It passes ``stats`` and ``counter_clear`` but
still fails six top entries (``workload+serdes_latency``,
``interrupts``, ``core_reset+core_relock``,
``port_reset+serdes_offsets``, ``config+serdes_latency_sweep`` and
``rate_match+rm_offsets``) and two port entries (``burst+rm_paced`` and
``tx_marker_frames``). Its 64-phase sweeps of ``tx_marker_frames`` give
161 cycles with even ``tx_ready``, 166 with the 16/10 buffer and 167 with
16/4, with frames cut at some phases, so it is no better than fd9a3dc
there either.

Neither trial was kept. The second trial's RTL is kept as
``runs/rate_match_tracker.diff`` against fd9a3dc, outside the build, for
the next attempt: the steady-state prediction holds, and what fails is
the handling of rate steps and restarts.

Sixth design: swing tracking when steady, the corrected level otherwise
-----------------------------------------------------------------------

The sixth design keeps the swing tracking of the fifth for a steady stream
and falls back on the corrected level of the fourth design wherever the
windows cannot be trusted: after a stall, a fast transmit side, a wild
swing or a change of ``RM_CTRL``, and while a window leaves the last one's
range. Each step below was run on the whole top bench and the port
sweeps, and each answered a failure of the step before it. The top runs
took a probe bound into the rate matcher that prints the 200 cycles
before each underrun or overflow.

========  ==================================================  ================================================
Step      Change                                              Result
========  ==================================================  ================================================
1         Tracker in a steady stream, fourth design's rules   Port list passes with ``rm_ppm_slow`` and
          otherwise; steady after a whole clean window or     ``rm_off_equal``; top fails ``interrupts`` and
          31 cycles into the window that alignment starts     ``rate_match`` (underruns after a stall),
                                                              ``rm_offsets`` 6 releases, ``serdes_offsets`` 2
2         Steady from the start of a window after a clean     All 12 top entries pass; ``rm_offsets`` 1,
          one; a swing 8 blocks outside the last window's     ``serdes_offsets`` 2 by overflow; port 16/4
          range breaks it                                     sweep 130 of 132
3         Last window's extremes taken as seen, not moved     Port sweeps all pass: the drift of a window is
          by its drift                                        mostly where its marker falls in the decoder's
                                                              bursts, up to 6 blocks either way, and moving
                                                              the extremes by it inserted fill that 1,200-block
                                                              frames with one or two idles never gave back
4         Floor 8 blocks lower for the first 96 cycles of     ``rm_offsets`` passes; ``serdes_offsets`` 4
          the first window, until the readout ripple shows    (the allowance left the FIFO too full for 16/4)
5         Excess beyond the last window's range counts        ``rate_match`` passes
          twice
6         Windows restart on a stall or fast transmit side    a port reset no longer loses the first window;
          only, not until the next transmit marker            ``serdes_offsets`` 3
7         Allowance 4 blocks                                  ``serdes_offsets`` 0 at seed 1; one overflow in
                                                              ``serdes_latency_sweep`` (short frames, 16/4)
8         Low water 10 blocks while the top is above 64       ``serdes_latency_sweep`` loses no frame
9         Two clean windows after a restart for any cause     ``interrupts`` passes at seeds 3, 4, 7 and 8
          but alignment                                       (a transmit side catching up after a stall);
                                                              asked after every broken window as well, it
                                                              cost 3 releases of ``serdes_offsets``
10        Drain count registered; deletion's comparisons      synthesis estimate of the partition from a
          and the choice of low water one cycle late          296 ps miss back to 66 ps; the floor's own
                                                              comparison stays in the cycle, since taken
                                                              late as well it cost 3 releases of
                                                              ``serdes_offsets``
========  ==================================================  ================================================

Step 10 is commit 676361b. A trial whole run of it (ab16d48, stopped)
signed off the base partition's slack, but revision a missed setup by
46.0 ps from ``last_low`` to the FIFO RAM's read enable: the deletion
enable still took the floor's comparison and the steady state in the same
cycle, and change A's two gates sit behind it. Commit 36e6ae9 takes both
from registers for deletion; its runs equal those below, but for
``serdes_latency_sweep`` at seed 3 (163 cycles). Its layout then missed
setup in revision a by 25.5 ps through the insertion path, and commit
88e0b05 takes the floor and the top less the blocks held from the next
state of the windows into registers. Its rules are those of 36e6ae9: a
probe that recomputed the old sums in every cycle of the port sweeps and
the top bench found no difference, and its runs equal those of 36e6ae9.
The runs of 676361b, in builds of the project's own
testbenches (top runs by name, each at its seed), and in the copy of the
port testbench for the sweeps:

==============================================  ==================================  ==========================
Run                                             676361b                             1892c46 (main before)
==============================================  ==================================  ==========================
Port list with ``rm_ppm_slow`` and              all pass                            ``rm_ppm_slow`` and
``rm_off_equal``, seeds 1 to 3                                                      ``rm_off_equal`` fail
Top list with ``rm_offsets``,                   all pass but ``rate_match`` at      ``rm_offsets`` 5 releases,
``serdes_offsets`` and ``serdes_latency``,      seed 2 and ``serdes_offsets`` at    ``serdes_offsets`` 5
seeds 1 to 3                                    seed 2 (1 of 64 releases)           (seed 1)
``serdes_offsets``, seeds 4 to 6                1 of 64 releases each
``rm_offsets``, seeds 4 to 6                    all pass
``rate_match``, seeds 1 to 60                   seeds 2, 4, 42, 55 and 57 fail      the same five seeds
``interrupts``, seeds 1 to 12                   seeds 9 and 12 fail                 seed 9 fails
Port sweeps: 16/4 and 16/10 over 132 phases,    555 of 555 pass
rate matching off (96), +-100 ppm (40),
partner slow over 300,000 cycles (12), the
reported cases (143)
``tx_marker_frames``, 64 phases, 16/4           3 frames cut with the partner       frames lost at equal rates
                                                fast, 1 in the crossing case        (phases 148 to 204)
Workload latency, port (top)                    147 to 149 (149)                    149 to 150
``tx_marker_frames``, 8 phases, equal rates     151 to 153                          158 to 160
``tx_marker_frames``, 64 phases: equal, fast,   161, 166, 160                       162, 164, 160
slow
16/10 buffer: 64 phases; top                    164; 160 to 162                     164; 162 to 163
``serdes_latency``
16/4 buffer: 64 phases; top                     167; 162                            169; 163 to 164
``serdes_latency_sweep``
==============================================  ==================================  ==========================

Joined behind ``port_reset``, as the sign-off list ran it,
``serdes_offsets`` lost 1 of 64 releases at seed 1 in the CI run of
676361b, so it stays out of the list and runs by
name, as ``serdes_latency_sweep`` does.

The 16/4 buffer keeps the FIFO within a few blocks of both ends: the
swing spans about 56 of the 72 blocks that the FIFO and the head queue
hold, the floor needs 12 (10 and 8 cut frames in the port sweeps), and a
SerDes hold that meets the top of the marker swing only every few periods
can lie beyond the top that the last two windows show. With frames of
1,200 data blocks and one or two idles between them, deletion rarely finds
an idle to take, so a start a few blocks high stays high. The stall cases
fail where the transmit side runs faster than the line for several
marker periods after the stall while each window still looks clean.

Seventh design: windows on time at long spacings, floor and reach apart
-----------------------------------------------------------------------

With ``tx_ready`` from a SerDes buffer of 16 words raised again at 4, the
sixth design still lost frames by overflow at equal rates, most often at
the reset spacing of 4,096 codewords. Port run ``rm_serdes_spacing`` (spacing
4,096, back-to-back frames of 1,200 data blocks with one or two idles, the
first marker 1 to 2,000 codewords after reset, 450,000 cycles) fails seeds
1 and 5 of 1 to 8 on 19cb4f0. At 78 codewords and more a marker period
outlasts a window of 4,095 cycles, so no window ran from marker to marker,
none was clean and the corrected level ruled throughout; its start level
and high water hold the level near 16 entries, and a SerDes hold of 12
words (14.5 entries) on top of it and the ripple reached the 32 entries.
At short spacings a hold that meets the top of the marker swing only every
few periods lay beyond the top of the last two windows.

The design ends windows on time at a long spacing, counts the 20 blocks of
an open received gap as held there (taken off the high swing at the gap's
edges) and takes the floor 20 blocks lower for the next gap, and keeps the
floor and the reach (the top without the present window's excess) apart:
where they stand at 72 blocks or more together, insertion waits for a
floor of 0 and deletion on the top needs them above 74. Each trial below
ran the project's port and top lists and sweeps in a copy of the port
testbench; the layout trials are of the partition and revision a, with
the ECO stage's threshold-voltage swaps.

=====  ===============================================  ================================================
Trial  Change                                           Result
=====  ===============================================  ================================================
1, 2   Gap-corrected swing in every window, and the     losses at medium spacings and just after
       level centred between floor and top              alignment; not kept
3      Windows on time and the gap taken out of the     spacing 4,096 clean; revision a 3.7 ps and
       swing at long spacings, floor and reach summed   30.5 ps short after the swaps in two layout
                                                        trials, on paths through the long-spacing
                                                        flag, the breaks of the prediction and the
                                                        corrected-level compares
4      Low water of 8 blocks in the first window        underruns just after alignment; not kept
5      Windows started again after the write side's     rate-matching-off sweeps lose frames; not kept
       hunt, gap correction in the blind window
6      Breaks act on insertion from the next cycle;     layout trial: base +17.5 ps setup, +10.2 ps
       corrected-level compares one cycle late          hold; revision a +17.1 ps and +10.2 ps after
       (465e8bb)                                        5 swaps (slack, electrical and frozen pass);
                                                        top run ``interrupts`` cuts a frame at seed 1
7      Sum limit 75 in place of 72                      overflow in one long run at 4,096, and
                                                        ``serdes_offsets`` at seed 6; not kept
8      Compares of the corrected level from registers   ``interrupts`` passes at seed 1; a probe found
       in their own cycle (768109b)                     the compares equal to the corrected level's
                                                        in every cycle of the port list
=====  ===============================================  ================================================

In trial 6, after the stall on port 1 and the testbench's 1,500 cycles at
the full transmit rate, the level rose from 15 to 31 entries within 40
cycles of the return to line-rate pacing, and a frame was dropped after
the drop flag had been cleared; trial 8 judges the corrected level of the
same cycle again, as the sixth design did, with the compare itself taken
from registers: the next corrected level without the cycle's read is
compared as it stands and one entry lower, and the registered read picks
one.

Runs of 768109b in builds of the project's testbenches (top runs by name,
each at its seed), and sweeps in a copy of the port testbench on the trial
RTL of these rules:

==============================================  ==================================  ==========================
Run                                             768109b                             19cb4f0 (main before)
==============================================  ==================================  ==========================
Port list with ``rm_serdes_spacing``, seed 1    all pass                            ``rm_serdes_spacing``
                                                                                    fails
``rm_serdes_spacing``, seeds 1 to 12            all pass                            seeds 1 and 5 of 1 to 8
                                                                                    fail
Top list, seeds 1 to 3                          all pass but ``rate_match`` at      the same
                                                seed 2
``serdes_offsets``, seeds 1 to 6                1 of 64 releases at seeds 2, 4      1 of 64 at seeds 2, 4, 5
                                                and 5; behind ``port_reset`` 1 at   and 6
                                                seed 1
``rm_offsets``, seeds 4 to 6                    all pass                            all pass
``rate_match``, seeds 1 to 60                   seeds 2, 4, 42, 55 and 57 fail      the same five seeds
``interrupts``, seeds 1 to 12                   seeds 9 and 12 fail                 seeds 9 and 12 fail
Sweep: spacing 4,096, 16/4, 8 seeds             8 clean                             6 clean
Sweep: spacings 80 to 256, 16/4, 12 runs        11 clean (an underrun at 240)       9 clean
Sweep: spacing 4,096, 16/4, 16 seeds            15 clean (an underrun after
                                                324,000 cycles)
Sweep: spacings 78 to 2,048, 16/10, even        36 of 36                            spacing 78 with 16/4
pacing and 16/4                                                                     loses frames
Sweep: spacing 4,096 with +-100 ppm, 16/10      16 of 16
with ppm, rate matching off
Sweeps at short spacings (16/4 and 16/10        all pass                            all pass
over 132 phases, rate matching off, +-100
ppm, the reported cases)
``tx_marker_frames``, 64 phases, 16/4           3 frames cut with the partner       the same
                                                fast, 1 in the crossing case
Workload latency, port (top)                    147 to 149 (149)                    147 to 149 (149)
``tx_marker_frames``, 8 phases: equal, fast,    151 to 153, 158 to 160, 155 to 157  the same
slow
``tx_marker_frames``, 64 phases: equal, fast,   161, 166, 160                       the same
slow
16/10 buffer: 64 phases; top                    164; 161 to 162 (phases 127 to      164; 160 to 162
``serdes_latency``, seeds 1 to 3                149)
16/4 buffer: 64 phases; top                     167 (phase 154); 162 to 163         167; 163 at seeds 1 to 4
``serdes_latency_sweep`` over 132 offsets,      (phase 151)
seeds 1 to 4
==============================================  ==================================  ==========================

The main-before column gives the runs of the sixth design's commits
(676361b to 88e0b05, whose rules give equal runs) and of 19cb4f0 for the
new bench runs; blank cells were not run there. A port reset
still loses a frame at about one release offset in 64 with the 16/4
buffer: after the reset the write side's hunt discards up to a 1,200-block
frame while the swing counts those blocks, so the windows recorded during
the hunt misplace the first frame's start, and one or two idles per
frame cannot bring it back. Trial 5 answered that and broke the sweeps
with rate matching off. The underruns at long spacings come from the
drain count, which undercounts by about 2.5 words at the end of a SerDes
catch-up, against a margin of 4 to 8 blocks left by a swing of about 58 of
the 72 blocks that the FIFO and the head queue hold.

Eighth design: the floor-and-reach limit at 68 blocks
-----------------------------------------------------

The seventh design still lost a frame by overflow in ``serdes_offsets``
at seeds 2, 4 and 5 (port 0, released at lane word 6). A probe bound into
the rate matcher of a top testbench build, printing the 4,600 cycles
before each overflow, showed the cause. After the port reset the write
side's hunt ended about 500 cycles after alignment, the transmit marker group
and a SerDes hold held the transmit side, and the FIFO filled from 0 to 18
entries in 30 cycles behind fill blocks. The start rule let the first
frame go once the floor reached 12 blocks, because the floor-and-reach
compare is taken from registers two cycles late and the sum had passed
72 blocks only in those cycles. The stream started with 12 blocks below
the floor and 4 above the top, and over the next 700 cycles the top grew
by 10 blocks as the SerDes hold drifted against the marker period:

::

   cycle  level  held  floor offset  top offset  deletion  in a frame
   25791     18    42           -30          24         0           0
   25885     31    70           -56          -2         1           1
   26519     32    72           -58           2         1           1

With back-to-back frames of 1,200 data blocks, deletion found no idle to
take, and the next block of the frame being received could not be
stored. Insertion now waits for a floor of 0 once the floor and the reach
stand at 68 blocks or more together, and deletion on the top needs them
above 70.

Runs of builds of the project's testbenches on the RTL of 61036e7 and of
a limit of 66, each run at its seed:

==============================================  =====================  =====================  ==================
Run                                             768109b                61036e7 (68)           limit 66
==============================================  =====================  =====================  ==================
``serdes_offsets``, seeds 1 to 10               fails 2, 4 and 5       all pass               all pass
``port_reset+serdes_offsets``, seeds 1 to 3     fails 1                fails 1                fails 1
Top list, seeds 1 to 3                          fails ``rate_match``   the same               the same
                                                at seed 2
``rm_offsets``, seeds 1 to 6                    all pass               all pass               all pass
``rate_match``, seeds 1 to 60                   fails 2, 4, 42, 55,    the same               the same
                                                57
``interrupts``, seeds 1 to 12                   fails 9 and 12         the same               the same
Port list, seeds 1 to 3                         all pass               all pass               ``rm_serdes_spacing``
                                                                                              fails at seed 1
``rm_serdes_spacing``, seeds 1 to 16            1 to 12 pass           all pass               fails 1, 5, 11, 13
``serdes_latency``, seeds 1 to 12               160 to 163             160 to 163             160 to 163
``serdes_latency_sweep``, seeds 1 to 4          162 to 163             161                    161 to 162
64 phases: even, 16/10, 16/4 (seed 1)           161, 164, 167          161, 164, 163          161, 164, 163
Workload latency, port, seeds 1 to 3            147 to 149             147 to 149             147 to 149
==============================================  =====================  =====================  ==================

The limit of 66 was not kept. Behind ``port_reset`` at seed 1 the loss
that remains is of another kind: the hunt ends inside the first window
after alignment, where the sum rule is off because the window has not
yet seen the stream's top, and the first frame starts with the floor at
14 blocks and the top at 68 before that window has seen a SerDes hold.
Trial 4 of the seventh design, a lower low water in the first window, cut
frames just after alignment instead. Not run on 61036e7: the spacing
sweeps in a copy of the port testbench.

Ninth design: the first frame after alignment waits for a transmit hold
------------------------------------------------------------------------

With ``tx_ready`` from a SerDes buffer of 16 words raised again at 4, the
eighth design still lost a frame by overflow behind ``port_reset``. Top
run ``port_reset+serdes_offsets`` on 05d57c0 (the RTL of 61036e7) loses
one frame at seeds 1, 10, 16, 17 and 36 of seeds 1 to 36. A probe bound
into the rate matcher of a build of the top testbench, printing the 1,600
cycles before each loss, showed the same course at seed 1 (port 3, lane
word 125): the first window after alignment opened at the received marker
codeword at cycle 98,850, counted as steady 31 cycles later, and the first
frame started at 98,945 with 56 blocks held, the floor at 14 blocks and
the reach at 68, the floor-and-reach rule being forced off in that window.
The window's first SerDes hold came at 99,036, and the blocks held reached
72 at 99,052; the next block of the frame could not be stored.

The ninth design (8ec01ca) counts the first window as steady only once a
transmit hold has ended in it as well as after its received gap, stores
nothing from the rise of ``sts_aligned`` until then (or until the window
ends), so that the first frame starts from an empty FIFO under the rules
of a steady stream, keeps the floor-and-reach rule in the first window,
and takes a window's drift for the clean check on the low swing, the swing
less the drain count, so that a SerDes hold at either end of a window does
not make it unclean. Each trial below ran in builds of the project's
testbenches with the trial RTL; the matrix was the top runs
``port_reset+serdes_offsets`` (seeds 1 to 20), ``serdes_offsets`` (1 to 8),
``serdes_latency`` (1 to 12) and its 132-offset sweep (1 to 3),
``serdes_latency_sweep`` (1 and 2), the top list at seed 1, and the port
list at seed 1 with ``rm_serdes_spacing`` and the 64-phase sweeps.

=====  ===============================================  ================================================
Trial  Change                                           Result
=====  ===============================================  ================================================
1      Nothing stored in the whole first window after   ``port_reset+serdes_offsets`` passes seeds 1 to
       alignment; drift on the low swing                36; the port workload measures 160 codewords
                                                        against the 164 it needs, and
                                                        ``core_reset+core_relock`` cuts a frame at seeds
                                                        3 to 8 (a restart for the configuration that
                                                        arrives after the core reset ends the window
                                                        early, and the corrected level then starts the
                                                        frame just ahead of a received gap); not kept
2      As 1, and the second window too when the first   ``core_reset+core_relock`` still cuts frames at
       was not clean                                    seeds 3 to 8; not kept
3      Nothing stored until the stream is steady, up    ``rate_match`` fails at every seed (no drop
       to four window ends, with and without a wait     under its stall) and ``core_reset+core_relock``
       for the received gap after the last              at every seed (first kept codeword after the
                                                        relock bound); not kept
4      Low water of 10 blocks in place of 12            ``serdes_latency`` still 163 at seed 7, and its
                                                        132-offset sweep cuts a frame at seed 1; not kept
5      No floor-of-0 target where floor and reach sum   overflow in 8 of 20 ``port_reset+serdes_offsets``
       to 68 blocks or more (low water 12 throughout)   runs and 6 of 8 ``serdes_offsets`` runs; not kept
6      Excess below the last window counted once        ``serdes_latency`` 159 to 162 at seeds 1 to 12,
                                                        but ``rate_match`` cuts a frame at seed 1 (in the
                                                        sign-off list); not kept
7      First window steady only after a transmit hold   kept (8ec01ca), below
       has ended in it, nothing stored before; sum
       rule in the first window; drift on the low
       swing
=====  ===============================================  ================================================

Runs of builds of the project's testbenches, each at its seed:

==============================================  ==================================  ==================================
Run                                             8ec01ca                             05d57c0 (main before)
==============================================  ==================================  ==================================
``port_reset+serdes_offsets``, seeds 1 to 36    all pass                            fails 1, 10, 16, 17 and 36
``serdes_offsets``, seeds 1 to 16               all pass                            1 to 32 pass
``rm_offsets``, seeds 1 to 6                    all pass                            all pass
Top list, seeds 1 to 3                          all pass but ``rate_match`` at      the same
                                                seed 2
``core_reset+core_relock``, seeds 1 to 16       all pass                            2 to 8 pass
``rate_match``, seeds 1 to 60                   fails 2, 4, 42, 55 and 57           the same
``interrupts``, seeds 1 to 12                   fails 9 and 12                      the same
Port list, seeds 1 to 3                         all pass                            all pass
``rm_serdes_spacing``, seeds 1 to 16            all pass                            1 to 6 pass
``rm_serdes_spacing``, seeds 17 to 48           all pass but 18 (a frame cut by an  the same
                                                underrun at the reset spacing)
``serdes_latency``, seeds 1 to 12               160 to 163 (163 at seed 7)          160 to 163 (163 at seed 7)
``serdes_latency`` over 132 offsets (+sweep=1   162, but 163 at seed 3; a frame     162 at each; the same cut
+trials=132 +offset_low=0 +offset_high=131),    cut at seed 1                       at seed 1
seeds 1 to 10
``serdes_latency_16_10_sweep``, seeds 1 to 4    161; a frame lost on port 0 at      161; the same loss
                                                each seed
``serdes_latency_sweep``, seeds 1 to 4          161                                 161
64 phases: even, 16/10, 16/4 (seed 1)           161, 164, 163                       161, 164, 163
Workload latency, port, seeds 1 to 3            147 to 149                          147 to 149
``tx_marker_frames``, 8 phases, seeds 1 to 3    151 to 153, 158 to 160, 155 to 157  the same
==============================================  ==================================  ==================================

Still open. Where the floor and the reach stand at 68 blocks or more
together, insertion waits for a floor of 0 blocks held, but the transmit
side runs dry with up to 6 blocks held, the reads in flight and the
entries written too recently to be read; a sweep outside the project's
testbenches (32 sweeps of 64 release offsets behind a port reset, 4,200
cycles a release) lost frames by such an underrun in 2 sweeps on 05d57c0,
which the project's runs have not reproduced. Trial 5 shows the other side
of it: with the low water kept at 12 blocks those streams overflow, since
their swing and its growth after the start exceed what the 72 blocks less
the read pipeline's 6 leave. The 16/10 losses are of the kind that this
design mends only in part: after a port reset the SerDes buffer model
refills from empty, so the first window can end without a transmit hold
(the first one comes about 256 cycles after the transmit side restarts),
and the first frame then starts under the corrected level before any hold
has been seen; at seed 1 of ``serdes_latency_16_10_sweep`` it started with
44 blocks held and reached 70 at the next hold and transmit marker group.
The latency with the 16/10 buffer stays at 163 cycles at seed 7 of
``serdes_latency`` and 164 in the port's 64-phase sweep, and one
132-offset sweep of ``serdes_latency`` moved from 162 to 163 cycles at
seed 3. Not run on 8ec01ca: the long-spacing sweeps in a copy of the port
testbench.
