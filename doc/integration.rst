Integration notes
=================

Meionite-PCS is a four-port 100GBASE-R retimer core that terminates
RS(528,514) forward error correction, built in ASAP7 for a core clock of
1.03125 GHz. The top level ``pcs_top`` holds four instances (``u_port0`` to
``u_port3``) of the hardened partition ``pcs_port``, and beside them its
AHB-Lite slave, the statistics register files, the clock-domain crossings
and the status logic. These notes are for the chip team that places
``pcs_top`` beside the four SerDes and their gearboxes. The ports and
registers are specified in the Meionite-PCS interface document, and the
implementation is described in the Meionite-PCS design plan.

The design comes in two revisions. The base revision is the frozen RTL. The
later one carries two late changes made as ECOs on the routed databases.
Change A is in the partition and change B at the top. The partition with
change A is called revision a, and the top with change B, built on
revision a, is called revision ab. Everything below holds for both
revisions unless a section on the changes says otherwise.

Hand-off views
--------------

Run ``make handoff`` to build both levels of both revisions and write their
views. The target lists each file that it expects and fails when one is
missing or empty.

=====================  ================================  =====================
Level and revision     Folder                            Target that builds it
=====================  ================================  =====================
Partition, base        ``build/pcs_port/final``          ``make port-views``
Top, base              ``build/pcs_top/final``           ``make top-handoff``
Partition, revision a  ``build/eco/a/pcs_port/final``    ``make eco-port-a``
Top, revision ab       ``build/eco/ab/pcs_top/final``    ``make eco-top-b``
=====================  ================================  =====================

Each folder holds the views below, named after its level (``pcs_port`` or
``pcs_top``, written as LEVEL).

==================  ==========================================  ===================  ==============================
File                Contents                                    Corner and mode      Written by
==================  ==========================================  ===================  ==============================
LEVEL.gds           layout, the top with the partition merged   all                  final layout stage
LEVEL.v             netlist without physical-only cells         all                  view session at SS
LEVEL.spef          parasitics of the final extraction          one set for all      view session at SS
LEVEL.sdc           constraints as read, no driving cell        SS, see below        view session at SS
LEVEL_slow.lib      timing model                                SS                   view session at SS
LEVEL_typ.lib       timing model                                TT                   view session at TT
LEVEL_fast.lib      timing model                                FF                   view session at FF
pcs_port.lef        abstract, each layer in use blocked         all                  view session at SS
pcs_port.pins       pin order of the layout                     all                  view session at SS
==================  ==========================================  ===================  ==============================

The view sessions read the routed database and its parasitics, and each
one loads a single corner. This is needed because, with both corners
loaded, the fast model took the clock-to-output of the slow corner. The
session at SS also writes the views that do not depend on the corner. It
writes a LEF and a pin order for the top as well, which ``make handoff``
does not list.

The sessions read the constraints without a driving cell on the inputs.
With one, the model counts the driver of the clock port into every arc,
and the top read the partition's hold some 25 ps too good. The SDC that
they write leaves the driving cell out too, so add your own. Sign-off timed
each input driven by a BUFx4_ASAP7_75t_R and each output loaded with 4 fF,
and the written SDC keeps that load.

The top's views are written in function mode, with ``scan_en`` held at 0.
The partition's views are written with the layout flow's constraints, which
take the function-mode clock and leave ``scan_en`` free. Shift mode is not
in the top's views. Sign-off and flat timing time it from the top's
constraints in the repository, with the budgets of section Port budgets.

The partition's LEF blocks each layer that the partition uses over its
whole outline, so the top routes across a partition only on the layers
above it. The netlists leave out physical-only cells such as taps and fill.
The top's netlist holds the partitions as instances of ``pcs_port``, whose
netlist is the partition's own view.

How the top reads the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is built on the partition's views. ``make top-handoff`` first
copies the partition's LEF, GDS, three Liberty files, netlist and SPEF from
``build/pcs_port/final`` into ``build/pcs_top/port``, so that one top run
reads one state of the partition. The top's layout is placed and routed
against the LEF, its final stage merges the GDS into the top's, and its
timing reads the Liberty file of each corner. The netlist and SPEF serve
flat timing (``make flat-timing``), which times the top with its four
partitions from the netlists and parasitics of both levels.

For revision ab, ``make eco-top-b`` copies the same files from
``build/eco/a/pcs_port/final`` into ``build/eco/ab/pcs_top/port``, so the
top of revision ab rests on the views of partition revision a.

Estimates
~~~~~~~~~

