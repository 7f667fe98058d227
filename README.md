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

The picture shows the routed partition (237.6 x 121.0 um): the eleven SRAMs
in a row along the north edge in data-flow order, the monitor keep-out on
the south edge, receive pins west of it and transmit pins east of it.

## Status

The design is not signed off. The RTL is complete and not yet frozen, both
testbenches pass, and both levels are taken to a routed layout and GDS. The
last whole sign-off of the partition (run port-signoff-3, RTL of commit
54f5db4, flow of commit 0a30a71) passed all 28 checks it judged and wrote
the record in `runs/signoff.csv`; its verdict read FAIL only because the
pending row for that record was still listed, and a clean SIGNOFF PASS has
not been seen yet. The top's whole run
stops before timing, because the partition's typical Liberty view is not
written yet. Figures below come from the runs named, at commit 0a30a71
unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition at SS, 5% OCV, 30 ps uncertainty | 0.9697 ns | setup +49.1 ps, hold +9.0 ps (sign-off, all modes and corners) | port-signoff-3 |
| Core clock, top, func mode | 0.9697 ns | setup +6.5 ps at SS, hold +6.2 ps at FF (flow) | top-route-4 |
| Fabric clock (top only) | 4.0 ns | met in the top's func mode (flow) | top-route-4 |
| Scan shift | 100 MHz | partition +3.70 ns at SS (sign-off); chains shift in simulation | port-signoff-2, `make port-scan` |
| Port latency | 160 cycles | 159 (partition), 151 (top) | workload runs of both testbenches |
| Decoder throughput | 48 cycles a codeword | 48 | workload runs |
| Partition utilization | 46% | 41.2% on the routed partition (listed in `signoff/pending`) | `scripts/targets.py` |
| Channels between partitions | 12 um | 9.94 um | top-route-4 |
| SLVT share | 32% | 3.3% partition (routed), 1.4% top (synthesized) | `scripts/targets.py`, synthesis |
| Static IR drop, partition share | 1% | 0.98% VDD, 0.96% VSS (port-signoff-2); passed in port-signoff-3 | port-signoff-2, -3 |
| Static IR drop, top share | 2% | not judged yet | |
| Partition cells | 56,000 (1.5 x allowed after synthesis) | 62,612 synthesized, 70,827 placed | port-signoff-2 |
| Top cells of its own | 26,000 | 5,535 synthesized, 12,172 placed (3,641 hold cells) | top-route-4 |
| Power, partition workload | none | 101.4 mW, most of it the SRAM figures of the limits | port-signoff-3 |
| Mutants caught, partition and top | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20; 30 of 30 and 17 of 20 | CI |
| Line and branch coverage | 90% | passed at both levels | CI |

Open items are listed in `signoff/pending`, and the run records under
`runs/` give the causes. ECOs A and B and the hand-off release are not
started.

## Building and testing

The test command, which CI runs, is

    make -j3 ci THREADS=4

It runs the reference model's tests, the sign-off groups that need only the
sources (lock, design, bench, coverage and mutants), the partition flow
through global placement with its layout checks and the equivalence proof,
and the early sign-off of both levels. Other targets: `make synth`,
`make port-place`, `make port-final` and `make port-views` (routed
partition, GDS and hand-off views), `make top-route` and `make top-final`
(routed top and merged GDS), and the project's own checks `make port-scan`,
`make xcheck` and `make port-targets`.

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
