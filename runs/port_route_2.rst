Port route 2: clean routing, first timing after extraction
==========================================================

The second pass carried the two fixes of route 1: port pins one M5 wire
wide, and M5 blocked over the register files' pin edges before global
routing. Everything else was as in route 1.

Global route left 8 gcell edges over the adjusted capacity, each with free
tracks, and the router closed in 9 rounds with no violation. After
extraction the layout met setup and hold at both corners:

::

  [INFO DRT-0199]   Number of violations = 0.
  slow: setup WNS 22.1 ps, TNS 0.0 ps; hold WNS 2.5 ps, TNS 0.0 ps
  fast: setup WNS 209.3 ps, TNS 0.0 ps; hold WNS 5.4 ps, TNS 0.0 ps

The timing and electrical groups of sign-off, run on this layout alone,
gave more setup slack than the flow (29.2 ps at SS) and hold of 6.2 ps at SS
and 7.3 ps at FF, all passing. Two electrical items failed:

::

  fail fanout/func/SS: 7 pins over; worst clkbuf_leaf_109_clk_core/Y 36 (at most 32)
  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4]

Causes and fixes
----------------

The register files' clock pins had been hung straight on the nearest leaf
of the register tree. The tree builder fills its leaves up to the
constraints' fanout limit of 32, so seven leaves ended with 34 to 36 pins.
A first fix, the nearest leaf that still had room, sent several macros to
one far leaf and left hold 572 ps short at a macro input; that run was
stopped at the tree. Each register file now gets a copy of its nearest leaf
buffer, driven from the same branch and placed at its pin edge, so the
macro is clocked with the registers around it and no leaf grows.

The scan chains end on the last register's output, which in chains 3 and 4
also feeds logic, and a port must be driven by a buffer of its own. Before
the tree, each scan output that is not driven by a buffer alone now gets a
``BUFx2`` at the port; four chains needed one.

The leaf copies took hold buffers down by a quarter as well, since the
macros' clock now follows the registers' more closely (route 3).

=========================  ========  ========
Figure                     Route 2   Route 3
=========================  ========  ========
Setup WNS, slow (ps)       22.1      43.5
Hold WNS, slow (ps)        2.5       8.7
Hold WNS, fast (ps)        5.4       8.0
Hold buffers               4,248     3,135
Cells (no fill or taps)    71,531    70,623
Cell area (um2)            10,089    10,034
Router violations          0         0
=========================  ========  ========

Slack is the flow's, on its own extraction with both corners in one
session. The clock, constraint and function groups of sign-off were not
reached on this layout.