The kit's register files have only a typical timing view. Their arcs carry
a 10% derate, against 5% on cells and nets, and every timing figure of a
path through a register file is an estimate. This holds for the slow and
fast Liberty views of both levels and for the setup and hold figures of
sign-off and flat timing. The power and supply-drop figures are estimates
as well, because each register file draws a fixed power that the design
plan gives in section Power grid. The kit also gives its register files no
layout, so the GDS of both levels holds none for them.

Sign-off state
~~~~~~~~~~~~~~

The figures are those of release 1.0 (commit cb5709a), whose whole run
built and signed off all four configurations.

=====================  ====================================  ===================  ================
Level and revision     Verdict                               Setup, hold          Run
=====================  ====================================  ===================  ================
Partition, base        SIGNOFF PASS, 27 checks               +55.8 ps, +8.7 ps    port-signoff-8
Top, base              SIGNOFF OPEN, 26 checks passing       +56.8 ps, +10.4 ps   top-signoff-7
Partition, revision a  SIGNOFF PASS, 28 checks               +55.8 ps, +8.7 ps    port-eco-a-3
Top, revision ab       SIGNOFF OPEN, 27 checks passing       +56.7 ps, +9.6 ps    top-eco-b-4
=====================  ====================================  ===================  ================

The top is not signed off in either revision. Its runs stay open on two
rows that are listed as faults of the sign-off command. One is the supply
drop (section Power grid and supply drop). The other is 26 DRC markers of
M4.S.2 at the pin edges of the partitions' register files, which the top's
deck does not draw. The partition's DRC stands in for them and passes.
Flat timing of the top with its four partitions passes in both modes, with
+14.7 ps of setup at SS and +9.4 ps of hold at FF in function mode on the
base. The README gives the revision's own checks.

Clocks and resets
-----------------

==============  ==========================  ==========  =======================
Clock           Function mode               Shift mode  Uncertainty
==============  ==========================  ==========  =======================
``clk_core``    0.9697 ns (1.03125 GHz)     10 ns       30 ps setup, 8 ps hold
``clk_fabric``  4.0 ns (250 MHz)            10 ns       120 ps setup, 8 ps hold
==============  ==========================  ==========  =======================

``clk_core`` is the line rate over 100 bits. The two clocks are
asynchronous. Each path between them passes a two-flop synchronizer or
carries held data qualified by one, and the constraints bound each crossing
to one core period with no hold check. In shift mode ``scan_en`` is held at
1 and both clocks run at 100 MHz from their own ports.

Run ``clk_fabric`` at 250 MHz and no slower. The fabric sees a core reset
of any length because the core holds its running state low for at least 9
``clk_core`` cycles (8.7 ns) after the reset, which is more than two
``clk_fabric`` cycles at 4.0 ns. A slower fabric clock can miss a short
core reset.

The clock tree of the top is balanced to a partition clock insertion of
282 ps, which the flow takes from the mean insertion of the routed
partition at SS. Once routed, the registers of the top stand at the
partitions' mean arrival at FF and ahead of it at SS, because the two trees
scale differently between the corners. The timing models include each
level's clock tree in their arcs.

No register has an asynchronous reset. ``rst_core_n`` is asynchronous at
the top and enters the core domain through a two-flop reset synchronizer,
so the core domain enters and leaves reset two ``clk_core`` edges after the
pin falls and rises. ``clk_core`` must run during the reset, and
``rst_core_n`` must stay low for at least one ``clk_core`` cycle.
``rst_fabric_n`` is HRESETn. Release it synchronously to ``clk_fabric``, as
AHB-Lite requires. It resets the fabric domain directly at the next
``clk_fabric`` edge and is timed like the bus inputs, and the slave accepts
a transfer in the first ``clk_fabric`` cycle after it rises.

You can apply either reset alone, and the other domain keeps working.

* After a core reset the fabric registers keep their values. Once the core
  reports itself running, the fabric sends the whole configuration to the
  ports again, so you do not need to rewrite it. The counters are cleared,
  and counter reads get ERROR until ``CORE_STATUS[0]`` falls.
* A fabric reset returns the fabric registers to their reset values.
  ``irq`` falls, the interrupt flags and enables are cleared, and
  ``PORT_RESET`` returns to 0, which releases any port held in reset. In
  the fourth ``clk_fabric`` cycle after the reset the fabric sends the
  configuration that it then holds, which is the reset value of
  ``AM_SPACING`` and ``RM_CTRL`` unless you have written them by then.
  Write them again after a fabric reset if you need other values.

The interface specification, section Resets, gives the full sequence.

