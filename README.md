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

The picture shows the routed partition (227.3 x 115.8 um) of the whole run
of commit b2fbc69 (below):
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

## Main after release 1.0

Release 1.0 stays the hand-off. Main's RTL has changed since, for faults of
rate matching, of the hunt after a loss of alignment, of the relock after a
core reset and of a short fabric reset, and the monitor keep-out now
reaches the south edge at both levels (below). One
`make -k -j4 signoff SIGNOFF_FLAGS=--record THREADS=6` from a clean clone
of commit b2fbc69, with an empty build folder and the `signoff` command at
version 1.6d, laid that RTL out once at the frozen outlines, pins and macro
placement, made changes A and B by their scripted ECO stages on the new
routed databases, proved both, ran the command whole on all four
configurations and ran the project's own checks (`runs/whole_run_8.rst`).
Every figure in this section comes from that run; the commits after
b2fbc69 change the port testbench (a check of rate matching off, 82546cc)
and documents only.

| Level | Base | Revision ab |
|---|---|---|
| Partition | SIGNOFF PASS, 27 checks (port-signoff-15) | SIGNOFF PASS, 28 checks, frozen among them (port-eco-a-11) |
| Top | SIGNOFF OPEN, 26 checks pass, `ir` and `drc` open as 'tool:' rows (top-signoff-13) | SIGNOFF OPEN, 27 checks pass, the same rows open (top-eco-b-10) |

The partition is signed off in both revisions. The top stays open in both
on the command's two 'tool:' rows alone, as at release 1.0: its supply drop
hangs each partition's load on one node at the partition's centre, and its
DRC does not draw the partitions' register files (pending list).
`scripts/ir_top.tcl` (`make top-ir`) and `scripts/ir_feed.py` stand in for
the first and pass, and the partition's own DRC stands in for the second.
Make ended the run with exit 2 on two items: the partition's
utilization, 46.77% against the specification's 46%, in both revisions
(pending row `partition_utilization`), and the check that the unpatched
partition netlist differs from revision a, whose search ends without an
answer (pending row `eco_unpatched_a`). Every other proof of both changes
passes, and flat timing, the scan shift through every chain, the
four-state check and the top's targets pass on both revisions.

| Target | Limit | Base | Revision ab |
|---|---|---|---|
| Core clock, partition, SS with 5% OCV and 30 ps uncertainty | 0.9697 ns | setup +21.8 ps, hold +9.2 ps | setup +12.2 ps, hold +9.2 ps |
| Core clock, top, both modes, SS and FF | 0.9697 ns | setup +47.6 ps, hold +3.5 ps | setup +47.4 ps, hold +3.5 ps |
| Fabric clock (top only) | 4.0 ns | met in both modes | met in both modes |
| Flat timing, top with its partitions, both modes | 0.9697 ns | setup +17.2 ps at SS, hold +5.0 ps at FF | setup +5.4 ps at SS, hold +5.1 ps at FF |
| Scan shift | 100 MHz | 8 chains (9,544 flops) and 36 (39,744) shift in simulation | 8 chains (9,544 flops) and 36 (39,760) shift in simulation |
| Port latency, workload | 160 cycles | 148 (partition), 149 (top) | the same |
| Port latency, worst transmit marker phase | 160 cycles | 153 at the run's eight phases (158 with the partner fast, 155 with it slow); 161 at one of 64 phases (listed miss) | 153 at the eight phases (158 and 155); the 64 phases not run on the revision |
| Decoder throughput | 48 cycles a codeword | 48 | 48 |
| Partition utilization | 46% | 46.77% (listed miss) | 46.77% (listed miss) |
| Channels between partitions | 12 um | 9.83 um | 9.83 um |
| SLVT share | 32% | 6.74% partition, 16.71% top | 6.73% partition, 16.56% top |
| Static IR drop, partition share | 1% | 0.871% | 0.871% |
| Static IR drop, top share and sum | 2%, 3% | own estimate 1.35% VDD and 1.49% VSS, sum 2.22% and 2.36%; the command's 4.22% and 4.50% are a listed fault of the command | own estimate 1.35% and 1.50%, sum 2.22% and 2.37%; the command's figure is the same fault |
| DRC | none beyond a stock block's | partition clean; top 26 markers of M4.S.2 (listed fault of the command) | the same |
| Cells changed by an ECO | 300 a partition, 100 at the top | - | 2 added in the partition, 74 added and 21 removed at the top, none moved |
| Partition cells | 28,000 planned (56,000 in the limits); 63,201 synthesized and 71,153 placed in the corrected plan | 66,016 synthesized, 73,192 placed | 73,194 placed |
| Top cells of its own | 13,000 planned; 11,736 placed in the corrected plan | 5,526 synthesized, 8,840 placed | 8,893 placed |
| Cells in all | about 125,000 (estimate); 296,348 in the corrected plan | 301,608 placed | 301,669 placed |
| Power, workload | none | partition 101.5 mW; top 422.5 mW with its four partitions | the same |
| Line and branch coverage | 90% | partition 99.71% and 99.48%; top 99.46% and 98.96% | partition the same; top 99.46% and 98.97% |
| Mutants caught, all and control | 85%, 70% | partition 28 of 30, 17 of 20 (survivor 23 caught since 82546cc); top 30 of 30, 18 of 20 | partition 28 of 30, 18 of 20; top the same |

