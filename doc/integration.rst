Integration notes
=================

These notes are for the chip team that places ``pcs_top`` beside the four
SerDes and their gearboxes. The ports and registers are specified in the
Meionite-PCS interface document.

Clocks and resets
-----------------

``clk_core`` must run at 1.03125 GHz, the line rate over 100 bits, and
``clk_fabric`` at up to 250 MHz. The two are asynchronous, and every path
between them passes a synchronizer or is held data qualified by one. The top
balances its clock tree so that registers inside the partitions and its own
registers see the same mean arrival, and the port budgets count from that
arrival.

``rst_core_n`` may be asserted and released at any time: the top
synchronizes it. ``rst_fabric_n`` must be released synchronously to
``clk_fabric``, as AHB-Lite requires of HRESETn, and the slave accepts a
transfer in the first cycle after it rises. Either reset can be applied
alone. After either one ends, the fabric domain sends the whole
configuration to the ports again, so you do not need to rewrite it.

Lanes
-----

Lane n of port p occupies bits [40(4p+n)+39:40(4p+n)] of ``rx_data`` and
``tx_data``. The receive lanes have no ready: the gearbox must deliver every
word. The core does not reorder lanes, so FEC lane n must arrive on lane n.
The receive side tolerates up to 100 lane words (155 ns) of skew between the
lanes of a port. The transmit lanes are filled in step, and holding one
lane's ``tx_ready`` low stops the others within a few words.

Rate matching and change A
--------------------------

The rate-matching FIFO absorbs +-100 ppm between the partner and the local
transmit clock by deleting idle blocks above its high-water level and
inserting them between packets below its low-water level. When it would
still overflow, whole frames are dropped and counted (counter 16p+10 and
``INT_STATUS`` bits [11:8]).

Change A, pending the switch customer's approval, forbids deleting an idle
block that is immediately followed by a start block. With 64-byte frames at
full load, the only idle block in each gap is followed by a start block, so
with change A the FIFO cannot delete anything in that traffic. With the
partner at +100 ppm and the local transmit at -100 ppm it then overflows in
about 0.1 ms and frames are dropped. The base revision can delete one block
in eleven in the same traffic. This is a property of change A's rule, not a
fault of the core, and needs the customer's approval.

Physical
--------

The partitions are 2:1 rectangles placed in R0 in one row along the top's
south edge, receive pins on the west half and transmit pins on the east half
of each partition's south edge, facing the SerDes. A 14 x 14 um keep-out
centred on each partition's south edge, blocked from M1 to M6, holds the
port's thermal diode and process monitor. Partitions route on M1 to M6, the
top on M1 to M7, and M8 and M9 carry only power.

The SRAMs have only a typical timing view, so their arcs carry a 10%
derate, and every figure that rests on them is an estimate.