Port budgets
------------

A port budget is the time allowed outside a level, counted from the mean
clock arrival at the registers of that level. The minimum delay outside is
0 for each port. The budgets are derived in the design plan, section Port
budgets, and the sign-off configuration of each level checks that its
constraints keep at least these budgets.

In the top's hand-off SDC each clock's budgets are set against a
``-reference_pin``, the clock pin of the top register nearest that clock's
mean arrival, as the session at SS found it. Keep these references when you
time the top in the chip. Flat timing reads the reference of each clock from
the same SDC and stops if it finds none or more than one. With the
partitions' registers in the session the mean arrival moves some 50 ps
earlier at FF, and the ports would then be judged by budgets that neither
the top's sign-off nor its views carry.

Top level (reference register of ``pcs_top``):

===================  ========  ===  ============  ==============  ============================================
Group                Mode      Dir  Budget        Clock           Ports
===================  ========  ===  ============  ==============  ============================================
Lane inputs          both      in   390 ps        ``clk_core``    ``rx_data``, ``rx_valid``, ``tx_ready``
Lane outputs         both      out  390 ps        ``clk_core``    ``tx_data``, ``tx_valid``
Bus inputs           both      in   2.2 ns        ``clk_fabric``  ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
                                                                  ``hsize``, ``hburst``, ``hprot``,
                                                                  ``hwdata``, ``hready``, ``rst_fabric_n``
Bus outputs          both      out  2.0 ns        ``clk_fabric``  ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
Core scan inputs     function  in   484.85 ps     ``clk_core``    ``scan_en``, ``scan_in[33:0]``
Core scan outputs    function  out  484.85 ps     ``clk_core``    ``scan_out[33:0]``
Fabric scan inputs   function  in   2.0 ns        ``clk_fabric``  ``scan_in[35:34]``
Fabric scan outputs  function  out  2.0 ns        ``clk_fabric``  ``scan_out[35:34]``
Core scan inputs     shift     in   5.0 ns        ``clk_core``    ``scan_en``, ``scan_in[33:0]``
Core scan outputs    shift     out  5.0 ns        ``clk_core``    ``scan_out[33:0]``
Fabric scan inputs   shift     in   5.0 ns        ``clk_fabric``  ``scan_in[35:34]``
Fabric scan outputs  shift     out  5.0 ns        ``clk_fabric``  ``scan_out[35:34]``
Core reset           both      in   asynchronous  ``clk_core``    ``rst_core_n``
===================  ========  ===  ============  ==============  ============================================

The scan budgets are half the period of the chain's clock. ``rst_core_n``
enters only the reset synchronizer, so its path is bounded to one core
period inside the top and has no hold check.

Partition (reference register of ``pcs_port``, clock ``clk_core``):

=============  ========  ===  =========  ==========================================================
Group          Mode      Dir  Budget     Pins
=============  ========  ===  =========  ==========================================================
Lane inputs    both      in   465 ps     ``rx_data``, ``rx_valid``, ``tx_ready``
Lane outputs   both      out  465 ps     ``tx_data``, ``tx_valid``
Other inputs   function  in   484.85 ps  ``rst_core_n``, ``cfg_am_spacing``, ``cfg_rm_enable``,
                                         ``scan_en``, ``scan_in``
Other outputs  function  out  581.82 ps  ``sts_lane_locked``, ``sts_aligned``, ``stat_*``,
                                         ``scan_out``
Other inputs   shift     in   5.0 ns     as in function mode
Other outputs  shift     out  6.0 ns     as in function mode
=============  ========  ===  =========  ==========================================================

The partition's lane budget is the top's plus 30 ps for the top's port
buffer and the short wire to the partition pin straight above it, and
45 ps for the 5% derate between the top's reference register and the
partition's leaves, whose clock paths share only the root. Its lane
inputs may arrive as early as 40 ps ahead of the reference register, where
every other pin's minimum is 0, so the views need no hold padding at the
top in front of a lane pin. The
other pins go to and from registers of the top, which takes half the period
ahead of a partition input and 60% of it behind a partition output.

Lanes
-----

Lane n of port p occupies bits [40(4p+n)+39:40(4p+n)] of ``rx_data`` and
``tx_data``, and bit 4p+n of ``rx_valid``, ``tx_valid`` and ``tx_ready``.
The receive lanes have no ready, so the gearbox must deliver every word.
The core does not reorder lanes, and each lane looks only for its own
marker pattern, so FEC lane n must arrive on lane n.

