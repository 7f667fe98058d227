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
change_b.patch     pcs_top   ``rtl/top_ahb.sv``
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
over a write of one in the same cycle, as for the other flags. All of it is
in ``top_ahb``, and the patch leaves the model as it is, since the model
covers one port.

=========  =========  ======================================  ==========================
Change     Registers  Logic                                   Cells synthesized, before
                                                              and after
=========  =========  ======================================  ==========================
A          0          two gate inputs on the delete decision  ``pcs_port`` 63,212 and
                                                              63,243
B          16         about 50 gates                          ``pcs_top`` 5,576 and
                                                              5,641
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
