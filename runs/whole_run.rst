Whole sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=8`` ran from a
clean clone of commit 7b6c751, with ``build/`` linked to an empty folder.
It built the partition from its RTL to its hand-off views and ran the
sign-off command whole on it (port-signoff-6). The partition's run ended
with SIGNOFF FAIL, so make stopped before the top, as the target's order
asks.

::

  FAIL  ir           1 of 2 items passed, 2381 s
          fail drop/VDD: 1.005 % (at most 1), 7.03 mV at clkbuf_regfile_6 (15.012, 108.81)
  OPEN  goals        4 of 5 items passed, 0 s
          fail bench_tx_marker_latency_cycles: 164 (at most 160) [open: ...]
  SIGNOFF FAIL pcs_port (not signed off): 25 passed; failed: ir; open: goals

The partition's drop on VDD, 0.978% on the frozen RTL (port-signoff-5), now
reads 1.005% against its share of 1%, at a clock buffer of the first
deskew register file near the north edge. It was not listed, since no run
before this one had measured the changed partition's drop.

The same clone, moved on to commit ba2e028, which lists that drop and
carries the top grid's V7 fix and the testbench changes that followed,
then built the top on the partition's views (``make top-handoff``), ran the
sign-off command whole on it (top-signoff-5) and ran the project's own
checks (``make signoff-scripts``). The partition's RTL and flow are the
same at both commits.

==========================  ============================  ============================
Figure                      port-signoff-5 (fb2e613)      port-signoff-6 (7b6c751)
==========================  ============================  ============================
Setup, hold (worst mode)    +41.3 ps, +7.8 ps             +39.9 ps, +8.6 ps
Port latency, workload      158 cycles                    151 cycles
Worst marker phase          169 cycles                    164 cycles
Synthesized cells           63,201                        63,055
Placed cells                71,153                        70,971
Die                         26,332.8 um2                  26,209.0 um2
Power, workload             101.5 mW                      101.1 mW
Supply drop, VDD            0.978%                        1.005%
Line and branch coverage    99.6%, 99.3%                  99.7%, 99.4%
Mutants, all and control    29 of 30, 17 of 20            28 of 30, 17 of 20
==========================  ============================  ============================

The partition's mutant survivors are 21 (a read hold in the 64x64 wrapper),
28 (``landing`` stuck at 1 where the compactor notes its tail idle), 94
(the Chien search's overflow flag), 98 (the lane buffer's direct path) and
103 (a marker flag of the codeword buffer). Runs/mutants.rst works through
98, 94, 103 and 21; survivor 28, new with this draw, is proved
equivalent there.

The top's run (top-signoff-5, commit ba2e028, 71 minutes with the own
checks):

::

  FAIL  drc          3 of 5 items passed, 3992 s
          fail rule/V7.M7.EN.1: 311 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (434.46, 133.40) ...
          fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (571.36, 105.87) ... [open: tool: ...]
  OPEN  ir           0 of 2 items passed, 1412 s
          fail drop/VDD: 4.1429 % (at most 2), 29 mV at u_port0 (115.56, 56.382) [open: tool: ...]
          fail drop/VSS: 4.4623 % (at most 2), 31.2 mV at u_port1 (352.296, 55.998) [open: tool: ...]
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL pcs_top (not signed off): 25 passed; failed: drc; open: ir, levels

Keeping the M7 metal of the grid's via stacks at its full pad (commit
6616804) did not remove the V7 markers, which top-signoff-4 had found with
both M6 and M7 at the minimum width; the class stays a listed miss. With
the partition's whole run in the build folder, the IR analysis again hangs
each partition's load on one node at its centre (a fault of the command),
which now reads 4.14% and 4.46%, against 5.60% and 6.40% with M8 straps
20 um apart.

==================================  =====================================
Own check                           Result
==================================  =====================================
Flat timing, SS setup (flat-12)     +6.1 ps, passes
Flat timing, FF hold                -6.7 ps (TNS -11.2 ps), fails
Scan shift, partition               8 chains, 9,223 flops, passes
Scan shift, top                     36 chains, 38,460 flops, passes
Control outputs after reset         passes at both levels
Targets of the partition            utilization 45.77%, SLVT 3.83%; the
                                    sum of the two levels' sign-off drops
                                    reads 5.47% against 3% (fails)
Targets of the top                  6 of 6 met, channels 9.94 um, SLVT
                                    5.12%
Top drop with the load spread       2.32% VDD and 2.17% VSS against 2%,
                                    3.32% and 3.17% summed against 3%
                                    (fails)
==================================  =====================================

Top-route-15 met flat hold by 7.8 ps on the same flow. The whole run's
top placed differently on the rebuilt partition views, and its hold repair
kept its own 5 ps margin at the top's pins, while flat timing sees the
partitions' leaves, whose clock pins spread by up to 10 ps.
