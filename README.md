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

The picture shows the routed partition (227.3 x 115.8 um): the eleven SRAMs
in a row along the north edge in data-flow order, the monitor keep-out on
the south edge, receive pins west of it and transmit pins east of it. The
routed top, with its four partitions in a row, is in
`runs/pcs_top_routed.png`.

## Status

The design is not signed off. The RTL is frozen at commit 306974a
(`doc/plan.rst`, section RTL freeze). Both levels are routed to GDS with
their hand-off views. The partition's last whole sign-off is SIGNOFF OPEN:
every check passes but one goal, the port latency at the worst phase of the
transmit markers (169 cycles against 160). The top's whole sign-off
(top-signoff-2) passes 26 checks and fails two: its supply drop, largely
because the command hangs each partition's load on a single node, and DRC,
with 422 markers in two rules in the top's own shapes. Its levels check
waits on the partition's verdict. Flat timing misses by 4.8 ps. Figures come from the
runs named: the partition as `make signoff` built it from commit fb2e613
(RTL of 306974a), and the top from commit 3a057a6, which adds the
register files' grid. `runs/README.rst` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, SS with 5% OCV and 30 ps uncertainty | 0.9697 ns | setup +41.3 ps, hold +7.8 ps, both modes, SS and FF | port-signoff-5 |
| Core clock, top, both modes, SS and FF | 0.9697 ns | setup +42.3 ps, hold +4.3 ps | top-signoff-2 |
| Fabric clock (top only) | 4.0 ns | met in both modes | top-signoff-2 |
| Flat timing, top with its partitions | 0.9697 ns | setup -4.8 ps at SS (TNS -4.8 ps), hold +7.6 ps at FF (listed miss) | flat-6, `make flat-timing` |
| Scan shift | 100 MHz | met at both levels; the 8 chains of the partition and the 36 of the top shift in simulation | port-signoff-5, top-signoff-2, `scripts/scan_shift.py` |
| Port latency, workload | 160 cycles | 158 (partition), 151 (top) | workload runs |
| Port latency, worst transmit marker phase | 160 cycles | 169 (listed miss) | `pcs_port_tb` run `tx_marker_frames` |
| Decoder throughput | 48 cycles a codeword | 48 | workload runs |
| Partition utilization | 46% | 45.68% on the routed partition | `scripts/targets.py` |
| Channels between partitions | 12 um | 9.83 um | top-route-10 |
| SLVT share | 32% | 3.1% partition, 5.1% top | `scripts/targets.py` |
| Static IR drop, partition share | 1% | 0.978% VDD, 0.984% VSS | port-signoff-5 |
| Static IR drop, top share and sum | 2%, 3% | sign-off 5.60% VDD, 6.40% VSS, with each partition's load on one node (listed as a fault of the command); own estimate with the load spread 2.67% and 2.90%, sum 3.65% and 3.89% (listed misses) | top-signoff-2, `scripts/ir_feed.py` |
| DRC, partition and top | none beyond a stock block's | partition clean; top 26 markers of M4.S.2 and 396 of M6.W.2 (listed) | port-signoff-5, top-signoff-2 |
| Partition cells | 56,000 planned, 1.5 times allowed after synthesis | 62,588 logic cells synthesized (63,201 in all), 71,153 placed | port-signoff-5 |
| Top cells of its own | 26,000 planned, 1.5 times allowed after synthesis | 11,736 placed (3,125 hold buffers) | top-route-10 |
| Cells in all | about 125,000 (estimate) | 296,348 placed: 4 x 71,153 and 11,736 | port-route-10, top-route-10 |
| Power, workload | none | partition 101.5 mW, most of it the SRAM figures of the limits; top 423.1 mW with its four partitions | port-signoff-5, top-signoff-2 |
| Line and branch coverage | 90% | partition 99.6% and 99.3%; top passed | port-signoff-5, top-signoff-2 |
| Mutants caught, all and control | 85%, 70% | partition 29 of 30, 17 of 20; top 30 of 30, 16 of 20 | port-signoff-5, top-signoff-2 |

Open items are listed in `signoff/pending` with their figures, and the run
records under `runs/` give their causes. ECOs A and B and the hand-off
release are not started.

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
`make top-report`.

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