The figures come from the command's reports of the four runs named above,
`scripts/targets.py`, `make top-ir`, `make flat-timing` and
`scripts/scan_shift.py` in the whole run. Timing and power through the
register files are estimates, since they have only a typical view. The
partition's utilization misses because the rate matcher's rework adds about
2,850 cells in synthesis in an outline frozen at its size; three layout
attempts (placement without its timing-driven repairs, scan chains stitched
again by clock leaf, synthesis at a higher mapping effort) gave 46.6%,
46.59% and 46.46% at a cost in setup, and none was kept
(`runs/whole_run_7.rst`). No ECO script or
patch was set aside for this layout: the patches in `eco/` and the ECO
stages in `flow/hooks/` ran in it as they stand.

What changed on main since release 1.0:

- Rate matching follows the stream's own swing in a steady stream: the
  lowest and highest blocks held over the last marker periods, whatever the
  marker phase and the SerDes pacing; after a stall, a fast transmit side
  and while the stream changes it falls back on a level corrected for the
  marker gaps and the SerDes buffer's drain (commits 676361b to 88e0b05,
  after d5792e0). At marker spacings of 78 codewords and more, the reset
  spacing of 4,096 among them, its windows end on time and count the open
  received gap as held, and the floor and the reach are kept apart so that
  a SerDes buffer's hold and the marker swing fit the FIFO together
  (465e8bb, 768109b, 61036e7, `runs/rate_match.rst`). It deletes idles at the line
  rate with an 8-block head queue and discards the rest of a frame after
  each rise of `sts_aligned`. After alignment it stores nothing until the
  first window counts as steady, which now needs a transmit hold to have
  ended in it, so that the first frame starts from an empty FIFO after the
  rules have seen a SerDes hold's top (8ec01ca). The testbenches no longer
  lose frames at equal rates with `tx_ready` paced evenly, with rate
  matching off, nor at 200 ppm with two idles between 9,600-byte frames,
  nor with a 16-word buffer raised again at 4 at the reset spacing (port
  run `rm_serdes_spacing`, seeds 1 to 16) and after a port reset at short
  spacings (top runs `serdes_offsets`, seeds 1 to 16, and
  `port_reset+serdes_offsets`, seeds 1 to 36). Still lost: with that buffer,
  frames by an underrun where the floor and the reach stand at 68 blocks
  or more (seen outside the testbenches) and in rare long runs at long
  spacings; with a buffer raised again at 10, the first frame after a port
  reset where the first window sees no transmit hold (top run
  `serdes_latency_16_10_sweep`) and one frame in one sweep of 132 release
  offsets; the latency with those buffers is 163 cycles at the top and 164
  in the port's 64-phase sweep (raised again at 10), and 161 at the top
  and 163 in the sweep raised again at 4, up to 170 in a measurement
  outside the testbench; the top testbench's `rate_match` run cuts a frame
  at 5 of 60 seeds as before, and its `interrupts` run at 2 of 12 (pending
  list).
- A lane that has matched once searches again when the marker spacing
  changes before its locking compare, so a port aligns within a few marker
  periods after a core reset (4d3a19a, 59f9a64). The configuration crosses
  into the core as a pulse, so a short fabric reset no longer clears the
  statistics counters (6d37205).
- The monitor keep-out starts at the partition's outline, and the top keeps
  the strip below it free of its cells and wires up to M6; the floorplan
  check compares both with the outline (d5279e4).
- The ECO stage no longer moves a buffer that drives both a scan input and
  logic when it stitches a new flop (f22ac9c), and it swaps threshold
  voltages on new paths that miss setup (fd8145b); the compactor's deletion
  decisions stay nets through synthesis and layout, where change A's patch
  mends them (c4fd136, 8e06b27, f266bba).
- The floorplan script holds both outlines at their frozen sizes (f856c77),
  the kit's hold buffer cells are free for hold repair, the register files
  are clocked one tree level ahead of their registers (b25052a, cc0a752,
  3e56cb2, 57c3751), and the partition's lane budget counts the derate
  between the two levels' clock paths (fdd7af6).
- The rate matcher keeps its FIFO levels normal while the transmit side
  runs faster than the line rate (9f981df, 9afadf0, `runs/latency.rst`),
  the partition takes its lane inputs as early as 40 ps ahead of its mean
  clock arrival and pads its own short lane paths (`runs/lane_windows.rst`),
  the top's core width is rounded down to whole sites, and the grid over
  the statistics register files meets the top's 2% share of supply drop in
  the own estimate (3c018fd).
- The testbenches run new checks as segments behind existing runs, which
  keeps twelve runs a bench for the sign-off command (5fc65bf).

The earlier whole runs and trials on the way are recorded in
`runs/whole_run_3.rst` to `runs/whole_run_7.rst` and
`runs/layout_misses.rst`. The other rows of `signoff/pending` are listed
misses and weaknesses: the latency at the worst of 64 marker phases (161
cycles, 166 with the partner fast, 164 and 163 with a SerDes-paced
`tx_ready`, 163 at the top at one seed in 12 with a buffer raised again at
10 and 161 with one raised again at 4, and 170 in a measurement outside
the testbench), frames lost with a SerDes buffer
raised again 12 words below its top and with one raised again 6 words
below it after a port reset, fill inserted and deleted in nearly
equal numbers at equal rates, the partition's hold buffers behind its lane
inputs, five surviving control mutants, and frames cut at 5 of 60 seeds of
the top's `rate_match` run and at 2 of 12 of its `interrupts` run after a
transmit stall, and the undecided proof of the unpatched partition
netlist. The top testbench's runs `serdes_latency_sweep`, which fails its
limit of 160 cycles, `serdes_latency_16_10_sweep`, which loses a frame,
and `serdes_offsets` run outside the sign-off list; `serdes_offsets` at
seed 2 and behind `port_reset` at seed 1 run in the default list of
`tests/run_top_bench.sh`, and the port run `rm_serdes_spacing` runs in the
default list of `tests/run_port_bench.sh`, outside the sign-off list for
its length.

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
