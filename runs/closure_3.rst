Third closure pass
==================

This pass took three listed misses of the whole run (port-signoff-6,
top-signoff-5) back to their causes: the partition's supply drop, the top's
V7 enclosure and flat timing at FF. Each fix was judged on a rebuilt
layout, port-route-13 and top-route-16, before the second whole run.

Partition supply drop
---------------------

Port-signoff-6 read 7.03 mV (1.005%) on VDD against the partition's share
of 1%. The worst nodes were a clock buffer and two hold buffers at
(15.0, 108.8) um, right of the first deskew register file:

::

  clkbuf_regfile_6  M1  15.0120  108.8100  0.692965
  hold8608          M1  15.1470  108.8100  0.692965

That buffer is the copy of a leaf buffer that clocks the register file
(``flow/hooks/cts_repair.tcl``). It drives the macro's two clock pins and
draws 30 uW at the workload, about 43 uA, where the hold buffers beside it
draw 0.3 uW each. It stood at the macro's pin edge, at the west end of rows
that begin 2 um from the macro. Those rows are fed only by the channel's
one M5 strap pair at x = 18.85 um, so the current ran 3.9 um along the
M1 and M2 rails. The grid itself was left as it is. Each copy now goes
under the nearest M5 strap outside its macro, here at x = 18.47 um, which
adds about 4 um to a clock net whose insertion the top reads from the
partition's views anyway.

A run of ``ir`` and ``slack`` on the rebuilt partition (port-route-13)
gives:

==========================  ==================  ==================
Figure                      port-signoff-6      port-route-13
==========================  ==================  ==================
VDD drop                    7.03 mV (1.005%)    5.57 mV (0.796%)
Worst VDD node              clkbuf_regfile_6    rate-matching
                                                register file
Setup, hold (sign-off)      +39.9, +8.6 ps      +35.7, +9.7 ps
==========================  ==================  ==================

The worst node is now the centre node of a rate-matching register file,
which the analysis models on M1. The pending row of the partition's drop
is removed. That leaves 0.2 points of the share for change A.

Top V7 enclosure
----------------

Top-signoff-5 found 311 markers of V7.M7.EN.1 on the grid's via stacks
from M5 to M8 in the top's band. The kit's rule for generated M7-M8 vias
gives M7 no enclosure, so pdngen drew M7 exactly under the cuts, and the
band has no M7 strap around them:

::

  - via7_8_120_1600_20_1_340_80 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8
      + CUTSPACING 308 48 + ENCLOSURE 0 0 11 24 + ROWCOL 20 1 ;

A hook after the grid (``flow/hooks/pcs_top_grid_enclosure.tcl``) now
draws an M7 rectangle 11 nm wider than the cuts on the east and west under
each such via, 1,946 in the band and over the statistics register files.
The first version broke another rule: at the bottom M8 strap the grid's own
M7 pads are 70 nm tall and stood out of the 54 nm rectangle, and the cross
they formed failed M7.AUX.3, which allows no bend in M7. The rectangle now
spans every grid M7 pad that it overlaps. A check of the grid alone finds
174 such crosses with the first version and none with the second.

==================  ==============  ===================  =============
Rule                top-signoff-5   top-route-16, drc    top-signoff-6
                                    (first version)
==================  ==============  ===================  =============
V7.M7.EN.1          311             0                    0
M7.AUX.3            0               388                  0
M4.S.2 (tool:)      26              26                   26
==================  ==============  ===================  =============

The drc run on top-route-16 took 5,429 s. M4.S.2 stays a fault of the
command (the partitions' register files are not drawn at the top).

Flat timing
-----------

The whole run's flat timing missed hold at FF by 6.7 ps, on ``scan_in[32]``
into the first flop of a statistics chain:

::

  Startpoint: scan_in[32] (input port clocked by clk_core)
  Endpoint: u_stats.u_codeword_bank.stage3_low[28]$_DFF_P_
  ...
  247.0 ^ u_port2/u_transmit.u_lanes.g_lane[1].g_entry[0].entry[18]$_SDFF_PP0_/CLK
  ...
  -6.7   slack (VIOLATED)

The port budgets count from the register nearest the clock's mean arrival,
which the constraints choose in each session. In the top's own session that
register is one of the top's, and its hand-off constraints name it. In the
flat session the partitions' 37,000 registers move the mean to a partition
leaf some 50 ps earlier at FF, so the flat run judged the top's ports by
budgets that neither the top's sign-off nor its hand-off views carry. The
flat run now reads the reference of each clock from the top's hand-off
constraints and fails if it finds none or several. It also runs both modes
at SS and FF, and judges setup and hold in each of the four sessions, where
it judged function mode alone, setup at SS and hold at FF.

==================================  =====================  =====================
Session                             flat-12 (whole run)    flat-13 (top-route-16)
==================================  =====================  =====================
Function mode, SS, setup and hold   +6.1 ps, not judged    +6.8 ps, +23.2 ps
Function mode, FF, setup and hold   not judged, -6.7 ps    +276.3 ps, +8.7 ps
Shift mode, SS, setup and hold      not run                +4,606.8 ps, +23.2 ps
Shift mode, FF, setup and hold      not run                +4,765.0 ps, +8.7 ps
==================================  =====================  =====================

On the layouts of the whole run, with only the references changed, the
function mode reads +15.4 ps and +8.5 ps. A top constraint file with its
references taken out fails the run ("the top's constraints name no single
reference a clock").

The top rebuilt on port-route-13 has 941 hold buffers, 475 of them on
chains that reach a partition pin, against 2,048 and 1,572 by the same
count in top-signoff-5. The whole run's top, on the partition of the later
level policy, has 2,121 and 1,701 again, so the fall came with that one
build of the partition's views and is not a fix.
