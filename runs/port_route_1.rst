Port route 1: first pass past placement
=======================================

The partition went from its placement through the clock tree, global route
and detailed route with the settings of the flow for these stages: clock
wires estimated on M5, the register files' clock pins set aside during the
tree and hung on its leaves afterwards, timing repaired after the
constraints were read again, corners slow and fast, a hold margin of 10 ps.
The netlist was that of the RTL at commit ca37e21, 63,120 cells from
synthesis.

The clock tree, global route and timing were sound. Detailed routing was
not: it stopped after 13 rounds with 1,080 violations, and the count no
longer fell.

::

  [INFO CTS-0901]  Latency 287.9 - 300.9 ps, skew 13.0 ps, largest slew at a register 45.1 ps, wire 13428 um
  [INFO RSZ-0032] Inserted 3297 hold buffers.
  [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.
  [INFO FLW-0009] Clock clk_core slack 25.480
  Violations left: 390 Min Area on M5, 390 Width Table on M5, 156 Metal Spacing on M4,
    78 Short on M4, 51 Lef58EolKeepOut on M4, 6 Lef58EolKeepOut on M5, 4 Short on M5,
    2 Lef58SpacingEndOfLine on M5.

Two causes
----------

The 780 markers on M5 sat on the 390 signal ports. The floorplan made each
pin 0.048 um wide, a width that the M5 width table (0.024, 0.12, 0.216 um
and so on) does not allow, and the router's via pad inside such a pin was
under the layer's least area once the checker took the pin away. The
floorplan now makes each pin one M5 wire wide (0.024 um) on its track, with its
centre where it was. This changes the floorplan that continuous
integration builds.

The markers on M4 all lay on one pin edge, that of
``u_decoder.u_buffer.g_bank[1].u_low.u_macro`` at x = 136.374 um. There an
M5 track (x = 136.380 um) runs almost exactly over the macro's pin column,
so the router dropped vias onto pins 0.096 um apart and could not clear
their spacing, nor the end-of-line rules against the macro's supply
stripes. At the other macros the nearest track only grazes the column and
the router comes in along M4 from the channel. A hook before global routing
now blocks M5 over each register file's pin edge, 0.06 um to either side,
so every pin is reached on M4.

========================  ===========  ==========
Figure                    Route 1      Route 2
========================  ===========  ==========
Router violations         1,080        0
Rounds of the router      13           9
Global route overflow     25 edges     8 edges
========================  ===========  ==========

Global route overflow counts gcell edges above the adjusted capacity; in
both runs every one of them still had free tracks. Route 2 has a record of
its own (Port route 2). Timing after extraction was not taken from this
run.
