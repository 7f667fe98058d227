Whole run of the seventh rate matcher
=====================================

One ``make -j4 signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean
clone of commit 768109b with an empty build folder, with the sign-off
command at version 1.6d, beside a CI-style run of the command's source
groups. It laid both levels out once at the frozen outlines, pins and
macro placement, made change A in the partition and change B at the top by
the scripted ECO stages on the new routed databases, proved both, ran the
command whole on all four configurations, and ran the project's own checks
on both revisions. It took 90 minutes. Make ended with exit 1 on one own
check of each revision, the partition's utilization. The figures below
come from the make log, the command's reports and ``runs/signoff.csv``,
which the run renewed.

An earlier start of the same command on commit 465e8bb was stopped after
about 40 minutes, when the top testbench's ``interrupts`` run failed at
seed 1 on that RTL (``runs/rate_match.rst``, section Seventh design); no
figure of it is used.

Verdicts
--------

===============  =====================================  ================  ========================================
Run              Verdict                                Setup, hold (ps)  Figures
===============  =====================================  ================  ========================================
port-signoff-13  SIGNOFF PASS, 27 checks                +32.5, +9.3       65,974 cells synthesized, 74,025
                                                                          placed, 10,348.0 um2 of cells,
                                                                          101.3 mW, drop 0.871%, DRC clean
port-eco-a-9     SIGNOFF PASS, 28 checks (frozen        +12.5, +9.3       2 cells added, 44 resized by the
                 among them)                                              stage's threshold-voltage swaps
top-signoff-11   SIGNOFF OPEN, 26 checks pass; ``ir``   +44.7, +3.3       5,526 own cells synthesized, 8,999
                 and ``drc`` open on their 'tool:'                        placed; 421.9 mW with the partitions
                 rows
top-eco-b-8      SIGNOFF OPEN, 27 checks pass; the      +44.3, +3.5       74 cells added (72 by the patch, 2
                 same rows open                                           buffers by the stage), 27 removed
===============  =====================================  ================  ========================================

The open rows, as the top's report gives them in both revisions::

  fail drop/VDD: 4.2111 % (at most 2), 29.5 mV at u_port0 (115.83, 56.382) [open: tool: ...]
  fail drop/VSS: 4.4931 % (at most 2), 31.5 mV at u_port1 (352.998, 55.998) [open: tool: ...]
  fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (572.53, 110.77) in pcs_top, ... [open: tool: ...]

Both are the command's faults listed before (pending rows ``pcs_top*:ir``
and ``pcs_top*:drc:rule/M4.S.2``), tried again here with the same result.

ECO stages
----------

Change A's patch is 2 cells, as before. The stage's own timing on the
extracted wires gave the base +24.8 ps, the patched layout -67.9 ps through
the new cells, and +5.1 ps after 44 threshold-voltage swaps; sign-off gives
+12.5 ps. Change B's patch adds 72 cells and removes 27, and the stage adds
2 buffers on slow nets. The top's stage times the layout in the flow's
mode, which leaves ``scan_en`` free at the function period, so its own
figure (-239.4 ps before the edits, -242.0 ps after) is that path's (record
Top route 3) and not the function mode's; it swapped nothing. Every proof
passes: both patched netlists and both routed revisions against their RTL,
and the routed bases against the base RTL. Of the checks that must fail,
both netlists with a patch connection dropped are refused and the
unpatched top netlist is shown to differ, but the search on the unpatched
partition netlist ran out of its 480 s without an answer, which the
check's rule of that commit took as the wanted failure (the next whole
run gives the rule that replaced it).

Own checks
----------

=============================================  ==============================  ==============================
Check                                          Base                            Revision ab
=============================================  ==============================  ==============================
Flat timing, function mode, SS setup           +24.8 ps                        +5.0 ps
Flat timing, function mode, FF hold            +4.1 ps                         +3.9 ps
Scan shift, partition                          8 chains, 9,531 flops           the same
Scan shift, top                                36 chains, 39,692 flops         36 chains, 39,708 flops
Four-state check after reset                   pass (port and top RTL, port    the same
                                               netlist)
Top drop, own estimate (VDD, VSS)              1.49%, 1.66%; with the          1.50%, 1.67%; 2.37%, 2.54%
                                               partition's 0.87% 2.36%, 2.53%
Partition utilization (limit 46%)              46.90%, missed                  46.90%, missed
SLVT share, partition and top (limit 32%)      5.78%, 17.59%                   5.82%, 17.46%
Channels between partitions (limit 12 um)      9.83 um                         9.83 um
ECO cells (limits 300 and 100)                 -                               2 in the partition, 74 at the
                                                                               top, none moved
Workload latency, partition and top            148, 149 cycles                 the same
Floorplans and keep-outs of both levels        met                             met
=============================================  ==============================  ==============================

The partition's cells and taps take 10,461.0 um2 of its 22,306.7 um2 of
free area (the core less its SRAMs and the monitor keep-out). Commit
a36319c placed 45.77%; the swing-tracking rate matcher and the seventh
design's registers add about 2,850 cells in synthesis (65,974 against
63,128) in an outline frozen at the specification's size, and the
floorplan script already planned 47.3% from the netlist. In the routed
partition the scan flops take 3,477 um2, the hold buffers 240 um2 (3,837
cells) and the other buffers 203 um2. Timing-driven global placement
kept 270 um2 (2.8%) of its own repairs: 2,155 inverters and 562 buffers
more than synthesis left.

One attempt followed, a layout of the partition and revision a (``make
eco-port-a THREADS=6`` in a clean clone of 0aed3a5 with
``GPL_KEEP_OVERFLOW = 0`` in ``flow/pcs_port.mk``, so that placement keeps
none of those repairs). The routed base held 10,291.7 um2 of cells (72,675)
against 10,348.0, about 46.6% with the taps, since the later repairs added
613 buffers back; the flow's own timing fell from +24.8 to +12.4 ps setup
and from +9.3 to +4.4 ps hold, and revision a missed setup by 21.1 ps after
32 swaps in the ECO stage. The change was not kept, and the miss stands in
the pending list (``partition_utilization``).

The routed partition and top of this run are the pictures in
``runs/pcs_port_routed.png`` and ``runs/pcs_top_routed.png``.
