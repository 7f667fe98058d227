Runs
====

One row a run of the partition or top flow. WNS and TNS are at SS with 5%
on-chip variation and 30 ps uncertainty, on an ideal clock before the tree.
Hold, overflow and DRC are given once the stage that produces them has run.

================  =======  ==============  ========  ========  =====  ========  ====  =================================
Run               Commit   Stage reached   WNS (ps)  TNS       Hold   Overflow  DRC   Cell area (um2)
================  =======  ==============  ========  ========  =====  ========  ====  =================================
port-place-1      0dcbaf2  placement       -218      -         -      -         -     not recorded
port-place-2      0dcbaf2  placement       -28.5     -1.36 ns  -      -         -     9,722 (67,858 cells)
port-place-3      ca37e21  placement       +42.0     0         -      -         -     9,693 (67,187 cells)
port-route-1      ca37e21  detailed route  +25.5     0         -      25 edges  1080  not recorded
port-route-2      ca37e21  detailed route  +22.1     0         +2.5   8 edges   0     10,089 (71,531 cells)
port-route-3      ca37e21  detailed route  +43.5     0         +8.0   8 edges   0     10,034 (70,623 cells)
port-signoff-1    ca37e21  sign-off        +60.6     0         +9.2   -         0     10,034 (70,623 cells)
port-signoff-2    ac64090  sign-off        +24.1     0         +7.9   9 edges   0     10,048 (70,827 cells)
port-route-4      54f5db4  detailed route  +39.6     0         +9.3   31 edges  0     10,044 (70,468 cells)
port-signoff-3    54f5db4  sign-off        +49.1     0         +9.0   -         0     10,044 (70,468 cells)
top-route-4       54f5db4  detailed route  +6.5      0         +6.2   13 edges  0     1,497 (12,172 cells, own)
port-route-5      f82b563  detailed route  +57.1     0         -      54 edges  0     not recorded (46.3%)
port-route-6      f82b563  detailed route  +31.2     0         +8.3   42 edges  0     10,077 (71,153 cells)
port-signoff-4    f82b563  sign-off        +41.3     0         +7.8   -         0     10,077 (71,153 cells)
top-route-5       f82b563  detailed route  +15.7     0         +5.4   -         0     1,455 (11,699 cells, own)
port-route-7      f82b563  detailed route  +27.0     0         +7.7   87 edges  0     not recorded
top-route-6       f82b563  detailed route  -3.3      -4.6 ps   +7.2   -         0     1,604 (13,432 cells, own)
port-route-8      f82b563  detailed route  +48.7     0         -      54 edges  0     not recorded
top-route-7       f82b563  detailed route  -0.8      -0.8 ps   +5.2   -         0     1,417 (11,373 cells, own)
port-route-9      f82b563  detailed route  +44.1     0         -      46 edges  0     not recorded
top-route-8       f82b563  detailed route  -8.2      -11.1 ps  +6.2   -         0     1,349 (10,497 cells, own)
port-route-10     fb2e613  detailed route  +31.2     0         +8.3   42 edges  0     10,077 (71,153 cells)
top-route-9       fb2e613  detailed route  +10.4     0         +7.7   2 edges   0     1,425 (11,302 cells, own)
port-signoff-5    fb2e613  sign-off        +41.3     0         +7.8   -         0     10,077 (71,153 cells)
top-signoff-1     ba84428  sign-off        +10.4     0         +7.7   -         -     1,425 (11,302 cells, own)
top-route-10      3a057a6  detailed route  +36.4     0         +4.3   -         0     1,455 (11,736 cells, own)
top-signoff-2     e5905c3  sign-off        +42.3     0         +4.3   -         422   1,455 (11,736 cells, own)
top-signoff-3     f9a41cc  ir, drc         -         -         -      -         -     1,455 (11,736 cells, own)
top-route-11      f9a41cc  detailed route  +22.6 f   0         +4.6   -         0     not recorded (3,771 hold buffers)
port-route-11     d3b7bb5  detailed route  +15.0     0         +7.7   -         0     10,055 (71,401 cells)
top-route-12      d3b7bb5  detailed route  +2.7 f    0         +2.2   -         0     not recorded (1,289 hold buffers)
top-route-13      d3b7bb5  detailed route  -25.8 f   -25.8     -      -         0     not recorded
port-route-12     d3b7bb5  detailed route  +32.9     0         +9.2   -         0     10,016 (71,201 cells)
top-route-14      e024fb7  detailed route  +0.4      0         +7.9   -         0     1,282 (10,248 cells, own)
top-signoff-4     e024fb7  ir, drc         -         -         -      -         -     1,282 (10,248 cells, own)
top-route-15      beb4607  detailed route  +10.0     0         +7.9   -         0     1,281 (10,246 cells, own)
port-signoff-6    7b6c751  sign-off        +39.9     0         +8.6   -         0     10,042 (70,971 cells)
top-signoff-5     ba2e028  sign-off        +62.7     0         +10.1  -         337   1,491 (10,716 cells, own)
port-route-13     e07a5bb  detailed route  +35.7     0         +9.7   -         -     not recorded
top-route-16      37b5310  detailed route  +6.8 f    0         +8.7   -         414   not recorded (941 hold buffers)
port-signoff-7    46788e5  sign-off        +55.8     0         +8.7   -         0     9,994 (70,494 cells)
port-eco-a-1      f164cfb  ECO sign-off    +55.8     0         +8.7   -         -     2 cells added
top-eco-b-1       a7f6cd4  ECO sign-off    +56.8     0         +7.8   -         -     78 cells added, 27 removed
port-eco-a-2      20cc827  ECO sign-off    +55.8     0         +8.7   -         0     2 cells added, PASS
top-signoff-6     46788e5  sign-off        +56.8     0         +10.4  -         26    1,323 (10,745 cells, own)
top-eco-b-2       c645795  ECO sign-off    +56.8     0         +7.8   -         -     78 cells added, electrical fails
top-eco-b-3       25c39b5  ECO sign-off    +56.7     0         +9.6   -         -     71 cells added, 23 removed
port-signoff-8    cb5709a  sign-off        +55.8     0         +8.7   -         0     9,994 (70,494 cells), release 1.0
port-eco-a-3      cb5709a  ECO sign-off    +55.8     0         +8.7   -         0     2 cells added, release 1.0
top-signoff-7     cb5709a  sign-off        +56.8     0         +10.4  -         26    1,323 (10,745 cells, own), release 1.0
top-eco-b-4       cb5709a  ECO sign-off    +56.7     0         +9.6   -         26    1,332 (71 added, 23 removed), release 1.0
top-grid-1        6118fcb  sign-off        +59.1     0         +10.0  -         26    not recorded (own drop 1.48%)
port-signoff-9    9afadf0  sign-off        +40.7     0         +7.5   -         0     10,044 (70,563 cells)
port-eco-a-4      9afadf0  ECO sign-off    +40.7     0         +8.7   -         0     4 cells added, PASS
top-signoff-8     9afadf0  sign-off        -17.9     -29.1 ps  -3.1   -         26    1,302 (10,303 cells, own), FAIL
top-eco-b-5       9afadf0  ECO sign-off    -17.7     -28.8 ps  -3.1   -         26    1,311 (71 added, 23 removed), FAIL
port-route-14     ce522f2  detailed route  +32.4     0         +3.0   -         -     10,095 (71,276 cells)
top-route-17      ce522f2  detailed route  +22.9     0         +11.2  -         -     1,309 (10,615 cells, own)
top-route-18      e596a66  detailed route  +22.5     0         +3.6   -         -     1,205 (8,951 cells, own)
port-signoff-10   a36319c  sign-off        +32.4     0         +3.0   -         0     10,095 (71,276 cells), PASS
port-eco-a-5      a36319c  ECO sign-off    +32.4     0         +3.0   -         0     4 cells added, PASS
top-signoff-9     a36319c  sign-off        +22.5     0         +3.6   -         26    1,205 (8,951 cells, own), OPEN
top-eco-b-6       a36319c  ECO sign-off    +22.5     0         +3.6   -         26    73 cells added, 24 removed, OPEN
port-trial-11     6d37205  sign-off        +43.4     0         +6.6   -         0     10,109 (71,990 cells), FAIL
top-trial-10      6d37205  sign-off        -0.7      -0.7 ps   +4.3   -         26    1,219 (8,842 cells, own), FAIL
top-route-19      59f9a64  final views     +5.6      0         +3.6   -         -     not recorded
port-route-16     f856c77  final views     +34.8     0         +8.0   -         -     10,366 with taps (46.47%)
top-route-20      f856c77  final views     -12.1     -24.1 ps  +2.7   -         -     not recorded
port-route-17     f856c77  final views     -         -         -      -         -     10,350 with taps (46.40%)
port-route-18     f856c77  final views     -         -         -      -         -     10,368 with taps (46.48%)
port-route-19     f856c77  final views     -         -         -      -         -     10,282 with taps (46.09%)
port-route-20     cc0a752  final views     +29.0     0         +9.6   -         -     10,176 with taps (45.62%)
top-route-21      f856c77  final views     -         -         -      -         -     not recorded
port-route-21     fdd7af6  final views     +42.4     0         +8.4   -         -     not recorded (45.70%)
top-route-22      fdd7af6  final views     +29.6     0         +0.9   -         -     not recorded
port-signoff-11   57c3751  sign-off        +38.0     0         +9.7   -         0     45.80% with taps, PASS
port-eco-a-6      fd8145b  ECO checks      +10.5     0         +9.0   -         -     2 added, 186 resized (slack, electrical, frozen PASS)
port-signoff-12   36e6ae9  sign-off        +15.3     0         +9.6   -         0     10,279 (73,532 cells), PASS
port-eco-a-7      36e6ae9  sign-off        -25.5     -1.69 ns  +9.6   -         0     2 added, 13 resized, FAIL on slack
port-eco-a-8      88e0b05  ECO checks      +13.4     0         +9.5   -         -     2 added, 163 resized (slack, electrical, frozen PASS)
top-trial-11      88e0b05  final views     +62.1     0         +2.7   -         -     not recorded (slack, electrical PASS)
top-eco-b-7       88e0b05  ECO checks      +62.0     0         +2.7   -         -     slack, electrical, frozen PASS
port-trial-12     465e8bb  ECO checks      +17.1     0         +10.2  -         -     base +17.5; 5 resized in revision a (slack, electrical, frozen PASS)
port-signoff-13   768109b  sign-off        +32.5     0         +9.3   -         0     10,348 (74,025 cells, 46.90%), PASS
port-eco-a-9      768109b  sign-off        +12.5     0         +9.3   -         0     2 added, 44 resized, PASS
top-signoff-11    768109b  sign-off        +44.7     0         +3.3   -         26    1,193 (8,999 cells, own), OPEN on 'tool:' rows
top-eco-b-8       768109b  sign-off        +44.3     0         +3.5   -         26    74 added, 27 removed, OPEN on 'tool:' rows
port-trial-13     768109b  ECO checks      +24.6     0         +5.5   -         -     10,280.5 (72,741 cells, 46.59%), chains stitched by clock leaf; revision a +18.3
port-trial-14     768109b  ECO checks      +17.6     0         +9.6   -         -     10,251.6 (70,359 cells, 46.46%), higher synthesis effort; revision a +14.3
port-signoff-14   ea6d8a2  sign-off        +20.6     0         +9.3   -         0     10,340.6 (73,922 cells, 46.86%), PASS
port-eco-a-10     ea6d8a2  sign-off        +13.8     0         +9.3   -         0     2 added, 2 resized, PASS
top-signoff-12    ea6d8a2  sign-off        +48.7     0         +3.4   -         26    1,187 (8,942 cells, own), OPEN on 'tool:' rows
top-eco-b-9       ea6d8a2  sign-off        +48.4     0         +3.4   -         26    74 added, 30 removed, OPEN on 'tool:' rows
port-signoff-15   b2fbc69  sign-off        +21.8     0         +9.2   -         0     10,320.1 (73,192 cells, 46.77%), PASS
port-eco-a-11     b2fbc69  sign-off        +12.2     0         +9.2   -         0     2 added, 10 resized, PASS
top-signoff-13    b2fbc69  sign-off        +47.6     0         +3.5   -         26    1,184 (8,840 cells, own), OPEN on 'tool:' rows
top-eco-b-10      b2fbc69  sign-off        +47.4     0         +3.5   -         26    74 added, 21 removed, OPEN on 'tool:' rows
================  =======  ==============  ========  ========  =====  ========  ====  =================================

