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

Second whole run
----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran without a stop from a
clean clone of commit 46788e5, with ``build/`` linked to an empty folder.
It built both levels, ran the sign-off command whole on each
(port-signoff-7, top-signoff-6) and the project's own checks. Make ended
with exit 2, because two own checks report the top's supply drop as a miss.

::

  SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  OPEN  ir           0 of 2 items passed, 1247 s
          fail drop/VDD: 4.137 % (at most 2), 29 mV at u_port0 (115.56, 56.382) [open: tool: ...]
          fail drop/VSS: 4.4559 % (at most 2), 31.2 mV at u_port1 (352.296, 55.998) [open: tool: ...]
  OPEN  drc          3 of 4 items passed, 5648 s
          fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN pcs_top (not signed off): 26 passed; open: ir, drc

Both ``tool:`` rows were tried again in this run, and the command still
hangs each partition's load on one node at its centre and does not draw
the partitions' register files. No V7.M7.EN.1 or M7.AUX.3 marker is left
(``runs/closure_3.rst``).

==========================  ========================  ========================
Figure                      port-signoff-6 (7b6c751)  port-signoff-7 (46788e5)
==========================  ========================  ========================
Verdict                     FAIL (ir), goal open      PASS
Setup, hold (worst mode)    +39.9 ps, +8.6 ps         +55.8 ps, +8.7 ps
Port latency, workload      151 cycles                157 cycles
Worst marker phase          164 cycles                159 cycles
Supply drop, VDD            1.005%                    0.796%
Synthesized, placed cells   63,055, 70,971            63,405, 70,494
Power, workload             101.1 mW                  101.0 mW
Line and branch coverage    99.7%, 99.4%              99.7%, 99.4%
Mutants, all and control    28 of 30, 17 of 20        29 of 30, 17 of 20
==========================  ========================  ========================

==========================  ========================  ========================
Figure                      top-signoff-5 (ba2e028)   top-signoff-6 (46788e5)
==========================  ========================  ========================
Verdict                     FAIL (drc)                OPEN (ir, drc: tool:)
Setup, hold (worst mode)    +62.7 ps, +10.1 ps        +56.8 ps, +10.4 ps
DRC markers                 311 V7, 26 M4.S.2         26 M4.S.2
Own placed cells            10,716                    10,745
Power, workload             421.2 mW                  420.7 mW
Line and branch coverage    99.4%, 98.8%              99.4%, 98.8%
Mutants, all and control    29 of 30, 17 of 20        29 of 30, 17 of 20
==========================  ========================  ========================

==================================  =====================================
Own check                           Result
==================================  =====================================
Flat timing, four sessions          passes: function mode +14.7 ps setup
(flat-14)                           at SS and +9.4 ps hold at FF, shift
                                    mode +16.5 ps and +9.4 ps hold
Scan shift, partition               8 chains, 9,233 flops, passes
Scan shift, top                     36 chains, 38,500 flops, passes
Control outputs after reset         passes at both levels
Targets of the partition            utilization 45.56%, SLVT 4.09%; the
                                    sum of the two levels' sign-off drops
                                    reads 5.25% against 3% (fails)
Targets of the top                  6 of 6 met, channels 9.94 um, SLVT
                                    5.19%
Top drop with the load spread       2.30% VDD and 2.16% VSS against 2%,
                                    3.10% and 2.95% summed against 3%
                                    (VDD fails)
==================================  =====================================

The partition's surviving mutants are 21, 94, 98 and 103, each worked
through in ``runs/mutants.rst``. The top's are 15 (listed there), 104 (the
matcher's start condition, which the same record proves equivalent), and
two control survivors new with this draw, 96 (``transfer`` stuck at 1 in
the address register of ``top_ahb``) and 110 (a reset value of a lane's
miss counter), which are not worked through yet.
