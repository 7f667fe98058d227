# Meionite-PCS

Meionite-PCS is the digital core of a quad-port 100GBASE-R retimer for
switch line cards. Each of four port partitions (`pcs_port`) takes four
RS-FEC lanes from a SerDes gearbox, corrects every RS(528,514) codeword,
matches the partner's rate to the local transmit rate by idle insertion and
deletion, and sends the stream out again, re-encoded, on four lanes. The top
level (`pcs_top`) adds an AHB-Lite register slave, a statistics engine and
the clock-domain crossings. The design is SystemVerilog for the ASAP7 kit at
1.03125 GHz, with 46 SRAMs.

![Routed port partition](runs/pcs_port_routed.png)

The picture shows the routed partition (226.8 x 115.6 um) of release 1.0:
the eleven SRAMs in a row along the north edge in data-flow order, the
monitor keep-out on the south edge, receive pins west of it and transmit
pins east of it. The routed top, with its four partitions in a row, is in
`runs/pcs_top_routed.png`.

The design comes in two revisions. The base is the frozen RTL. Revision ab
carries the two late changes as ECOs on the base's routed databases:
change A in the partition (revision a: an idle block immediately followed
by a start block is never deleted) and change B at the top (a sticky
alignment-lost flag for each port in `INT_STATUS[3:0]`, with its enables in
`INT_ENABLE[3:0]`). The interface specification describes both.

## Release 1.0

Release 1.0 is commit cb5709a, tagged `v1.0`. One
`make -j4 signoff SIGNOFF_FLAGS=--record THREADS=6` from a clean clone of
that commit built the base of both levels to GDS, made changes A and B as
ECOs on the routed databases, ran the `signoff` command whole on all four
configurations, the equivalence proofs and the project's own checks
(`runs/release_1_0.rst`). Make stopped at the base's listed own-check
misses before the revision's own checks, which then ran in the same clone
with `make CHECK_ONLY=1 own-checks-eco`.

| Level | Base | Revision |
|---|---|---|
| Partition | SIGNOFF PASS, 27 checks (port-signoff-8) | SIGNOFF PASS, 28 checks, frozen among them (port-eco-a-3) |
| Top | SIGNOFF OPEN, 26 checks pass (top-signoff-7) | SIGNOFF OPEN, 27 checks pass (top-eco-b-4) |

The partition is signed off in both revisions, and the top is not. Both
top runs stay open on two rows that are faults of the command: its supply
drop, which hangs each partition's load on one node at its centre, and 26
markers of M4.S.2 at the partitions' register files, which the top's deck
does not draw. The project's own estimate of the top's drop, with each
block's current at its own supply pins (`make top-ir`), misses the top's
2% share on VDD with 2.19% at a statistics register file, so the top's
supply drop is a listed miss in both revisions. A grid change after the
release meets it in a whole run (below). Every proof of both changes passes, and flat
timing, the scan shift through every chain, the four-state check and the
top's targets pass on both revisions. The open items of main stand in
`signoff/pending` with their figures, and the run records under `runs/` give
their causes.

| Target | Limit | Base | Revision ab |
|---|---|---|---|
| Core clock, partition, SS with 5% OCV and 30 ps uncertainty | 0.9697 ns | setup +55.8 ps, hold +8.7 ps | the same |
| Core clock, top, both modes, SS and FF | 0.9697 ns | setup +56.8 ps, hold +10.4 ps | setup +56.7 ps, hold +9.6 ps |
| Fabric clock (top only) | 4.0 ns | met in both modes | met in both modes |
| Flat timing, top with its partitions, both modes | 0.9697 ns | setup +14.7 ps at SS, hold +9.4 ps at FF | setup +14.7 ps at SS, hold +8.9 ps at FF |
| Scan shift | 100 MHz | 8 chains (9,233 flops) and 36 (38,500) shift in simulation | 8 chains (9,233 flops) and 36 (38,516) shift in simulation |
| Port latency, workload | 160 cycles | 157 (partition), 151 (top) | the same |
| Port latency, worst transmit marker phase | 160 cycles | 159 at the run's eight phases; 161 at one of 64 phases (listed miss) | 159 at the eight phases |
| Decoder throughput | 48 cycles a codeword | 48 | 48 |
| Partition utilization | 46% | 45.56% | 45.56% |
| Channels between partitions | 12 um | 9.94 um | 9.94 um |
| SLVT share | 32% | 4.09% partition, 5.19% top | 4.09% partition, 5.16% top |
| Static IR drop, partition share | 1% | 0.796% VDD | 0.796% VDD |
| Static IR drop, top share and sum | 2%, 3% | own estimate 2.19% VDD and 1.76% VSS, sum 2.98% and 2.56% (VDD misses); the command's 4.14% and 4.46% are a listed fault of the command | the same own estimate, 2.19% and 1.76% (VDD misses); the command's figure is the same fault |
| DRC | none beyond a stock block's | partition clean; top 26 markers of M4.S.2 (listed fault of the command) | the same |
| Cells changed by an ECO | 300 a partition, 100 at the top | - | 2 added in the partition, 71 added and 23 removed at the top, none moved |
| Partition cells | 28,000 planned (56,000 in the limits) | 63,405 synthesized, 70,494 placed | 70,496 placed |
| Top cells of its own | 13,000 planned | 5,570 synthesized, 10,745 placed | 10,793 placed |
| Cells in all | about 125,000 (estimate); 296,348 in the corrected plan | 292,721 placed | 292,777 placed |
| Power, workload | none | partition 101.0 mW; top 420.7 mW with its four partitions | the same |
| Line and branch coverage | 90% | partition 99.7% and 99.4%; top 99.4% and 98.8% | the same |
| Mutants caught, all and control | 85%, 70% | partition 29 of 30, 17 of 20; top 29 of 30, 18 of 20 | partition 28 of 30, 17 of 20; top 29 of 30, 18 of 20 |