With ``rx_valid`` in the regular line-rate pattern of five valid words in
eight cycles, a lane can lead the slowest lane of its port by up to 100
lane words (155 ns). A burstier valid pattern lowers the skew that is
tolerated (interface specification, section Receive).

The transmit lanes are filled in step, with a queue of three words a lane,
so a lane whose ``tx_ready`` stays low stops the other lanes of its port
within three words. With ``tx_ready`` held at 1 a port sends a codeword
every 49 cycles, faster than the line rate, so the gearbox paces the
transmit lanes through ``tx_ready``.

Physical
--------

The top die is 941.54 x 163.08 um (0.154 mm2) and each partition die
226.80 x 115.56 um (design plan, section RTL freeze). Both revisions keep
this outline, because the changes were placed in whitespace kept for them.

The partitions are 2:1 rectangles placed in R0 in one row along the top's
south edge, with channels of 9.94 um between them (targets check of
release 1.0). They stand 3.24 um above the core's south
edge, over a strip of rows that holds each lane's port buffer under its pin.

Each partition has its receive pins on its south edge west of a keep-out,
and its transmit pins east of it, in lane order at a pitch of 0.48 um on
M5. The top's lane pins lie on the top's south edge straight below the
partition pins, 5.40 um from them, facing the SerDes. The clock, reset,
AHB-Lite and scan pins of the top are on its north edge. Each top pin is
one M5 wire (0.024 um) wide.

A 14 x 14 um keep-out, blocked for placement and routing from M1 to M6, is
centred on each partition's south edge and holds the port's thermal diode
and process monitor. It starts at the partition's outline, and the top
keeps the strip below it, down to the top's south edge, free of its cells
and of its routing up to M6, so that the monitor faces the SerDes.

In a partition, signals route on M2 to M6, and M1 carries the cell pins and
rails. The top routes signals on M2 to M7, across the partitions on M7
alone. M8 and M9 carry only power.

Power grid and supply drop
--------------------------

The top's supply pins are on M9. Its mesh has M9 straps 1.6 um wide at a
20 um pitch and M8 straps 1.6 um wide at a 10 um pitch. Each partition has
its VDD and VSS pins on M6, as straps 0.288 um wide at a 5.4 um pitch, and
leaves M7 free. Over each partition the top places M7 straps 0.544 um wide
at a 10.8 um pitch, joined by vias down to the partition's M6 pins and up
to the M8 mesh.

The static drop of each rail is limited to 3% of the supply. Because the
drops of the two levels add, the limit is shared as 1% inside a partition
and 2% at the top (design plan, section Power grid).

==================  ======  ============================  =================================
Drop                Limit   Measured                      Run
==================  ======  ============================  =================================
Partition           1%      0.796% on VDD                 port-signoff-8, release 1.0
Top, estimate       2%      2.19% on VDD, 1.76% on VSS    ``make top-ir``, release 1.0
Sum of both levels  3%      2.98% on VDD, 2.56% on VSS    ``make top-ir``, release 1.0
==================  ======  ============================  =================================

The partition meets its share. The top misses its 2% share on VDD, and the
miss is listed.

The top's figure is the project's estimate (``make top-ir``) with each
block's current at its own supply pins: each partition's 101.0 mW over its
M6 pins and each statistics register file's 6.68 mW over its M4 pins. The
worst node is the lane register file's south M4 pin, 5.2 um below the first
row of stacks to M8. A grid with the register files' M5 stripes at half
the pitch, on main after release 1.0, reads 1.48% on VDD and 1.60% on VSS
on a rebuilt top (top-grid-1). The sign-off command's analysis of the top hangs each partition's
load on one node at its centre and reads 4.14% on VDD and 4.46% on VSS
(top-signoff-6). That figure is listed as a fault of the command, in rows
``pcs_top*:ir`` and ``top_ir`` of the open items, so the top's supply drop
has no passing sign-off figure.

Partition revision a passes its supply-drop check with the same 0.796%
(port-eco-a-3).

Rate matching and change A
--------------------------

The rate-matching FIFO absorbs the offset between the partner's clock and
the local transmit clock, each within +-100 ppm. It inserts fill blocks
between packets and deletes idle blocks to keep the blocks it holds
between what the coming marker period takes out and what it brings in. In
a steady stream it learns that swing from the stream itself, over the last
marker periods: the alignment-marker gaps, the decoder's readout ripple and
the words that the SerDes drains in bursts. After a stall, while the
transmit side is fast, and while the stream changes, it falls back on a
level corrected for the marker gaps and averaged over 64 cycles. When the
FIFO would still overflow, whole frames are dropped and counted (counter
16p+10 and ``INT_STATUS`` bits [11:8]). The interface specification,
section Rate matching, gives the levels and rules.

