Late changes on the routed databases
====================================

Changes A and B were made as ECOs on the base routed by the whole run of
commit 46788e5 (port-signoff-7 and the top's layout of the same run),
copied into a build folder of their own. The netlist patch ran at commit
eeb0cd6 and the stages at f164cfb and a7f6cd4.

Netlist patch
-------------

``scripts/eco_patch.py`` compared the routed base netlist with a synthesis
of each revision by random simulation over the shared registers, ports and
macro pins, then mended the changed registers with as few gates as it
could find:

::

  eco: 497 sinks changed, 0 new registers
  eco: round 1: 497 sinks differ; _014845_ becomes and of itself and _001617_, which mends 68 (33 s)
  eco: round 2: 429 sinks differ; _014843_ becomes and of itself and _001620_, which mends 429 (31 s)
  eco: 2 cells added, 0 removed, 2 nets

Change A is thus two AND2 gates on the compactor's two delete terms, each
with the start flag of the next block. Change B adds 71 cells, 16 of them
the new flops, and removes 27 base cells of the old read path.

==================================================  ========  ========
Equivalence (the project's proof, exit 0 passes)    Change A  Change B
==================================================  ========  ========
Patched netlist against the revision's RTL          exit 0    exit 0
Routed base netlist against the base RTL            exit 0    exit 0
Patch with one connection dropped                   exit 3    exit 3
Unpatched netlist against the revision's RTL        exit 2    exit 1
==================================================  ========  ========

The last two rows must fail, and do. For change A the unpatched netlist
ends undecided within the 480 s budget rather than refuted, and the dropped
connection is refused as an open input, not found as a functional
difference. The top's check compares from reset with no clock tick counted
and with its control rule off, so crossings and glitches are not compared.
The pairs of the dropped connection and the unpatched netlist were run on
the base routed at commit aa79e4c, the rest on the base of 46788e5.

Layout
------

``flow/hooks/eco_stage.tcl`` applied each edit list to the base's final
database in the kept whitespace, with every other cell locked.

=================================  ==================  ==================
Figure                             Revision a          Revision ab (top)
=================================  ==================  ==================
Cells added                        2                   78 (7 for hold)
Cells removed                      0                   27
Cells resized                      0                   1
Cells moved                        0                   0
Nets rerouted                      6                   210
Router markers                     0                   0
Setup, hold (sign-off)             +55.8, +8.7 ps      +56.8, +7.8 ps
Goal, cells added and moved        2 of 300            78 of 100
=================================  ==================  ==================

The 16 new flops of change B hang on leaves of the fabric clock tree 1.1 to
14.2 um from their drivers, and each joins the nearest chain of its clock.
The first top stage repaired hold to a 5 ps margin and added 58 buffers and
5 resized cells, although iteration 2 had already taken the four new ends
from -2.7 to +9.0 ps with 7 buffers; that took the change to 129 cells. The
repair now stops at zero, which gave 78.

Sign-off
--------

Revision a passed frozen, equiv, bench, slack and routing (port-eco-a-1
and -2), with its revision's testbench of twelve runs: 159 cycles at the
worst marker phase and 157 in the workload. Its first equivalence run left
two Chien-search registers undecided, with the revision's own synthesis as
its netlist; with the patched netlist, from which the layout was built, it
passed in 122 s. Revision ab at the top passed frozen, equiv, slack and
routing (top-eco-b-1). Its goals group judged only the cells figure, since
the partial run measured no bench or die figure.

The whole sign-off run of revision a, recorded with ``--record``
(port-eco-a-2, commit 20cc827), is SIGNOFF PASS with 29 checks, frozen,
mutants, drc, ir and goals among them:

::

  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pcs_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not run on the top's revision: its whole sign-off run and levels check.
Not run on either revision: flat timing, the scan shift through every
chain, the four-state check and targets.py, and the hand-off release.