From the clock tree on, WNS is on propagated clocks after extraction, and
hold is the worst of SS and FF. Overflow counts global-route edges over
their adjusted capacity; every one still had free tracks. Sign-off rows give
sign-off's own slack. The top's figures are its function mode; its flow mode,
which leaves scan_en free at the function period, misses by 264 ps on
scan_en alone (record Top route 3).

Port-route-5, -8 and -9 give the setup slack of the slow timing view,
written without driving cells; their databases were rebuilt later with the
settings of port-route-6, which gave exactly its figures again.

Rows marked f give flat timing of the top with its partitions in place of
the top's own slack. Port-route-13 gives sign-off's slack from a run of
its ``slack`` and ``ir`` groups, and top-route-16 the markers of a ``drc``
run (388 of M7.AUX.3 and 26 of M4.S.2). The ECO rows give the revisions'
partial sign-off runs on the base of port-signoff-7 (``runs/eco_1.rst``,
``runs/eco_2.rst``); top-eco-b-2 was stopped after its electrical group
failed. Port-route-11 and top-route-12 and -13 are on a draft
of commit d3b7bb5 whose FIFO levels dropped by 10 entries. Port-route-14
and top-route-17 and -18 give sign-off's slack from runs of its ``slack``
and ``electrical`` groups, and their cell areas leave out the tap cells.

