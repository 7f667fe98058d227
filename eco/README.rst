Late changes as patches
=======================

The two late changes of Meionite-PCS come after the RTL freeze, so the frozen
``rtl/``, ``tb/`` and ``model/`` stay as they are and each change is a patch
that is applied to a copy of them. A patch is a unified diff with paths from
the repository root, and it applies with ``patch -p1``. The changes are
specified in the Meionite-PCS interface document, section Revision with
changes A and B.

=================  ========  ==============================================
Patch              Level     Files
=================  ========  ==============================================
change_a.patch     pcs_port  ``rtl/rm_compactor.sv``, ``model/port.py``
change_b.patch     pcs_top   ``rtl/top_ahb.sv``, ``rtl/top_status_cdc.sv``
=================  ========  ==============================================

Change A
--------

The compactor already deletes an idle block only once it has read the block
after it. The idle block in the first half of an arriving FIFO entry is
judged against the second half, and the last block of the head queue
against the first half of the next entry when that entry lands. Change A
adds the start flag of that next block, which every FIFO entry already
holds, to each of the two delete terms. An idle block that leaves the head
queue before its successor lands is sent, as in the base revision. No
register is added, and the select logic of the head queue is not touched.

The patch gives the reference model in ``model/port.py`` the same rule.

Change B
--------

Change B places an alignment-lost flag for each port in ``INT_STATUS[3:0]``
and its enable in ``INT_ENABLE[3:0]``, which the base revision reserves.
The flag is set by a fall of the synchronized ``sts_aligned`` that
``PORT_STATUS`` shows. Two registers a port delay that bit, so the fall is
seen one cycle late, when the core running state has fallen with it after
a core reset. The flags then pass through the existing W1C, enable, read
and ``irq`` logic, whose width grows from 8 to 12 bits. A new event wins
over a write of one in the same cycle, as for the other flags. All of this
is in ``top_ahb``. In ``top_status_cdc`` the register that carries
``sts_aligned`` into the crossing takes it through an AND with the port's
reset state, so the bit is 0 while the port is in reset. The patch leaves
the model as it is, since the model covers one port.

=========  =========  ======================================  ==========================
Change     Registers  Logic                                   Cells synthesized, before
                                                              and after
=========  =========  ======================================  ==========================
A          0          two gate inputs on the delete decision  ``pcs_port`` 63,212 and
                                                              63,243
B          16         about 50 gates, four of them before     ``pcs_top`` 5,576 and
                      the crossing                            5,641
=========  =========  ======================================  ==========================

A whole synthesis maps the partition anew, so most of its difference for
change A is remapping elsewhere in the partition. On the routed database
the change needs a few cells.

Applying the patches
--------------------

A revision is built in a folder of its own, ``$(BUILD)/eco/<rev>/``. The
make target removes the folder, copies ``rtl/``, ``tb/`` and ``model/`` into
it and applies the patches of the revision there with ``patch -p1``, in the
order of the table. Synthesis and the layout of the revision then read the
sources from that folder.

=========  ============================================
Revision   Patches, in this order
=========  ============================================
a          ``change_a.patch``
b          ``change_b.patch``
ab         ``change_a.patch``, ``change_b.patch``
=========  ============================================

Each patch applies to the base alone, and B applies on top of A, because
the two touch different files. To build the revision with both changes by
hand, run from the repository root::

    rm -rf build/eco/ab
    mkdir -p build/eco/ab
    cp -r rtl tb model build/eco/ab/
    patch -d build/eco/ab -p1 < eco/change_a.patch
    patch -d build/eco/ab -p1 < eco/change_b.patch

The testbench scripts and ``tests/test_model.py`` work on the folder above
their own, so to run them on a revision, copy ``tests/`` and ``models/``
into its folder as well and start them there, with ``BUILD_DIR`` pointing
into the build folder.

The patches leave ``tb/`` as it is. Runs of the base testbench that check
what a change alters fail on that revision:

===============================  ==========================================
Run                              Fails on the revision with
===============================  ==========================================
``pcs_top_tb`` ``regs``          change B, since ``INT_ENABLE`` reads back
                                 0xFFF where 0xFF0 is expected
``pcs_top_tb`` ``fabric_reset``  change B, since the ports that the run
                                 holds in reset set their alignment-lost
                                 flags, and ``INT_STATUS`` reads 0xF where
                                 0 is expected
===============================  ==========================================

Every other run of both testbenches passes on revisions a, b and ab, and
the model tests pass on revision a. Change A does not make any base run
fail, because no run checks which idle blocks are deleted, but
``pcs_port_tb`` run ``small_frames`` drops more frames with it (29 drop
pulses in its first part against 3).

Testbench patches
-----------------

Each change has a testbench patch besides its RTL patch.
``change_a_tb.patch`` changes ``tb/pcs_port_tb.sv`` and
``change_b_tb.patch`` changes ``tb/pcs_top_tb.sv``. A revision applies
``change_a.patch``, ``change_a_tb.patch``, ``change_b.patch`` and
``change_b_tb.patch`` in this order, leaving out the pair of a change that
it does not carry. Each pair applies to the base alone, because the four
patches touch different files. The testbench scripts also need ``tests/``
and ``models/`` in the revision folder.

