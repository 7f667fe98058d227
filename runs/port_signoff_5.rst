Partition sign-off, second pass
===============================

Port-signoff-5 is the whole sign-off of the partition built by
``make BUILD=build/r1 signoff`` from commit fb2e613: the RTL with the cases
of the second review (high water 17, local fault fill, hunt), the outline
of 46%, and typical views. The layout equals port-route-6. The run wrote
``runs/signoff.csv`` (``--record``).

Verdict: SIGNOFF OPEN. Every check passed except one goal, which is listed
in ``signoff/pending``:

::

  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  goals        3 of 4 items passed
        fail bench_tx_marker_latency_cycles: 169 (at most 160) [open: ...]
  SIGNOFF OPEN pcs_port (not signed off): 27 passed; open: goals

=============================  ===================  ===================
Figure                         port-signoff-3       port-signoff-5
=============================  ===================  ===================
Setup, worst mode and corner   +49.1 ps             +41.3 ps
Hold, worst mode and corner    +9.0 ps              +7.8 ps
Die                            28,740 um2           26,333 um2
Cell area                      10,044 um2           10,077 um2
Placed cells                   70,468               71,153
Synthesized cells              62,770               63,201
Power (workload)               101.4 mW             101.5 mW
IR drop, VDD and VSS           passed (< 1%)        0.978% and 0.984%
Lines, branches covered        passed               99.6%, 99.3%
Mutants, all and control       29 of 30, 18 of 20   29 of 30, 17 of 20
Latency, workload              159 cycles           158 cycles
Latency, worst marker phase    not run              169 cycles
=============================  ===================  ===================

The control mutants that survive are the chien overflow inverted, the
lane buffer's direct-path compare stuck at 0, and the codeword buffer's
marker descriptor stuck at 1. The first and third were listed before
(``mutants.rst``). The lane buffer survivor is new in this draw and has
not been analysed yet, so it stands as an open weakness of the testbench
in ``signoff/pending``.

The run took 26 minutes on 8 cores, alongside a CI run.
