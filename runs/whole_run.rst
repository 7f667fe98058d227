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
98, 94, 103 and 21; survivor 28 is new with this draw and is not worked
through yet.
