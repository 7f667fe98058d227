Placement of the port partition
===============================

The partition was floorplanned at 237.6 x 121.0 um from its netlist after
scan replacement (planned utilization 45.9%), placed, and timed at SS with
scan flip-flops, clock gates, 5% on-chip variation and 30 ps uncertainty on
an ideal clock.

The first placement (port-place-1) missed by 218 ps before setup repair.
Its worst paths all started at the configuration pins:

* ``tx_framer.marker_due``: ``period_count + 1 >= spacing``
* ``rx_lane_align.period``: ``spacing x 33`` as a 20-bit sum
* ``rx_deinterleave.last_codeword``: ``spacing - 1``
* ``rm_matcher.level``: ``cfg_rm_enable`` into the insert and delete
  decisions

The configuration inputs arrive half a period after the clock, as their
budget allows, and fed arithmetic straight from the pins. The flow also
turned out to use cells that the platform bars, which had hidden part of the
miss; the bar is now set on the command line and again before each repair.
With repair after detailed placement (port-place-2) the miss fell to
28.5 ps, with the configuration paths still worst.

The partition now registers ``cfg_am_spacing`` and ``cfg_rm_enable`` once
before they fan out (port-place-3). The worst paths are then the Chien
search's root ranking and the transmit encoder's remainder loop:

::

  Endpoint                                          Required  Actual  Slack
  u_decoder.u_chien.rank_slot[21][1]$_DFF_P_/D        908.01  866.02  41.99
  u_decoder.u_chien.eval_root[6]$_SDFF_PP0_/D         897.92  839.45  58.47
  u_transmit.u_encoder.remainder[37]$_SDFF_PP0_/D     906.74  844.25  62.49

==============  =========  ========  ===========  ============
Run             WNS (ps)   TNS       Placed util  SLVT share
==============  =========  ========  ===========  ============
port-place-2    -28.5      -1.36 ns  42.9%        5.9%
port-place-3    +42.0      0         42.8%        4.1%
==============  =========  ========  ===========  ============

Not yet checked: hold (repaired after the clock tree), routability and the
clock tree's own skew and insertion delay.
