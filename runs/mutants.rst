Mutant survivors
================

The mutation check draws 30 mutants over all modules and 20 more in control
logic at each level. On the RTL of commit f9a41cc both testbenches met its
bars: the partition caught 29 of 30 and 17 of 20, the top 30 of 30 and 16
of 20. On the RTL of commit d3b7bb5 the top catches 28 of 30 and 16 of 20
with the runs described below. The partition's check on that commit stops
before any mutant, because the partition testbench of the commit fails run
``test=small_frames`` on the unchanged RTL ("no frame dropped with the
partner two percent fast"). The survivors below were each worked through
against the RTL.

======================================================  ==========================================================
Survivor                                                Why no run fails on it
======================================================  ==========================================================
``ram_2p_64x64``: ``rd_pending`` reset stuck at 1       Only decides when the wrapper reloads its held read
                                                        data. Every use of that data follows a fresh read two
                                                        cycles earlier, which reloads it first.
``dec_chien_forney``: ``overflow`` inverted             In the mutated netlist the inverted register also feeds
                                                        its own hold path, so it toggles every cycle after a
                                                        load, and the verdict reads it 25 cycles later, an odd
                                                        number of toggles that cancel. Codewords with a locator
                                                        degree above 7 pass under it.
``dec_buffer``: ``desc_marker[0]`` stuck at 1           Only word 0 of a codeword takes the flag, and the unpack
                                                        stage reads the marker flag only on a word that
                                                        completes a 257-bit block, which word 0 never does.
``top_ahb``: ``transfer`` stuck at 1 for the data       Changes ``hrdata`` outside read data phases only, where
address                                                 the specification defines no value.
``rx_lane_align``: reset value of ``misses``            ``misses`` counts only while locked and is cleared on
                                                        every entry into lock.
``rx_lane_buffer``: ``wr_ptr == rd_ptr`` stuck at 0     Changes timing only. A lane whose buffer is empty then
in ``direct``                                           takes each entry through the SRAM, three cycles later
                                                        than by the direct path. The workload latency rises
                                                        from 151 to 153 cycles (149 to 152 with the lanes in
                                                        step). With lane 1 trailing and valid words in bursts
                                                        of five every eight cycles, the skew that the port
                                                        takes falls from 102 to 100 lane words. Both stay
                                                        inside the specification's 160 cycles and 100 words.
``rm_matcher``: ``head_count >= 3'd2`` stuck at 1       Equivalent. The term matters only while the matcher has
in the start condition                                  not started, the level stands at the start level or
                                                        above and the head queue holds fewer than two blocks.
                                                        An unbounded model check of ``rm_matcher`` alone, with
                                                        every input and the RAM read data free, proves that
                                                        state unreachable on the RTL of commits f9a41cc and
                                                        d3b7bb5. The head queue reads ahead, so entries wait
                                                        in the SRAM only while it is nearly full. The harness
                                                        is not kept in the project.
======================================================  ==========================================================

Frame-drop flags
----------------

Each event toggle in ``top_status_cdc`` is held for 15 core cycles. An event
inside that hold-off sets ``event_pending`` and leaves as a second toggle
when the hold-off ends. No run cleared the flag between the two toggles, so
a mutant that never sets ``event_pending`` (number 107 of the top's draw)
survived. Run ``test=interrupts`` now does this on each port in turn. It
stalls the transmit side until the FIFO is full, sends two frames of 14
blocks one idle block apart, which are dropped 8 cycles apart, and clears
the flag in the first cycle after ``irq`` shows it. That clear lands three
fabric cycles after the flag rises, and the second toggle sets the flag
again three or four cycles after the first, where a clear in the same cycle
leaves it set. The run then requires the flag set and the drop counter up
by two. On the four uncorrectable-codeword bits the same mutant is
equivalent, because verdicts come at least 48 cycles apart and never meet a
hold-off.

A reset value of 1 in ``event_pending`` makes each toggle flip in the first
cycle after a core reset. ``core_running`` rises 8 core cycles later and
masks the edge in the fabric. The toggle passes one fabric stage more than
the running state, and 8 core cycles are just under two fabric cycles, so
the edge escapes when the fabric edge that first samples the toggle comes
3.76 to 4 ns after it. Run ``test=core_reset`` already caught this on 7 of
the 8 bits through its one long reset, which is released at such a phase.
Bit 3 (uncorrectable on port 3) was hidden there by the flag that the run
expects. The run now also reads ``INT_STATUS`` after each of its 64 short
resets without traffic, and the 3-cycle reset at phase 9 catches the mutant
on every bit.

=======================================================  ===========================  ===========================
Mutant                                                   Before                       After
=======================================================  ===========================  ===========================
``event_pending`` never set (top 107)                    survives                     caught, ``test=interrupts``
``event_pending`` reset value 1, bits 0 to 2 and 4 to 7  caught, ``test=core_reset``  caught, ``test=core_reset``
``event_pending`` reset value 1, bit 3                   survives                     caught, ``test=core_reset``
``rm_matcher`` start condition (top 104)                 survives                     proved equivalent
``rx_lane_buffer`` direct path (partition 98)            survives                     survives, timing only
=======================================================  ===========================  ===========================

The first line below is from the top's mutant check on mutant 107, the
second from the bit-3 mutant made by hand in a copy of the RTL. Both runs
pass on the unchanged RTL in Verilator and in the simulator.

::

  ERROR 10417.4 ns: port 0: second frame drop inside the hold-off not flagged after the clear
  ERROR 7789.4 ns: 3-cycle reset at phase 9 under a counter read: INT_STATUS without traffic: 030 reads 00000080, 00000000 expected

The top's draw on commit d3b7bb5 also leaves two survivors that are new with
that commit: number 15, ``!transmit_running`` stuck at 0 in the logic of
``previous_since`` in ``rm_matcher``, and number 16, the reset value of
``entry`` stuck at 1 in ``tx_lane_dist``. Both are worked through below. The
draw's prover could not model that design, which now holds a memory cell, so
the two ``dec_kes`` mutants that earlier draws proved equivalent count as
survivors.

Transmit queue reset
--------------------

The lane queue entries of ``tx_lane_dist`` take their reset value through
their own clock gates, and ``tx_data`` shows the head entry. With the reset
value at all ones, every lane of ``tx_data`` reads all ones from the second
edge of a reset until the first word leaves. The partition testbench already
requires ``tx_data`` to be 0 in that window, and its run ``test=reset``
fails the mutant made by hand on the RTL of commit a6f3b75. The top
testbench checked only ``tx_valid`` while a port is held in reset, so
mutant 16 passed every run. It now also requires each lane of ``tx_data``
to be 0 once the grace after the reset has passed. Every run of the top then
fails the mutant at the first reset, and runs ``test=core_reset`` and
``test=port_reset`` fail it again at their own resets, behind the 40 errors
that the first reset prints. Both testbenches pass on the unchanged RTL in
Verilator and in the simulator.

::

  ERROR 10.2 ns: port 0 lane 0: tx_data ffffffffff while the port is in reset
  [2] FAIL tx_data is not 0 during reset

Stall watch
-----------

With ``transmit_running`` stuck at 0 the levels are never lowered, and no
frame is cut or dropped. Only the latency shows it. In run
``test=tx_marker_frames`` the steady state at equal rates at the phase of
151 cycles rises from 146 to 168 cycles. No check was added for it. The
interface document gives 160 cycles as a target that is not met at every
phase, and its figure of 160 cycles in steady state over 64 phases does not
hold for the RTL of commits d3b7bb5 and a6f3b75. With ``+phase_steps=64``
the unchanged RTL takes 163 cycles in steady state at the phase of 138
cycles (the mutant 168), so a 160-cycle bound would separate the mutant
from the RTL only through the choice of the eight phases. The mutant passes
every run of both testbenches. Number 15 as drawn keeps
``transmit_running`` and only stops a stall from clearing
``previous_since``. It passes every run of both testbenches in the
simulator. The mutant is not equivalent. A run outside the project with 60
stalls of one transmit lane, each 26 to 200 cycles long, at a spacing of 4,
sent 80 idle blocks more with the mutant than with the RTL and dropped 87
frames against 85. The interface document named reset, a fall of
``sts_aligned`` and a transmit marker more than 255 cycles away as the
cases without an earlier figure, and a stall only as a case of normal
levels, so read literally it described the mutant. The document now names
the stall among those cases, as the RTL has it, but it gives no figure for
inserted idles or drops under stalls that a check could hold either design
to, so the mutant stays a survivor.

Compactor tail flag
-------------------

Mutant 28 of the partition's draw in the whole run loads ``tail_idle`` in
``rm_compactor`` in every cycle, where the RTL loads it only in a cycle in
which an entry lands. It is equivalent at the ports. The read data of the
FIFO's three RAM wrappers changes only at the edge that starts a landing
cycle, because each wrapper's ``rd_pending`` and the compactor's
``issued`` are registered from the same ``rd_en`` with the same reset.
Between landings the mutant therefore reloads the idle flag of the entry
that landed last, which is the value the RTL holds. The two differ only
from a reset up to the first landing after it, where the flag is not used,
because ``delete_tail`` also needs ``landing`` and a block left in the
queue, and the queue is empty from the reset until that landing. Change A
adds a term to ``delete_tail`` only, so the same holds in the revision.

An unbounded model check proved this on a miter of the RTL's and the
mutant's ``rm_compactor``, which share one model of the wrappers' read
register, with every other input free apart from a reset first and
``pop_count`` never above ``head_count``. It took under a minute on the base
RTL and on the RTL with change A. The same harness fails on a mutant that
loads the flag of the first block in place of the second, and the twelve
runs of the partition testbench pass on the mutant made by hand. The
harness is not kept in the project.

In the draw of commit d5792e0 the same mutant is number 29 of the
partition's. Its head queue holds 8 blocks and reads further ahead while
deletion is enabled, but the tail flag, the wrappers' read register and
``delete_tail`` keep the roles above, so the argument stands. The model
check was not run again on the new compactor.

================================================================  ========  ============================
Mutant                                                            Before    After
================================================================  ========  ============================
``entry`` reset value all ones (top 16)                           survives  caught, every run of the top
``entry`` reset value all ones, partition                         caught    caught, ``test=reset``
``transmit_running`` stuck at 0, made by hand                     survives  survives, latency only
``!transmit_running`` stuck at 0 for ``previous_since`` (top 15)  survives  survives
``tail_idle`` loaded in every cycle (partition 28)                survives  proved equivalent
================================================================  ========  ============================

New survivors of commit d5792e0
-------------------------------

The CI run of commit d5792e0 leaves two survivors in the top's draw that
are new with the rate matcher. Both were worked through by reading; no
model check was run on either.

* Mutant 20 sets bit 3 of ``corrected`` in the compare
  ``corrected < 8'(64 + RM_START_LEVEL)`` of ``stays_low``. The biased
  level is compared with 80, binary 1010000. Setting bit 3 adds 8 only to
  a value whose bit 3 is 0, and every such value below 80 stays below 80,
  while a value of 80 or more stays there. The compare, and so the
  matcher, is unchanged.
* Mutant 27 gives ``tx_taken`` in ``tx_path`` a reset value of 1. Its only
  reader is the matcher's count of words sent ahead of the line rate, which
  is in reset in the same cycles. In the first cycle after the reset the
  count takes 16 and loses 10, and it is back at 0 a cycle later, against
  the 256 that mark a fast transmit side. Nothing at the ports changes.

The partition's draw keeps its old survivors under new numbers (95 and 99
for the control mutants 94 and 98), with 29 for the tail flag above; the
top's control survivor 96 is now 99.

Miss counter and bus address
----------------------------

Mutant 110 of the top's draw in top-signoff-6 inverts bit 1 at the output
of the reset multiplexer of ``misses`` in lane 0 of port 1
(``rx_lane_align``). It changes every load of the counter, not only its
reset value, so bit 1 flips in every cycle in which the RTL holds the
count. After a matched marker the count reads 2 in every other cycle, and a
missed marker that comes an odd number of cycles after the match takes the
lane out of lock at once, where the interface document allows two missed
markers in a row. No run missed fewer than three markers in a row, so the
mutant passed every run. The earlier note that ``misses`` is cleared on
every entry into lock holds only for a change of the reset value alone.

Run ``test=skew`` now damages four single markers on lane 0 of every port,
each followed by a clean marker, and then two in a row, and requires
``PORT_STATUS`` to show every port locked and aligned throughout. At line
rate and a spacing of 8 a marker period is 422 or 423 cycles, and the
single misses come two periods apart, so they meet four of the five
phases. Port 1's corrected-codeword counter now expects the six damaged
marker codewords. The mutant made by hand fails the run at the third
single miss on seeds 1 to 10, and a run of ``bench`` and ``mutants`` on the
new testbench counts it as caught (18 of 20 control mutants, 29 of 30 in
all). The run takes 14 us of simulated time in place of 10 us.

::

  ERROR 7701.4 ns: port 1 status 0e with one or two damaged markers in a row on lane 0

Mutant 96 loads ``data_address`` of ``top_ahb`` in every idle cycle as well
as with a transfer. Every data phase starts with a transfer, or leaves the
settle and fetch phases, which hold the address, so writes and read data in
a data phase use the same address as in the RTL. The mutant changes
``hrdata`` only in cycles with no data phase open, where AHB-Lite and the
interface document define no value. An unbounded model check of a miter of
the RTL's and the mutant's ``top_ahb``, from a reset and with every input
free except that ``hready`` follows ``hreadyout`` while a data phase of the
slave is open, proved every other output equal in every cycle and
``hrdata`` equal in every data-phase cycle. A cover of the same harness
found an idle cycle after a reset in which the RTL shows the ID register
and the mutant 0. No check is added, because the specification gives
``hrdata`` no value between transfers. The harness is not kept in the
project.

=============================================  ========  ===============================
Mutant                                         Before    After
=============================================  ========  ===============================
``misses`` bit 1 inverted at the reset         survives  caught, ``test=skew``
multiplexer (top 110)
``data_address`` loaded without a transfer     survives  survives, ``hrdata`` outside a
(top 96)                                                 data phase only
=============================================  ========  ===============================

Counter checks of run counter_clear
-----------------------------------

Run ``counter_clear`` of the top failed at seeds 7 and 27 of 1 to 30 with
``counter 115 still 0 after traffic``. Counter 115 counts the corrected
symbols of port 3, lane 3. At seed 7 only one of the 16 codewords sent in
that fill had errors, three symbols on lanes 1 and 2, and at seed 27 one
codeword had one error on lane 0, so the counter was right to stay at 0.
The check demanded a count that the random errors did not always cause.
Each fill of port 3 now starts with an error-free codeword and one with
seven errors on lane 3, and the testbench counts what it sends from there.
After a clear has ended, both counters that the clear reaches last must
equal the sent counts exactly, and after power-up they must be at least
those counts. Seeds 1 to 30 of the run pass.

Latency floor
-------------

Mutant 98 of the partition's draw takes the deskew buffer's direct path
away, so a codeword's words wait three cycles more in the lane that runs
with an empty buffer. A floor check was tried against it, on the idea that
a codeword that meets no transmit marker group and no inserted or deleted
idle block has a fixed latency for a given lane skew. On the unchanged RTL
it has none. Such a codeword's latency is set by the FIFO level it finds,
and that level carries every earlier gap, insertion, deletion and the hunt
after alignment, while the rate matcher only holds it between its low and
high water. In run ``test=workload`` at seed 1, codewords 34 and 35 take 138
cycles and codewords 39 to 45 take 140 or 141, with six idle blocks inserted
between them. Lane skew adds to this about one for one. With the last
lane's first word 156 to 163 cycles behind lane 0's in run ``test=skew``,
such codewords take 294 to 299 cycles.

The table gives the lowest latency of those codewords at seeds 1 to 5, in
that order. The last row is timed from the last lane's first word and
covers the first segment of run ``test=rm_off``, the only stretch at equal
rates with no idle inserted or deleted at all.

========================================================  ===================  ===================
Run                                                       RTL                  Mutant 98
========================================================  ===================  ===================
``workload``, lanes in step                               131 133 133 135 134  136 136 138 135 137
``tx_marker_frames``, equal rates, lanes in step          137 138 137 136 136  139 140 138 139 139
``rm_off``, first segment, from the last lane             136 136 137 137 138  136 139 137 137 138
========================================================  ===================  ===================

The floor moves by up to four cycles between seeds on the RTL, and the
mutant meets the RTL's figure at seed 4 of the workload and at four seeds
of ``rm_off``. The interface document therefore states no floor, no check
was added, and the mutant survives. The probe bench that took these figures
is not kept in the project.

Fast transmit watch
-------------------

The top's draw on the RTL of commit 9f981df leaves a survivor in the watch
for a fast transmit side: bit 1 of ``since_held + 7'd1`` in ``rm_matcher``
stuck at 1 in port 3. The count then steps from 63 to 66 and never equals
64, so the watch never trips and port 3 works as the RTL did before that
commit. The draw runs the top testbench at seed 1, where no frame runs dry
at a lowered level. Without the watch, run ``test=interrupts`` cut a frame
only at seeds 13, 17 and 27. Commit 9afadf0 replaced the cycle count with a
count of the words sent ahead of the line rate, so the drawn mutant is
gone. Its counterpart there is bit 1 of the next value of ``ahead`` stuck
at 1, which keeps the count off 256. All twelve runs of the former
testbench pass that counterpart at seed 1, in port 3 alone and in every
port.

Run ``test=config`` now ends with a trial at its last spacing of 4. The
ports first empty at line rate, because frames of the run's usual length,
up to 42 blocks, can run dry at full speed even at the normal levels
(DR-32). ``tx_ready`` is then held at 1 on every port, and 400 cycles of
idle blocks take lane 0 more than 16 words ahead of the line before any
frame starts. For 6000 cycles after that, every port sends frames of
exactly 28 blocks one idle block apart, checked strictly. At the normal
levels a start block leaves only while the level is at least 14 entries,
so the 28 blocks behind it are already in the FIFO, and no underrun can cut
such a frame at any transmit rate. The interface document now states that
bound of 28 blocks.

Without the watch the levels still drop at received markers, to 4 and 7
when the transmit marker follows within about a codeword. A frame that
starts while the received gap drains the FIFO then runs dry about 20
cycles after the marker. At full speed the transmit markers gain 15 cycles
a marker period on the received ones, so the trial takes them over every
phase twice. In a copy of the testbench with the start of the frames moved
in twelve steps over 500 cycles, a trial of 4500 cycles let the mutant in
every port pass at two of the starting phases, and one of 6000 cycles
caught it at all twelve.

======================================================  =============================  ===========================
Mutant                                                  Before                         After
======================================================  =============================  ===========================
``since_held`` bit 1 stuck at 1, port 3 (9f981df,       survives                       caught, ``test=config``
top draw)
The same in every port, made by hand                    caught, ``test=interrupts``,   caught, ``test=config``,
                                                        at seeds 13, 17 and 27 only    every port
``ahead`` bit 1 stuck at 1 (9afadf0, made by hand),     survives                       caught, ``test=config``
port 3 alone or every port
======================================================  =============================  ===========================

Every mutant of the table fails the run at each of seeds 1 to 30, and in
every port where it is made. The first lines below are from the drawn
mutant, made by hand in a copy of the RTL with the mutation on port 3 only,
and the same lines come from the counterpart on 9afadf0. The run passes on
the unchanged RTL of commit 9afadf0 in Verilator and in the simulator.

::

  ERROR 16003.5 ns: port 3: block 0f1e3c78f1e3c7879 left where 34c00000000013902 of codeword 306 was due
  ERROR 18475.1 ns: port 3: block 0f1e3c78f1e3c7879 left where 34c00000000016f92 of codeword 354 was due

Fast transmit watch in the partition
------------------------------------

The partition's draw on the RTL of commit 9afadf0 leaves a survivor in the
same watch: bit 3 of the constant in ``ahead == 9'd256``, in the logic of
``transmit_running`` in ``rm_matcher``, inverted. The compare becomes
``ahead == 9'd264``. The count stops at 256, so the compare never holds,
the watch never trips, and the levels still drop at received markers while
the transmit side runs fast. The partition testbench held ``tx_ready`` at 1
only for the pitch check of run ``test=workload``, with idle blocks alone,
and all twelve runs passed the mutant at seed 1.

Run ``test=lane_loss`` now ends with a trial at its spacing of 4, after its
own checks. ``tx_ready`` is held at 1, and 400 cycles of idle blocks take
lane 0 more than 16 words ahead of the line before any frame starts. For
12000 cycles after that the partner sends frames of exactly 28 blocks, each
behind one idle block, an ordered set and a second idle block. The trial
requires no frame dropped, cut or continued, no drop pulse, skew error or
lost block between packets, and at least 300 frames matched. At the normal
levels a pair that holds a start block and follows a pair with no packet
open is read only at a level of 14 entries or more, so the 28 blocks behind
it hold the rest of the frame and no underrun can cut it. The ordered set
keeps the pair before the start block free of an open packet, because
deletion removes only idle blocks and could otherwise join the start block
to the terminate block before it, where the level is not checked. The
interface document gives the levels and the insertion rule, but it names no
frame length that is safe at full speed.

With the mutant the levels drop to 4 and 7 at a received marker that comes
while the framer builds the codeword before its marker codeword. A start
block read during the received gap then runs dry inside its frame. A trace
of the matcher at seed 1 (time in cycles):

::

  11110 rx_marker level=16 since_transmit=163
  11112 levels lowered by 10, level=14
  11121 start block read at level=6
  11132 underrun inside the frame at level=2
  11142 tx_marker

The transmit markers gain 15 cycles a marker period on the received ones,
and a frame with its three blocks between packets moves 21 blocks against
the received markers each period, so each pass over the phases meets such
a start at some offsets only. In a copy of the testbench with the switch to
full speed delayed in twelve steps over a marker period, a trial of 9000
cycles cut one frame at the latest step and two or three at the others, and
one of 12000 cycles cut at least two at every step. The copy is not kept in
the project.

=================================================  ========  ==========================
Mutant                                             Before    After
=================================================  ========  ==========================
``ahead == 9'd264`` for ``transmit_running``       survives  caught, ``test=lane_loss``
(partition draw, made by hand)
=================================================  ========  ==========================

The mutant made by hand in a copy of the RTL fails the run at each of seeds
1 to 10 with three or four frames cut, in Verilator and at seed 1 in the
simulator. The run passes on the unchanged RTL at seeds 1 to 10 in both,
and all twelve runs pass at seed 1. The run takes about 1 s in Verilator
in place of 0.55 s.

::

  [23006] FAIL fast transmit side: 0 frames dropped, 4 cut, 0 continued after an error block, 0 drop pulses

Windows on time at long spacings
--------------------------------

The partition's draw on commit 768109b leaves survivors 21, 95 and 99 (CI
run of that commit: 29 of 30 and 18 of 20 caught, as the command's
``mutants`` group reports them). Numbers 21 and 95 are the
``ram_2p_64x64`` and ``dec_chien_forney`` survivors above. Number 99 is
the control mutant ``window_cycles == '1`` stuck at 0 in ``window_end`` of
``rm_matcher``: the windows then never end on time, so at marker spacings
of 78 codewords and more no window closes, the stream never counts as
steady and the corrected level rules throughout. No run of the sign-off
list uses a long spacing with a SerDes-paced ``tx_ready``. The port bench
run ``rm_serdes_spacing`` (spacing 4,096, a 16-word SerDes buffer raised
again at 4) fails on it: a build of the port testbench with the mutant
written into the RTL cut a frame at the reset spacing at seed 1, where the
unchanged RTL passes seeds 1 to 12. That run takes 14 to 23 seconds, and
the sign-off list's runs must stay under 40 seconds together, so it runs
in the default list of ``tests/run_port_bench.sh`` and by name, and the
mutant stays a survivor of the command's draw.

