Top supply drop at the register files
=====================================

The sign-off command's figure of the top's supply drop stays a fault of
the command (row ``pcs_top*:ir``). The project's stand-in was
``scripts/ir_feed.py``, whose term for the top's own cells is the worst
node of the command's own analysis, and that node is a statistics register
file modelled on M1. ``scripts/ir_top.tcl`` (``make top-ir``) now solves
the top's grid with each block's current at its own supply pins: each
partition's 101.0 mW over its M6 pins, each register file's 6.68 mW (its
power table and the limits' ``macro_mw``, as sign-off adds them) over its
M4 pins, and the top's cells with the instance powers of sign-off's power
run. Each net is fed over its 47 M9 pins.

On the top of the whole run (the base of release 1.0) it reads:

::

  ir_top: VDD worst drop 15.32 mV (2.19%) at u_stats.u_lane_bank.u_ram.u_macro (479.97, 144.62 um)
  ir_top: VDD top 2.19% of 2%, with the partition's 0.80% 2.98% of 3%  MISS
  ir_top: VSS worst drop 12.34 mV (1.76%) at u_stats.u_lane_bank.u_ram.u_macro (479.97, 144.62 um)
  ir_top: VSS top 1.76% of 2%, with the partition's 0.80% 2.56% of 3%  ok

The check fails on a bad input: with every other M9 strap taken out it
reads 2.92% on VDD and 2.55% on VSS.

Cause
-----

The worst node is the lane register file's south M4 VDD pin. Each
register file has 18 VDD pins on M4 at a 1.536 um pitch, and the macro
grid crosses them with eight VDD stripes on M5 at a 1.08 um pitch. The
stripes reach M8 only where they cross the core's M8 straps, at y = 136.76,
146.76 and 156.76 um, so the south pin lies 5.2 um below the first row of
stacks. Each stack has one V5 cut (11.8 ohm) and one V6 cut (8.2 ohm),
since M6 is kept at its minimum width there, and the 24 stacks of a net
carry the macro's 9.5 mA. The south row carries 3.58 mA, 0.455 mA on its
worst stack, which loses about 9.3 mV in its two cuts alone.

Fix
---

The macro grid's M5 stripes now stand 0.54 um apart (``flow/hooks/pcs_top_grid.tcl``),
which gives 45 stacks a net a macro with the via kinds that the grid
already uses. Other ideas were judged on the placed top with the same
analysis:

=====================================================  ========  ========
Grid over the register files                           VDD (mV)  VSS (mV)
=====================================================  ========  ========
Stripes at 1.08 um, one V5 and V6 cut a stack          15.30     12.31
Stripes 0.216 um wide                                  15.08     11.05
Stripes at 0.72 um                                     11.77     9.34
Stripes at 0.54 um (kept)                              9.40      7.31
M6 pads of full height under the stacks                6.25      4.12
=====================================================  ========  ========

The M6 pads broke M6.W.2 at sign-off before (``runs/top_closure.rst``), and
more rows of cuts a stack need via geometry that the deck has not judged,
so neither was kept. An M8 strap of the macro grid over the register
files' south edge cut VDD off from M9 and was dropped.

The top was rebuilt with the change on commit 6118fcb (top-grid-1) and
judged by sign-off's ``power``, ``ir``, ``grid``, ``slack``, ``routing``,
``electrical`` and ``drc`` groups and by ``make top-ir``:

==========================  =======================  =======================
Figure                      Base of release 1.0      top-grid-1
==========================  =======================  =======================
Own drop, VDD               15.32 mV (2.19%), MISS   10.38 mV (1.48%)
Own drop, VSS               12.34 mV (1.76%)         11.20 mV (1.60%)
Sum with the partition      2.98%, 2.56%             2.28%, 2.40%
Worst node, VDD             lane register file       a cell rail east of
                                                     the codeword file
Setup, hold (sign-off)      +56.8 ps, +10.4 ps       +59.1 ps, +10.0 ps
Grid, routing, electrical   pass                     pass
DRC                         26 M4.S.2 (tool:)        26 M4.S.2 (tool:)
Sign-off IR (tool:)         4.14%, 4.46%             4.14%, 4.46%
==========================  =======================  =======================

The new worst node is a stretch of cell rail between the codeword file's
east halo and the core stripe at x = 472.39 um, fed from one side only.
The change is on main after release 1.0 and has not been through a whole
``make signoff`` or the ECO stages, so the release's figures stand until
that run.

Whole run
---------

The whole run of commit 9afadf0 (``runs/whole_run_2.rst``) took the grid
change through the base and change B's ECO stage:

::

  ir_top: VDD top 1.53% of 2%, with the partition's 0.87% 2.40% of 3%  ok
  ir_top: VSS top 1.73% of 2%, with the partition's 0.87% 2.60% of 3%  ok

The revision reads 1.52% and 1.73%. The worst node on both rails is now a
clock buffer beside the lane register file, and the register file's own
pin reads 8.86 mV on VDD, against 15.32 mV on release 1.0. The row
``top_ir`` has left the pending list.
