Sizing of the key-equation solver
=================================

The partition was synthesized at the slow corner (RVT, LVT and SLVT
libraries, 0.97 ns clock) with ``KES_PE`` at 11, 16 and 22, from the RTL
of commit abca607, before scan replacement.

========  ======  =========  ==============  =========  ==========
KES_PE    Cells   Registers  Area (um2)      SLVT       Slack
========  ======  =========  ==============  =========  ==========
11        59,310  9,188      10,511.8        3.1%       1 ps
16        60,757  9,188      10,665.0        4.1%       0 ps
22        63,078  9,177      10,925.2        3.9%       4 ps
========  ======  =========  ==============  =========  ==========

The area includes the eleven SRAMs (2,265 um2). Slack is the synthesis
estimate of the layout, before placement.

Every value lies far above the planned 28,000 cells, so the sizing rule
alone would pick 11. At that commit the front end (lane search at 40
offsets a lane and the four symbol queues, about 15,500 cells) and the
Chien and Forney pass (about 12,800) accounted for most of the excess. At
the frozen RTL they take 15,172 and 11,594 cells, and the key-equation
solver and the transmit path take about 9,600 and 10,000 more (section
Cells by unit).

The latency decided the value instead. The workload run of the partition
testbench measured 175 cycles at ``KES_PE`` = 11, against the limit of 160.
Only ``KES_PE`` = 22 takes one cycle an iteration, so it is the one value
that saves the 14 cycles. The partition is built with ``KES_PE`` = 22, at
3,768 cells (6%) more than at 11.

Cells by unit
-------------

The partition and the top were synthesized again to find where their cells
go. The runs used commit f9a41cc, the head of the branch. No RTL file has
changed since the freeze (306974a), so every netlist below comes from the
frozen RTL, synthesized with the project's synthesis script, constraints
and libraries on 4 threads, in a scratch folder outside the checkout.

Each level was synthesized three ways:

* Flat, exactly as ``make synth`` builds it. These netlists equal the
  flow's byte for byte: 63,201 standard cells and 11 SRAMs for the
  partition, and 5,570 standard cells, 2 SRAMs and the four partition boxes
  for the top.
* With the hierarchy kept. The same script, with one setting more, keeps
  every module as a block but still optimizes across its borders, then
  returns each cell to its module. The sums are 63,287 cells for the
  partition, 86 (0.14%) above the flat netlist, and 5,585 for the top, 15
  (0.27%) above it. The tables below come from this run.
* With each module built alone behind its own ports. The sums are 69,232
  and 5,970, 9.5% and 7.2% above the flat netlists, because nothing is
  shared across a border. The Chien and Forney pass grows most, to 15,465
  cells against 11,594, since each of its 345 constant multipliers is then
  built by itself.

The flat and hierarchy-kept runs of the partition were repeated with
``KES_PE`` at 11, for the comparison with the plan below.

Cells are standard cells, buffers and tie cells included, and the SRAMs
are counted apart. Registers and clock gates are counted in the flat
netlist by instance path, and they add up to its 9,183 registers and 27
clock gates. A share is that of the sum by unit. SRAM wrappers are counted
in the unit that holds them, with their output registers.

Partition
~~~~~~~~~

