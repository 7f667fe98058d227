Top closure: supply drop, DRC, clock tree and hold
==================================================

These runs take the top from top-signoff-2 (commit e5905c3) towards
sign-off. They use the sign-off command 1.6d, whose top IR analysis no
longer hangs each partition's load on a node at its centre. Top-signoff-3
is that command's ``ir`` and ``drc`` groups on the unchanged layout, rebuilt
from commit f9a41cc, and gives the same figures as top-route-10.

Supply drop
-----------

::

  fail drop/VDD: 2.0569 % (at most 2), 14.4 mV at u_stats.u_lane_bank.u_ram.u_macro (481.054, 144.912)
  fail drop/VSS: 2.2403 % (at most 2), 15.7 mV at clkbuf_regfile_1 (469.206, 156.6)

The worst cells sat in the channel between the two statistics register
files, near its north end. The M8 straps stood 20 um apart, so the channel
had one M8 pair, at y = 142 um, and its cells 14 um further north were fed
along 0.12 um M5 straps. The M8 straps now stand 10 um apart, which puts a
pair at y = 152 um.

=============  ==========================  ==========================
Run            VDD                         VSS
=============  ==========================  ==========================
top-signoff-3  2.06% (14.4 mV), macro      2.24% (15.7 mV), channel
top-signoff-4  2.05% (14.4 mV), macro      below 2%, passes
=============  ==========================  ==========================

The VDD figure that remains is the lane bank's register file itself. The
report gives that macro's supply as 65 nodes on M1: one at its centre,
which reads 685.6 mV, and 64 at x = 473.4 to 473.6 um in the channel beside
it, which read 695.3 to 695.9 mV. The macro has no M1 there. Its VDD pins
are M4 stripes across its 8.36 um width, which the grid's own M5 stripes
cross every 1.08 um. The figure therefore stands for the analysis's model
of the macro's connection, not for the grid, and it is listed as a fault of
the command. The worst standard cell of the report, clkbuf_regfile_1, reads
689.2 mV (1.54%).

DRC
---

Top-signoff-2 found 396 markers of M6.W.2, the largest M6 height of
0.64 um, beside the statistics register files, and top-signoff-3 found the
same class. pdngen sizes the M6 and M7 metal of a via stack from M5 to M8
to the 1.6 um M8 strap above it, so every such stack held a 1.574 um tall
M6 pad. A check of the grid alone counted 2,859 such pads. Both M5-to-M8
connections of the grid now keep their M6 and M7 metal at the minimum
width (``-min_width_layers {M6 M7}``), and the same check finds no M6 pad
taller than 0.288 um.

Top-signoff-4 (the ``drc`` group on top-route-14, 5,324 s) found no marker
of M6.W.2, and two classes beyond a stock block's:

::

  fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (571.39, 108.17) in pcs_top ...
  fail rule/V7.M7.EN.1: 305 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (504.66, 133.40) ...
  note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64

The V7 markers sit on the via stacks from M5 to M8 in the top's band: M7
at the minimum width no longer encloses V7 on two opposite sides. Only M6
now stays at the minimum width, which is all that M6.W.2 needs; no DRC run
has checked that grid yet. The M4.S.2 markers (30 in all, in u_port1 and
u_port2) lie at 95.73 to 95.76 um from the partition's origin, on the pin
edge of the decoder buffer's register file ``g_bank[0].u_high``, whose
edge stands at 95.79 um. The deck draws the top's own register files from
their LEF pins, as its note says, but not the partitions' register files,
which have no layout either, so the pin-access wires there meet pins that
are not drawn. The partition's own DRC, which does draw them, passes, and
the class is listed as a fault of the command.

Clock tree and hold
-------------------

The top had 3,125 hold buffers on top-route-10, most of them on lane nets.
Two causes were found.

First, the hold repair before routing worked on estimated parasitics. The
estimate put the top's register tree 13% later than extraction did (544 ps
against 476 ps at SS), and the partitions' clock pins 16% later (290 ps
against 240 to 264 ps), while the partitions' own insertion came from
their extracted views. Before routing the top's reference therefore stood
late at FF, and the repair after global routing buffered every lane output
(2,953 hold buffers in top-route-11, where the routed outputs then had
100 ps of hold slack). Hold is now repaired once, after detailed routing,
on extracted wires, and the repair after global routing takes no hold
margin.

Second, the top's registers were balanced to a partition insertion of
245 ps, taken from the clock paths of the partition's timing model, while
flat timing measures 279 to 285 ps behind the partitions' clock pins at SS
and 156 to 158 ps at FF. The register tree and the partitions' trees also
scale differently between the corners (298/476 against 157/282), so they
can agree at one corner only. With the measured insertion, top-route-11
put the top's registers at 317.7 ps at FF against the partitions' 310 to
324 ps, and 21 ps ahead of them at SS.

========================  ==============  ============  ============  ==========
Run                       Insertion (ps)  Hold repair   Hold buffers  Flat WNS
========================  ==============  ============  ============  ==========
top-route-10 (flat-6)     245             before route  3,125         -4.8 ps
top-route-11 (flat-7)     282             before route  3,771         +22.6 ps
top-route-12 (flat-8)     282             after route   1,289         +2.7 ps
top-route-13 (flat-9)     258             after route   about 2,400   -25.8 ps
top-route-14 (flat-10)    282             after route   1,503         -1.7 ps
top-route-15 (flat-11)    282             after route,  1,501         +7.6 ps
                                          setup kept
                                          10 ps
========================  ==============  ============  ============  ==========

Top-route-11 reads the partition of the frozen RTL, top-route-12 and -13 a
draft of commit d3b7bb5 with the levels 10 entries lower, and top-route-14
the partition of commit d3b7bb5.
The repair after routing still places about 800 of its buffers on lane
nets (462 on rx_data, 313 on tx_data in top-route-14): with the reference
at the partitions' mean at FF, the lane pins' hold windows are narrower
than the derates, the 8 ps uncertainty and the 5 ps margin together, and
the partitions' clock pins spread by up to 10 ps after routing. Moving the
reference 24 ps earlier (top-route-13) made both sides worse. The top's
function-mode setup slack fell to +0.4 ps in top-route-14, and flat timing
misses by 1.7 ps. Both stay listed. The clock pins could be balanced after
routing, on extracted wires, where the estimate's error is gone.

Flow mode
---------

The flow's own repair mode leaves ``scan_en`` free at the function period,
so that shift paths get hold repair, and its setup then misses by 254.9 ps
on ``scan_en`` into the partitions (top-route-14). Sign-off holds
``scan_en`` by case analysis in function mode and times it at 10 ns in
shift mode, where both pass, so this is a figure of the flow and not a
target. It is no longer listed as pending.
