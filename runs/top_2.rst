Top route 1: pins against the M5 width table
============================================

The first top run through detailed routing left 3,002 violations, and the
final report's extraction refused the layout for its shorts:

======================  ====  ====
Violation               M5    M6
======================  ====  ====
Width table             1499  0
Min area                1489  0
Short                   5     7
End-of-line keep-out    2     0
======================  ====  ====

Global routing had closed with 15 tracks over on 13 gcell edges and none
short. Of the violations, 1,328 width-table and 1,328 min-area faults lay
on the lane pins at the south edge, and 171 and 161 on the north pins.

Causes and fixes
----------------

The floorplan draws every top pin 0.048 um wide. M5's width table allows
0.024 um and next 0.12 um, so each pin fails it, and the router's short
stub on it fails min area as well. The partition's own pins had been
narrowed to one M5 wire for the same reason. The top's floorplan hook now
redraws every pin 0.024 um wide at the same centre, on an M5 track.

The five M5 shorts were between a signal and the end of a VDD strap of the
top's M5 grid, which stopped right at a partition's north pin edge, on the
track of the pin below it. The partitions' grid now keeps the top's M5
straps 1 um off their north edge, which the row halo leaves empty anyway.
The M6 shorts were pin accesses from M6 into the partition's blocked M6;
none came back after the two fixes above.

The next run also moved the partitions' aim from the insertion at their
latest register (285 ps) to their mean (245 ps, midway between the model's
min and max clock tree paths), since port budgets count from mean arrivals.

=============================  ========  ========
Figure                         Route 1   Route 2
=============================  ========  ========
Router violations              3,002     0
GRT overflow (tracks, edges)   15, 13    14, 12
GRT edges short of tracks      0         0
=============================  ========  ========

Route 2 is the run of top 3.
