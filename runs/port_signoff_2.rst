Port sign-off 2: the rebuilt partition
======================================

The partition was built again from synthesis with the flow as it now
stands: port pins one M5 wire wide, M5 kept off the register files' pin
edges, a leaf buffer copy for each register file's clock, buffered scan
outputs, and the macro grid's own M5 stripes (record Port grid 1). The RTL
was that of commit ac64090, which changed the lane search, so the netlist
(62,623 cells from synthesis) and the outline differ a little from the
earlier runs.

Flow figures
------------

::

  [INFO CTS-0901]  Latency 310.0 - 323.9 ps, skew 14.0 ps, largest slew at a register 37.8 ps, wire 14233 um
  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.
  cells 70827, area 10048.2 um2, hold buffers 3363, utilization 45.8% of the core with macros
  slow: setup WNS 20.4 ps, TNS 0.0 ps; hold WNS 17.3 ps, TNS 0.0 ps
  fast: setup WNS 207.7 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps

Hold took 2,359 buffers after the clock tree and 1,005 more at global
route; the worst misses before repair were at register file inputs, which
need 50 ps of hold. The router closed in 9 rounds.

Sign-off
--------

::

  figures: bench_cycles_per_codeword=48 bench_latency_cycles=159 synth_cells=62612
    die_area_um2=28611 core_area_um2=27084 cell_area_um2=10048 wire_length_um=4.7612e+05
    power_mw=101.68 period_ns=0.9697 setup_slack_ns=0.024127 hold_slack_ns=0.007899
  SIGNOFF FAIL pcs_port (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

======================  ==================  ==================
Figure                  Sign-off 1          Sign-off 2
======================  ==================  ==================
Setup slack             60.6 ps             24.1 ps
Hold slack              9.2 ps              7.9 ps
Drop, VDD               2.70%               0.98%
Drop, VSS               2.74%               0.96%
Power                   101.2 mW            101.7 mW
Cell area               10,034 um2          10,048 um2
Failed checks           ir, record          record
======================  ==================  ==================

``record`` fails only because the project's table of sign-off figures has
no row for the partition; a run with ``--record`` writes one.

What is thin or unchecked
-------------------------

The drop passes by 0.02 points. Its worst point is now a standard cell,
``clkbuf_regfile_6``, the clock buffer of the first deskew macro, which
stands at the top of the channel between two macros where the rails are
short and the nearest core strap is cut by the macro grid's halo. A trial
with that halo at 0.5 um, so that the core straps run on beside the
macros, was routed but not signed off.

Setup at sign-off is 24 ps, 36 ps less than on the previous layout with
the earlier RTL; the flow's own figure moved from 43.5 to 20.4 ps. The worst
paths were not studied further. Hold of 7.9 ps covers the 4 to 6 ps by
which a partition's hold has read worse in flat timing at a top than alone.

The run was made from a run-time copy of the sign-off configuration whose
files point at this build's folder.

Layout of commit 54f5db4
------------------------

The RTL moved on once more during the run (commit 54f5db4, a marker in the
first word after reset), and the partition was rebuilt with the same flow.
Only the timing, electrical and routing checks were run on it:

======================  ==================
Figure                  54f5db4
======================  ==================
Setup slack, SS         49.1 ps
Hold slack, FF          9.0 ps (SS 14.4)
electrical, routing     pass
Router violations       0
Cells, cell area        70,468, 10,044 um2
Hold buffers            3,045
======================  ==================

Its drop, function and the other checks were not run; its drop may sit
as close to the limit as above.
