Partition area, lane timing at the top and change A's patch
============================================================

The layout check of f856c77 (``whole_run_4.rst``) left three misses of
the new rate matcher's netlist at the frozen outlines: the partition held
46.47% of its free area against 46%, the top missed setup by 12.1 ps at
three lane inputs, and change A's patch added 1,879 cells and removed
1,642 against 300 allowed. Each trial below is a layout of both levels or
of the partition alone from a copy of that build folder, judged by
``scripts/targets.py`` and ``signoff run --only slack,electrical``.

Partition area
--------------

Of the 10,366 um2 of cells and taps, 333 um2 were 3,950 hold buffers
(BUFx2) and 247 um2 setup repair buffers. The hold buffers stood at
register file inputs (about 1,900, for the macros' 50 ps of hold at every
corner), at scan inputs (about 1,140) and behind the lane inputs (about
750). The CTS-stage repair took 3,056 of them, and the global-route stage
another 904 for ends that already met hold but not its 10 ps margin.

==============  =====================================================  ===========  ===============
Run             Change                                                 Utilization  Setup, hold
==============  =====================================================  ===========  ===============
port-route-16   f856c77 as it was                                      46.47%       +34.8, +8.0 ps
port-route-17   setup repair after placement on failing paths alone    46.40%       not run
port-route-18   setup repair told to spend spare slack on area         46.48%       not run
port-route-19   17, and register files clocked one level earlier       46.09%       not run
port-route-20   19 without 17, and hold buffer cells freed             45.62%       +29.0, +9.6 ps
port-route-21   20, and the lane budget of 465 ps                      45.70%       +42.4, +8.4 ps
==============  =====================================================  ===========  ===============

The repair after placement had resized 14,447 cells, most on paths that
met, to mend one end 10 ps short on the estimate; limited to the failing
paths it saved 17 um2, because the repair behind the tree sized the same
cells up again. Spending spare slack on area saved nothing. Neither is
kept.

Two changes are kept. The kit's hold buffer cells (HB1xp67 to HB4xp67)
were barred with the weak xp logic cells; freed, hold repair takes mostly
HB1xp67, which gives more delay per area than a BUFx2 (commit b25052a).
Each register file is clocked by a copy of its nearest leaf's driver, one
buffer ahead of its registers, so that its inputs need fewer delay cells
for hold while their setup still has room (commit cc0a752). Together they
took the CTS-stage hold buffers from 3,056 to 1,359.

Synthesis without ``set_keep_registers`` gave 111 um2 less, mostly by
joining the four lane aligners' equal period registers, but the sign-off
command's register check cannot follow joined registers, and that trial
went no further.

Lane timing at the top
----------------------

Flat timing of f856c77 showed the failing path from ``tx_ready[9]``: the
top's reference register at 624.7 ps, the partition's capturing leaf
clocked at 516.2 ps, and 169 ps of the partition's 416 ps inside the pin
in six hold buffers, three of them on the pin's trunk, which feeds the
long path to ``u_transmit.u_lanes.room`` as well as the short ones.

::

  Startpoint: tx_ready[9] (input port clocked by clk_core)
  Endpoint: u_port2/u_transmit.u_lanes.room$_SDFF_PP1_
    31.3 1064.3 ^ u_port2/hold10804/Y (BUFx4_ASAP7_75t_R)
    25.6 1089.9 ^ u_port2/hold9248/Y (BUFx2_ASAP7_75t_R)
    24.7 1114.6 ^ u_port2/hold9249/Y (BUFx2_ASAP7_75t_R)
          -7.1   slack (VIOLATED)

A trial (top-route-21) first delayed the partitions' clock pins after
detailed routing, on extracted wires, up to the aim of the tree's balance
hook. It added no cell: on the flow's own timing the pins stood 8 to 34 ps
behind their aim. The miss came from the 5% derate, which sign-off puts
on the whole clock path of the top's reference register (late) and of the
partition's leaves (early), since the two share only the root. The lane
budget of 390 ps at the top and 30 ps for the port buffer and wire left no
room for it. Commit fdd7af6 adds 45 ps for the derate to the partition's
lane budget, in and out. The partition's hold repair then no longer pads
the trunk of a lane input that also feeds a long path.

==============================  ==============  ==============
Check                           top-route-20    top-route-22
==============================  ==============  ==============
Top setup at SS (sign-off)      -12.1 ps        +29.6 ps
Top hold at FF (sign-off)       +2.7 ps         +0.9 ps
Flat setup at SS, function      -7.1 ps         +28.0 ps
Flat hold at FF, function       +5.0 ps         +5.3 ps
==============================  ==============  ==============

