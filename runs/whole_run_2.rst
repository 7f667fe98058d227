Whole run of commit 9afadf0
===========================

One ``make -j4 signoff SIGNOFF_FLAGS=--record THREADS=6`` ran from a clean
clone of commit 9afadf0, with an empty build folder, in 165 minutes. The
commit carries the grid change over the register files (3c018fd) and the
rate matcher's watch for a fast transmit side (9f981df, 9afadf0), which
rebuilt the partition from synthesis on.

==============  =======================  ====================  ==================
Run             Verdict                  Setup, hold (ps)      Failing items
==============  =======================  ====================  ==================
port-signoff-9  SIGNOFF PASS, 27 checks  +40.7, +7.5           none
port-eco-a-4    SIGNOFF PASS, 28 checks  +40.7, +8.7           none
top-signoff-8   SIGNOFF FAIL, 24 passed  -17.9, -3.1           slack, goals;
                                                               ir and drc open
top-eco-b-5     SIGNOFF FAIL, 24 passed  -17.7, -3.1           slack, electrical,
                                                               goals; ir and drc
                                                               open
==============  =======================  ====================  ==================

Make stopped after the top's failed runs, so the own checks of both
revisions ran right after in the same clone with
``make -k -j2 CHECK_ONLY=1 own-checks own-checks-eco``, on commit 4c38a20,
which adds only testbench runs and documents to 9afadf0.

Top timing
----------

Both top runs miss setup at SS on one lane input and hold at FF on
another:

::

  fail setup/func/SS: -0.017899 ns (at least 0), tx_ready[15] to u_port3/tx_ready[3]; 2 of 4060 endpoints miss, by 0.02908 ns in all
  fail hold/func/FF: -0.003134 ns (at least 0), rx_valid[1] to u_port0/rx_valid[1]; 1 of 4059 endpoints miss, by 0.003134 ns in all

The path to ``u_port3/tx_ready[3]`` runs through the port buffer, a delay
cell of the kit's hold set, and a second delay cell (HB1xp67, 40 ps at
SS) that the top's hold repair after routing added. At FF the same path
keeps 5.9 ps of hold slack with both cells in place, so the top cannot
take one out. The cause is the partition: its slow view now asks for
150 ps of setup and 157 ps of hold at that pin, where the partition of
release 1.0 asked for 123 and 134 ps, and at ``rx_valid[1]`` the hold rose
from 136 to 153 ps. The RTL change touches neither pin, but the partition
was placed and routed anew, and its lane budget of 420 ps bounds only the
setup side of each pin's window. Both misses are listed.

Top outline
-----------

The rebuilt partition's die is 26,332.79 um2, inside its outline of
26,333 um2 at the freeze, while release 1.0's was 26,209 um2. The top's
floorplan spaces four such dies and its channels, which gives a top die of
154,154.05 um2 against the top's outline of 154,154 um2:

::

  fail die_area_um2: 1.5415e+05 (at most 1.5415e+05)

The floorplan rounds the top's width and height up to the placement grid.
The miss is listed.

Revision ab
-----------

Change B added 71 cells and removed 23, as on release 1.0, and change A
added 4 cells in place of 2. Every equivalence proof exits 0, and the
fault and unpatched netlists fail as they must. The revision's electrical
check fails on two pins of the patch:

::

  fail slew/func/SS: 2 pins over; worst eco_b_g1/C 0.3942 ns (at most 0.32), rebuffer1644/Y 0.3293 ns (at most 0.32)

The patch's nets follow the base's placement, which moved with the
rebuilt partition. The miss is listed.

Supply drop and DRC
-------------------

The command's own drop at the top is unchanged at 4.205% on VDD and
4.487% on VSS, with each partition's load on one node at its centre, and
its DRC still finds 26 markers of M4.S.2 at the partitions' register
files. Both stay 'tool:' rows.

Own checks
----------

==================================  =============================  =============================
Check                               Base                           Revision ab
==================================  =============================  =============================
Flat timing, 4 sessions             setup -26.5 ps at SS (miss),   setup -26.8 ps at SS (miss),
                                    hold +4.0 ps at FF             hold +4.7 ps at FF
Scan shift, partition chains        pass, 8 chains, 9,243 flops    pass, 8 chains, 9,243 flops
Scan shift, top chains              pass, 36 chains, 38,540 flops  pass, 36 chains, 38,556 flops
Four-state check                    pass (RTL and netlist)         pass (RTL and netlist)
Top targets                         6 of 6                         7 of 7 (71 ECO cells)
Partition targets                   miss: sum of the command's     the same miss
                                    two drops, 5.36%
``make top-ir``                     VDD 1.53%, VSS 1.73%, pass     VDD 1.52%, VSS 1.73%, pass
``scripts/ir_feed.py``              VDD 1.73%, VSS 1.94%, pass     the same
==================================  =============================  =============================

Flat timing misses on the same lane paths as the top's own timing. The
top's own drop with each block's current at its own pins now meets the
top's 2% on both rails, 2.40% and 2.60% with the partition's 0.87%, so
the grid change over the register files (3c018fd) closes ``top_ir`` in a
whole run. The worst node has moved from the lane register file's south
pin (15.32 mV on release 1.0) to a clock buffer beside it (10.68 mV), and
the lane register file's pin reads 8.86 mV.

Function
--------

The benches of both levels pass, the workload latency is 157 cycles in the
partition and 151 at the top, and the eight marker phases give 159, 158 and
159 cycles. The partition's draw catches 28 of 30 mutants and 17 of 20
control mutants, the top's 29 of 30 and 18 of 20. The partition's new
survivor is the watch's compare ``ahead == 9'd256`` turned to 264, which
run ``lane_loss`` of commit 4c38a20 catches (``runs/mutants.rst``).

The function group of the command (design, bench, coverage, gate
simulation, mutants) ran again on commit 4c38a20 with the same netlists,
since that commit adds testbench trials:

::

  signoff run signoff/NAME.toml --only function -D build=build -j 4 --out build/signoff/fn_NAME

================  ========================  ==================  =================
Configuration     Mutants, all and control  Survivors           Line and branch
                                                                coverage
================  ========================  ==================  =================
pcs_port          29 of 30, 17 of 20        21, 94, 98, 103     99.67%, 99.41%
pcs_port_eco      29 of 30, 17 of 20        21, 94, 98, 103     99.67%, 99.41%
pcs_top           29 of 30, 18 of 20        15, 96, 104         99.40%, 98.86%
pcs_top_eco       29 of 30, 18 of 20        15, 96, 104         99.40%, 98.87%
================  ========================  ==================  =================

All five groups pass in each, and every bench run passes.
