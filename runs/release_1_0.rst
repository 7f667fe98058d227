Release 1.0
===========

Release 1.0 is commit cb5709a, tagged ``v1.0``. Its whole run was
``make -j4 signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean clone,
with ``build/`` linked to an empty folder. It built the base of both levels
to GDS, applied changes A and B as ECOs on the routed databases, ran the
sign-off command whole on all four configurations, the equivalence proofs
and the project's own checks, and took 172 minutes. The base's layouts
came out identical to those of the whole run of commit 46788e5, and the
ECO stages gave the same cells as ``runs/eco_2.rst``.

::

  SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcs_port_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN pcs_top (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN pcs_top_eco (not signed off): 27 passed; open: ir, drc; not applicable: lock, antenna, rebuilt, faults, record

The clone has no copy of the locked limits beside it, so ``lock`` had
nothing to compare. Both top runs are open on the same two rows, each a
fault of the command (``pcs_top*:ir``, ``pcs_top*:drc:rule/M4.S.2``).

==========================  ============  ============  ============  ============
Figure                      port-         port-         top-          top-
                            signoff-8     eco-a-3       signoff-7     eco-b-4
==========================  ============  ============  ============  ============
Verdict                     PASS          PASS          OPEN          OPEN
Setup, hold (worst mode)    +55.8, +8.7   +55.8, +8.7   +56.8, +10.4  +56.7, +9.6
                            ps            ps            ps            ps
Power, workload             101.0 mW      101.0 mW      420.7 mW      420.7 mW
Drop, sign-off              0.796%        0.796%        4.46% (tool)  4.46% (tool)
Latency, workload           157 cycles    157 cycles    151 cycles    151 cycles
Worst marker phase          159 cycles    159 cycles    -             -
Line, branch coverage       99.7%, 99.4%  99.7%, 99.4%  99.4%, 98.8%  99.4%, 98.8%
Mutants, all and control    29/30, 17/20  28/30, 17/20  29/30, 18/20  29/30, 18/20
Placed cells (own)          70,494        70,496        10,745        10,793
Cells added, removed        -             2, 0          -             71, 23
Cells resized, moved        -             0, 0          -             0, 0
Nets rerouted               -             6             -             196
==========================  ============  ============  ============  ============

Equivalence
-----------

Every proof ran in the same make and ended as required:

========================================================  ======  ======
Proof                                                     A       B
========================================================  ======  ======
Patched netlist against the revision's RTL                exit 0  exit 0
Routed revision netlist against the revision's RTL        exit 0  exit 0
Routed base netlist against the base RTL                  exit 0  exit 0
Patch with one connection dropped (must fail)             exit 3  exit 3
Unpatched netlist against the revision's RTL (must fail)  exit 2  exit 1
========================================================  ======  ======

The sign-off command's own ``equiv`` and ``rtl`` groups passed on all four
runs as well.

Own checks
----------

==============================  =============================  =============================
Check                           Base                           Revision ab
==============================  =============================  =============================
Flat timing, four sessions      passes: +14.7 ps setup at SS,  passes: +14.7 ps setup at SS,
                                +9.4 ps hold at FF             +8.9 ps hold at FF
Scan shift, partition           8 chains, 9,233 flops, passes  8 chains, 9,233 flops, passes
Scan shift, top                 36 chains, 38,500 flops,       36 chains, 38,516 flops,
                                passes                         passes
Control outputs after reset     passes (RTL and netlist)       passes (RTL and netlist)
Targets of the partition        the sum of both levels'        the same miss; ECO cells 2
                                sign-off drops reads 5.25%     of 300
                                (miss, from the tool figure)
Targets of the top              6 of 6                         7 of 7; ECO cells 71 of 100
Top drop, own (``top-ir``)      2.19% VDD (miss), 1.76% VSS    2.19% VDD (miss), 1.76% VSS
Top drop, ``ir_feed.py``        2.30% VDD, 2.16% VSS (misses)  2.30% VDD, 2.16% VSS (misses)
==============================  =============================  =============================

::

  ir_top: VDD worst drop 15.32 mV (2.19%) at u_stats.u_lane_bank.u_ram.u_macro (479.97, 144.62 um)
  ir_top: VDD top 2.19% of 2%, with the partition's 0.80% 2.98% of 3%  MISS
  targets: ECO cells (top)                 71.00 cells   limit 100 cells  ok  (71 added, 0 moved)

Make stopped when the base's own checks reported these listed misses, so
the revision's own checks did not start in the whole run. They were run in
the same clone right after it with ``make CHECK_ONLY=1 own-checks-eco``
(results above), and ``make handoff``, with its list as corrected in
commit 7841705, found all 32 views there. ``make signoff`` now notes each level's own-check verdict
and goes on (commit 8d88b3d).

A first whole run of commit 01fefa8 stopped when the build disk filled:
the base top's ``mutants`` group and the top revision's run ended with
``No space left on device``. Its partition runs had passed with the same
figures. Old build folders were removed and the run was made again from a
clean clone of cb5709a, which adds the top's own drop estimate and the
testbench changes of ``runs/mutants.rst`` (sections Miss counter and bus
address, Counter checks of run counter_clear).

Hand-off views
--------------

``make handoff`` lists the views of both levels and revisions, which the
run built: GDS, netlist, SPEF, SDC and Liberty at SS, TT and FF in
``build/pcs_port/final``, ``build/pcs_top/final``,
``build/eco/a/pcs_port/final`` and ``build/eco/ab/pcs_top/final``, and the
partition's LEF abstract and pin order in both partition folders.
