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
