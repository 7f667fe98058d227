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
alone would pick 11. The front end (lane search at 40 offsets a lane and
the four symbol queues, about 15,500 cells) and the Chien and Forney pass
(about 12,800) account for most of the excess.

The latency decided the value instead. The workload run of the partition
testbench measured 175 cycles at ``KES_PE`` = 11, against the limit of 160.
Only ``KES_PE`` = 22 takes one cycle an iteration, so it is the one value
that saves the 14 cycles. The partition is built with ``KES_PE`` = 22, at
3,768 cells (6%) more than at 11.
