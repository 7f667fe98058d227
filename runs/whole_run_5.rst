Trial whole runs of the swing-tracking rate matcher
===================================================

Two runs of ``make -j4 signoff SIGNOFF_FLAGS=--record THREADS=6`` started
from clean clones with empty build folders, each beside a CI run, with the
sign-off command at version 1.6d. Neither completed: the first was stopped
on its finding, and the second was still in the top's sign-off when the
session ended. The figures below come from the make logs and the sign-off
reports of these runs; ``runs/signoff.csv`` still holds those of
a36319c.

Commit ab16d48 (RTL of 676361b)
-------------------------------

The partition's flow and the ECO stages ran. The base partition's
sign-off was still running when the run was stopped, but its slack group
had passed. Revision a's sign-off (``pcs_port_eco``) failed its slack
group:

::

  fail setup/func/SS: -0.046047 ns (at least 0), u_rate_match.last_low[3]$_SDFFE_PP0P_/QN to u_rate_match.g_ram[0].u_ram.u_macro/ren_in; 550 of 19651 endpoints miss, by 11.19 ns in all

The ECO stage of revision a reported the base at +22.8 ps, the patched
layout at -104.4 ps through the two new cells, and -54.7 ps after 41
threshold-voltage swaps. In a steady stream the deletion enable took the
floor's comparison and the steady state in the same cycle, and change A's
two AND2 cells sit behind it in the compactor. Commit 36e6ae9 takes both
from registers for deletion.

Commit 36e6ae9 (and its documents, ac7c48d)
-------------------------------------------

========================  =========================  ================  ======================================
Run                       Verdict                    Setup, hold (ps)  Figures
========================  =========================  ================  ======================================
port-signoff-12           SIGNOFF PASS, 27 checks    +15.3, +9.6       65,538 cells synthesized, 73,532
                                                                       placed, 10,279.4 um2 of cells,
                                                                       101.2 mW, drop 0.871%, workload
                                                                       148 cycles
port-eco-a-7              SIGNOFF FAIL, 27 passed,   -25.5, +9.6       2 cells added, 13 resized
                          slack failed
top-signoff-10            not completed              -                 the top's flow ran and its views
                                                                       were written; its slack group
                                                                       passed (36 of 36 items), DRC and
                                                                       the rest of the run had not ended
========================  =========================  ================  ======================================

Revision a misses setup by 25.5 ps on 281 endpoints:

::

  fail setup/func/SS: -0.025529 ns (at least 0), u_rate_match.in_flight[1]$_SDFF_PP0_/QN to u_rate_match.level[5]$_SDFF_PP0_/D; 281 of 19655 endpoints miss, by 1.692 ns in all

The ECO stage reported the base at +10.3 ps, the patched layout at
-65.2 ps, and -31.7 ps after swapping 15 cells, after which no swap was
left: every cell of the worst path is already of the fastest threshold
voltage. That path runs from the reads in flight through the blocks held,
the floor's comparison and the insertion into the compactor, through
change A's two cells (``eco_a_g1``, ``eco_a_g2``), and on through the read
enable into the FIFO level. The insertion keeps the floor's comparison in
the cycle, since taking it one cycle late cost 3 of 64 releases of
``serdes_offsets`` (``rate_match.rst``, section Sixth design). The base
partition meets the same path with 10 to 15 ps to spare.

The routed partition of 36e6ae9 is ``pcs_port_routed_trial.png``. The
release's pictures stay as they were.

Commit 88e0b05: layout trial of the partition and revision a
------------------------------------------------------------

88e0b05 takes the floor and the top less the blocks held from the next
state of the windows into registers, so that the insertion path keeps one
add and the comparison. The rules are unchanged (``rate_match.rst``,
section Sixth design). ``make eco-port-a THREADS=8`` from a clean clone
built the partition and revision a; ``signoff run
signoff/pcs_port_eco.toml --only slack,electrical,frozen`` and ``make
eco-equiv-final-a`` then checked the revision (port-eco-a-8):

==============================  ==============================================
Step                            Result
==============================  ==============================================
Synthesis                       65,777 cells, 11,263.3 um2; estimate 33 ps
                                short on the decoder's path, as on main
ECO stage of revision a         base +12.1 ps; patched -59.8 ps; +5.0 ps
                                after 165 threshold-voltage swaps (2 cells
                                added, 163 resized)
Slack, electrical, frozen       pass: setup +13.4 ps, hold +9.5 ps
Equivalence of the patched      equivalent
netlist with revision a
==============================  ==============================================

In the same clone, ``make top-handoff eco-top-b THREADS=8`` then laid out
the top and revision b on that partition, and ``signoff run`` with
``--only slack,electrical`` (``pcs_top``) and ``--only
slack,electrical,frozen`` (``pcs_top_eco``) checked them (top-trial-11,
top-eco-b-7): all pass, with setup +62.1 ps and hold +2.7 ps at the top
and +62.0 ps and +2.7 ps in revision b. The other checks of both levels,
the own checks and the 'tool:' rows were not run on 88e0b05.