Change A tests
~~~~~~~~~~~~~~

``change_a_tb.patch`` changes run ``small_frames`` of ``pcs_port_tb``. It
changes the first part of the run and adds a third part, so the bench keeps
its twelve runs, and the default list of ``tests/run_port_bench.sh`` runs
every test of change A.

The first part of ``small_frames`` sends 64-byte frames with one idle
block before each start block, the partner at +1% and the local transmit
at -1%. With change A nothing can be deleted, so the FIFO fills. The run
requires frames dropped whole, no idle block deleted, no block lost
between packets, no frame continued after an error block, and one
``stat_frame_dropped`` pulse for each frame lost, whether the drop rule
took it whole or the overflow rule cut it.

In the third part the partner is 5% fast and the marker spacing is 8. The
stream repeats a gap of 10 idle blocks or more, a frame, a single idle
block and a probe frame of 64 to 200 bytes. The gap is sized so that the
single idle block falls in turn in each of three places:

* first in a FIFO entry, with the start block second in it,
* second in an entry, with the start block first in the next entry,
* last in a codeword, with the start block first in the next codeword.

Every codeword carries an even number of blocks and the part drops none,
so the place in the entry follows from the position in the codeword. The
gaps keep deletion at work, so the FIFO stays at high water. For every
start block that was received right after an idle block, the run requires
an idle block or a fill block to be sent right before it, and it prints
how many such idle blocks it saw in each place. Note that the remaining
checks of the part pass on the base RTL as well, because they only make
sure that the probes did their work: at least 20 idle blocks seen in each
place, no frame dropped or cut, and at least 100 idle blocks deleted.

===================  ============================  ==========================
Part                 Base RTL                      Change A
===================  ============================  ==========================
First                fails, no frame dropped and   passes, 32 frames lost and
                     235 idle blocks deleted       32 drop pulses
Third                fails, 9, 15 and 8 of the     passes, 172, 176 and 70
                     172, 176 and 70 idle blocks   idle blocks seen in the
                     deleted in the three places,  three places, none
                     556 deleted in all            deleted, 552 deleted in
                                                   all
===================  ============================  ==========================

On the base RTL the run ends with 34 errors, two from the first part and
one for each idle block deleted in the third. The whole bench takes about
10 s in Verilator on revision ab, of which ``small_frames`` takes 0.8 s.

Change B tests
~~~~~~~~~~~~~~

``change_b_tb.patch`` adds the checks of the alignment-lost flags to six
runs of ``pcs_top_tb`` and keeps the bench at twelve runs. A port loses
alignment either by three damaged markers in a row on one lane or by its
``PORT_RESET`` bit.

====================  ========================================================
Run                   Checks added
====================  ========================================================
``regs``              ``INT_ENABLE`` takes 0xF, and reads 0xFFF after a write
                      of all ones
``interrupts``        Each port in turn loses alignment with its enable clear.
                      ``INT_STATUS`` then holds exactly the flags of the ports
                      that lost it, and ``irq`` stays low. Each enable alone
                      then raises ``irq``, and a write of one clears that flag
                      alone. Realignment sets no flag
``core_reset``        A flag and its enable keep their values through a core
                      reset that takes the aligned ports down, in the first
                      cycles after it and after realignment. Four one-cycle
                      core resets with every port aligned, at four phases of
                      the fabric clock, set no flag
``fabric_reset``      A flag and its enable read 0 after the reset and ``irq``
                      falls. No flag is set while every port stays aligned
                      through the reset, and ``PORT_RESET`` of every port then
                      sets all four
``fabric_release``    ``INT_STATUS`` reads 0 in the first cycles after each
                      of eight fabric resets
``port_reset``        Holding port 2 sets its flag alone, keeps the other
                      flags and the enables, and leaves ``irq`` low while its
                      enable is clear. Its flag, cleared in the cycle after the
                      release, stays clear through realignment. Holding every
                      port sets every flag and raises ``irq``
====================  ========================================================

The write of one against a fall is tested in ``port_reset`` in seven
trials. Each trial writes ``PORT_RESET`` to hold every port, reads
``PORT_STATUS`` in each following cycle up to its slot, writes one to the
four flags in the next cycle and reads ``INT_STATUS`` in each cycle after
it. The fall is seen in cycle t, the first that reads the aligned bit at 0.
A write in cycle t+1 or earlier must leave the flag set, and a write in
cycle t+2 or later must clear it. The flag must read 0 up to cycle t+1 and
1 from cycle t+2 on. The run requires each of the three outcomes at least
once.

On the base RTL, ``regs``, ``interrupts``, ``core_reset``,
``fabric_reset`` and ``port_reset`` fail, each at its first check of bits
[3:0]. Every check that the base RTL passes, because it reads 0 there, was
also seen to fail on a copy of revision b with one fault put in. The table
leaves out the one-cycle core resets, which fail on revision b without the
AND gates in ``top_status_cdc``, as described below.