Records
-------

* ``sizing.rst``: the partition at three values of ``KES_PE``, and why 22
  was chosen.
* ``latency.rst``: the port latency from 175 cycles to 157, in four steps.
* ``placement.rst``: the placed partition's worst paths and the fixes that
  took it from -218 ps to +42 ps.
* ``port_route_1.rst``, ``port_route_2.rst``: router violations on the port
  pins and at one SRAM's pin edge, then clock-leaf fanout and scan port
  buffers.
* ``port_signoff_1.rst``, ``port_grid_1.rst``, ``port_signoff_2.rst``: the
  whole sign-off of the partition, the supply drop in the register files
  and its fix.
* ``top_1.rst`` to ``top_4.rst``: the top from its floorplan to a merged
  GDS.
* ``outline_46.rst``: the partition outline set to 46% by the plan's
  definition (port-route-5, port-route-6), and the partition's sign-off on
  it without the function checks (port-signoff-4).
* ``port_signoff_5.rst``: the whole sign-off of the partition built by
  ``make signoff``.
* ``top_signoff.rst``: the top's whole sign-off, the testbench and grid
  faults it found, and the partitions' load in its IR analysis
  (top-signoff-1, top-signoff-2).
* ``flat_timing.rst``: flat timing of the top with its partitions, and three
  changes to the lane budgets that each made it worse (port-route-7 to -9,
  top-route-6 to -8).
