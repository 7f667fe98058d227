Top tree 1: partitions on the core tree as built
================================================

The first top run on the routed partition's views (abstract, both Liberty
corners) reached the clock tree: floorplan with the partitions lifted by a
strip of port-buffer rows, scan swap of the top's 1,567 flops, placement
with the four top chains stitched (32 and 33 on clk_core with 648 flops
each, 34 and 35 on clk_fabric with 136 and 135), and the stock tree with the
register files set aside and hung on copies of their nearest leaf.

The tree builder balances the partitions by the clock insertion of their
model, but not evenly. After the tree, at SS:

::

  u_port0/clk_core 199.7   u_port1/clk_core 311.9
  u_port2/clk_core 322.8   u_port3/clk_core 199.4
  top core registers 563 ps (median), tree latency 190 to 537 ps
  hold buffers after the repair at the tree: 2,538
  u_port0/scan_en (pcs_port)   977.30 1340.69 -363.38 (VIOLATED)
  scan_out[29] (output)        945.73 1040.27  -94.53 (VIOLATED)

The outer partitions sat about 80 ps early against the registers and the
inner two about 35 ps late, so most lane inputs of the inner partitions and
most lane outputs of the outer ones needed hold buffers.

Causes and fixes
----------------

Partition balance. A new post-tree hook measures the registers' mean
arrival and each partition pin, and aims every pin at the registers' mean
less the partition's mean insertion. An early pin gets delay cells just
above it; if the latest pin is already past the aim, every register subtree
gets the same delay behind its root instead. The hook also walks the tree
through clock inverters (CKINVDC), which the partition's walk does not
know: in one run the register tree hung below such a cell, no leaf was
found, and the register files could not be hung.

Scan ports. The floorplan spreads all north pins over 33 um in the middle
of the edge, so the chains of the outer partitions took over 400 um of wire,
and their scan outputs have 485 ps outside the top and 582 ps outside the
partition, leaving the top about 100 ps. Each partition's scan pins now
stand straight above its own scan pins.

scan_en has half the period outside the top and half outside the partition
again, so the top has no time for the wire to four partitions and 1,300 SE
pins. The flow times it at the function period with scan_en free; sign-off's
func mode holds it at 0 and shift mode runs at 10 ns, where it passes. The
flow's worst slack and TNS are therefore the scan enable's (top 3).

=============================  ========  ==========
Figure, after the tree (SS)    Tree 1    Balanced
=============================  ========  ==========
Partition pins (ps)            199-323   404-417
Core registers (ps)            563       657
Hold buffers at the tree       2,538     1,780
Worst setup, not scan_en (ps)  -95       -8.7
=============================  ========  ==========

The balanced column is top 3's run. The partitions' pins and the registers
were measured on placement estimates; after routing both came out earlier
(top 3).
