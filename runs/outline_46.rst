Partition outline at 46%
========================

The plan sizes the partition at 46% utilization: cell area, taps included
and fill excluded, over the core less the SRAMs and the keep-out. The first
outline (237.60 x 120.96 um die) measured 41.2% when routed, because the
floorplan generator counted the 2 um halos round the SRAMs as keep-out
(1,704 um2 of the 1,900) and allowed 10% of the cells for repair.

=============  =====================  ===========  =========  ========
Run            Core (um)              Repair       Routed     Setup SS
                                      allowance    util.      (ps)
=============  =====================  ===========  =========  ========
port-signoff-3 233.28 x 116.64        10%, halos   41.2%      +49.1
port-route-5   221.40 x 110.70        5%           46.31%     +57.1
port-route-6   223.02 x 111.51        6.5%         45.68%     +31.2
=============  =====================  ===========  =========  ========

The halos now count as free area, since hold and channel buffers are placed
in them. Port-route-5 showed that repair took 5.9% of the synthesized cell
area (515 um2 over 8,695), so the allowance is 6.5%, which keeps the routed
design just under 46%. The routed layout of port-route-6 has 71,153 cells,
0 router violations and 42 global-route edges over their adjusted capacity,
all with free tracks.

Port-signoff-4 ran every check on this layout except the function group
(the testbenches were being changed for the second review's cases) and the
project checks. The 21 checks it ran passed:

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: die_area_um2=26333 core_area_um2=24869 cell_area_um2=10077
           power_mw=101.54 setup_slack_ns=0.041303 hold_slack_ns=0.007783

The drop is 0.978% on VDD and 0.984% on VSS against 1%, as on the larger
outline, because the register files' own M5 stripes carry most of the
current.
