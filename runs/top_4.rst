Top route 3: RVT port buffers and a hold touch-up after routing
===============================================================

Route 2 left the lane inputs of narrow window (top 3) a few ps on either
side. Two changes closed them.

Port buffers. Port buffering took the strongest small buffer, a BUFx3 in
SLVT, about 8 ps at FF. Every lane then needed a hold cell or two on top of
it. With BUFx2 in RVT the port buffer itself gives part of the lanes' hold:
606 fewer hold cells, and 24 ps more setup at SS on the tightest lane. One
lane input still missed hold once routed:

::

  u_port3/tx_ready[1] (pcs_port)        319.15  312.26   -6.89 (VIOLATED)

Hold touch-up. The repair after global routing leaves every end 10 ps in
hand, yet these ends lost up to 15 ps by detailed routing. A hook after the
router now extracts the wires, buffers each end that holds by less than
5 ps toward the middle of its window (each new cell in the flavour that
leaves the larger minimum of hold and setup slack), legalizes the new cells
alone and routes the touched nets again, which the router closed without
a violation:

::

  route: 2 ends under 5 ps of hold
  route: u_port0/tx_ready[1] holds 10.1 ps, sets up 16.7 ps, behind 1 cells
  route: u_port3/tx_ready[1] holds 11.6 ps, sets up 6.8 ps, behind 2 cells

A first version added RVT cells until hold reached the margin and left
u_port3/tx_ready[1] 6.1 ps short of setup behind two of them.

Results
-------

Slack on the flow's own extraction, both corners in one session; func and
shift are sign-off's modes read over the flow's constraints:

==============================  ========  =========  =========
Figure                          Route 2   RVT ports  Touch-up
==============================  ========  =========  =========
func setup WNS at SS (ps)       -4.1      +20.2      +6.5
func setup TNS at SS (ps)       -6.2      0          0
func hold WNS at FF (ps)        -0.1      -6.9       +6.2
func hold WNS at SS (ps)        +18.6     +25.4      +25.4
shift setup WNS at SS (ps)      +4557     +4557      +4557
shift hold WNS at FF (ps)       -0.1      -6.9       +6.2
flow setup WNS at SS (ps)       -294.5    -263.6     -263.6
flow setup TNS at SS (ns)       -77.0     -62.0      -62.0
Hold cells                      4,244     3,638      3,641
Top cells (no fill or taps)     12,851    12,169     12,172
Top cell area (um2)             1,562     1,497      1,497
GRT overflow (tracks, edges)    14, 12    15, 13     15, 13
Router violations               0         0          0
==============================  ========  =========  =========

A rebuild from an empty build folder, synthesis included, gave the same
figures. The flow's failures are the scan enable's alone (top 1). The die is
984.744 x 168.480 um, the partitions stand at y = 5.40 um with channels of
9.936 um, and the GDS holds the four instances of the partition's GDS.

Unchecked
---------

The flow's own drop analysis reads 31.4% on VDD at the codeword bank's
register file (10.8% on VSS), against 0.1% on average. It takes the
register file's library power (1.345 pJ on each clock pin event), not the
plan's 1.0 mW, and its default sources; the register file's supply stripes
are fed by one M5 strap with 18 V4 cuts. None of sign-off's groups ran on
this layout: its configuration reads the placed abstract and no Liberty or
GDS of the partition. Equivalence of the routed top was not checked, nor
the chains' shift in simulation; a trace of the routed netlist found chains
32 to 35 whole (648, 648, 136 and 135 flops, none ending on a first
synchronizer stage) and chains 0 to 31 reaching the partitions' pins.
