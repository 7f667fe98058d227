Port sign-off 1: the routed partition
=====================================

The whole sign-off ran once on the layout of route 3 (record Port route
2, section Causes and fixes): 70,623 cells, no router violation, and the
flow's own slack after extraction of 43.5 ps setup at SS and 8.0 ps hold at
FF. The netlist came from the RTL of commit ca37e21. The run took 30 minutes on 8 cores. 27 checks passed, two failed, and
five had nothing to judge.

::

  figures: bench_cycles_per_codeword=48 bench_latency_cycles=159 synth_cells=63109
    die_area_um2=28740 core_area_um2=27210 cell_area_um2=10034 wire_length_um=4.7159e+05
    power_mw=101.24 period_ns=0.9697 setup_slack_ns=0.060626 hold_slack_ns=0.009203
  SIGNOFF FAIL pcs_port (not signed off): 27 passed; failed: ir, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Failures
--------

``ir``: the static drop is 2.70% on VDD and 2.74% on VSS, against the
partition's share of 1.0%.

::

  fail drop/VDD: 2.7004 % (at most 1), 18.9 mV at u_rate_match.g_ram[0].u_ram.u_macro (166.444, 108.48)
  fail drop/VSS: 2.7436 % (at most 1), 19.2 mV at u_rate_match.g_ram[0].u_ram.u_macro (166.444, 107.712)

The worst drops all sit in the register files, whose power the limits file
states (0.6 to 1.4 mW each): 15 to 19 mV in the three 32x46 macros, 7 to
9 mV in the 64x64 and about 4 mV in the 128x64. The worst standard cell
reads 7.0 mV, just inside the limit. Each macro takes its supply from M4
stripes across its width, and the core grid's M5 straps, 5.4 um apart,
cross a 6.08 um macro once for each net, so one column of V4 cuts carries
the whole macro. Record Port grid 1 gives the fix.

``record``: the project's table of sign-off figures has no row for the
partition yet. A run with ``--record`` writes it, once a layout is to be
kept.

Figures of the passing checks
-----------------------------

=====================================  ==================================
Check                                  Figure
=====================================  ==================================
slack                                  setup 60.6 ps, hold 9.2 ps
electrical, clocks, sdc, constrained   all items pass
routing                                no marker, open or short
drc                                    3 of 3 items (63 of 312 windows)
lvs, equiv, rtl                        pass (rtl: 285 of 29,185 points by
                                       random cycles)
power                                  101.2 mW
goals                                  48 cycles a codeword, latency 159
=====================================  ==================================

Sign-off's slack is 17 ps better for setup than the flow's and about the
same for hold. The run was made from a run-time copy of the sign-off
configuration whose files point at this build's folder, since the layout
was built outside the main build.
