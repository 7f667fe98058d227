Whole run of the eighth rate matcher
====================================

One ``make -j4 signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean
clone of commit ea6d8a2 (the RTL of 61036e7, the floor-and-reach limit of
68 blocks) with an empty build folder and the sign-off command at version
1.6d. It laid both levels out once at the frozen outlines, pins and macro
placement, made change A in the partition and change B at the top by the
scripted ECO stages on the new routed databases, and proved both. Make
stopped with exit 2 after the partition's two sign-off runs, because the
equivalence group failed on one check that must fail (below), and
``make -k`` with the same arguments in the same clone then ran the rest:
the four sign-off runs, the equivalence group again and the own checks.
The layouts and the partition's sign-off verdicts of both passes are the
same. The figures below come from the second pass, its make log, the
command's reports and ``runs/signoff.csv``.

Verdicts
--------

===============  =====================================  ================  ========================================
Run              Verdict                                Setup, hold (ps)  Figures
===============  =====================================  ================  ========================================
port-signoff-14  SIGNOFF PASS, 27 checks                +20.6, +9.3       66,107 cells synthesized, 73,922
                                                                          placed, 10,340.6 um2 of cells,
                                                                          101.5 mW, DRC clean
port-eco-a-10    SIGNOFF PASS, 28 checks (frozen        +13.8, +9.3       2 cells added, 2 resized by the
                 among them)                                              stage's threshold-voltage swaps
top-signoff-12   SIGNOFF OPEN, 26 checks pass; ``ir``   +48.7, +3.4       5,526 own cells synthesized, 8,942
                 and ``drc`` open on their 'tool:'                        placed; 422.4 mW with the partitions
                 rows
top-eco-b-9      SIGNOFF OPEN, 27 checks pass; the      +48.4, +3.4       74 cells added (72 by the patch, 2
                 same rows open                                           buffers by the stage), 30 removed
===============  =====================================  ================  ========================================

The open rows are the command's faults listed before (pending rows
``pcs_top*:ir``, 4.22% and 4.50%, and ``pcs_top*:drc:rule/M4.S.2``, 26
markers), tried again here with the same result. The top bench's runs took
46 s in all, over the 40 s that the command's note asks for.

ECO stages
----------

Change A's patch is 2 cells. The stage's own timing on the extracted wires
gave the base +11.8 ps and +7.6 ps after 4 threshold-voltage swaps (2
cells resized); sign-off gives +13.8 ps. Change B's patch adds 72 cells and
removes 30, and the stage adds 2 buffers on slow nets. The patched
netlists, both routed revisions and both routed bases are proved equal to
their RTL. Of the checks that must fail, both netlists with a patch
connection dropped are refused and the unpatched top netlist is shown to
differ from revision b, but on the unpatched partition netlist the search
ran out of its 480 s without an answer. e3bbe8b made these checks pass
only on a difference found, so ``eco-equiv-fault-a`` fails; the whole run
of 768109b had counted the same undecided search as the wanted failure. A
trial with 1,800 s on 768109b's netlist was undecided too (pending row
``eco_unpatched_a``).

Own checks
----------

=============================================  ==============================  ==============================
Check                                          Base                            Revision ab
=============================================  ==============================  ==============================
Flat timing, function mode, SS setup           +11.8 ps                        +7.1 ps
Flat timing, function mode, FF hold            +5.4 ps                         +5.4 ps
Scan shift, partition                          8 chains, 9,531 flops           the same
Scan shift, top                                36 chains, 39,692 flops         36 chains, 39,708 flops
Four-state check after reset                   pass (port and top RTL, port    the same
                                               netlist)
Top drop, own estimate (VDD, VSS)              1.33%, 1.48%; with the          1.33%, 1.49%; 2.20%, 2.36%
                                               partition's 0.87% 2.20%, 2.35%
Partition utilization (limit 46%)              46.86%, missed                  46.86%, missed
SLVT share, partition and top (limit 32%)      6.89%, 16.73%                   6.90%, 16.60%
Channels between partitions (limit 12 um)      9.83 um                         9.83 um
ECO cells (limits 300 and 100)                 -                               2 in the partition, 74 at the
                                                                               top, none moved
Workload latency, partition and top            148, 149 cycles                 the same
Floorplans and keep-outs of both levels        met                             met
=============================================  ==============================  ==============================

Mutants: the partition catches 29 of 30 and 18 of 20 control mutants in
both revisions (survivors 21, 95 and 99, as on 768109b), the top 30 of 30
and 18 of 20 (95 and 99). Coverage: partition 99.71% of lines and 99.48%
of branches, top 99.45% and 98.95%.

Partition utilization
---------------------

The partition's cells and taps take 10,453.5 um2 of its 22,306.7 um2 of
free area, 46.86% against 46%. Two more attempts followed the one of the
whole run of 768109b, each a layout of the partition and revision a with
``make eco-port-a THREADS=4`` from the layout of 768109b, which a control
build at that thread count reproduced exactly:

==========================================  ==========  ====================  ===================
Attempt                                     Utilization Partition sign-off    Revision a sign-off
==========================================  ==========  ====================  ===================
768109b as laid out                         46.90%      +32.5, +9.3 ps        +12.5, +9.3 ps
Placement without its timing-driven         about 46.6% flow -12.4 ps setup   21.1 ps short in
repairs (``GPL_KEEP_OVERFLOW = 0``)                                           the flow
Scan chains stitched again by clock leaf    46.59%      +24.6, +5.5 ps        +18.3, +5.5 ps
after the tree
Synthesis at a higher mapping effort        46.46%      +17.6, +9.6 ps        +14.3, +9.6 ps
==========================================  ==========  ====================  ===================

The second attempt answered the hold cells. Of the 3,176 hold cells, 1,377
chains ended on a scan flop's shift input; on the routed base those ends
had 18.1 ps of clock skew on average against 0.4 ps between flops on one
clock leaf, mostly the derate on the tree's unshared branches, and with
the skew taken out none would have needed a buffer. Stitching each chain
leaf by leaf after the tree cut the links across leaves from 6,177 to 459
and the hold cells to 1,725 (84 um2 less), but the repair rebuilt the
worst setup path differently and two chain heads on 100 um port nets lost
hold. The third attempt answered the logic: a higher effort maps the same
RTL in 62,990 cells instead of 65,974 (92 um2 less after synthesis, 96 um2
after layout), at 15 ps of the partition's setup. Neither reaches 46%,
together they would save about 165 um2 of the 200 um2 needed, and none
was kept. The miss stands in the pending list (``partition_utilization``).

The routed partition and top of this run are the pictures in
``runs/pcs_port_routed.png`` and ``runs/pcs_top_routed.png``.
