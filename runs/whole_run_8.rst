Whole run of the ninth rate matcher
===================================

One ``make -k -j4 signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean
clone of commit b2fbc69 (the RTL of 8ec01ca, where the first frame after
alignment waits for a transmit hold in the first window and starts from an
empty FIFO) with an empty build folder and the sign-off command at version
1.6d, started with ``-k`` so that the failing equivalence check below would
not stop the rest. It laid both levels out once at the frozen outlines,
pins and macro placement, made change A in the partition and change B at
the top by the scripted ECO stages on the new routed databases, proved
both, ran the command on all four configurations and ran the project's own
checks, in 82 minutes. Make ended with exit 2 on two items listed before:
the check that the unpatched partition netlist differs from revision a,
whose search ran out of its time (pending row ``eco_unpatched_a``), and
the partition's utilization (pending row ``partition_utilization``). The
figures below come from its make log, the command's reports and
``runs/signoff.csv``.

Verdicts
--------

===============  =====================================  ================  ========================================
Run              Verdict                                Setup, hold (ps)  Figures
===============  =====================================  ================  ========================================
port-signoff-15  SIGNOFF PASS, 27 checks                +21.8, +9.2       66,016 cells synthesized, 73,192
                                                                          placed, 10,320.1 um2 of cells,
                                                                          101.5 mW, DRC clean
port-eco-a-11    SIGNOFF PASS, 28 checks (frozen        +12.2, +9.2       2 cells added, 10 resized by the
                 among them)                                              stage's threshold-voltage swaps
top-signoff-13   SIGNOFF OPEN, 26 checks pass; ``ir``   +47.6, +3.5       5,526 own cells synthesized, 8,840
                 and ``drc`` open on their 'tool:'                        placed; 422.5 mW with the partitions
                 rows
top-eco-b-10     SIGNOFF OPEN, 27 checks pass; the      +47.4, +3.5       74 cells added (72 by the patch, 2
                 same rows open                                           buffers by the stage), 21 removed
===============  =====================================  ================  ========================================

The open rows are the command's faults listed before (pending rows
``pcs_top*:ir``, 4.22% and 4.50%, and ``pcs_top*:drc:rule/M4.S.2``, 26
markers), tried again here with the same result.

ECO stages
----------

Change A's patch is 2 cells. The stage's own timing on the extracted wires
gave the base -42.5 ps of setup through the new cells and +5.4 ps after 12
threshold-voltage swaps (10 cells resized in the record); sign-off gives
+12.2 ps. Change B's patch adds 72 cells and removes 21, and the stage adds
2 buffers on slow nets. The patched netlists, both routed revisions and
both routed bases are proved equal to their RTL. Of the checks that must
fail, both netlists with a patch connection dropped are refused and the
unpatched top netlist is shown to differ from revision b; on the unpatched
partition netlist the search ran out of its 454 s without an answer, as in
the whole runs of 768109b and ea6d8a2, so ``eco-equiv-fault-a`` fails. No
ECO script or patch was set aside: the patches in ``eco/`` and the stages
in ``flow/hooks/`` ran as they stand.

Own checks
----------

=============================================  ==============================  ==============================
Check                                          Base                            Revision ab
=============================================  ==============================  ==============================
Flat timing, function mode, SS setup           +17.2 ps                        +5.4 ps
Flat timing, function mode, FF hold            +5.0 ps                         +5.1 ps
Scan shift, partition                          8 chains, 9,544 flops           the same
Scan shift, top                                36 chains, 39,744 flops         36 chains, 39,760 flops
Four-state check after reset                   pass (port and top RTL, port    the same
                                               netlist)
Top drop, own estimate (VDD, VSS)              1.35%, 1.49%; with the          1.35%, 1.50%; 2.22%, 2.37%
                                               partition's 0.87% 2.22%, 2.36%
Partition utilization (limit 46%)              46.77%, missed                  46.77%, missed
SLVT share, partition and top (limit 32%)      6.74%, 16.71%                   6.73%, 16.56%
Channels between partitions (limit 12 um)      9.83 um                         9.83 um
ECO cells (limits 300 and 100)                 -                               2 in the partition, 74 at the
                                                                               top, none moved
Workload latency, partition and top            148, 149 cycles                 the same
Floorplans and keep-outs of both levels        met                             met
=============================================  ==============================  ==============================

Mutants: the partition catches 28 of 30 and 17 of 20 control mutants in
the base (one more proved equivalent; survivors 21, 23, 93, 95 and 99,
``runs/mutants.rst``, section Draws on the ninth rate matcher) and 28 of
30 and 18 of 20 in revision a; the top 30 of 30 and 18 of 20 in both
(survivors 95 and 99). Mutant 23 is caught by the port bench's check of
82546cc, which came after this run. Coverage: partition 99.71% of lines
and 99.48% of branches in both revisions, top 99.46% and 98.96% (base)
and 99.46% and 98.97% (revision ab).

The partition's cells and taps take 10,433.1 um2 of its free area, 46.77%
against 46%, 0.09 points less than in the whole run of ea6d8a2 with the
same outline; the miss stays listed with the three attempts of
``runs/whole_run_7.rst``.

The routed partition and top of this run are the pictures in
``runs/pcs_port_routed.png`` and ``runs/pcs_top_routed.png``.
