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
count in top-signoff-5. The partition's views changed with the moved
clock buffers, and so did the top's repair, but no run isolated why the
count fell.
