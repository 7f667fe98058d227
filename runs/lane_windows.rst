Lane windows at the top
=======================

The whole run of commit 9afadf0 failed the top on two lane pins and on its
outline, and the revision on two slews of change B's patch
(``runs/whole_run_2.rst``):

::

  fail setup/func/SS: -0.017899 ns (at least 0), tx_ready[15] to u_port3/tx_ready[3]
  fail hold/func/FF: -0.003134 ns (at least 0), rx_valid[1] to u_port0/rx_valid[1]
  fail die_area_um2: 1.5415e+05 (at most 1.5415e+05)
  fail slew/func/SS: 2 pins over; worst eco_b_g1/C 0.3942 ns (at most 0.32)

Clock arrival at the lane pins
------------------------------

Both levels give their lane ports against the mean clock arrival of their
own registers. In top-signoff-8 the top's reference register sees the clock
at 640 ps at SS and 319 ps at FF. The partition's pin sees it at 324 ps and
246 ps, and the partition's own mean arrival behind its pin is some 259 ps
at SS and 142 ps at FF, midway between early and late. At SS the two trees
meet within about 10 ps, but at FF the top's registers are clocked about
40 ps ahead of the partitions' leaves. The partition timed its lane inputs
from 0 ps at its mean arrival, so that gap fell to the top. The top's hold
repair covered it with a delay cell behind the port buffer, and on
``tx_ready[3]``, whose pin also starts the partition's longest lane path,
that cell cost the setup side of the same window.

The partition now takes its lane inputs as early as 40 ps ahead of its mean
arrival (``flow/pcs_port.sdc``), so it pads its own short lane paths, where
a delay cell leaves the long path as it is. The top's lane budget of 390 ps
and the partition's 420 ps are unchanged.

Hold repair at the top
----------------------

The top's repair after routing reached +6.8 ps at every end with 411
buffers and went on to 1,841. Its default pads ends that already meet the
margin, and 1,407 of the top's hold buffers stood on ``tx_data`` outputs,
whose hold slack at FF was still 83 ps with two delay cells on each bit. The
repair now runs with ``-hold_missed_only``
(``flow/hooks/pcs_top_route_eco.tcl``) and inserts 177.

Outline and patch slews
-----------------------

``flow/floorplan.py`` rounded the top's core width up to whole sites, to
939.384 um, which gave a die of 943.704 x 163.35 um. It now rounds down to
939.33 um, since the floorplan script places the partitions at a pitch of
237.168 um and needs 937.84 um. The die is 943.65 x 163.35 um
(154,145 um2).

Change B's gate ``eco_b_g1`` is placed at the centre of its connections, so
``rebuffer1644``, 290 um away, drove the whole branch to it. The ECO stage
now splits each touched net whose routed slew exceeds 0.26 ns with a buffer
midway between the driver and the new loads (``flow/hooks/eco_stage.tcl``).
On the base of 9afadf0 it split ``net1644`` (0.365 ns before) and
``net1589`` (0.267 ns), with 73 cells added in place of 71.

Figures
-------

The runs below are the sign-off command's ``slack`` and ``electrical``
groups on layouts built from the commits named, and ``make flat-timing``.
Hold buffers are counted by ``scripts/hold_chains.py`` on the final
netlists.

==========================================  ===============  ==============  ===============
Figure                                      top-signoff-8    top-route-17    top-route-18
==========================================  ===============  ==============  ===============
Commit                                      9afadf0          ce522f2         e596a66
Partition setup, hold (ps)                  +40.7, +7.5      +32.4, +3.0     the same
Top setup at SS, hold at FF (ps)            -17.9, -3.1      +22.9, +11.2    +22.5, +3.6
Flat timing, function mode (ps)             -26.5, +4.0      +13.4, +7.4     +20.9, +5.4
Top hold buffers, on lane chains            1,243 of 1,703   1,489 of 1,844  0 of 180
Partition hold buffers behind lane inputs   25 of 3,420      668 of 3,898    the same
Top die (um2)                               154,154.05       154,145.2       154,145.2
==========================================  ===============  ==============  ===============

The partition row of top-route-17 and -18 is port-route-14, the partition
built from ce522f2. Its hold slack fell from +7.5 to +3.0 ps, and each of
the four partitions now holds 643 more delay cells behind its lane inputs
and 478 more in all. With the top's 1,523 fewer, the design has about 390
more hold buffers than in top-signoff-8. The whole run of these commits is in
``runs/whole_run_3.rst``.