==========================  ==============================  ======  ======  =========  ===========  =====
Unit                        Instance                        Cells   Share   Registers  Clock gates  SRAMs
==========================  ==============================  ======  ======  =========  ===========  =====
rx_lane_align, 4 lanes      g_lane[0:3].u_align             6,244   9.9%    1,052      0            0
rx_lane_buffer, 4 lanes     u_deskew.g_lane[0:3].u_buffer   8,928   14.1%   1,620      4            4
rx_deinterleave             u_deskew.u_deinterleave         675     1.1%    147        0            0
rx_deskew, own logic        u_deskew                        270     0.4%    2          0            0
dec_syndrome                u_decoder.u_syndrome            2,701   4.3%    290        2            0
dec_kes                     u_decoder.u_kes                 9,605   15.2%   463        1            0
dec_chien_forney            u_decoder.u_chien               11,594  18.3%   1,612      3            0
dec_buffer                  u_decoder.u_buffer              3,150   5.0%    713        0            4
dec_fec, own logic          u_decoder                       180     0.3%    0          0            0
rx_unpack                   u_unpack                        4,188   6.6%    814        0            0
rm_writer                   u_rate_match.u_writer           1,408   2.2%    360        0            0
rm_compactor                u_rate_match.u_compactor        2,333   3.7%    487        1            0
ram_2p_32x46, 3 wrappers    u_rate_match.g_ram[0:2].u_ram   316     0.5%    141        0            3
rm_matcher, own logic       u_rate_match                    840     1.3%    143        0            0
tx_transcode                u_transmit.u_transcode          266     0.4%    132        1            0
tx_framer                   u_transmit.u_framer             2,949   4.7%    374        1            0
tx_rs_encode                u_transmit.u_encoder            4,331   6.8%    170        1            0
tx_lane_dist                u_transmit.u_lanes              2,388   3.8%    647        13           0
tx_path, own logic          u_transmit                      39      0.1%    0          0            0
pcs_port, own logic         (configuration and reset)       882     1.4%    16         0            0
Sum by unit                                                 63,287  100%    9,183      27           11
Flat netlist                                                63,201          9,183      27           11
==========================  ==============================  ======  ======  =========  ===========  =====

The lane alignments take 1,529 to 1,611 cells each, since each compares
against its own marker pattern, and the lane buffers 2,166 to 2,294.
The Chien and Forney pass includes the field inverter (799 cells). By the
plan's units, the front end (alignment and deskew) holds 16,117 cells
(25.5%), the decoder 27,230 (43.0%), the unpacker 4,188 (6.6%), the rate
matcher 4,897 (7.7%) and the transmit path 9,973 (15.8%).

With ``KES_PE`` at 11 the flat partition has 59,164 standard cells, 4,037
(6.4%) fewer, and the key-equation solver drops to 5,492. The smallest
value that the latency allows still leaves the synthesized partition at
2.1 times the estimate, so the solver is not what makes the partition
large.

Top
~~~

==========================  ==============================  ======  ======  =========  =====
Unit                        Instance                        Cells   Share   Registers  SRAMs
==========================  ==============================  ======  ======  =========  =====
top_ahb                     u_ahb                           528     9.5%    161        0
top_cfg_cdc                 u_cfg_cdc                       143     2.6%    55         0
top_status_cdc              u_status_cdc                    405     7.3%    150        0
top_stats_events, 4 ports   u_stats.g_port[0:3].u_events    1,428   25.6%   252        0
top_stats_bank, codewords   u_stats.u_codeword_bank         1,079   19.3%   389        1
top_stats_bank, lanes       u_stats.u_lane_bank             1,060   19.0%   386        1
top_stats, own logic        u_stats, with u_request_sync    643     11.5%   161        0
rst_sync                    u_core_reset                    3       0.1%    2          0
sync_2ff, 4 port resets     g_port_reset[0:3].u_sync        16      0.3%    8          0
pcs_top, own logic          (port reset registers)          280     5.0%    4          0
Sum by unit                                                 5,585   100%    1,568      2
Flat netlist                                                5,570           1,568      2
==========================  ==============================  ======  ======  =========  =====

The top has no clock gates. The statistics engine is three quarters of the
top's own logic (4,210 cells).

Against the plan
~~~~~~~~~~~~~~~~

The plan gives a figure for most units. Those figures entered it at commit
5113e5c, before the flow's synthesis script existed, and the decoder's
parts are given at ``KES_PE`` = 11. They are compared here with the
hierarchy-kept runs at the same value of ``KES_PE``.