Every figure of the table comes from the release run: the sign-off runs
named above, `scripts/targets.py`, `make top-ir`, `make flat-timing` and
`scripts/scan_shift.py`. Timing and power through the register files are
estimates, since they have only a typical view. Change A adds 2 cells to
the partition and change B 71 to the top, with 23 removed; none is moved
or resized (`runs/eco_2.rst`). `doc/integration.rst` tells you how to use
the hand-off views of both revisions.

### After release 1.0

Release 1.0 stays the hand-off. Main has moved on, and its last whole run
(`runs/whole_run_2.rst`, commit 9afadf0, own checks on 4c38a20) signs off
the partition in both revisions and leaves the top failing on timing that
the rebuilt partition moved:

| Level | Base | Revision ab |
|---|---|---|
| Partition | SIGNOFF PASS, 27 checks (port-signoff-9), setup +40.7 ps, hold +7.5 ps | SIGNOFF PASS, 28 checks (port-eco-a-4) |
| Top | SIGNOFF FAIL (top-signoff-8): setup -17.9 ps at SS on `tx_ready`, hold -3.1 ps at FF on `rx_valid`, die 0.05 um2 over its outline; `ir` and `drc` open as 'tool:' rows | SIGNOFF FAIL (top-eco-b-5): the same, and two slews of change B's patch |
| Flat timing | setup -26.5 ps at SS, hold +4.0 ps at FF | setup -26.8 ps, hold +4.7 ps |
| Top supply drop, own estimate | 1.53% VDD, 1.73% VSS (met) | 1.52%, 1.73% (met) |

- The rate matcher keeps its FIFO levels normal while the transmit side
  runs faster than the line rate, which ends the frames that the top
  testbench cut while it settled the FIFO at full speed (commits 9f981df and
  9afadf0, `runs/latency.rst`, DR-23 and DR-30 to DR-32 in
  `doc/design_review.rst`). All twelve top runs pass at seeds 1 to 30, the
  port figures are unchanged, and both testbenches gained a trial that
  fails without the watch. With those trials (commit 4c38a20) the command's
  function groups pass on all four configurations, with 29 of 30 mutants
  caught at each level and 17 and 18 of 20 control mutants.
- The rebuilt partition widened its setup and hold window at the lane pins
  by about 50 ps, so the top's hold repair and setup no longer fit at
  `tx_ready[15]`, and its die came out at the freeze outline, which the
  top's floorplan rounds 0.05 um2 over its own. These misses are listed in
  `signoff/pending` and wait for a partition whose lane windows the top's
  budget bounds on both sides.
- The grid change over the statistics register files (commit 3c018fd)
  meets the top's 2% share in a whole run on both rails and in both
  revisions, and the row `top_ir` is gone.
- `make signoff` reaches the revision's own checks when the base's own
  checks report a listed miss (commit 8d88b3d), and `make handoff` lists
  the Liberty views correctly (commit 7841705).

## Building and testing

The test command, which CI runs, is

    make -j3 ci THREADS=4

It runs the reference model's tests, the sign-off groups that need only the
sources (lock, design, bench, coverage and mutants), the partition flow
through global placement with its layout checks and the equivalence proof,
and the early sign-off of both levels.

`make` builds both levels of both revisions to GDS and writes their
hand-off views, and `make handoff` lists and checks them: GDS, netlist,
SPEF, SDC and Liberty at the slow, typical and fast corners (each written
in a session of its own), with the partition's LEF abstract and pin order,
in `build/pcs_port/final/`, `build/pcs_top/final/`,
`build/eco/a/pcs_port/final/` and `build/eco/ab/pcs_top/final/`.
`make signoff` does the same from a clean checkout, runs the `signoff`
command whole on the partition and the top of both revisions, proves both
changes (`eco/README.rst`), and runs the project's own checks on the final
layouts of both revisions: flat timing of the top with its four partitions
(`make flat-timing`, `make eco-flat-timing`), a scan shift through every
chain of both levels, the four-state check of the control outputs after
reset (`make xcheck`, `make eco-xcheck`), the top's supply drop with each
block's current at its own pins (`make top-ir`, `make eco-top-ir`), and the
targets that the command does not measure (`scripts/targets.py`).
`make own-checks` and `make own-checks-eco` run the own checks alone on the
last build. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. Other targets: `make synth`, `make port-final`,
`make port-views`, `make top-final`, `make top-handoff`,
`make port-route-report` and `make top-report`.

The project needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Verilator and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and the steps each runs are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and is
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the three register-file macros |
| `tb/` | testbenches `pcs_port_tb` and `pcs_top_tb`, the clock-gate cell model |
| `model/` | Python reference model of one port and the generator of `tests/cases/` |
| `tests/` | model tests, case files and bench scripts |
| `flow/` | constraints, flow settings, floorplan generator, pin order and Tcl hooks |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | sign-off configurations, the specification's limits and pending items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `scripts/` | the project's own checks |