=====================================  =====================================
Fault in ``top_ahb``                   Runs that fail
=====================================  =====================================
Flag set whatever the running state    ``core_reset``, at its long core
                                       reset
Write of one wins over the fall        ``port_reset``, at the write in cycle
                                       t+1
Fall taken one cycle early             ``port_reset``, flag set in cycle t+1
Flag set by a rise of the aligned bit  ``interrupts``, ``core_reset``,
                                       ``fabric_reset``, ``fabric_release``,
                                       ``port_reset``
``irq`` ignores enables [3:0]          ``interrupts``, ``port_reset``
Flags of the four ports reversed       ``interrupts``, ``core_reset``,
                                       ``fabric_reset``, ``port_reset``
Flags [3:0] kept by a fabric reset     ``fabric_reset``
Enables [3:0] kept by a fabric reset   ``fabric_reset``
=====================================  =====================================

A one-cycle core reset clears the register that carries ``sts_aligned``
into the crossing for one cycle only. Without the AND gates the register
then samples the ports again, and their ``sts_aligned`` falls at the end of
their own reset chain, three core cycles after the running state. The
running state is low for 9 core cycles, so the fabric can see it low for
two cycles only, and at three of the four phases it read high again in
cycle t+1 of the second fall. ``INT_STATUS`` then read 0x8F where 0x81 is
expected. The port reset state ``port_rst_n`` falls at the same core edge
as the running state and rises a cycle after it, while the ports are still
unaligned, so with the AND gates the bit falls once, together with the
running state. Both pass matching two-flop synchronizers, so the fabric
sees the two falls at most one cycle apart. The running state is low at
the core for 9 cycles (8.7 ns at the core clock), more than two fabric
cycles of 4 ns, so it still reads low in the cycle after the later fall,
which is where the detector looks. A ``PORT_RESET`` takes the bit down two
core cycles earlier than before, and the flag is set as specified.

Netlist patches
---------------

The late changes are made on the routed netlists by a functional patch,
not by a new layout. The revision's RTL is synthesized with the project's
own script, and ``scripts/eco_patch.py`` compares it with the routed base
netlist. Registers, ports and macro pins are paired by name. The script
finds the base nets that a one-gate change mends, copies what remains of
the revised logic, reuses every base net that computes the same function,
and removes the base cells that no longer drive anything. Where a net's
only load is a buffer, a port buffer or one that repair put at a long
net's driver, new loads take the value behind that buffer, so that no port
loses its buffer and no weak driver takes a long new wire. It writes an edit
list for the layout stage, the patched netlist, which you prove against the
revision's RTL, and the revision's ``[frozen]`` table
(``scripts/eco_frozen.py``)::

    make eco-patch-a eco-patch-b
    make eco-equiv-a eco-equiv-b
    make eco-equiv-base-port eco-equiv-base-top
    make eco-equiv-fault-a eco-equiv-fault-b
    make eco-equiv-final-a eco-equiv-final-b

``eco-equiv-final-REV`` proves the routed revision netlist, hold buffers
and scan included, against the revision's RTL. ``eco-equiv-fault-REV``
passes only when a patch with one connection
dropped and the unpatched netlist both fail the proof. New registers keep
their synthesized names, so that the checks pair them, and the layout stage
swaps them for scan flops.

Layout stage
------------

``make eco-port-a`` applies change A to the partition's final database and
``make eco-top-b`` change B to the top's, on the views of partition
revision a. Each runs ``flow/hooks/eco_stage.tcl`` as a flow variant
(``eco_a``, ``eco_b``) and writes the final layout and views to
``build/eco/a/pcs_port/final/`` and ``build/eco/ab/pcs_top/final/``. The
new cells are placed in the kept whitespace (``ECO_PORT_REGION``,
``ECO_TOP_REGION``) with every other cell locked, new flops hang on the
nearest leaf of their clock tree that drives fewer than the constraints'
32 sinks (``ECO_MAX_FANOUT``) and join the nearest chain, and only the
touched nets are routed again. A touched net whose routed slew exceeds
0.26 ns, 60 ps inside the library's limit, gets a buffer at the midpoint
between its driver and the new cells' pins, because a new gate placed at
the centre of its connections can hang a long branch on a far base driver. The revisions' sign-off configurations are
``signoff/pcs_port_eco.toml`` and ``signoff/pcs_top_eco.toml``.
``runs/eco_1.rst`` gives the figures of the first run and
``runs/eco_2.rst`` those of the current stage.

``make signoff`` runs the command whole on both revisions after the base
(``signoff-port-eco``, ``signoff-top-eco``), the project's own checks on
them (``own-checks-eco``: flat timing, scan shift through every chain, the
four-state check on the revisions' RTL and routed partition, targets with
the cells that each change added or moved, and the spread supply drop) and
every proof above (``signoff-equivalence``).