The top's draw on commit 768109b leaves survivors 95 and 99, both control
mutants (30 of 30 and 18 of 20 caught). Number 99 is the ``top_ahb``
survivor above. Number 95 is ``transmit_gap != '0`` stuck at 1 in the
logic of ``transmit_gap`` in ``rm_matcher`` (port 0): the count then runs
on past 0 and wraps, so it is 0 in one cycle of 32 only. Its gap close at
a count of 1 still needs ``received_late`` at 0, which the next received
marker sets and only a transmit marker clears, so below the long spacing
the received gap opens and closes as before. At spacings of 78 codewords
and more the count is the second term of the high swing's gap edge, which
then stands nearly always, so the high swing never counts the open gap's
20 blocks. A build of the port testbench with the mutant written into the
RTL passes the whole default list at seed 1 and ``rm_serdes_spacing`` at
seeds 2 to 9, so no run of either testbench shows that rule of the high
swing to matter; that is a weakness of the testbenches, listed as pending
row ``top_mutant_95``.

Draws on the ninth rate matcher
-------------------------------

The rate matcher's change of 8ec01ca redraws both sets. In a run of the
command's ``mutants`` group on b2fbc69 (``--only
lock,design,bench,coverage,mutants``, as CI runs it) the partition's draw
catches 28 of 30 and 17 of 20, one more control mutant proved equivalent,
and leaves survivors 21 (``ram_2p_64x64``, above), 23, 93, 95
(``dec_chien_forney``, above) and 99 (``window_end``, above). The top's
draw catches 30 of 30 and 18 of 20 and leaves 95 (``transmit_gap``,
above) and 99 (``top_ahb``, above).

Number 23 of the partition's draw is ``rm_enable`` stuck at 1 in
``pcs_port``: rate matching then stays on with ``RM_CTRL`` at 0. The port
bench's run ``rm_off_equal`` counted only lost frames, and fill inserted
and idles deleted between frames left every frame whole. Since 82546cc it
also fails on any gap between packets that changed with rate matching
off. A build of the port testbench with the mutant written in fails
``rm_off+rm_off_equal`` at seed 1, 5 to 14 gaps changed a segment, and the
unchanged RTL passes seeds 1 to 3.

Number 93 is the condition ``drops_pending + drop_events != '0`` stuck at
0 in ``rm_writer``, which then never changes ``drops_pending``. The
write side's placement loop can raise at most one drop event a cycle: a
drop by the drop rule or by overflow sets the discard state, and the
second block of the pair then falls into the discard branch, which raises
none. ``drops_pending`` therefore stays 0 with or without the mutant, and
``frame_dropped`` is the same in every cycle; the command's proof of
equivalence did not settle it, and no test can tell them apart. It stays a
survivor (pending row ``mutant_drops_pending``).
