Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a concrete failing case. The plan carries
every fix, and the last column names the test or run that covers it. DR-10
to DR-14 came from a second review of the plan, and each was then tested on
the design as built. DR-15 is a fault of the built design, and DR-16 to
DR-21 came from a review of its fix before the RTL was changed. DR-22 is a
fault of that fix. Its own fix was reviewed after its RTL was written and
committed, and DR-23 to DR-29 came from that review. DR-30 to DR-32 came
from a review of the watch for a fast transmit side, the fix of DR-23.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A codeword with 8 symbol errors whose locator has degree 7 but fewer
       roots. With an 11-wide Chien search during readout the verdict came
       near cycle 145, after the first block had left at cycle 127, so
       about 27 of its 80 blocks left as good data.
     - serious
     - A 22-wide Chien and Forney pass starts when the key equation ends,
       and the codeword is read out only after its verdict, with the
       corrections taken from a table of up to seven positions and values.
     - ``pcs_port_tb`` run ``test=uncorrectable``: back-to-back
       uncorrectable codewords, every block checked to be an error block.
   * - DR-2
     - A received marker codeword (60 blocks, not 80) inside a 9,600-byte
       frame while the transmit side has no marker due. At a start level of
       about 9 blocks the FIFO ran dry for about 7 cycles once a marker
       period.
     - serious
     - Start and low-water level of 15 entries (30 blocks), high water at
       29 entries (17 since DR-10), and 20 cycles for it in the latency
       budget.
     - ``pcs_port_tb`` run ``test=long_frames``: long frames across received
       markers at several transmit-marker phases and rate offsets.
   * - DR-3
     - With DR-1 and DR-2 paid, the latency budget gave 154 cycles at
       ``KES_PE`` = 11, 168 at 8 and 140 at 22.
     - serious
     - Tighter front-end and transmit budgets, and ``KES_PE`` held to 11 to
       22 by the latency limit.
     - ``FIGURE latency_cycles`` of the workload run of both benches,
       bounded at 160 by the goal ``bench_latency_cycles``.
   * - DR-4
     - (a) ``rst_core_n`` held low during a counter read stalled the bus;
       (b) a core reset returned the ports' configuration to reset values
       while the registers read back programmed ones; (c) ``rst_fabric_n``
       alone could make a toggle edge and load default configuration.
     - serious
     - Each domain's reset state is synchronized into the other, core-side
       accesses during a core reset end at once with ERROR, both ends of the
       handshake return to idle on either reset, the whole configuration is
       sent again after either reset ends, and no reset makes a toggle edge.
     - ``pcs_top_tb`` runs ``test=core_reset`` and ``test=fabric_reset``:
       each reset alone in mid-traffic with a counter read in flight, then
       an access in the first cycle after it ends.
   * - DR-5
     - HRESETn released at edge E0 and the first transfer sampled at E1.
       Behind a two-stage synchronizer the slave still loaded reset values
       at E1 and E2, so the first writes were lost.
     - serious
     - ``rst_fabric_n`` resets the fabric domain directly and is timed as
       an input.
     - ``pcs_top_tb`` run ``test=fabric_release``: a write and a read back in
       the first cycles after ``rst_fabric_n`` rises.
   * - DR-6
     - 64-byte frames at full load leave one idle block in each gap, always
       followed by a start block. Change A forbids deleting it, so with the
       partner at +100 ppm and the local transmit at -100 ppm the FIFO
       overflows in about 0.1 ms.
     - serious
     - None exists inside change A's rule. The specification defines frame
       drop and its counter for both revisions, and the integration notes
       list this as a property of change A.
     - ``pcs_port_tb`` run ``test=small_frames``: 64-byte frames at a rate
       offset, checking the drop behaviour and ``stat_frame_dropped``.
   * - DR-7
     - A 14-symbol burst across a codeword boundary put 7 errors at the end
       of codeword n and 7 at the start of n+1. A single inverter queue
       sized for seven sent word 0 of n+1 out with values missing.
     - serious
     - Each codeword's error values are computed and drained inside its own
       Chien pass, before its readout starts (part of DR-1).
     - ``pcs_port_tb`` run ``test=burst``: 14-symbol bursts across codeword
       boundaries at the 48-cycle pitch, both codewords corrected.
   * - DR-8
     - About 5,800 flip-flops swapped to scan flip-flops, hold buffers on
       about 800 SRAM inputs and the clock tree took an outline sized at
       46% from the first synthesis to about 52% on the routed design.
     - serious
     - The outline is set from the netlist after scan replacement, with
       allowances for hold buffers, the tree and repair, and checked on the
       first placed design before it is frozen.
     - The floorplan generator and ``scripts/check_floorplan.py`` on the
       placed partition, recorded in ``runs/``.
   * - DR-9
     - Port 2's alignment-lost flag set while its interrupt was disabled,
       and firmware enabled it by a read-modify-write of a shared register,
       which cleared the flag, so ``irq`` never rose.
     - minor
     - Flags in ``INT_STATUS`` (write one to clear), enables in
       ``INT_ENABLE``, with four spare positions in each in the base.
     - The change B testbench, which sets a flag while disabled, then
       enables it and sees ``irq`` rise (with change B).
   * - DR-10
     - Receive at +100 ppm and transmit at -100 ppm hold the FIFO at high
       water (29 entries) between frames. A transmit marker codeword inside
       a long frame then takes 20 blocks fewer while receive keeps writing,
       and the level needs 39 entries of 32, so a good frame was dropped.
     - serious
     - High water at 17 entries, so that high water plus the 10-entry
       transmit gap and the 4.4-entry readout ripple stays below full.
       Idles between frames take up the offset between the two marker
       phases once a marker period.
     - ``pcs_port_tb`` run ``test=tx_marker_frames``: long frames with
       transmit markers inside them at both rate extremes, with the
       received markers at the worst phase.
   * - DR-11
     - The top's IR analysis could pass without the four partitions' current
       on its mesh.
     - serious
     - The partition's own workload power, which sign-off takes for a
       hardened block by default, is the load at its supply pins in the
       top's analysis, and the run records it.
     - The top's whole sign-off (``ir``), and the sum of both levels' drops
       against 3% in ``scripts/targets.py``.
   * - DR-12
     - A core reset pulse of about three core cycles during a counter read
       could fall between two ``clk_fabric`` edges, leaving the read
       waiting for ever and the ports at reset configuration.
     - serious
     - The core held its running state low for 8 core cycles after a
       one-cycle reset (7.8 ns), which the fabric sampled only once at some
       phases. It now reports itself running 9 cycles after its reset ends,
       so the state is low for at least 9 core cycles (8.7 ns), more than
       two fabric cycles. The rule is stated in the specification.
     - ``pcs_top_tb`` run ``test=core_reset``: pulses of one and three core
       cycles during a waiting counter read and during status polls, at 16
       phases.
   * - DR-13
     - A receive lane lost in the middle of a frame emptied the FIFO. The
       underrun rule closed the frame, but the specification gave no
       link state, and after realignment a new frame's middle could follow
       the old stream.
     - serious
     - Local fault ordered sets replace fill idles while alignment is lost
       and until received blocks flow again, and after reset and every
       underrun the FIFO head is hunted to a block that can begin traffic.
     - ``pcs_port_tb`` run ``test=lane_loss``: a lane lost in mid-frame,
       then realigned.
   * - DR-14
     - Counter SRAMs start with arbitrary contents, and a read during the
       clear after a core reset, or right after a clear command, could
       return a power-up value.
     - moderate
     - Every counter is cleared after each core reset (already built), and
       counter reads now wait in wait states until a clear has ended. The
       SRAM models start with arbitrary contents.
     - ``pcs_top_tb`` run ``test=counter_clear``: reads right after a core
       reset, right after a clear command and during a clear.
   * - DR-15
     - At the worst phase of the transmit markers against the received ones
       (transmit marker about 150 cycles after a received one at the
       ports), the FIFO refilled after each received marker gap, the next
       transmit gap left it 10 entries high inside a long frame, and
       codewords took 169 cycles.
     - serious
     - From a received marker to the next transmit marker the start and
       high-water levels are 6 entries lower, when the transmit marker is
       predicted to come first (plan, section Sizes and margins). A drop of
       the whole 10-entry gap met the limit in the port testbench but ran
       the FIFO dry in three top testbench runs. With 6 the worst figure is
       164 cycles, in the first marker period after alignment, so the
       limit is still missed (listed).
     - ``pcs_port_tb`` run ``test=tx_marker_frames``: eight phases at equal
       rates and 200 ppm either way, judged by the goal
       ``bench_tx_marker_latency_cycles``; ``pcs_top_tb`` runs
       ``interrupts``, ``skew`` and ``rate_match`` for the underruns.
   * - DR-16
     - Review of DR-15. At a spacing of 4096 with the partner 200 ppm fast,
       the order of the gaps swaps. With one cycle of noise on each marker
       pulse, a tolerance of 4 cycles the wrong way let the levels drop
       before a received gap that came 8.5 cycles ahead of the transmit
       gap, and the level fell to 0.7 entries, an underrun inside a frame.
       The claimed cover of 8 cycles counted the 4.5 entries outside the
       SRAMs twice.
     - serious
     - The levels drop only when the transmit gap is predicted at least 8
       cycles ahead, so the prediction and not the FIFO keeps the order.
     - ``pcs_port_tb`` run ``test=tx_marker_frames``, partner fast and slow
       segments, with no cut frame and no error block allowed. A crossing
       of the two marker orders is not yet driven by any run (listed).
   * - DR-17
     - Review of DR-15. After a relock the first received marker has no
       earlier figure, so the levels stayed at 14 and 17 whenever the
       transmit marker was less than 255 cycles away. At a spacing of 4
       that is 94% of phases, and with rate matching off the level then
       stood 10 entries high for the whole link.
     - serious
     - Without the earlier figure the levels drop when the last transmit
       marker is more than 1/64 of the spacing plus 8 cycles away, which
       exceeds the drift of one marker period at 200 ppm.
     - ``pcs_port_tb`` run ``test=tx_marker_frames``, frames from alignment
       on at each phase.
   * - DR-18
     - Review of DR-15. With change A, back-to-back frames at the shortest
       gap leave one idle block, always followed by a start block, so
       nothing can be deleted and a 200 ppm surplus fills the FIFO.
     - serious
     - This is DR-6, a property of change A. Frames are dropped and counted.
     - The change A testbench, run ``test=small_frames``.
   * - DR-19
     - Review of DR-15. From the plan's own pair timing the readout ripple
       is 5.2 entries, not 4.4, so high water plus a transmit gap plus the
       ripple reads 32.2 entries on paper.
     - minor
     - No sequence reaches it with the lowered levels, except in the one
       marker period of a swap of the gap order. Listed.
     - ``pcs_port_tb`` run ``test=tx_marker_frames``, partner fast, with no
       frame dropped.
   * - DR-20
     - Review of DR-15. The plan left open a received and a transmit
       marker in one cycle, the reset values, the state while
       ``sts_aligned`` is 0 or the transmit side stalls, the offsets of the
       marker pulses, rate matching off and a spacing change.
     - minor
     - Each is now specified (plan, sections Sizes and margins and
       rm_matcher).
     - ``pcs_port_tb`` runs ``rm_off``, ``marker_loss`` and ``lane_loss``.
   * - DR-21
     - Review of DR-15. The interface specification still gave fixed
       levels, and the marker pulses are internal, so a testbench written
       from it could not predict the levels.
     - minor
     - The specification states the rule at the ports, and the testbench
       judges it by the latency and by the absence of underruns.
     - ``pcs_port_tb`` runs ``workload`` and ``tx_marker_frames``.
   * - DR-22
     - Fault of the built design with DR-15's fix. The levels 6 entries
       low still gave 164 cycles in the first marker period after
       alignment, and at seeds 2 to 10 the top testbench cut frames in
       runs ``rate_match``, ``interrupts`` and ``workload``, where a
       received gap followed a transmit gap inside one frame.
     - major
     - The drop is sized from the framer's flag one codeword ahead of its
       marker codeword: the whole gap within 64 cycles of a received
       marker, 2 entries otherwise (plan, section Sizes and margins).
     - ``pcs_port_tb`` run ``tx_marker_frames``; ``pcs_top_tb`` runs
       ``rate_match`` and ``interrupts`` at seed 1 in the testbench, and
       at seeds 2 to 10 by hand (runs/latency.rst).
   * - DR-23
     - Review of DR-22. The levels dropped at the received marker pulse,
       about 5 cycles before its own gap reached the FIFO, so a frame
       that started inside that gap met a level 2 entries low. With the
       transmit side catching up after a stall at 49 cycles a codeword,
       ``rate_match`` at seed 18 and ``interrupts`` at seeds 13, 17, 24
       and 27 cut a frame on port 1.
     - major
     - The shallow drop now starts 18 cycles after the received
       marker, once its gap has passed the write side; the deep drop
       still starts at once, since a delay there gave 169 cycles again.
       ``rate_match`` at seed 18 and ``interrupts`` at seed 24 then
       passed. The cuts left at seeds 13, 17 and 27 came while the
       testbench settled the FIFO with ``tx_ready`` held high, and the
       levels now stay normal while the transmit side runs faster than
       the line rate (DR-30).
     - ``pcs_top_tb`` runs ``rate_match``, ``interrupts``, ``workload``,
       ``skew`` and ``counter_clear`` at seeds 1 to 30 by hand
       (runs/latency.rst).
   * - DR-24
     - Review of DR-22. Without an earlier figure the rule needed ``s`` of
       ``cfg_am_spacing`` / 64 + 8 cycles, which the 8-bit count can never
       reach at spacings from 15,872 on, so the levels were never lowered
       there and the worst phase went back to the frozen design's figure.
       The specification said "exceed" where the RTL compares with "at
       least".
     - major
     - ``s`` at 255 always lowers the levels, and the specification says
       "reach, or 255 cycles".
     - Not covered by a run: the port testbench holds at most 2,048
       codewords, too few for such a spacing (DR-29).
   * - DR-25
     - Review of DR-22. One of 64 phases still gives 161 cycles, and the
       goal judges only the run's eight phases, so sign-off can pass while
       the limit is missed at a phase between them.
     - major
     - Listed (``port_latency`` in signoff/pending). A cycle taken off the
       path ahead of the FIFO, and a goal on a full sweep split over
       runs, are not done.
     - ``pcs_port_tb`` run ``tx_marker_frames`` with ``+phase_steps=64``,
       by hand.
   * - DR-26
     - Review of DR-22. The plan described the deep window as lasting
       until the transmit gap, while the RTL holds it only while the
       framer's flag is up and less than 64 cycles have passed since the
       received marker.
     - minor
     - The plan now describes the RTL's window (at most 64 cycles after
       the received marker).
     - ``pcs_port_tb`` run ``tx_marker_frames``.
   * - DR-27
     - Review of DR-22. The rule is tied to internal events given only as
       about 108 and about 10 cycles, so a testbench written from the
       specification cannot tell the levels apart at the window's edges.
     - minor
     - Listed. The testbench judges the rule by latency and the absence of
       underruns, as for DR-21.
     - ``pcs_port_tb`` runs ``workload`` and ``tx_marker_frames``.
   * - DR-28
     - Review of DR-22. The prediction's margin and the rule without an
       earlier figure assume offsets of 200 ppm, while the top testbench
       runs the partner 10% fast and its transmit side catches up at
       7.7% after a stall.
     - minor
     - The specification's guarantee of latency holds at equal rates,
       and frame integrity is tested at the testbench's offsets. A
       transmit side faster than the line rate now keeps the levels
       normal (DR-23, DR-30).
     - ``pcs_top_tb`` runs ``rate_match`` and ``interrupts``.
   * - DR-29
     - Review of DR-22. At the port testbench's spacing of 4 the marker
       period (211 cycles) is below 255, so no run reaches ``s`` at 255 or
       the default spacing of 4096.
     - minor
     - Listed. A unit testbench of the matcher's decision is proposed.
     - None yet.
   * - DR-30
     - Review of the watch for a fast transmit side (DR-23, DR-28). A
       gearbox queue of 16 words a lane whose ``tx_ready`` falls when the
       queue is full and rises again at 10 words averages exactly the line
       rate, but holds ``tx_ready`` high for about 100 cycles at a time.
       The port then goes up to 100 to 139 cycles without a full lane
       queue, the watch trips about 1,700 times in a ``tx_marker_frames``
       run and the levels stay at 14 and 17. At equal rates the worst
       latency is 167, 173 and 167 cycles at seeds 1 to 3, against 160,
       161 and 162 without the watch, at a transmit marker about 150
       cycles after the received one. The runs also cut 9 to 13 frames,
       nearly all on a full FIFO, against 0 to 2 without the watch. The
       specification describes such a transmit side as faster than the
       line rate.
     - major
     - The watch now counts lane 0's words since the last full queue
       against 10 in 16 cycles and trips at 16 words ahead. That queue no
       longer trips it, and the run gives 160, 161 and 162 cycles, as
       without the watch. The latency section of the specification gives
       the figures of bursty pacing, which stay listed with the latency.
     - ``pcs_top_tb`` runs ``interrupts`` and ``rate_match`` at seeds 1
       to 60 and ``pcs_port_tb`` run ``tx_marker_frames`` at seeds 1 to 3
       with that queue, in a copy of the testbench, by hand.
   * - DR-31
     - Review of the watch for a fast transmit side. The interface
       specification gives 23 cycles as the longest stretch without a full
       lane queue when ``tx_ready`` is high in 10 cycles of 16, spread
       evenly. The port testbench paces each lane that way at its own
       phase, and ``tx_marker_frames`` gives 33, 44 and 40 cycles at seeds
       1 to 3. The 23 cycles come from the top testbench, whose lanes are
       paced in step, so the margin to the 64-cycle watch is 20 cycles and
       not 41.
     - minor
     - The rule no longer counts cycles without a full queue, and the
       figure has left the specification (DR-30).
     - None yet. Seen in ``pcs_port_tb`` run ``tx_marker_frames`` at seeds
       1 to 3, with the lane queues monitored in a copy of the testbench.
   * - DR-32
     - Review of the watch for a fast transmit side. Of runs
       ``interrupts`` and ``rate_match`` of the top testbench at seeds 31
       to 60, ``rate_match`` at seed 45 fails, with and without the watch
       alike. On port 1, whose transmit side is stalled, 36 frames lost
       blocks while its drop counter reads 35, and 2 error blocks were
       added, so one frame was cut and not counted. No underrun was
       reported on that port.
     - major
     - Listed. The frame is cut at normal levels, 9 cycles after the
       testbench's settling at full speed ends, where a transmit side
       7.7% faster than the line can drain the FIFO inside a frame and
       no rule of the specification covers the case.
     - ``pcs_top_tb`` run ``rate_match`` at seed 45, by hand.

The review also recomputed budgets that close: the eleven SRAMs fit the
north-edge row in 85.1 um with six channels of about 5 um; each half of the
south edge takes 164 or 168 pins at about 0.40 um pitch; the deskew buffer
holds 158.9 ns against 150 ns; the key-equation step is about 0.82 ns at SS
with derates and uncertainty; at most about 190 codeword-buffer words are in
flight against 256; the statistics engine needs 24 updates per 48 cycles
against a capacity of two a cycle; and the late changes need about 62 cells
in a partition and 48 at the top.
