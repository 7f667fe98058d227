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

The picture shows the routed partition (226.8 x 115.6 um, port-signoff-6): the eleven SRAMs
in a row along the north edge in data-flow order, the monitor keep-out on
the south edge, receive pins west of it and transmit pins east of it. The
routed top, with its four partitions in a row, is in
`runs/pcs_top_routed.png`.

## Status

The design is not signed off. The RTL is frozen at commit 306974a, with
three changes since, each for a failing run (`doc/plan.rst`, section RTL
freeze). Both levels are routed to GDS with their hand-off views. One `make
signoff` from a clean clone of commit 7b6c751 ran the partition whole:
SIGNOFF FAIL, with 25 checks passing, its supply drop 0.005 points over its
share of 1%, and the latency goal at the worst marker phase open (164
cycles against 160). Make stopped there, so the top ran whole from the same
clone moved on to commit ba2e028, which changes neither the partition's RTL
nor its flow (top-signoff-5), followed by the project's own checks. The
top's run is SIGNOFF FAIL, with 25 checks passing: DRC fails on 311 markers
of V7 enclosure on its grid's via stacks and 26 of M4.S.2 at the
partitions' register files (a fault of the command), its supply drop is
open as a fault of the command, and its levels check waits on the
partition. `runs/whole_run.rst` records both runs, and `runs/README.rst`
lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, SS with 5% OCV and 30 ps uncertainty | 0.9697 ns | setup +39.9 ps, hold +8.6 ps, both modes, SS, TT and FF | port-signoff-6 |
| Core clock, top, both modes, SS and FF | 0.9697 ns | setup +62.7 ps, hold +10.1 ps | top-signoff-5 |
| Fabric clock (top only) | 4.0 ns | met in both modes | top-signoff-5 |
| Flat timing, top with its partitions | 0.9697 ns | setup +6.1 ps at SS, hold -6.7 ps at FF (TNS -11.2 ps, listed miss) | `make flat-timing` in the whole run |
| Scan shift | 100 MHz | met at both levels; the 8 chains of the partition and the 36 of the top shift in simulation | port-signoff-6, top-signoff-5, `scripts/scan_shift.py` |
| Port latency, workload | 160 cycles | 151 (partition and top) | port-signoff-6 |
| Port latency, worst transmit marker phase | 160 cycles | 164 in the first marker period after alignment, 159 in steady state at the run's eight phases and 163 at the worst of 64 (listed miss) | `pcs_port_tb` run `tx_marker_frames`, port-signoff-6 |
| Decoder throughput | 48 cycles a codeword | 48 | port-signoff-6 |
| Partition utilization | 46% | 45.77% on the routed partition | `scripts/targets.py` |
| Channels between partitions | 12 um | 9.94 um | top-route-15 |
| SLVT share | 32% | 3.83% partition, 5.12% top | `scripts/targets.py` |
| Static IR drop, partition share | 1% | 1.005% VDD (listed miss), VSS passes | port-signoff-6 |
| Static IR drop, top share and sum | 2%, 3% | sign-off 4.14% VDD and 4.46% VSS, with each partition's load on one node (listed as a fault of the command); own estimate with the load spread 2.32% and 2.17%, sum 3.32% and 3.17% (listed misses) | top-signoff-5, `scripts/ir_feed.py` |
| DRC, partition and top | none beyond a stock block's | partition clean; top 311 markers of V7.M7.EN.1 (listed miss) and 26 of M4.S.2 (listed as a fault of the command) | port-signoff-6, top-signoff-5 |
| Partition cells | 28,000 planned (56,000 in the limits), 1.5 times allowed after synthesis | 63,055 synthesized (62,548 logic), 70,971 placed | port-signoff-6 |
| Top cells of its own | 13,000 planned, 1.5 times allowed after synthesis | 5,570 synthesized, 10,716 placed (1,501 hold buffers) | top-signoff-5 |
| Cells in all | about 125,000 (estimate); 296,348 in the corrected plan | 294,600 placed: 4 x 70,971 and 10,716 | port-signoff-6, top-signoff-5 |
| Power, workload | none | partition 101.1 mW, most of it the SRAM figures of the limits; top 421.2 mW with its four partitions | port-signoff-6, top-signoff-5 |
| Line and branch coverage | 90% | partition 99.7% and 99.4%; top 99.4% and 98.8% | port-signoff-6, top-signoff-5 |
| Mutants caught, all and control | 85%, 70% | partition 28 of 30, 17 of 20; top 29 of 30, 17 of 20 | port-signoff-6, top-signoff-5 |

Open items are listed in `signoff/pending` with their figures, and the run
records under `runs/` give their causes. The late changes A and B exist as
patches in `eco/` with their specification and tests; their ECO stages on
the routed databases, their sign-off and the hand-off release are not
started.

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
changes A and B to a copy of the sources in `build/eco/ab/src/`, and
`make eco-bench` runs both testbenches there (`eco/README.rst`).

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
