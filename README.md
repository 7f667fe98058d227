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

The picture shows the routed partition (226.8 x 115.6 um, port-signoff-7): the eleven SRAMs
in a row along the north edge in data-flow order, the monitor keep-out on
the south edge, receive pins west of it and transmit pins east of it. The
routed top, with its four partitions in a row, is in
`runs/pcs_top_routed.png`.

## Status

The partition is signed off and the top is not. The RTL is frozen at
commit 306974a, with five changes since, each for a failing run or a
review finding (`doc/plan.rst`, section RTL freeze). One uninterrupted
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 46788e5
built both levels and ran the `signoff` command whole on each, then the
project's own checks. The partition's run is SIGNOFF PASS with 27 checks
passing (port-signoff-7). The top's run is SIGNOFF OPEN with 26 checks
passing (top-signoff-6): its supply drop and 26 markers of M4.S.2 at the
partitions' register files stay open as faults of the command, and no
other check fails. Of the project's own checks, flat timing, the scan
shift through every chain, the four-state check and the top's targets
pass, and the supply drop with the partitions' load spread over their pins
misses the top's share of 2% (2.30% on VDD). `runs/whole_run.rst` records
the run, and `runs/README.rst` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, SS with 5% OCV and 30 ps uncertainty | 0.9697 ns | setup +55.8 ps, hold +8.7 ps, both modes, SS, TT and FF | port-signoff-7 |
| Core clock, top, both modes, SS and FF | 0.9697 ns | setup +56.8 ps, hold +10.4 ps | top-signoff-6 |
| Fabric clock (top only) | 4.0 ns | met in both modes | top-signoff-6 |
| Flat timing, top with its partitions, both modes | 0.9697 ns | setup +14.7 ps at SS, hold +9.4 ps at FF | `make flat-timing` in the whole run |
| Scan shift | 100 MHz | met at both levels; the 8 chains of the partition (9,233 flops) and the 36 of the top (38,500) shift in simulation | port-signoff-7, top-signoff-6, `scripts/scan_shift.py` |
| Port latency, workload | 160 cycles | 157 (partition), 151 (top) | port-signoff-7, top-signoff-6 |
| Port latency, worst transmit marker phase | 160 cycles | 159 at the run's eight phases; 161 at one of 64 phases (listed miss) | `pcs_port_tb` run `tx_marker_frames`, port-signoff-7 |
| Decoder throughput | 48 cycles a codeword | 48 | port-signoff-7 |
| Partition utilization | 46% | 45.56% on the routed partition | `scripts/targets.py` |
| Channels between partitions | 12 um | 9.94 um | `scripts/targets.py` |
| SLVT share | 32% | 4.09% partition, 5.19% top | `scripts/targets.py` |
| Static IR drop, partition share | 1% | 0.796% VDD, passes | port-signoff-7 |
| Static IR drop, top share and sum | 2%, 3% | sign-off 4.14% VDD and 4.46% VSS, with each partition's load on one node (listed as a fault of the command); own estimate with the load spread 2.30% and 2.16%, sum 3.10% and 2.95% (listed misses) | top-signoff-6, `scripts/ir_feed.py` |
| DRC, partition and top | none beyond a stock block's | partition clean; top 26 markers of M4.S.2 (listed as a fault of the command) | port-signoff-7, top-signoff-6 |
| Partition cells | 28,000 planned (56,000 in the limits), 1.5 times allowed after synthesis | 63,405 synthesized (62,827 logic), 70,494 placed | port-signoff-7 |
| Top cells of its own | 13,000 planned, 1.5 times allowed after synthesis | 5,570 synthesized, 10,745 placed | top-signoff-6 |
| Cells in all | about 125,000 (estimate); 296,348 in the corrected plan | 292,721 placed: 4 x 70,494 and 10,745 | port-signoff-7, top-signoff-6 |
| Power, workload | none | partition 101.0 mW, most of it the SRAM figures of the limits; top 420.7 mW with its four partitions | port-signoff-7, top-signoff-6 |
| Line and branch coverage | 90% | partition 99.7% and 99.4%; top 99.4% and 98.8% | port-signoff-7, top-signoff-6 |
| Mutants caught, all and control | 85%, 70% | partition 29 of 30, 17 of 20; top 29 of 30, 17 of 20 | port-signoff-7, top-signoff-6 |

The late changes A and B are made as ECOs on the routed databases of that
run (`runs/eco_1.rst`). Change A adds two gates to the partition and
change B 78 cells to the top, with 27 removed; both patched netlists are
proved equal to their revision's RTL. The partition's revision is SIGNOFF
PASS with 29 checks in its whole run (port-eco-a-2, at commit 20cc827),
its frozen check among them. The top's revision passes frozen, equiv,
slack and routing in a partial run; its whole run, the revisions' own
checks and the hand-off release are not done.

Open items are listed in `signoff/pending` with their figures, and the run
records under `runs/` give their causes.

## Building and testing

The test command, which CI runs, is

    make -j3 ci THREADS=4

It runs the reference model's tests, the sign-off groups that need only the
sources (lock, design, bench, coverage and mutants), the partition flow
through global placement with its layout checks and the equivalence proof,
and the early sign-off of both levels.

`make` builds both levels to GDS and writes their hand-off views: GDS, LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own), netlist, SPEF, SDC and pin order, in
`build/pcs_port/final/` and `build/pcs_top/final/`. `make signoff` does the
same from a clean checkout, runs the `signoff` command whole on the
partition and then on the top, and runs the project's own checks on the
final layouts: flat timing of the top with its four partitions
(`make flat-timing`), a scan shift through every chain of both levels, the
four-state check of the control outputs after reset (`make xcheck`), and
the targets that the command does not measure (`scripts/targets.py`).
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.
Other targets: `make synth`, `make port-final`, `make port-views`,
`make top-final`, `make top-handoff`, `make port-route-report` and
`make top-report`. `make eco-sources-ab` applies the patches of the late
changes A and B to a copy of the sources in `build/eco/ab/src/`,
`make eco-bench` runs both testbenches there, `make eco-patch-a` and
`make eco-patch-b` write each change's netlist patch and `make eco-port-a`
and `make eco-top-b` apply it to the routed databases (`eco/README.rst`).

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
