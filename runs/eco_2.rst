Top revision: electrical limits
===============================

The first whole sign-off run of top revision ab (top-eco-b-2, commit
c645795, on the layout of ``runs/eco_1.rst``) failed ``electrical`` in both
modes:

::

  FAIL  electrical   10 of 19 items passed, 116 s
          fail slew/func/SS: 1 pins over; worst eco_b_g4/C 0.3217 ns (at most 0.32)
          fail fanout/func/SS: 1 pins over; worst clkbuf_leaf_5_clk_fabric/Y 42 (at most 32)
          fail port_buffers: 5 ports meet logic with no buffer or pad between: hwdata[0], hwdata[1], hwdata[2], hwdata[3], rst_fabric_n

The run was stopped after this group, and its ``coverage`` group ended in
an error because its compile was stopped with it, so no other figure of
that run is used.

Causes
------

All three come from where the patch took its inputs and where the stage
hung the new flops.

* The netlist patch may reuse any base net that a proof shows equal to a
  revised signal, and preferred a port's own net. Change B's write-one
  and reset terms therefore loaded ``hwdata[3:0]`` and ``rst_fabric_n``
  ahead of their port buffers.
* ``eco_b_g4`` took a partition's ``sts_aligned`` straight from the
  partition pin, ahead of the slew buffer that repair had put there, and
  hung a wire across to the band north of the partitions on it.
* The stage hung each new flop on the nearest leaf of the fabric clock,
  and ten of the sixteen went to one leaf.

Fixes
-----

* ``scripts/eco_patch.py`` now takes a value behind a buffer that is its
  net's only load. Such a buffer is a port buffer or one that repair put
  at a long net's driver, and the value behind it is the same.
* ``eco::hang_on_leaf`` passes over a leaf that already drives the
  constraints' fanout limit of 32 sinks.
* The stage prints the slew, capacitance and fanout violators of its own
  timer before it writes the database.

Change A is not affected: its two gates read the compactor's own terms.

========================  ===================  ===================
Figure                    top-eco-b-1 and -2   top-eco-b-3
========================  ===================  ===================
Cells added               78 (7 for hold)      71 (none for hold)
Cells removed             27                   23
Cells resized             1                    0
Cells moved               0                    0
Largest leaf fanout       42                   32
Electrical                10 of 19             19 of 19
Setup, hold (sign-off)    +56.8, +7.8 ps       +56.7, +9.6 ps
========================  ===================  ===================

Top-eco-b-3 is a run of ``size``, ``structure``, ``electrical``, ``slack``,
``equiv`` and ``frozen`` on the new layout at commit 25c39b5. Flat timing
of the revision passed in all four sessions on the same layout.
