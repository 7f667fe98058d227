# Meionite-PCS

Meionite-PCS is the digital core of a quad-port 100GBASE-R retimer for
switch line cards. Each of four port partitions (`pcs_port`) takes four
RS-FEC lanes from a SerDes gearbox, corrects every RS(528,514) codeword,
matches the partner's rate to the local transmit rate by idle insertion and
deletion, and sends the stream out again, re-encoded, on four lanes. The top
level (`pcs_top`) adds an AHB-Lite register slave, a statistics engine and
the clock-domain crossings. The design is SystemVerilog for the ASAP7 kit at
1.03125 GHz, with 46 SRAMs.

![Placed port partition](runs/pcs_port_placed.png)

The picture shows the placed partition (237.6 x 121.0 um): the eleven SRAMs
in a row along the north edge in data-flow order, the monitor keep-out on
the south edge, receive pins west of it and transmit pins east of it.

## Status

The design is not signed off. The RTL is complete, both testbenches run,
and the partition is taken through placement. Clock tree, routing, GDS and
the whole sign-off run of either level are still open. Figures below come
from commit 95a9f4a and the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed partition at SS, 5% OCV, 30 ps uncertainty | 0.9697 ns | WNS +42.0 ps, TNS 0 (ideal clock) | `make port-report` |
| Fabric clock (top only) | 4.0 ns | not yet timed | |
| Scan shift | 100 MHz | constrained, not yet timed | |
| Port latency | 160 cycles | 159 (partition), 151 (top) | workload runs of both testbenches |
| Decoder throughput | 48 cycles a codeword | 48 | workload runs |
| Partition utilization | 46% | 45.9% planned, 42.8% placed before clock tree | `make ci-flow` |
| Channels between partitions | 12 um | 10 um (floorplan) | `make top-floorplan` |
| SLVT share | 32% | 4.1% partition (placed), 1.4% top (synthesized) | `make port-report`, synthesis |
| Static IR drop | 3% per rail | not yet analysed | |
| Partition cells | 56,000 (1.5 x allowed after synthesis) | 63,178 synthesized, 67,187 placed | synthesis, `make port-report` |
| Top cells of its own | 26,000 | 5,535 synthesized | synthesis |
| Equivalence, placed partition against RTL | proved | equivalent | `make ci-flow` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff run --only mutants` |
| Line and branch coverage, partition | 90% | passed | `signoff run --only coverage` |

Open items are listed in `tb/pending` and `signoff/pending`, and in the
run records under `runs/`.

## Building and testing

The test command, which CI runs, is

    make -j3 ci THREADS=4

It runs the reference model's tests, the sign-off groups that need only the
sources (lock, design, bench, coverage and mutants), the partition flow
through global placement with its layout checks and the equivalence proof,
and the early sign-off of both levels. Other targets: `make synth`,
`make port-place`, `make port-report`, `make port-picture`,
`make top-floorplan`.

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