Top-route-22 is the top laid out on port-route-21. Its hold at FF is thin
but met; the top's repair after routing aims at 5 ps on its own timing.

Change A's patch
----------------

Since the 8-block head queue, synthesis merged ``delete_tail`` and
``delete_first`` into the compactor's shift logic. The patch script paired
the netlists by registers, ports and simulated values alone, and its
single-net step took the first 150 of 272 nets that reached all 435
changed sinks, which left both decisions out. The two also mask each other:
either mended alone breaks sinks that agreed only while both were wrong.

Commit c4fd136 keeps both decisions as nets, and commit 8e06b27 has the
script mend nets that keep their names in both netlists first, each by
one gate that a proof shows equal to its revised function. On the netlist
with the kept nets the patch adds 2 cells and removes none, and the patched
netlist is equivalent to revision a's RTL. Change B's patch is unchanged
(72 added, 24 removed). Without the kept nets the mended script still
gives 1,880 and 1,643.

Still open from these trials: after the patch, most suspect sinks are
judged by their simulated values within the script's proof budget, and
only the equivalence check proves them.

Whole runs
----------

The first whole run of these changes (commit c4fd136) stopped in the top's
clock tree step: the tree builder, now free to use the hold buffer cells,
took an HB3xp67 into the top's trunk, and the balance hook's walk from the
root found no register leaf behind it. Commits 3e56cb2 and 57c3751 give
the tree steps a list that bars these cells, and the partition's repair
behind its tree frees them again.

A second whole run, of commit 57c3751 (one ``make -j2 signoff
SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_JOBS=6`` from a clean clone with
an empty build folder, ``signoff`` 1.6d), signed off the partition
(port-signoff-11):

::

  SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its setup slack was +38.0 ps at SS and its hold slack +9.7 ps at FF, its
workload power 101.15 mW, and it held 45.80% of its free area. The mutant
survivors were those of d5792e0 (21, 29, 95 and 99). The run then stopped
at change A's patch:

::

  eco: 1 nets keep their names in both netlists
  eco: 1609 cells added, 1295 removed, 0 clock and 0 scan connections to make

Synthesis had kept both deletion nets, but the layout's repair rebuilt the
cone of ``delete_first`` across its kept net, so the routed netlist no
longer had it. Commit f266bba marks the nets in ``KEEP_NETS`` as
untouchable before the floorplan's first repair. The partition laid out
again from that build folder with this change keeps both nets, holds
45.79% of its free area, and change A's patch mends all 435 sinks in two
rounds:

::

  eco: round 1: 435 sinks differ; named net u_rate_match.u_compactor.delete_tail becomes and of itself and _001617_, proved, which mends 42 (1 s)
  eco: round 2: 398 sinks differ; named net u_rate_match.u_compactor.delete_first becomes and of itself and _001620_, proved, which mends 398 (1 s)
  eco: 2 cells added, 0 removed, 2 nets

The ECO stage, after commit 77cc887 frees the kept nets that the edits
reconnect, then laid out revision a on that partition with the 2 cells,
and the routed revision is equivalent to its RTL. Its timing on the
extracted wires misses setup through the new cells, which is not yet
repaired:

::

  eco: worst setup -89.6 ps, hold 9.0 ps; through the new cells setup -89.6 ps, hold 79.5 ps

The worst path runs from ``u_rate_match.behind[2]`` through both new
gates, which sit in series on the deletion path (``eco_a_g1`` feeds the
logic of ``delete_first``), to the head queue. The two RVT AND2x2 gates
take 49 and 51 ps, and the path had about 10 ps to spare without them.
Commit fd8145b lets the stage swap threshold voltages on new paths that
miss setup (``repair_timing`` with the ``vt_swap`` sequence alone, to 5
ps), which keeps every footprint, so no base cell moves and the routed
wires stay valid. On a clean clone of main the stage then reports:

::

  eco: 188 cells swapped for setup; worst setup 5.1 ps, hold 9.0 ps, through the new cells 5.1 ps
  eco: cells added 2, moved 0, resized 186, removed 0

``signoff run signoff/pcs_port_eco.toml --only slack,electrical,frozen``
on that revision passes (port-eco-a-6: setup +10.5 ps, hold +9.0 ps), and
``make eco-equiv-final-a`` proves it equivalent to its RTL. A margin of
10 ps took 280 swaps, near the 300 cells that an ECO may change, and a
margin of 0 took 130 for +0.3 ps. The whole ECO sign-off of revision a
was not run.

Not run on the new base: the top's sign-off, revision b's layout, both
revisions' sign-off, the own checks and the 'tool:' rows.