=====================================  ===========  ==========  =======
Unit                                   Plan         Frozen RTL  Change
=====================================  ===========  ==========  =======
rx_lane_align, 4 lanes (1,560 a lane)  6,240        6,244       +0.1%
rx_deskew                              9,265        9,873       +6.6%
dec_fec at ``KES_PE`` = 22             27,255       27,230      -0.1%
dec_fec at 11                          24,355       23,241      -4.6%
dec_syndrome at 11                     3,166        2,894       -8.6%
dec_kes at 11                          5,966        5,492       -7.9%
dec_chien_forney at 11                 11,962       11,535      -3.6%
dec_buffer at 11                       3,113        3,102       -0.4%
rx_unpack                              3,551        4,188       +17.9%
rm_matcher                             4,563        4,897       +7.3%
tx_path                                9,517        9,973       +4.8%
Sum at ``KES_PE`` = 22                 60,391       63,287      +4.8%
=====================================  ===========  ==========  =======

The units agree with the plan to within 9%, except the unpacker (18% more).
Neither it nor the transmit path has changed since 5113e5c, so their
growth comes from the synthesis, not from the design. The lane buffers
changed at ec5d115, the rate matcher gained the high-water, local fault and
hunt rules at f82b563, and the partition's own 882 cells (the configuration
registers of ca37e21 among them) have no figure in the plan.

The plan's own unit figures add up to 60,391 cells at ``KES_PE`` = 22, so
the requirements' 28,000 cells for the partition were never in line with
the units that the plan describes. The plan's floorplan table already sizes
the outline from the synthesized netlist (8,695 um2 of cells, the flat
netlist's 10,960.0 um2 less the 2,265.3 um2 of the SRAMs), so the outline
needs no change.

Placed counts
-------------

The flow's final report of each level gives its cells by class
(``6_report.json`` among the logs). The layouts are those that ``make``
built from the same commit, and their counts equal those of port-route-10
and top-route-10. Taps, fill and decap cells and the SRAMs are not
counted, as in the partition's report:

::

  finish__design__instance__count 161149
  finish__design__instance__count__class:fill_cell 86095
  finish__design__instance__count__class:tap_cell 3890
  finish__design__instance__count__class:macro 11

========================================  ===========  ===========  ===========  ===========
Class                                     Partition,   Partition,   Top own,     Top own,
                                          synthesized  routed       synthesized  routed
========================================  ===========  ===========  ===========  ===========
Registers (scan flip-flops once placed)   9,183        9,183        1,568        1,568
Clock gates                               27           27           0            0
Gates of two or more inputs               41,531       41,634       2,675        2,684
Inverters                                 11,847       11,361       1,273        1,264
Buffers                                   611          16           52           6
Tie cells                                 2            686          2            128
Clock tree buffers and inverters          0            440          0            147
Repair buffers                            0            4,634        0            5,930
Repair inverters                          0            3,172        0            9
Total                                     63,201       71,153       5,570        11,736
========================================  ===========  ===========  ===========  ===========

The partition's repair buffers are 3,398 hold buffers, 373 port buffers
and 863 others, and its repair inverters come from the rebuffering and the
rebuilt logic of the setup repair. The flow removes most synthesized
buffers before placement and gives constants tie cells of their own near
their loads. At the top, 3,125 of the repair buffers are hold buffers and
1,479 are port buffers, so the top's own logic doubles from synthesis to
routing.

==========================  ===========  ============  ========  ======  =====
Level                       Requirement  Synthesized   Routed    Ratio   SRAMs
==========================  ===========  ============  ========  ======  =====
Partition                   28,000       63,201        71,153    2.54    11
Four partitions             112,000      252,804       284,612   2.54    44
Top, own logic              13,000       5,570         11,736    0.90    2
Total                       125,000      258,374       296,348   2.37    46
==========================  ===========  ============  ========  ======  =====

The ratio is routed over required. The whole core places 2.37 times the
estimate, all of the excess in the partitions, while the top stays 10%
under its own figure. The sign-off limits set the cells at 56,000 for the
partition and 26,000 for the top, twice the requirements' figures, and
sign-off allows 1.5 times that after synthesis (84,000 and 39,000). Both
synthesized netlists are well under these bars.

Nothing was checked for equivalence in these runs. The hierarchy-kept and
per-module netlists served only for counting, and the flow still builds
the flat one. Neither extra run is a make target. You can repeat them with
a copy of the synthesis script that keeps the hierarchy.
