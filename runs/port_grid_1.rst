Port grid 1: supply drop in the register files
==============================================

Sign-off of the routed partition failed ``ir`` at 2.70% on VDD and 2.74% on
VSS, against the partition's share of 1.0% (record Port sign-off 1). The
drop sat in the register files, which draw the power that the limits file
gives them:

==================  ===========  ===============
Macro               Power (mW)   Drop (mV)
==================  ===========  ===============
32x46, three        0.6          15.1 to 18.9
64x64, four         1.0          7.1 to 9.2
128x64, four        1.4          3.8 to 4.0
==================  ===========  ===============

A register file's supply pins are M4 stripes across its width. The macro
grid only joined them to the core's M5 straps, 5.4 um apart, and a macro
6.08 or 8.36 um wide is crossed by one strap of each net, so a single column
of V4 cuts fed the whole macro. The narrow 32x46 macros, with the highest
power for their width, fared worst.

The macro grid now draws M5 stripes of its own over each register file,
0.12 um wide and 1.08 um apart a pair, joined down to the M4 pins and up to
the M6 straps. This is part of the floorplan, so continuous integration
builds it too. Placement changed in detail with it (71,359 instances after
placement, against 71,327), since the placer's routing estimate sees the
new stripes. A trial with the stripes
given to the flow from outside the repository came out as follows, with
``--only ir,grid,routing`` of sign-off:

=========================  ===============  ===============
Figure                     Before           With stripes
=========================  ===============  ===============
Drop on VDD                2.70% (18.9 mV)  1.00% (6.98 mV)
Drop on VSS                2.74% (19.2 mV)  0.94% (6.59 mV)
Worst macro (VDD)          18.9 mV          5.6 mV
grid, routing              pass             pass
Router violations          0                0
Setup WNS, slow (flow)     43.5 ps          27.4 ps
Hold WNS, fast (flow)      8.0 ps           6.8 ps
=========================  ===============  ===============

The worst point is now a standard cell, ``clkbuf_regfile_6`` in the channel
between the first two deskew macros, at 7.0 mV, which it also read before
the change. That leaves the partition at its limit with almost no margin:
any growth of power near the north edge will fail ``ir`` again, and the
next step would be a denser M2 to M5 connection in the macro channels.

Setup slack fell by 16 ps with the new placement, and both layouts meet
the clock. The trial's timing and function were not signed off; the rebuilt
layout of the flow was (record Port sign-off 2).
