Top sign-off
============

The top's whole sign-off ran for the first time with the partition's
typical view in place. Both runs are on layouts that ``make signoff``
built: top-signoff-1 on top-route-9 (commit fb2e613), top-signoff-2 on
top-route-10, which differs only in the grid of the statistics register
files (commit 3a057a6).

Testbench and structure
-----------------------

The first attempt stopped at the design check, which allows at most twelve
runs and no reference from the testbench into the design. The top's
testbench had thirteen runs, and its new checks read the ports' aligned
state, the core's running state and the ports' configuration from inside.
The short-reset trials now run inside ``core_reset``, and those checks read
``PORT_STATUS``, ``CORE_STATUS`` and the transmit stream instead; what this
weakened is listed in the commit that made it. The structure check found
ten unread AHB-Lite inputs (``haddr[1:0]``, ``htrans[0]``, ``hburst``,
``hprot``), which the specification leaves unused, and they are listed
under ``[[allow]]`` with that reason.

Supply drop
-----------

=======================  ==================  ==================
Figure                   top-signoff-1       top-signoff-2
=======================  ==================  ==================
VDD drop                 43.5 mV (6.21%)     39.2 mV (5.60%)
Worst VDD node           codeword bank SRAM  u_port0
VSS drop                 44.8 mV (6.40%)     44.8 mV (6.40%)
Worst VSS node           u_port1             u_port1
=======================  ==================  ==================

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.6004 % (at most 2), 39.2 mV at u_port0 (115.83, 56.382)
        fail drop/VSS: 6.3986 % (at most 2), 44.8 mV at u_port1 (352.998, 55.998)
        note: each pcs_port counts with the 101.5 mW of its own run

Top-signoff-1 had two causes, told apart by re-solving its report's grid
with the partitions' load and then the register files' load taken out:
43.5 mV remained at the codeword bank with the partitions unloaded, and
39.2 mV at the partitions with the register files unloaded. The register
files' M4 supply pins were fed only where the core's M5 straps reach past
the halo, so each 64x64 macro now has M5 stripes of its own, tied to the
M8 mesh, as in the partition. That moved the worst VDD node to the
partitions.

The partitions' figure comes from the way the analysis loads a hardened
block. It reports each partition as one node on M1 at the partition's
centre, where the top has no M1, and the currents of its report converge
along M8 on the centre column of each partition (12.8 mA in the busiest
M8 segment). The partition draws its 145 mA through 24 M6 pins a net spread
over its whole area, so this is listed as a fault of the command
(``pcs_top:ir``). ``scripts/ir_feed.py`` stands in: it counts the via cuts
and straps from M9 down to the partitions' M6 pins in the top's DEF and
spreads the current over them. It reads 4.3 mV on VDD and 4.6 mV on VSS
for that feed. The top's own cells in the 6 um channel between the two
register files still read 14.4 and 15.7 mV in the report, so the top's
share is 2.67% and 2.90% against 2% by that check, and the channel is the
next fix.

Verdict
-------

Top-signoff-2 ended SIGNOFF FAIL with 26 checks passed: ``ir`` (above),
``drc``, and ``levels``, which is open while the partition's run is OPEN.
Its setup slack is +42.3 ps and hold +4.3 ps over both modes and corners,
and the workload power is 423.1 mW, four partitions of 101.5 mW included.

::

  FAIL  drc          3 of 5 items passed
        fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm'
             at (572.53, 113.07) in pcs_top ...
        fail rule/M6.W.2: 396 of 'Max. vertical width of M6 : 640nm'
             at (488.46, 124.16) in pcs_top ...
  OPEN  levels       0 of 1 items passed
  SIGNOFF FAIL pcs_top (not signed off): 26 passed; failed: ir, drc; open: levels

The M6 markers lie beside the statistics register files, where their new
M5 stripes are tied up to the M8 mesh, so the grid change is the first
suspect. The M4 markers lie over u_port2, in the top's own shapes. Both
are listed in ``signoff/pending``, and neither cause is settled. The
``ir`` row was added to the pending list after this run started, so the
run printed it as a failure rather than an open item.