* ``top_closure.rst``: the top's supply drop, DRC, clock tree and hold
  repair (top-signoff-3 and -4, top-route-11 to -15).
* ``whole_run.rst``: the whole ``make signoff`` runs of both levels
  (port-signoff-6 and top-signoff-5, port-signoff-7 and top-signoff-6) and
  the project's own checks.
* ``closure_3.rst``: the partition's supply drop, the top's V7 enclosure
  and flat timing against the top's own port references (port-route-13,
  top-route-16).
* ``eco_1.rst``: changes A and B as ECOs on the routed databases.
* ``release_1_0.rst``: the whole run of release 1.0, both levels of both
  revisions (port-signoff-8, port-eco-a-3, top-signoff-7, top-eco-b-4).
* ``top_ir.rst``: the top's own supply-drop estimate at the blocks' own
  pins, and the register files' grid that misses it (top-grid-1).
* ``eco_2.rst``: the top revision's electrical limits, and the patch's and
  stage's rules that fixed them (top-eco-b-2, top-eco-b-3).
* ``whole_run_2.rst``: the whole run of the matcher's fast-transmit watch,
  the top's lane timing and outline that the rebuilt partition missed, and
  the top's own drop that the grid change closed (port-signoff-9,
  port-eco-a-4, top-signoff-8, top-eco-b-5).
