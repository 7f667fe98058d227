Trial whole run of commit 6d37205
=================================

One ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=4``
ran from a clean clone of commit 6d37205 with an empty build folder. The
commit carries the relock after a core reset (4d3a19a), the send pulse of
the configuration crossing (6d37205) and the monitor keep-out down to the
south edge at both levels (d5279e4), but not the new rate matcher of
d5792e0. Both levels were laid out, with changes A and B as ECOs, in about
25 minutes. The run was a trial: it found three faults, and each was
mended before the rate matcher's change. The sign-off command was version
1.6d.

==============  ===========================================  ==========================
Run             Verdict                                      Setup, hold (ps)
==============  ===========================================  ==========================
port-trial-11   SIGNOFF FAIL, 26 passed, failed: design      +43.4 at SS, +6.6 at FF
top-trial-10    SIGNOFF FAIL, 24 passed, failed: design,     -0.7 at SS, +4.3
                slack, levels, record; open: drc
==============  ===========================================  ==========================

Faults found
------------

Bench run count. The command takes twelve bench runs at most, and the new
relock and fabric-reset runs made 13 in the port bench and 14 in the top
bench:

::

  fail bench/runs: 13 runs (at most 12)
  fail bench/runs: 14 runs (at most 12)

Commit 5fc65bf runs each new check as a segment behind an existing run
(``+then=``), which keeps twelve runs a bench. With the partition failed,
make stopped before the top's run. The top's run, the ECO equivalence and
the top's checks below were made afterwards in a copy of the build folder
(``whole15b``), on the same databases.

ECO stitching. The routed revision ab was not equivalent to its RTL, while
its patched netlist was: the proof named the output pin and net
``hrdata[0]`` as the suspect and ended not equivalent (exit 1).

The ECO stage had stitched the new INT_STATUS bit 0 flop behind bit 11
through ``load_slew2334``, a buffer whose output also drove logic, and
moved that buffer's input, so the logic read the new flop. Commit f22ac9c
leaves a shared buffer in place and moves the scan input behind it. The
ECO stages of both revisions then ran again on the copy: both routed
revisions are equivalent to their RTL, and all 36 chains of the top's
revision (38,572 flops) shift in simulation.

Top setup. One lane input missed at SS by 0.7 ps:

::

  fail setup/func/SS: -0.000713 ns (at least 0), rx_valid[11] to u_port2/rx_valid[3]; 1 of 4060 endpoints miss

The partition's view took 208 ps of setup at that pin, behind the lane
restart of 4d3a19a, which overrode the whole next-state logic of the lane
aligner. Commit 59f9a64 takes the restart as a synchronous clear from
registers. Laid out again to the top's views (``lay16``), the top met
setup by 5.6 ps at SS and hold by 3.6 ps at FF
(``signoff run --only slack,electrical``).

Other results
-------------

The partition passed every other group: slack, electrical, drc (no
marker), ir (0.871%), lvs, equiv, crossings, coverage (99.67% lines,
99.41% branches) and mutants (29 of 30, 17 of 20). Its keep-out check
(``make port-check``) passed with the blockage from the outline's south
edge.

At the top, DRC stayed at the 26 markers of M4.S.2 at the partitions'
register files, the 'tool:' row, so the strips below the keep-outs added
none. The top's supply drop read 1.37% on VDD and 1.51% on VSS, but with
the partition's run failed the command hung no partition load on the
grid (power 16.8 mW against 422.1 mW in top-signoff-9), so those figures
judge nothing, and the 'tool:' row was not tried. The record group failed
on the same missing load and on the slack above. Coverage was 99.40% of
lines and 98.86% of branches, and mutants 29 of 30 and 18 of 20.

Not run in this trial: the revisions' sign-off runs and the own checks.

Whole run of d5792e0, stopped
-----------------------------

A whole run of commit d5792e0, with the new rate matcher, was started in
the same way and stopped after 20 minutes on two faults:

::

  [ERROR MPL-0034] Cannot place u_port3 at (717.552, 2.16) (945.972, 118.53), outside of the core (2.16, 2.16) (945.81, 161.73).
  KeyError: 'eco_a_n98'

The floorplan script had sized the partition from its grown netlist, 1.08
um wider than the frozen outline, and the ECO patch of change A stopped on
a net without a simulated value. Commit f856c77 holds both outlines at
their frozen sizes and a30d22d mends the patch script. Run on that
netlist, the patch then ends, but with 1,879 cells added and 1,642
removed, against 2 added on the netlist before: its first rounds mend no
sink of the 435 that change A moves in the new compactor.

Layout check of f856c77
-----------------------

Both levels were laid out again from a clean clone of f856c77 to the top's
views (``make -j2 top-handoff THREADS=4``), with the floorplan checks and
``signoff run --only slack,electrical`` at each level:

=====================================  =======================  ==========================
Check                                  Partition                Top
=====================================  =======================  ==========================
Outline                                227.34 x 115.83 um       943.65 x 163.35 um
Floorplan and keep-out checks          met                      met, four strips
Setup at SS, hold at FF                +34.8 ps, +8.0 ps        -12.1 ps, +2.7 ps
Utilization (``scripts/targets.py``)   46.47%, limit 46%        -
Flat timing (``make flat-timing``)     -                        setup -7.1 ps at SS (TNS
                                                                -9.8 ps), hold +5.0 ps at
                                                                FF
=====================================  =======================  ==========================

Flat timing across the hierarchy misses setup at SS as well. The top
misses at three lane inputs, worst from ``tx_ready[9]`` to
``u_port2/tx_ready[1]``, where the partition's view takes 207 ps of setup
and the top's balanced clock reaches ``u_port2`` 18 ps earlier than in the
trial. The new matcher and head queue add 111 um2 to the synthesized
partition (64,313 cells against 63,641), which takes its utilization from
45.82% to 46.47%. These two misses and the size of change A's patch stand
in the pending list (``relayout_open``) until the next whole run.