After alignment it stores nothing, and sends fill, until it has seen the
received marker gap and a transmit hold in the first marker period, so
that the first frame starts where the swing that it has seen allows. It loses no frame at equal rates with
``tx_ready`` paced evenly or from a SerDes buffer that drops ``tx_ready``
when it is full and raises it again at most 10 words below its top. A buffer of 16 words raised again at 4
swings the FIFO across nearly all of its room, and frames can still be
lost with it at equal rates by an underrun after a port reset at some
release offsets and in rare long runs at long marker spacings, and with
the partner 100 ppm fast at some marker phases; a transmit side that takes words faster than the line rate, as after a stall
of any length, can also cut a frame by an underrun (interface specification, section Rate matching). Bursty ``tx_ready`` also
adds to the latency (interface specification, section Latency).

In revision a, rate matching never deletes an idle block that is
immediately followed by a start block. The block after an idle block is
the next block stored in the FIFO, in the same entry or in the next one. As
in the base revision, an idle block whose successor has not been read yet
is not deleted. On the layout the change is two AND2 gates, which add the
start flag of the next block to the compactor's two delete terms.

Change A has a property that you must allow for (design review, DR-6).
With 64-byte frames at full load, each gap holds one idle block and a start
block always follows it, so with change A the FIFO can delete nothing in
that traffic. With the partner at +100 ppm and the local transmit at
-100 ppm the FIFO then overflows in about 0.1 ms, and frames are dropped
and counted under the drop and overflow rules. This follows from the rule
of change A and is not a fault of the core. The base revision can delete
those idle blocks.

The design review covers DR-6 with run ``small_frames`` of the port
testbench, which sends 64-byte frames at a rate offset and checks the drops
and ``stat_frame_dropped``. Revision a passed its testbench of twelve runs
in its sign-off runs (port-eco-a-1 and -2).

Registers and change B
----------------------

Change B uses the four status bits and the four enable bits that the base
revision reserves. Bits [11:4] of both registers are unchanged.

======  ==============  ====  =====  ===========================  ===================================
Offset  Name            Type  Reset  Bits [3:0], base             Bits [3:0], revision ab
======  ==============  ====  =====  ===========================  ===================================
0x030   ``INT_STATUS``  W1C   0      reserved, read as zero       bit p is set when port p loses
                                                                  alignment, and stays set
0x034   ``INT_ENABLE``  RW    0      reserved, read as zero       bit p enables ``irq`` for
                                                                  ``INT_STATUS`` bit p
======  ==============  ====  =====  ===========================  ===================================

A flag is set by a fall of the port's ``sts_aligned`` as the fabric sees it
in ``PORT_STATUS`` bit 8p+4, and it stays set until you write 1 to it.
``irq`` follows these flags and enables as it follows the others. When the
fall and a write of 1 meet, the fall wins and the flag stays set, so no
fall is lost. A core reset sets no flag and keeps the flags and enables. A
port reset through ``PORT_RESET`` sets the port's flag if the port was
aligned. A fabric reset clears flags and enables. In revision ab,
``PORT_STATUS`` bit 8p+4 reads 0 while the port is in reset.

You can tell revision ab from the base by writing 0xF to ``INT_ENABLE`` and
reading it back, because the base reads bits [3:0] as zero. The interface
specification, section Alignment-lost flags with change B, gives the
timing of the flag and the order of writes that holds a port in reset
without an interrupt.

Changes on the layout
---------------------

Both changes are made on the routed databases of the base. The new cells were placed in whitespace kept for them, in the
partition's north-east corner beside the compactor and in the top's band
north of the partitions. The other cells were locked, and only the touched
nets were routed again. The 16 new flops of change B hang on leaves of the
fabric clock tree, and each joins the nearest scan chain of its clock, so
the fabric chains of the top are longer in revision ab.

The figures below are those of release 1.0 (port-eco-a-3, top-eco-b-4).

=================  ===========  ==================
Figure             Revision a   Revision ab (top)
=================  ===========  ==================
Cells added        2            71
Cells removed      0            23
Cells resized      0            0
Cells moved        0            0
Nets rerouted      6            196
=================  ===========  ==================

Both patched netlists and both routed revision netlists were proved equal
to their revision's RTL by the equivalence checker in the release run. The top's proof compares from reset with no clock
tick counted and with its control rule off, so crossings and glitches are
not compared.