* ``lane_windows.rst``: the lane pins' hold window moved into the
  partition, the top's hold repair held to ends that miss, the top's outline
  and the patch's slews (port-route-14, top-route-17 and -18).
* ``whole_run_3.rst``: the whole run of the lane windows' fix, the
  partition signed off and the top open only on the command's two 'tool:'
  rows in both revisions, and the own checks, which all pass once the
  partition's targets read the top's own drop estimate (port-signoff-10,
  port-eco-a-5, top-signoff-9, top-eco-b-6).
* ``rate_match.rst``: four designs of the rate matcher against frames lost
  with a paced ``tx_ready`` and at 200 ppm, and the hunt after a loss of
  alignment; the fourth is commit d5792e0 (port testbench runs only). Two
  trials of a fifth, swing-tracking design against underruns inside
  frames, not kept, with the second's RTL in ``rate_match_tracker.diff``.
* ``whole_run_4.rst``: the trial whole run of 6d37205, which found the
  bench's run count, an ECO stitch through a shared buffer and a 0.7 ps lane
  miss at the top, each mended (port-trial-11, top-trial-10, top-route-19),
  the stopped whole run of d5792e0 and the layout check of f856c77
  (port-route-16, top-route-20).
* ``layout_misses.rst``: the partition's area, the top's lane timing and
  change A's patch on the new rate matcher's netlist, and two whole runs of
  their fixes: one stopped in the top's clock tree, the other signed off
  the partition and stopped at change A's patch (port-route-17 to -21,
  top-route-21 and -22, port-signoff-11).
* ``whole_run_5.rst``: two trial whole runs of the swing-tracking rate
  matcher; revision a's setup miss through the deletion path that 36e6ae9
  answers, and its miss through the insertion path on 36e6ae9's layout,
  with the base partition signed off (port-signoff-12, port-eco-a-7), and
  the layout trial of 88e0b05 whose revision a passes the command's slack,
  electrical and frozen checks (port-eco-a-8).
* ``whole_run_6.rst``: the whole run of 768109b, the seventh rate matcher:
  both partition revisions signed off, the top open on the command's two
  'tool:' rows alone, every proof and own check passing but the
  partition's utilization (46.90% against 46%) (port-signoff-13,
  port-eco-a-9, top-signoff-11, top-eco-b-8), and the stopped start on
  465e8bb.
* ``whole_run_7.rst``: the whole run of ea6d8a2, the eighth rate matcher:
  both partition revisions signed off, the top open on the command's two
  'tool:' rows alone, every own check passing but the partition's
  utilization (46.86%), and the check of the unpatched partition netlist
  undecided (port-signoff-14, port-eco-a-10, top-signoff-12, top-eco-b-9);
  the two further utilization attempts (port-trial-13, port-trial-14).
* ``whole_run_8.rst``: the whole run of b2fbc69, the ninth rate matcher:
  both partition revisions signed off, the top open on the command's two
  'tool:' rows alone, every own check passing but the partition's
  utilization (46.77%), and the check of the unpatched partition netlist
  undecided (port-signoff-15, port-eco-a-11, top-signoff-13, top-eco-b-10).
