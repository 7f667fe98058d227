Top route 2: routed to GDS on the routed partition
==================================================

The top ran from its floorplan to a merged GDS in about three minutes on
four threads, with the fixes of top 1 and top 2: partitions balanced to
the registers at a mean insertion of 245 ps, scan pins above their
partitions, pins one M5 wire wide and the M5 straps kept off the
partitions' north pin edges. Global routing left 14 tracks over on 12
gcell edges, none short, and the router ended clean after seven rounds.
The GDS holds the four instances of the partition's own GDS.

::

  die 984.744 x 168.480 um; top cells 12851, area 1562.1 um2, hold buffers 4244
  channels 9.936 9.936 9.936 um

Slack on the flow's own extraction, both corners in one session, in the
flow's mode and in sign-off's two modes read over it:

=================================  ========  ========  ========
Figure                             Flow      func      shift
=================================  ========  ========  ========
Setup WNS at SS (ps)               -294.5    -4.1      +4557
Setup TNS at SS (ps)               -76,983   -6.2      0
Hold WNS at SS (ps)                +19.4     +18.6     +18.6
Setup WNS at FF (ps)               +30.1     +241.3    +4756
Hold WNS at FF (ps)                -1.3      -0.1      -0.1
=================================  ========  ========  ========

The flow's figures are the scan enable's (top 1). In func mode two lane
inputs miss setup and one misses hold:

::

  u_port3/tx_ready[1] (pcs_port)       1072.98 1077.06   -4.08 (VIOLATED)
  u_port3/rx_valid[2] (pcs_port)       1095.14 1097.24   -2.09 (VIOLATED)
  u_port0/tx_ready[1] (pcs_port)        328.72  328.64   -0.08 (VIOLATED)

These pins have a narrow window in the partition: the model's setup time
there is 169 ps at SS and its hold time 91 ps at FF, so the top's port
buffer and hold cells must land within some 10 ps at SS. The same pins of
every partition are the tightest.

Clock and hold
--------------

After routing, the core registers' mean arrival is 590 ps at SS and 333 ps
at FF, and the partition pins 345 to 372 ps at SS and 185 to 216 ps at FF:
with the model's mean insertion the partitions sit 0 to 27 ps behind the
registers at SS. At the tree they had been within 8 ps; routing shortens
the top's wire-bound tree by about a tenth but not the partitions' fixed
insertion.

Of the 4,244 hold cells, 1,780 came at the tree and 2,464 after global
routing. About 1,400 stand on the receive lanes and 1,400 on the transmit
lanes, one a lane: both budgets have a minimum of 0 from the mean arrival,
and the partitions' branches part from the registers' tree at its root, so
5% derate acts on some 300 ps of unshared clock path on each side.

Two changes were tried and taken back:

========================================  ======  ======  =======
Run                                       func    func    Hold
                                          setup   hold    cells
========================================  ======  ======  =======
Route 2, as above                         -4.1    -0.1    4,244
Aim scaled by routed over estimated tree  +8.8    -4.7    4,608
The same, hold margin 20 ps after GRT     +9.6    -5.6    4,755
========================================  ======  ======  =======

Aiming the partitions earlier by the tree's estimate error moved the lane
windows toward setup, and the larger margin only added cells: the repair
reported hold checks that it could not bring within the margin, the narrow
pins among them.

Route 3 (top 4) moved the port buffers to RVT and touched up hold after
routing.
