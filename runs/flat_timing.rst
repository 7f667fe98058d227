Flat timing across the hierarchy
================================

``make flat-timing`` times the routed top with its four partitions from
the final netlists and parasitics of both levels, the partitions by
``read_spef -path``, one corner a session, in function mode. Hold passes at
FF in every run. Setup at SS misses by a few picoseconds on the transmit
ready inputs, which no sign-off run sees: the partition is timed alone
against its budget, and the top against the partition's Liberty view.

All four runs are on the RTL of commit f82b563 with the outline of 46%.

===========  ===========================  =========  ========  ======  ============  =============
Run          Change                       Flat WNS   Flat TNS  Hold    Top func SS   Top hold
                                          (ps)       (ps)      (ps)    setup (ps)    buffers
===========  ===========================  =========  ========  ======  ============  =============
flat-1       none (port-route-6,          -1.4       -2.8      +7.1    +15.7         3,081
             top-route-5)
flat-2       tx_ready budget 510 ps       -21.9      -270.9    +3.7    -3.3          4,855
             (port-route-7, top-route-6)
flat-3       lane inputs may change       -15.0      -318.6    +5.2    -0.8          2,761
             40 ps early (port-route-8,
             top-route-7)
flat-4       as flat-3, lane budget       -17.9      -186.0    +8.0    -8.2          1,826
             440 ps (port-route-9,
             top-route-8)
===========  ===========================  =========  ========  ======  ============  =============

Cause. The port budgets count from the mean clock arrival of the registers.
The top launches the lane inputs at its own registers' mean, which at FF
stood about 30 ps before the partitions' leaves, so the top's hold repair
put two or three BUFx2 on each lane net, ahead of the partition pin:

::

  390.0  925.8 v input external delay
   30.0  957.2 v input750/Y (BUFx2_ASAP7_75t_R)
   28.1  985.2 v hold2630/Y (BUFx2_ASAP7_75t_R)
   28.1 1013.4 v hold5392/Y (BUFx2_ASAP7_75t_R)
   30.2 1043.6 v hold6311/Y (BUFx2_ASAP7_75t_R)
   ...
   -1.4   slack (VIOLATED)

The partition's 420 ps lane budget allows 30 ps for the top's port buffer,
so the tx_ready paths into the transmit lane queue, which are the longest
lane paths inside the partition, missed by 1.4 ps.

The three attempts each moved the miss elsewhere. A tighter tx_ready budget
(flat-2) sped those paths up but shortened others, so the top needed more
hold buffers, on rx_valid, and its own function-mode setup failed. Letting
the lane inputs change 40 ps early at the partition (flat-3) moved the hold
repair into the partition, onto its branches, but one branch got a 91 ps
hold buffer on a setup path, and the top's port buffer itself took 42 ps. A lane budget of 440 ps on top of that
(flat-4) left the top with 1,826 hold buffers but failed the top's own
setup by 8.2 ps.

The flow is back at the settings of flat-1, which is the best figure.
Flat-5 times the layouts that ``make signoff`` built from commit fb2e613
(port-route-10, equal to port-route-6, and top-route-9, whose own logic
changed with the nine-cycle core start). Its top put four hold buffers
(137 ps) on tx_ready[15], and flat setup misses by 44.7 ps (TNS
-1,030.1 ps), with hold at +8.3 ps:

::

  390.0  936.6 v input external delay
   23.1  961.1 v input747/Y (BUFx2_ASAP7_75t_L)
   38.5  999.6 v hold2770/Y (BUFx4_ASAP7_75t_R)
   29.9 1029.5 v hold4143/Y (BUFx2_ASAP7_75t_R)
   28.2 1057.7 v hold4144/Y (BUFx2_ASAP7_75t_R)
   40.2 1097.9 v hold5005/Y (BUFx4_ASAP7_75t_R)
   ...
  -44.7   slack (VIOLATED)

So the figure moves by tens of picoseconds with the top's hold repair on
the lane nets, which neither level's sign-off sees.

Flat-6 times top-route-10, the same top with the statistics register files'
own M5 stripes: setup misses by 4.8 ps (TNS -4.8 ps) on the same kind of
path, and hold passes at +7.6 ps. The
miss is listed in ``signoff/pending`` as ``flat_timing``, with the figure of
flat-6. A fix needs the
two levels to agree on where the lane inputs are launched, for example a
top tree whose own registers stand at the partitions' leaf arrival at FF as
well as at SS, so that neither level needs hold buffers on the lane nets.
